# llc_slice setup and hold repair on global-route parasitics, then global route again with the
# congestion map and timing reports

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
source $flow_dir/hold.tcl
source $flow_dir/../common/cts.tcl
source $flow_dir/../common/picture.tcl
slice_read_libs_corners
read_db $build_dir/5_1_groute.odb
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
set_propagated_clock [all_clocks]
slice_parasitics
set_dont_use $slice_dont_use
# The tree's inner nets on M6 and M7, as in the global route (flow/llc_slice/groute.tcl)
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# The routes come back from the database's guides
estimate_parasitics -global_routing
cts_report_corners [file rootname [slice_report_file groute_before timing]]

# Setup on the functional paths, then hold at SS and FF with scan_en free, so that shift paths
# are repaired too. Every violating endpoint: at 20% of them the run on RTL bcc95c1 left the
# banks' outputs into the merge register on BUFx2 repeaters over some 200 um (-192 ps routed).
# Hold 15 ps over: that run's hold at the scan ports came out 27 to 32 ps worse routed and
# extracted than here (-15.5 to -42.1 ps at SS), part of it from the bank's views changing
# between the two (runs/llc_slice_route.rst).
repair_timing -setup -setup_margin 0 -skip_pin_swap -repair_tns 100

# What logic repair leaves is clock skew between adjacent taps (tree run 13: u_cipher's stage 1
# on tap 0 into stage 2 on tap 1, the capture some 205 ps early, -94.8 ps after this repair).
# Useful skew at those capture leaves here, ahead of detailed routing, so that the router routes
# the delay buffers with the rest; the ECO's own round on the routed top then has less to do.
# Setup repair again for what the delayed leaves launch, then hold.
source $flow_dir/skew.tcl
# The delay buffers stay where they were put (on their leaf driver) until the legalisation after
# hold repair: legalising here moved cells off the pins that their global routes end on, and the
# second setup repair then stopped (RSZ-0074, no tree from the global routes for a moved pin).
# The parasitics are estimated again all the same: without that, the edited clock nets had none
# and the timer read -1,246 ps. Should the repair stop, the stage goes on to hold repair and says so.
if {[slice_capture_skew $block BUFx2_ASAP7_75t_R 25 15 4 clk_skew_gr] > 0} {
  estimate_parasitics -global_routing
  cts_report_corners [file rootname [slice_report_file groute_skew timing]]
  if {[catch {repair_timing -setup -setup_margin 0 -skip_pin_swap -repair_tns 100} message]} {
    utl::warn FLW 374 "second setup repair after the capture skew stopped: $message"
  }
}
unset_case_analysis [get_ports scan_en]
slice_repair_hold 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# The whole design again: the repairs' nets have no route yet
global_route -allow_congestion -congestion_iterations 3 -verbose \
  -congestion_report_file [slice_report_file groute congestion]
slice_save 5_1_repair

estimate_parasitics -global_routing
set congestion [picture_congestion {M2 M3 M4 M5 M6 M7}]
picture_congestion_png $build_dir/groute_congestion.png $congestion 1
cts_block_gap [cts_macro_clock_pins $block llc_bank clk] [slice_bank_insertion] ss
report_design_area
cts_report_corners [file rootname [slice_report_file groute timing]]
