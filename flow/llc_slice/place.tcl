# llc_slice placement: timing-driven global placement, repair_design, detailed placement

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
source $flow_dir/slvt.tcl
slice_read_libs
read_db $build_dir/2_floorplan.odb
read_sdc $flow_dir/func.sdc
slice_parasitics
set_dont_use $slice_dont_use

# Synthesis buffers go, so that the resizer buffers long spine nets by their real length.
remove_buffers

# A buffer at every port: north and south pins stand up to 130 um from the spine.
buffer_ports

# Pins follow the cells: place without them, place the pins, then place for timing.
global_placement -skip_io -density 0.6
source $flow_dir/pins.tcl
global_placement -timing_driven -density 0.6

# Scan chains by location on the top's own chain ports, above the banks' 32; the two clocks
# get chains of their own, and no chain ends on a synchroniser's first stage
source $flow_dir/../common/scan.tcl
set chain_ports [expr {[llength [get_ports scan_in*]] - 32}]
scan_stitch $chain_ports 1000 scan_in scan_out {*_sync.meta_reg*} $build_dir/scan_chains.txt 32

estimate_parasitics -placement
slice_save 3_1_global_place

# The save connected the supply pins of new buffers, which the estimates must see again
estimate_parasitics -placement

# Slew, capacitance and fanout; long spine nets get repeaters.
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Setup repair on what repair_design leaves: sizing, buffering and LVT swaps
repair_timing -setup -setup_margin 10 -skip_pin_swap -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The cipher's stage paths are logic-bound: SLVT on what repair leaves there, within the 25% cap.
slice_cipher_slvt 3

# reports
report_design_area
slice_report_timing place
slice_report_groups place
slice_save 3_place
slice_image place
