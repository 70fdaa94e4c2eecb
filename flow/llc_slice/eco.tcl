# llc_slice ECO on the routed top, first session: slew and hold repair on extracted
# parasitics at SS and FF, the trunk's nets under a rule that routes clean, and guides for every
# changed net (5_3_eco_groute.odb). The second session (flow/llc_slice/eco_route.tcl) lays the
# detailed route again over the whole top from those guides.
#
# Parasitics: 5_2_route.spef, extracted from the routed database in a session of its own
# (flow/llc_slice/extract.tcl) and read here at each corner. New nets have none, so the repair
# times them without wire (EST-0027).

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

# Hold margin, ps, on extracted parasitics: the global-route repair's 15 ps for the scan ports
# (runs/llc_slice_route.rst); the route laid again from the same guides moves the untouched nets'
# wires little (run 18's route ran to the same counts twice).
set eco_hold_margin 15

eco_read_spef $build_dir/5_2_route.spef {ss ff}
cts_report_corners [file rootname [slice_report_file eco_before timing]]

set state [eco_incremental_begin $block]

# No useful skew here. Delay buffers at the capture leaves (flow/llc_slice/skew.tcl), as the
# global-route repair adds them, took this stage's one run from hold FF -67.3 ps (TNS -21.7 ns)
# to -68.9 ps (TNS -65.4 ns) and SS -50.3 to -82.4 ps, for setup -113.7 to -107.0 ps: the leaves
# that end setup misses also capture hold paths from the scan and fill ports (the route record,
# ECO of that route).

# Slew first, then hold at SS and FF with scan_en free, so that shift paths are repaired too (as
# after the tree and the global route). No setup repair: on run 18's route it took setup SS from
# -103.2 to -98.7 ps (947 cells resized, 868 of them to a faster Vt), and the hold repair after it
# began at -110.6 ps (shift paths included) and left SS at -82.1 ps (TNS -37.5 ns) and FF at
# -49.2 ps, against -57.0 ps (TNS -5.2 ns) and -42.2 ps before the stage. The worst misses either
# way are at the fill ports' registers, whose clocks spread from 728.6 to 816.7 ps at SS
# (scripts/fill_clocks.tcl): that is the clock tree's to mend, not the ECO's.
repair_design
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

# The trunk's nine nets under clk_trunk_2w2s left the route of global route run 18 its 81
# markers, all 'rect only' on M5 and M6 where a double-width wire meets its via stack down to a
# repeater (runs/llc_slice_route.rst), and sign-off's drc found 102 markers on the same column
# (runs/llc_slice_signoff.rst): the deck forbids a wire whose width is an even multiple of the
# layer's minimum (M5.W.3, M6.W.3, M7.W.3, at the ends of the vertical M7 wires too) and any bend
# (M5.AUX.3, M6.AUX.3), which a wide wire makes where it meets a via. The nets go to a rule of the
# default width and double spacing on M5 to M7, and their wires are routed again. Each net runs
# 64 to 135 um on M7 (at most 7 um on M5 and M6), so the trunk's wire resistance doubles.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clk_trunk_2w2s"} {
    lappend trunk_nets $net
  }
}
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $unit}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $unit}]
}
create_ndr -name clk_trunk_1w2s -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clk_trunk_1w2s]
set trunk_names {}
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
  lappend trunk_names [$net getName]
}
utl::info FLW 395 "trunk rule clk_trunk_1w2s on [llength $trunk_names] nets"
eco_destroy_wires $block $trunk_names

# Legalise the new and resized cells with every other cell LOCKED, and close the incremental
# global route, which lays guides for the touched nets; every other net keeps the guides of the
# global route that the detailed route was made from. The detailed route is then laid again over
# the whole top from these guides (flow/llc_slice/eco_route.tcl), in a session of its own: an
# incremental route on this top restarted from its round 0 after each DRT-1231 on an untouched scan
# pin, about 53 minutes a run (the route record, ECO of global route run 15's route), and the
# full route from guides ran the same rounds to the same counts twice (run 18's route).
eco_detailed_placement $block [dict get $state before]
set touched [eco_touched_nets $block [dict get $state before] [dict get $state before_nets]]
global_route -end_incremental
check_placement -verbose

# Every net that the router will route needs a guide
set missing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    lappend missing [$net getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 396 "[llength $missing] routable nets without guides after the incremental global route, first [lrange $missing 0 9]"
}

set out [open $build_dir/reports/eco.txt w]
puts $out "eco_nets_touched [llength $touched]"
puts $out "eco_trunk_nets_rule_changed [llength $trunk_names]"
close $out
slice_save 5_3_eco_groute
