# llc_bank clock tree below the root clock gate, the SRAMs on a branch of their own, then repair
set here [file dirname [file normalize [info script]]]
source $here/settings.tcl
source $here/../common/stage.tcl
source $here/../common/cts.tcl
source $here/../common/scan.tcl
stage_load_corners $bank::threads $::env(STAGE_IN) $::env(STAGE_SDC)
set block [ord::get_db_block]

# SRAM clock pins off the root gate's net while the tree builder runs: it would put them on a
# macro tree of its own and clock them well before the flops
set srams [cts_macro_clock_pins $block $bank::macro_master clk]
set root_net [cts_disconnect $srams]

clock_tree_synthesis -sink_clustering_enable -root_buf $bank::cts_root_buffer \
  -buf_list $bank::cts_buffers -repair_clock_nets
stage_tree_built $::env(STAGE_SDC)

# Early leaves delayed toward the registers' mean at SS
estimate_parasitics -placement
cts_balance_leaves $block ss $bank::cts_sram_delay 20 15 clk_leaf_delay
detailed_placement
estimate_parasitics -placement

# The SRAM branch: a trunk buffer at the row's middle and one leaf buffer at each clock pin, fed
# from the root gate ahead of the register tree. Its arrival leads the registers' mean by
# cts_sram_lead at SS: the SRAM inputs' 50 ps hold then holds at every corner, at the cost of
# setup into the SRAMs, which had 67 ps to spare at placement.
cts_macro_branch $block $root_net $srams $bank::cts_sram_trunk $bank::cts_sram_leaf sram_clk
detailed_placement
estimate_parasitics -placement
cts_macro_lead $block $root_net $srams $bank::cts_sram_delay $bank::cts_sram_lead ss sram_clk
detailed_placement
estimate_parasitics -placement

# The FVB's read-select registers (u_line.u_fvb.read_beat0 and read_beat1, 16 flops, one copy for
# each of the 8 words) on a branch of their own that leads the registers' mean by select_lead ps
# at SS. They steer the FVB's entries through the SEC-DED correction into the rt_data registers,
# some 860 ps at SS that missed by 51 to 68 ps routed (runs 3 to 5, the select registers seeing the
# clock after the rt_data registers), while the paths into them had 366 ps to spare (run 5). Off
# the tree, from the root gate, their branch shares little of the tree with the rt_data registers'
# (run 5 credited 34.7 ps of common path), so the lead is that much more than the miss.
set select_lead 120
set selects {}
foreach inst [$block getInsts] {
  if {[regexp {^u_line\.u_fvb\.read_beat[01]} [$inst getName]]} {
    lappend selects [$inst findITerm CLK]
  }
}
if {[llength $selects] != 16} {
  utl::error FLW 323 "[llength $selects] read-select registers found, 16 expected"
}
foreach pin $selects {
  $pin disconnect
}
cts_macro_branch $block $root_net $selects $bank::cts_sram_trunk $bank::cts_sram_leaf select_clk
detailed_placement
estimate_parasitics -placement
cts_macro_lead $block $root_net $selects $bank::cts_sram_delay $select_lead ss select_clk
detailed_placement
estimate_parasitics -placement
cts_report_arrivals $::env(STAGE_REPORT).clock.txt [concat $srams $selects]

# Each chain again, leaf by clock leaf (shift hold). It goes ahead of setup repair: a buffer
# that setup repair has put on a scan net, left without a load by the new order, is removed, and
# removing it in the session that made it stopped repair_design with a segmentation fault (a
# placement at density 0.25, runs/llc_bank_route.rst, run 8).
scan_reorder_by_clock $::env(STAGE_CHAINS) $::env(STAGE_CHAINS_OUT)
estimate_parasitics -placement

# Setup on the functional paths as sign-off reads them; the slew of the new scan wires; then hold
# at both corners with the scan enable free, so that shift paths get hold repair too
stage_signoff_sdc $::env(STAGE_SDC)
repair_timing -setup -setup_margin $bank::setup_margin
repair_design -slew_margin $bank::slew_margin
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports $bank::scan_enable]
repair_timing -hold -hold_margin $bank::hold_margin
detailed_placement
check_placement -verbose
stage_save $::env(STAGE_OUT)

# Timing at each corner as sign-off reads the SDC
estimate_parasitics -placement
stage_signoff_sdc $::env(STAGE_SDC)
cts_report_corners $::env(STAGE_REPORT)
