# llc_slice setup and hold repair on global-route parasitics, then global route again with the
# congestion map and timing reports

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
source $flow_dir/../common/cts.tcl
source $flow_dir/../common/picture.tcl
slice_read_libs_corners
read_db $build_dir/5_1_groute.odb
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
set_propagated_clock [all_clocks]
slice_parasitics
set_dont_use $slice_dont_use
set block [ord::get_db_block]

# The routes come back from the database's guides
estimate_parasitics -global_routing
cts_report_corners [file rootname [slice_report_file groute_before timing]]

# Clock nets whose registers see a slow edge get a second driver. The tree builder's upper
# buffers in the spine drive leaves spread over up to 140 um of height: in tree run 13 such nets
# gave clock pins 60 to 164 ps of slew at TT (sign-off allows 60). The driver is copied beside
# the half of the loads farther from it, on the same input net, so both halves keep their
# arrival within a few ps.
proc slice_split_clock_nets {block limit prefix} {
  set nets [dict create]
  foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name registers means
    dict for {pin corners} $registers {
      if {[get_property $pin slew_max] <= $limit} continue
      set label [get_full_name $pin]
      # the database escapes brackets in names, the timer does not
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $label]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname $label]]
      }
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [file tail $label]] getNet]
      dict set nets [$net getName] $net
    }
  }
  set split 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set input [[$driver_inst findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [concat [list $iterm] [cts_pin_center $iterm]]
      }
    }
    if {[llength $loads] < 2} continue
    # halves along the box's longer side
    set box [$net getTermBBox]
    set axis [expr {[$box dx] > [$box dy] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    lassign [cts_pin_center $driver] driver_x driver_y
    set far {}
    set far_distance -1
    set far_center {}
    foreach group $halves {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set center_x [expr {$sum_x / [llength $group]}]
      set center_y [expr {$sum_y / [llength $group]}]
      set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
      if {$distance > $far_distance} {
        set far $group
        set far_distance $distance
        set far_center [cts_core_point $block $center_x $center_y]
      }
    }
    set new_net [cts_net $block ${prefix}_$split]
    cts_buffer $block $master ${prefix}_$split {*}$far_center $input $new_net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    incr split
  }
  utl::info FLW 367 "[dict size $nets] clock nets with register pins over $limit ps of slew; $split split"
  return $split
}

# Both changes inside an incremental route: the resizer stops on cells without routes (EST-0104).
# Slew at SS runs some 5 to 10 ps above TT on these nets; 50 ps leaves room for the routes.
global_route -start_incremental
slice_split_clock_nets $block 50 clk_split
detailed_placement

# Early leaves again, on the routes' parasitics. On tree run 13's global route,
# u_cipher.stage2_state[7]_reg on tap 1 saw the clock at 586 ps (early edge, derated) and the
# stage-1 register feeding it on tap 0 at 782 ps (late edge), so the path lost 196 ps to skew
# (-141.0 ps at SS).
cts_balance_leaves $block ss BUFx2_ASAP7_75t_R 20 15 clk_leaf_groute
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
cts_report_corners [file rootname [slice_report_file groute_balanced timing]]

# Setup on the functional paths, then hold at SS and FF with scan_en free, so that shift paths
# are repaired too. Every violating endpoint: at 20% of them the run on RTL bcc95c1 left the
# banks' outputs into the merge register on BUFx2 repeaters over some 200 um (-192 ps routed).
# Hold 15 ps over: that run's hold at the scan ports came out 27 to 32 ps worse routed and
# extracted than here (-15.5 to -42.1 ps at SS), part of it from the bank's views changing
# between the two (runs/llc_slice_route.rst).
repair_timing -setup -setup_margin 0 -skip_pin_swap -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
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
