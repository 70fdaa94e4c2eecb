# llc_slice global route on M2-M7, slew repair and the banks balanced again on its parasitics

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
source $flow_dir/../common/cts.tcl
source $flow_dir/../common/picture.tcl
slice_read_libs_corners
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
set_propagated_clock [all_clocks]
slice_parasitics
set_dont_use $slice_dont_use
# The tree's nets that drive no register go on M6 and M7, the layers that the tree stage's
# estimates read (set_wire_rc -clock -layer M6, common.tcl): routed on M4 and up, 52 of the
# routed tree's 96 mm lay on M2 and M3 and most of the rest on M4 and M5, and the extracted
# arrivals left the tree's balance (runs/llc_slice_route.rst, Where the clock wires lie; global
# route trial 16 in runs/llc_slice_cts.rst). The router gives -clock layers to those nets only;
# leaf nets route as signals.
set_routing_layers -signal M2-M7 -clock M6-M7

# The tree's non-default rules (double spacing on its upper nets) go before routing: on the
# 50 um spine the router dropped them from one clock net after another, a phase each, and had
# not ended after an hour (runs/llc_slice_cts.rst). The trunk's own rule (clk_trunk_1w2s on its
# nets, M5 to M7) stays: its wires carry the clock to every tap.
set block [ord::get_db_block]
set rules 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ni {clk_trunk_1w2s clk_trunk_2w2s}} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
utl::info FLW 330 "non-default rules taken off $rules clock nets"
# The clk port's own net (the port on M7 at the north edge down to the trunk's first inverter,
# about 1.5 um) at default width: under the trunk's rule its via stack left the only six markers
# of the detailed route of global route run 15, 'rect only' on M5 and M6 (runs/llc_slice_route.rst)
set clk_root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]] getNet]
$clk_root setNonDefaultRule NULL

# Three rip-up rounds against overflow: each round takes minutes at this size; what overflow is
# left stands in the report, and detailed routing takes it from there
global_route -allow_congestion -congestion_iterations 3 -verbose
estimate_parasitics -global_routing

# Slew and capacitance; each change is placed legally and its nets routed again incrementally.
# With margins of 25% on slew and 20% on capacitance: run 18 repaired here to the limit itself,
# and routed and extracted it broke the slew limit on 160 pins at SS (worst 505.5 ps against 320,
# place34758/A; runs/llc_slice_signoff.rst); the hand-off is built without an ECO.
# Setup and hold repair on these parasitics follow in a session of their own (groute_repair.tcl):
# in this one the resizer stops outside an incremental route (EST-0104), and inside one hold
# repair had not finished its first of 746 endpoints after 20 minutes.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20
detailed_placement
global_route -end_incremental

# Single registers that see the clock late. A register placed away from its leaf's cluster hangs
# on a long leaf wire, which the tree's repair broke with buffers: in the run on RTL bcc95c1 the
# latest registers (mem_req_valid_reg, cmd_en[7]_reg and bank_rst_q[7]_reg, 101 to 102 ps after
# the mean) sat behind two such buffers, and 10 port registers fell outside sign-off's window of
# the mean. Each register later than the mean by more than `tolerance` ps moves to the nearest
# leaf net of its own clock domain (behind the same gate, or behind none) whose registers see the
# clock no later than the mean, within `reach` um of that leaf's driver; a leaf takes at most
# `room` of them.
proc slice_clock_domain {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  return root
}

proc slice_pull_late {block corner tolerance reach room} {
  lassign [::clock_arrival::measure clk] name registers means
  set mean [expr {[dict get $means $corner] * 1e12}]
  set leaves {}
  set late {}
  dict for {pin corners} $registers {
    set label [sta::get_full_name $pin]
    # the database escapes brackets in names, the timer does not
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $label]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname $label]]
    }
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [file tail $label]]
    set arrival [expr {[dict get $corners $corner] * 1e12}]
    dict lappend leaves [[$iterm getNet] getName] $arrival
    if {$arrival > $mean + $tolerance} {
      lappend late [list $iterm $arrival]
    }
  }
  # Leaves on time: their driver's place and clock domain
  set candidates {}
  dict for {net_name arrivals} $leaves {
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$average > $mean} continue
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} continue
    lassign [cts_pin_center $driver] x y
    lappend candidates [list $net $x $y [slice_clock_domain $net]]
  }
  set limit [ord::microns_to_dbu $reach]
  set taken {}
  set moved 0
  foreach pair [lsort -real -decreasing -index 1 $late] {
    set iterm [lindex $pair 0]
    set domain [slice_clock_domain [$iterm getNet]]
    lassign [cts_pin_center $iterm] register_x register_y
    set best NULL
    set best_distance $limit
    foreach candidate $candidates {
      lassign $candidate net x y candidate_domain
      if {$candidate_domain ne $domain} continue
      if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $room} continue
      set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best eq "NULL"} continue
    $iterm disconnect
    $iterm connect $best
    dict incr taken [$best getName]
    incr moved
  }
  utl::info FLW 343 "[llength $late] registers over $tolerance ps after the mean at $corner; $moved moved to a leaf on time"
  return $moved
}

# Late branches climb their delay chains. The tree stage sizes each early leaf's chain of
# delay buffers (clk_leaf_delay_*, clk_gate_delay_*) on placement parasitics; on the global
# routes many of those branches come out late: on tree run 13, 1,351 registers were over 40 ps
# after the mean here, and u_cipher's stage-1 registers on tap 0 saw the clock at 819 ps behind
# four such buffers, while the stage-2 registers they feed on tap 1 saw it at 613 ps (-95.1 ps
# after the repair, with capture skew). A chain's last buffer may drive branches on time beside
# a late one, so the late branch moves, not the buffer: each load of a delay buffer whose
# registers downstream are all later than the mean by more than `tolerance` climbs one net up
# the chain for each `step` ps (a buffer's delay at the corner) of their least lateness. Buffers
# left driving nothing but the tree's dummy loads go, with those loads.
proc slice_clock_loads {net seen_name} {
  upvar $seen_name seen
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} continue
    if {[$master isBlock]} {
      # a bank's clock pin: nothing above it moves
      return {}
    }
    # a clock gate is a sequential cell in the database: its registers lie below its output
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers [string map {\\[ [ \\] ]} [$inst getName]]/[[$iterm getMTerm] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set below [$output getNet]
      if {[dict exists $seen [$below getName]]} continue
      dict set seen [$below getName] 1
      set more [slice_clock_loads $below seen]
      if {![llength $more]} {
        return {}
      }
      lappend registers {*}$more
    }
  }
  return $registers
}

proc slice_delay_buffer {inst patterns} {
  if {$inst eq "NULL"} {
    return 0
  }
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc slice_trim_late_leaves {block corner step tolerance patterns} {
  lassign [::clock_arrival::measure clk] name registers means
  set mean [expr {[dict get $means $corner] * 1e12}]
  set late [dict create]
  dict for {pin corners} $registers {
    dict set late [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12 - $mean}]
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {[slice_delay_buffer $inst $patterns]} {
      lappend buffers $inst
    }
  }
  set moved 0
  set climbed 0
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    # the nets above this buffer's output, up its chain of delay buffers
    set above {}
    set up $inst
    while {[slice_delay_buffer $up $patterns]} {
      set net [[$up findITerm A] getNet]
      lappend above $net
      set driver [$net getFirstOutput]
      set up [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} continue
      if {[[$load getMaster] isSequential] && ![string match ICG* [[$load getMaster] getName]]} {
        set below [list [string map {\\[ [ \\] ]} [$load getName]]/[[$iterm getMTerm] getName]]
      } else {
        set seen [dict create]
        set below {}
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set below [slice_clock_loads [$out getNet] seen]
          }
        }
      }
      if {![llength $below]} continue
      set least 1e9
      foreach pin $below {
        if {![dict exists $late $pin]} {
          set least -1e9
          break
        }
        set least [expr {min($least, [dict get $late $pin])}]
      }
      set levels [expr {min([llength $above], int(floor(($least - $tolerance) / $step)))}]
      if {$levels < 1} continue
      $iterm disconnect
      $iterm connect [lindex $above [expr {$levels - 1}]]
      foreach pin $below {
        dict set late $pin [expr {[dict get $late $pin] - $levels * $step}]
      }
      incr moved
      incr climbed $levels
    }
  }
  # delay buffers that drive nothing but dummy loads now, from the chains' ends up
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![slice_delay_buffer $inst $patterns]} continue
      set output [[$inst findITerm Y] getNet]
      set dummies {}
      set used 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
          } else {
            set used 1
          }
        }
      }
      if {$used} continue
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }
  utl::info FLW 372 "[llength $buffers] delay buffers in the tree; $moved late branches climbed $climbed nets up their chains at $corner; $removed buffers left idle removed"
  return $moved
}

# Late leaves move up their tree. Most late registers sit on leaves without a delay chain:
# on tree run 13's global route, u_cipher's stage-1 leaves on tap 0 came out 20 to 73 ps after
# the mean, and 1,188 registers 40 ps or more after it. A leaf whose registers average more than
# `tolerance` ps after the mean has its driver's input moved from its parent net to the net
# above the parent buffer, when that buffer's delay at the corner leaves the leaf no earlier
# than `floor` ps before the mean. Buffers only (an inverter above would turn the edge), and
# only the top's registers on the leaf; `rounds` passes, the arrivals measured again each time.
# The net above must be driven by a buffer too, and takes at most `room` moved leaves a round:
# on placement run 15 the two rounds moved the level-3 buffers of a gated subtree past its
# levels 2, 1 and 0 onto the gate's own output, and the ICGx1 then drove nine buffers over the
# spine (27.7 fF, 425 ps of slew, 201 ps of delay at SS), so that c_out_text's registers saw the
# clock 244 ps after the mean and launched a -262.6 ps path.
proc slice_advance_leaves {block corner tolerance floor rounds room} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure clk] name registers means
    set mean [expr {[dict get $means $corner] * 1e12}]
    set leaves [dict create]
    dict for {pin corners} $registers {
      set label [sta::get_full_name $pin]
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $label]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname $label]]
      }
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [file tail $label]] getNet]
      dict lappend leaves [$net getName] [expr {[dict get $corners $corner] * 1e12 - $mean}]
    }
    set moved 0
    set taken [dict create]
    dict for {net_name lateness} $leaves {
      set average [expr {[tcl::mathop::+ {*}$lateness] / [llength $lateness]}]
      if {$average <= $tolerance} continue
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set leaf_buffer [$driver getInst]
      if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
      set input [$leaf_buffer findITerm A]
      set parent [$input getNet]
      if {$parent eq "NULL"} continue
      set parent_driver [$parent getFirstOutput]
      if {$parent_driver eq "NULL"} continue
      set parent_buffer [$parent_driver getInst]
      if {![string match BUF* [[$parent_buffer getMaster] getName]]} continue
      set above [[$parent_buffer findITerm A] getNet]
      if {$above eq "NULL"} continue
      set above_driver [$above getFirstOutput]
      if {$above_driver eq "NULL"} continue
      if {![string match BUF* [[[$above_driver getInst] getMaster] getName]]} continue
      if {[dict exists $taken [$above getName]] && [dict get $taken [$above getName]] >= $room} continue
      set gain [expr {[cts_pin_arrival $parent_driver $corner] - [cts_pin_arrival [$parent_buffer findITerm A] $corner]}]
      if {$average - $gain < -$floor} continue
      $input disconnect
      $input connect $above
      dict incr taken [$above getName]
      incr moved
    }
    utl::info FLW 373 "round $round: [dict size $leaves] clock leaves; $moved later than $tolerance ps after the mean moved above their parent buffer at $corner"
    incr total $moved
    if {!$moved} break
    estimate_parasitics -global_routing
  }
  return $total
}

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

# Each tap's banks against the top's registers below it again, on global-route parasitics, one
# round inside an incremental route (flow/common/cts.tcl, cts_tap_balance)
set banks [cts_macro_clock_pins $block llc_bank clk]
lassign [cts_find_taps $block $banks clk_trunk] rows tap_nets
global_route -start_incremental
slice_pull_late $block ss 40 60 4
cts_tap_balance $block $rows $tap_nets [slice_bank_insertion SS] ss 8 clk_tap_groute 1 {}
detailed_placement

# Slow clock edges split, then early leaves delayed, on the routes' parasitics. On tree run 13's
# global route, u_cipher.stage2_state[7]_reg on tap 1 saw the clock at 586 ps (early edge,
# derated) and the stage-1 register feeding it on tap 0 at 782 ps (late edge), so the path lost
# 196 ps to skew (-141.0 ps at SS). Slew at SS runs some 5 to 10 ps above TT on the split nets,
# so 50 ps leaves room for the detailed routes.
estimate_parasitics -global_routing
slice_split_clock_nets $block 50 clk_split
detailed_placement
estimate_parasitics -global_routing
slice_trim_late_leaves $block ss 20 15 {clk_leaf_delay_* clk_gate_delay_*}
estimate_parasitics -global_routing
slice_advance_leaves $block ss 30 10 2 2
detailed_placement
estimate_parasitics -global_routing
cts_balance_leaves $block ss BUFx2_ASAP7_75t_R 20 15 clk_leaf_groute
detailed_placement
# The banks against the top's registers once more, since the trimmed and delayed leaves move
# the top's mean
estimate_parasitics -global_routing
cts_tap_balance $block $rows $tap_nets [slice_bank_insertion SS] ss 8 clk_tap_groute2 1 {}
detailed_placement
# Single late registers once more, after every move above and over a wider reach: on global
# route trial 16 the worst path launched from u_decide.odd_fb_reg, alone on a slow leaf at
# 782.8 ps against a mean of 670.2 ps, into u_decide.wd_data (599.7 ps); the pull at the start
# had not moved it (runs/llc_slice_cts.rst, Global route trial 16).
estimate_parasitics -global_routing
slice_pull_late $block ss 40 100 4
global_route -end_incremental
estimate_parasitics -global_routing
cts_report_taps [slice_report_file groute taps] $rows $tap_nets \
  [list ss [slice_bank_insertion SS] ff [slice_bank_insertion FF]]

check_placement -verbose
slice_save 5_1_groute

estimate_parasitics -global_routing
report_design_area
cts_report_corners [file rootname [slice_report_file groute_first timing]]
