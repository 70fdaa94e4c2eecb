# llc_bank placement: port buffers, repair_design, detailed placement, setup repair
set here [file dirname [file normalize [info script]]]
source $here/settings.tcl
source $here/../common/stage.tcl
source $here/../common/scan.tcl
source $here/sram_split.tcl
stage_load $bank::threads $::env(STAGE_IN) $::env(STAGE_SDC)

# The scan enable's tree, before repair_design sees the net
scan_enable_tree $bank::scan_enable $bank::scan_enable_fanout $bank::scan_enable_buffer

# The SRAM inputs that two SRAMs share, one buffer a pin at the foot of its gap
sram_split_shared_inputs $bank::sram_split_buffer $bank::sram_split_skip

# A buffer at every port that switches, so that the slice sees one known load and driver
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $bank::slew_margin

detailed_placement

# Setup repair on the functional paths only: with scan_en free, the enable's tree would be timed at 941 ps.
# No hold repair before the clock tree.
stage_signoff_sdc $::env(STAGE_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $bank::setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

stage_save $::env(STAGE_OUT)
