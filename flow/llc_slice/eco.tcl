# llc_slice ECO on the routed top: slew, setup and hold repair on extracted parasitics at SS and
# FF, only what the repair changed routed again, then antennas. Routing the whole top again, as
# the bank's ECO does, would take over an hour and 47 GB.
#
# Parasitics: 5_2_route.spef, extracted from the routed database in a session of its own
# (flow/llc_slice/extract.tcl) and read here at each corner. The procedure (flow/common/eco.tcl)
# was proved on the routed bank (runs/llc_bank_route.rst, Incremental ECO trial).

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
source $flow_dir/hold.tcl
source $flow_dir/../common/cts.tcl
source $flow_dir/../common/eco.tcl
slice_read_libs_corners
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
set_propagated_clock [all_clocks]
slice_parasitics
set_dont_use $slice_dont_use
# The tree's inner nets on M6 and M7, as in the global route (flow/llc_slice/groute.tcl)
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Margins, ps, on extracted parasitics. The wires of every untouched net stay as they are, so
# only the repaired nets' new routes move the timing; hold keeps the global-route repair's 15 ps
# for the scan ports (runs/llc_slice_route.rst).
set eco_setup_margin 5
set eco_hold_margin 15
# Search-and-repair rounds for the changed nets; the router stops once clean
set eco_droute_iterations 20
# Times the router may stop on a pin without access (DRT-1231) before the stage fails
set eco_droute_retries 3
# Rounds of antenna repair, each followed by a detailed route of its diodes' nets
set eco_antenna_rounds 3

eco_read_spef $build_dir/5_2_route.spef {ss ff}
cts_report_corners [file rootname [slice_report_file eco_before timing]]

set state [eco_incremental_begin $block]

# No useful skew here. Delay buffers at the capture leaves (flow/llc_slice/skew.tcl), as the
# global-route repair adds them, took this stage's one run from hold FF -67.3 ps (TNS -21.7 ns)
# to -68.9 ps (TNS -65.4 ns) and SS -50.3 to -82.4 ps, for setup -113.7 to -107.0 ps: the leaves
# that end setup misses also capture hold paths from the scan and fill ports (the route record,
# ECO of that route).

# Slew first, then setup at SS, then hold at SS and FF with scan_en free, so that shift paths
# are repaired too (as after the tree and the global route)
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -repair_tns 100
unset_case_analysis [get_ports scan_en]
slice_repair_hold $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
cts_report_corners [file rootname [slice_report_file eco_repaired timing]]

# The clk port's net runs from the port (M7, north edge) down to the trunk's first inverter, about
# 1.5 um. Routed under the trunk's double-width rule, its via stack left six 'rect only' markers
# on M5 and M6 (the route of global route run 15): it goes back to the default width, and
# its wire goes, so that the router lays it again.
set clk_root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]] getNet]
$clk_root setNonDefaultRule NULL
eco_destroy_wires $block [list [$clk_root getName]]

# Nets of the unchanged cells beside a new, moved or resized one are routed again with the
# touched nets (flow/common/eco.tcl, eco_neighbour_nets): the route of global route run 15's ECO
# stopped three times on DRT-1231 at SI and SE pins of untouched flops next to new buffers.
set eco_neighbour_halo_um 0.5
set result [eco_incremental_end $block $state $eco_neighbour_halo_um]
check_placement -verbose
slice_save 5_3_eco_groute

# The router keeps every wired net as it is in its first rounds and routes those without wire; a
# pin without access (DRT-1231) on a kept net takes that net's wire too. Holding the kept nets as
# special wiring (eco_route_held) did not serve on the bank: 21 markers after twenty rounds, then
# the router stopped with a segmentation fault while writing access points back (the bank's route
# record, Incremental ECO trial).
set route [eco_detailed_route $block $build_dir/reports/eco_droute $eco_droute_retries \
  -output_drc [slice_report_file eco drc] -droute_end_iter $eco_droute_iterations -verbose 1]

# Antennas on the new routes. The kit's technology LEF has no antenna rules today, so this
# finds none; a diode that repair_antennas adds takes its net's wire, which the router routes again.
set antennas [check_antennas -report_file [slice_report_file eco antenna]]
for {set round 1} {$antennas > 0 && $round <= $eco_antenna_rounds} {incr round} {
  repair_antennas
  eco_detailed_route $block $build_dir/reports/eco_droute_antenna$round $eco_droute_retries \
    -output_drc [slice_report_file eco drc] -droute_end_iter $eco_droute_iterations -verbose 1
  set antennas [check_antennas -report_file [slice_report_file eco antenna]]
}
set markers [eco_route_markers [slice_report_file eco drc]]

set out [open $build_dir/reports/eco.txt w]
puts $out "eco_nets_touched [dict get $result touched]"
puts $out "eco_wires_destroyed_before_groute [dict get $result destroyed]"
puts $out "eco_nets_unrouted_after_groute [llength [dict get $result unrouted]]"
puts $out "eco_kept_nets_guides_cleared [dict get $result kept_guides_cleared]"
puts $out "eco_neighbour_nets_routed_again [dict get $result neighbours]"
puts $out "eco_droute_runs [dict get $route runs]"
puts $out "eco_untouched_nets_taken [llength [dict get $route untouched_taken]]"
puts $out "route_drc_violations $markers"
puts $out "antenna_violating_nets $antennas"
close $out

# A stage that leaves markers or antenna violations fails; its database is kept for a look
if {$markers > 0 || $antennas > 0} {
  slice_save 5_3_eco_failed
  utl::error FLW 370 "ECO left $markers router markers and $antennas antenna violations (5_3_eco_failed.odb)"
}
slice_save 5_3_eco
