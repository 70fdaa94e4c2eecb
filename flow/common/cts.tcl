# Clock tree helpers shared by the levels: macro clock branches built by hand, arrival reports

# Clock pins of every instance of a macro master
proc cts_macro_clock_pins {block master_name pin_name} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend pins [$inst findITerm $pin_name]
    }
  }
  if {![llength $pins]} {
    utl::error FLW 310 "no instance of $master_name"
  }
  return $pins
}

# Disconnect the pins, which share one net; that net is returned
proc cts_disconnect {pins} {
  set net [[lindex $pins 0] getNet]
  foreach pin $pins {
    if {[$pin getNet] ne $net} {
      utl::error FLW 311 "[[$pin getInst] getName] is clocked from another net"
    }
    $pin disconnect
  }
  return $net
}

proc cts_pin_center {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A placed buffer of the given master, input and output connected
proc cts_buffer {block master_name name x y in_net out_net} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 312 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT {[$inst findITerm [$mterm getName]] connect $in_net}
      OUTPUT {[$inst findITerm [$mterm getName]] connect $out_net}
    }
  }
  return $inst
}

# A clock net named after the buffer that drives it, with a suffix: Verilog allows no net and
# instance of one name (the bank's final netlist failed to read with sram_clk_delay0 as both)
proc cts_net {block name} {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

# A branch from the root net to the macros' clock pins: a drive buffer beside the root's driver,
# a trunk buffer at the pins' centroid a row's height south of them, and a leaf buffer at each pin
proc cts_macro_branch {block root_net pins trunk_master leaf_master prefix} {
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set root_driver [lindex [cts_net_driver $root_net] 0]
  lassign [cts_pin_center $root_driver] root_x root_y

  set sum_x 0
  set low_y 1e12
  foreach pin $pins {
    lassign [cts_pin_center $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set low_y [expr {min($low_y, [[[$pin getInst] getBBox] yMin])}]
  }
  set trunk_x [expr {$sum_x / [llength $pins]}]
  set trunk_y [expr {$low_y - 2 * $row_height}]

  set spine [cts_net $block ${prefix}_spine]
  set trunk [cts_net $block ${prefix}_trunk]
  cts_buffer $block $trunk_master ${prefix}_drive $root_x $root_y $root_net $spine
  cts_buffer $block $trunk_master ${prefix}_trunk $trunk_x $trunk_y $spine $trunk
  set index 0
  foreach pin $pins {
    lassign [cts_pin_center $pin] x y
    set leaf [cts_net $block ${prefix}_leaf$index]
    cts_buffer $block $leaf_master ${prefix}_leaf$index $x [expr {[[[$pin getInst] getBBox] yMin] - 2 * $row_height}] $trunk $leaf
    $pin connect $leaf
    incr index
  }
}

# Where a net is driven: its port's pin, or its driving instance pin
proc cts_net_source {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [cts_pin_center [lindex [cts_net_driver $net] 0]]
}

# The driving instance pin of a net
proc cts_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $iterm]
    }
  }
  utl::error FLW 313 "[$net getName] has no driving instance"
}

# Arrival of a clock pin's rising edge at one corner, in ps, midway between early and late
proc cts_pin_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set found {}
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} {
      lappend found [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  if {![llength $found]} {
    utl::error FLW 314 "no clock arrives at [[$iterm getInst] getName]"
  }
  return [tcl::mathfunc::max {*}$found]
}

# Registers' mean clock arrival at one corner, in ps (signoff's definition: macros left out)
proc cts_register_mean {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# Delay buffers ahead of the macro branch's drive buffer until the macros lead the registers'
# mean arrival by no more than lead + half a buffer at the corner
proc cts_macro_lead {block root_net pins delay_master lead corner prefix} {
  set drive [$block findInst ${prefix}_drive]
  set count 0
  while {1} {
    set mean [cts_register_mean clk $corner]
    set latest 0
    foreach pin $pins {
      set latest [expr {max($latest, [cts_pin_arrival $pin $corner])}]
    }
    set margin [expr {$mean - $latest - $lead}]
    utl::info FLW 315 "macro clock pins lead the registers' mean by [format %.1f [expr {$mean - $latest}]] ps at $corner"
    if {$margin < 12 || $count >= 8} {
      break
    }
    set input [$drive findITerm A]
    set net [cts_net $block ${prefix}_delay$count]
    lassign [cts_pin_center $input] x y
    $input disconnect
    cts_buffer $block $delay_master ${prefix}_delay$count $x $y $root_net $net
    $input connect $net
    set root_net $net
    detailed_placement
    estimate_parasitics -placement
    incr count
  }
  return $count
}

# The same lead set again in one step on the parasitics loaded (global route): as many delay
# buffers ahead of the branch's drive buffer as the excess lead needs at step ps each, named
# prefix_tag<n>. Only delay is added; a branch that leads too little is reported, not changed.
proc cts_macro_lead_again {block pins delay_master lead corner prefix tag step} {
  set drive [$block findInst ${prefix}_drive]
  set mean [cts_register_mean clk $corner]
  set latest 0
  foreach pin $pins {
    set latest [expr {max($latest, [cts_pin_arrival $pin $corner])}]
  }
  set excess [expr {$mean - $latest - $lead}]
  utl::info FLW 318 "macro clock pins lead the registers' mean by [format %.1f [expr {$mean - $latest}]] ps at $corner (target $lead)"
  set number [expr {int(round($excess / $step))}]
  if {$number < 1} {
    return 0
  }
  set input [$drive findITerm A]
  lassign [cts_pin_center $input] x y
  set from [$input getNet]
  $input disconnect
  for {set index 0} {$index < $number} {incr index} {
    set to [cts_net $block ${prefix}_$tag$index]
    cts_buffer $block $delay_master ${prefix}_$tag$index $x $y $from $to
    set from $to
  }
  $input connect $from
  utl::info FLW 319 "$number delay buffers ahead of ${prefix}_drive"
  return $number
}

# Clock arrivals at SS: the registers' mean and spread, each macro clock pin
proc cts_report_arrivals {report pins} {
  set out [open $report w]
  lassign [::clock_arrival::measure clk] name registers means
  dict for {corner mean} $means {
    set low 1e9
    set high -1e9
    dict for {pin corners} $registers {
      set time [dict get $corners $corner]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    puts $out "registers_$corner mean_ps [format %.1f [expr {$mean * 1e12}]] min_ps [format %.1f [expr {$low * 1e12}]] max_ps [format %.1f [expr {$high * 1e12}]]"
    foreach pin $pins {
      puts $out "macro_$corner [[$pin getInst] getName] [format %.1f [cts_pin_arrival $pin $corner]]"
    }
  }
  close $out
}

# Setup and hold of each loaded corner, into the log and a report file each
proc cts_report_corners {stem} {
  foreach corner {ss ff} {
    set out [open $stem.$corner.txt w]
    foreach line [list \
      "wns_ps [format %.1f [worst_slack -corner $corner -max]]" \
      "tns_ps [format %.1f [total_negative_slack -corner $corner -max]]" \
      "hold_wns_ps [format %.1f [worst_slack -corner $corner -min]]" \
      "hold_tns_ps [format %.1f [total_negative_slack -corner $corner -min]]"] {
      puts "$corner $line"
      puts $out $line
    }
    close $out
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $stem.setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $stem.hold.rpt
}

# A branch from the root net to block clock pins in two halves: a drive buffer beside the root's
# driver, a trunk buffer at the pins' centroid, a buffer at the centroid of each half (south and
# north of the trunk), and a leaf buffer beside each pin. The halves mirror each other, so the
# pins see nearly equal wire.
proc cts_block_branch {block root_net pins trunk_master leaf_master prefix} {
  lassign [cts_net_source $root_net] root_x root_y
  set placed {}
  foreach pin $pins {
    lassign [cts_pin_center $pin] x y
    lappend placed [list $pin $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set halves [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
  set centroid [cts_centroid $placed]

  set spine [cts_net $block ${prefix}_spine]
  set trunk [cts_net $block ${prefix}_trunk]
  cts_buffer $block $trunk_master ${prefix}_drive $root_x $root_y $root_net $spine
  cts_buffer $block $trunk_master ${prefix}_trunk {*}$centroid $spine $trunk
  set index 0
  foreach group $halves side {south north} {
    set mid [cts_net $block ${prefix}_$side]
    cts_buffer $block $trunk_master ${prefix}_$side {*}[cts_centroid $group] $trunk $mid
    foreach member $group {
      lassign $member pin x y
      set leaf [cts_net $block ${prefix}_leaf$index]
      cts_buffer $block $leaf_master ${prefix}_leaf$index $x $y $mid $leaf
      $pin connect $leaf
      incr index
    }
  }
}

proc cts_centroid {placed} {
  set sum_x 0
  set sum_y 0
  foreach member $placed {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  return [list [expr {$sum_x / [llength $placed]}] [expr {$sum_y / [llength $placed]}]]
}

# Balance a block branch against the registers at one corner: the blocks' registers see the
# clock at their pin's arrival plus their own insertion delay. Delay buffers go ahead of the
# branch's drive buffer while the blocks are early, or ahead of the register tree's root
# buffers while they are late, as many at once as the gap needs at the delay the last ones
# gave, until the two differ by less than 12 ps.
proc cts_block_balance {block root_net pins insertion delay_master corner prefix} {
  set drive [$block findInst ${prefix}_drive]
  set count 0
  # BUFx4 ahead of the register tree gave 31.9 ps each at SS (the top, 12 buffers for 382.6 ps)
  set step 32.0
  for {set round 0} {$round < 6} {incr round} {
    set gap [cts_block_gap $pins $insertion $corner]
    if {abs($gap) < 12} {
      break
    }
    set number [expr {max(1, int(round(abs($gap) / $step)))}]
    for {set index 0} {$index < $number} {incr index} {
      set net [cts_net $block ${prefix}_delay$count]
      if {$gap > 0} {
        # Blocks early: delay their branch
        set input [$drive findITerm A]
        lassign [cts_pin_center $input] x y
        $input disconnect
        set drive [cts_buffer $block $delay_master ${prefix}_delay$count $x $y $root_net $net]
        $input connect $net
      } else {
        # Blocks late: delay the register tree's roots, every load of the root net but the branch
        set loads {}
        foreach iterm [$root_net getITerms] {
          if {[$iterm isInputSignal] && [$iterm getInst] ne $drive} {
            lappend loads $iterm
          }
        }
        lassign [cts_pin_center [lindex $loads 0]] x y
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        cts_buffer $block $delay_master ${prefix}_delay$count $x $y $root_net $net
      }
      incr count
    }
    detailed_placement
    estimate_parasitics -placement
    set after [cts_block_gap $pins $insertion $corner]
    if {abs($gap - $after) > 1} {
      set step [expr {abs($gap - $after) / $number}]
    }
  }
  return $count
}

# Registers' mean arrival less the blocks' registers' (pin arrival plus insertion), in ps
proc cts_block_gap {pins insertion corner} {
  set mean [cts_register_mean clk $corner]
  set sum 0
  foreach pin $pins {
    set sum [expr {$sum + [cts_pin_arrival $pin $corner]}]
  }
  set blocks [expr {$sum / [llength $pins] + $insertion}]
  utl::info FLW 316 "block registers [format %.1f $blocks] ps against the registers' mean [format %.1f $mean] ps at $corner"
  return [expr {$mean - $blocks}]
}

# Leaf nets whose registers see the clock early against the registers' mean at the corner get
# delay buffers between the leaf's driver and its loads, as many as the gap needs at step ps
# each. The tree builder balances gated branches against free ones coarsely (registers under
# the bank's root gate alone came 40 to 90 ps before those under the inferred gates).
proc cts_balance_leaves {block corner delay_master step tolerance prefix} {
  lassign [::clock_arrival::measure clk] name registers means
  set mean [expr {[dict get $means $corner] * 1e12}]
  set leaves {}
  dict for {pin corners} $registers {
    set label [sta::get_full_name $pin]
    # the database escapes brackets in names, the timer does not: without the escapes every
    # register of a bus was left out here
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $label]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname $label]]
    }
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [file tail $label]]
    dict lappend leaves [$iterm getNet] [list $iterm [expr {[dict get $corners $corner] * 1e12}]]
  }
  set added 0
  dict for {net members} $leaves {
    set sum 0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    set early [expr {$mean - $sum / [llength $members]}]
    if {$early < $tolerance} continue
    set number [expr {int(round($early / $step))}]
    if {$number < 1} continue
    set loads [lmap member $members { lindex $member 0 }]
    # A leaf buffer that drives only these registers (and the tree's dummy loads) gets the delay
    # ahead of its input, so that it still drives the leaf: BUFx2 delay buffers driving a leaf
    # themselves left clock pins at up to 97 ps of slew at TT, where sign-off allows 60 (ASAP7)
    set driver [$net getFirstOutput]
    set ahead 0
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set ahead 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $loads $iterm] >= 0} continue
        if {![string match clkload* [[$iterm getInst] getName]]} {
          set ahead 0
        }
      }
    }
    if {$ahead} {
      set input [[$driver getInst] findITerm A]
      set from [$input getNet]
      lassign [cts_pin_center $input] x y
      $input disconnect
      for {set index 0} {$index < $number} {incr index} {
        set to [cts_net $block ${prefix}_$added]
        cts_buffer $block $delay_master ${prefix}_$added $x $y $from $to
        set from $to
        incr added
      }
      $input connect $from
      continue
    }
    # Otherwise the leaf's loads move to a new net behind the delay buffers, at their centroid
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [cts_pin_center $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set from $net
    for {set index 0} {$index < $number} {incr index} {
      set to [cts_net $block ${prefix}_$added]
      cts_buffer $block $delay_master ${prefix}_$added $x $y $from $to
      set from $to
      incr added
    }
    foreach load $loads {
      $load disconnect
      $load connect $from
    }
  }
  utl::info FLW 317 "$added delay buffers on early clock leaves at $corner"
  return $added
}


# A clock trunk from a port's net to tap points, built as a balanced binary tree: each node sits
# midway between its two children, so every tap sees the same wire length and the same number of
# cells, and the taps stay together at every corner (cells speed up at FF and wires do not, so
# cells cannot stand in for wire that one tap has and another has not). A cell (master) stands at
# the pin and at the start of each edge, and tap_master at each tap; an edge longer than
# max_segment gets repeaters at equal spacing. Where the inverters on the way would leave a tap's
# clock inverted, the root edge gets one repeater more. taps: {label x y} each, in dbu, their count
# a power of two. Returns {label tap_net ...}; the trunk's nets, port net first, are in
# ::cts_trunk_nets.
proc cts_trunk {block source_net taps master tap_master max_segment prefix} {
  set ::cts_trunk_nets [list $source_net]
  set plan [cts_trunk_plan [lsort -integer -decreasing -index 2 $taps]]
  lassign [cts_net_source $source_net] x y
  set root_segments [cts_trunk_segments [expr {abs([lindex $plan 2] - $x) + abs([lindex $plan 3] - $y)}] $max_segment]
  set cells [expr {$root_segments + [cts_trunk_depth $plan $max_segment]}]
  set inverting [expr {[regexp {^(CK)?INV} $master] ? $cells : 0}]
  if {[regexp {^(CK)?INV} $tap_master]} {
    incr inverting
  }
  if {$inverting % 2} {
    incr root_segments
    incr cells
  }
  utl::info FLW 360 "clock trunk: [llength $taps] taps, $cells cells of $master and one of $tap_master from the pin to each tap"
  set tapped {}
  cts_trunk_edge $block $source_net $x $y $plan $master $tap_master $max_segment $prefix ${prefix}_root $root_segments tapped
  return $tapped
}

# Node positions of the balanced tree: {tap label x y} or {node - x y north south}, in dbu
proc cts_trunk_plan {taps} {
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] label x y
    return [list tap $label $x $y]
  }
  set half [expr {[llength $taps] / 2}]
  set north [cts_trunk_plan [lrange $taps 0 [expr {$half - 1}]]]
  set south [cts_trunk_plan [lrange $taps $half end]]
  set x [expr {([lindex $north 2] + [lindex $south 2]) / 2}]
  set y [expr {([lindex $north 3] + [lindex $south 3]) / 2}]
  return [list node - $x $y $north $south]
}

proc cts_trunk_segments {length max_segment} {
  return [expr {max(1, int(ceil($length / double([ord::microns_to_dbu $max_segment]))))}]
}

# Cells from a node to its taps (edges below the node), along the north-most path
proc cts_trunk_depth {node max_segment} {
  lassign $node kind label x y north
  if {$kind eq "tap"} {
    return 0
  }
  set length [expr {abs([lindex $north 2] - $x) + abs([lindex $north 3] - $y)}]
  return [expr {[cts_trunk_segments $length $max_segment] + [cts_trunk_depth $north $max_segment]}]
}

# A placement point inside the core for a cell whose origin is asked at (x, y) dbu
proc cts_core_point {block x y} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 4 * $row_height))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  return [list $x $y]
}

# One edge of the trunk from (fx, fy): a cell there, repeaters along the way, and at its end
# either the tap's cell or the two edges of the next node
proc cts_trunk_edge {block from_net fx fy node master tap_master max_segment prefix name segments tapped_var} {
  upvar $tapped_var tapped
  lassign $node kind label tx ty
  set net $from_net
  for {set index 0} {$index < $segments} {incr index} {
    set px [expr {$fx + ($tx - $fx) * $index / $segments}]
    set py [expr {$fy + ($ty - $fy) * $index / $segments}]
    set cell_name [expr {$index == 0 ? $name : "${name}_rep$index"}]
    set next [cts_net $block $cell_name]
    cts_buffer $block $master $cell_name {*}[cts_core_point $block $px $py] $net $next
    lappend ::cts_trunk_nets $next
    set net $next
  }
  if {$kind eq "tap"} {
    set tap [cts_net $block ${prefix}_tap$label]
    cts_buffer $block $tap_master ${prefix}_tap$label {*}[cts_core_point $block $tx $ty] $net $tap
    lappend ::cts_trunk_nets $tap
    lappend tapped $label $tap
    return
  }
  lassign $node - - - - north south
  foreach child [list $north $south] side {n s} {
    set length [expr {abs([lindex $child 2] - $tx) + abs([lindex $child 3] - $ty)}]
    cts_trunk_edge $block $net $tx $ty $child $master $tap_master $max_segment $prefix ${name}$side \
      [cts_trunk_segments $length $max_segment] tapped
  }
}

# Macro clock pins grouped into rows by height (pins within a row height of each other), north
# row first, and a tap point for each row midway between its pins: {label x y pins} each, dbu
proc cts_pin_rows {block pins} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set placed {}
  foreach pin $pins {
    lappend placed [list $pin {*}[cts_pin_center $pin]]
  }
  set rows {}
  set current {}
  foreach member [lsort -integer -decreasing -index 2 $placed] {
    if {[llength $current] && abs([lindex $current end 2] - [lindex $member 2]) > $row_height} {
      lappend rows $current
      set current {}
    }
    lappend current $member
  }
  lappend rows $current
  set found {}
  set label 0
  foreach row $rows {
    lassign [cts_centroid $row] x y
    lappend found [list $label [expr {int($x)}] [expr {int($y)}] [lmap member $row { lindex $member 0 }]]
    incr label
  }
  return $found
}

# Each clock pin (registers, clock gates) moves to the tap whose point is nearest in height
# (the taps stand on one vertical line); returns {label count ...}
proc cts_sinks_to_taps {iterms taps tap_nets} {
  set moved {}
  foreach iterm $iterms {
    lassign [cts_pin_center $iterm] x y
    set best {}
    set distance 1e15
    foreach tap $taps {
      lassign $tap label tx ty
      if {abs($ty - $y) < $distance} {
        set distance [expr {abs($ty - $y)}]
        set best $label
      }
    }
    $iterm disconnect
    $iterm connect [dict get $tap_nets $best]
    dict incr moved $best
  }
  return $moved
}

# A non-default rule of the default width and twice the spacing on each layer from first to last,
# put on the nets: their neighbours' coupling less. The width stays: ASAP7's deck forbids a wire
# whose width is an even multiple of the layer's minimum, and any bend, which a wider wire makes
# where it meets a via (102 drc markers on run 18's trunk at twice the width, runs/llc_slice_signoff.rst).
proc cts_spaced_rule {block name first last nets} {
  set tech [ord::get_db_tech]
  set unit [$tech getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  set on 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $first} { set on 1 }
    if {$on} {
      lappend widths [$layer getName] [expr {double([$layer getWidth]) / $unit}]
      lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $unit}]
    }
    if {[$layer getName] eq $last} { set on 0 }
  }
  create_ndr -name $name -width $widths -spacing $spacings
  set rule [$block findNonDefaultRule $name]
  foreach net $nets {
    $net setNonDefaultRule $rule
  }
}

# Clock pins of the registers below a clock net, through buffers, inverters and clock gates, in
# the timer's names (the database escapes brackets, the timer does not)
proc cts_registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Delay cells for a gap of ps at SS: BUFx4 (34.9 ps a cell in a chain) and up to two BUFx4f
# (24.0 ps), the sum nearest the gap (chains of ten on this placement, SS; at FF the two give
# 0.51 of their SS delay, the bank's insertion 0.54 of its own). Returns the masters, in order.
proc cts_delay_cells {gap} {
  set best {}
  set best_error [expr {abs($gap)}]
  for {set fine 0} {$fine <= 2} {incr fine} {
    set coarse [expr {max(0, int(round(($gap - 24.0 * $fine) / 34.9)))}]
    set error [expr {abs($gap - 34.9 * $coarse - 24.0 * $fine)}]
    if {$error < $best_error - 0.1} {
      set best_error $error
      set best [concat [lrepeat $coarse BUFx4_ASAP7_75t_R] [lrepeat $fine BUFx4f_ASAP7_75t_R]]
    }
  }
  return $best
}

# A delay cell between a net and the given loads of it, placed at (x, y); returns the cell
proc cts_delay_ahead {block net loads master name x y} {
  set out [cts_net $block $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  return [cts_buffer $block $master $name $x $y $net $out]
}

# Balance each tap: its banks' registers (their clock pins' arrival plus the bank's insertion at
# the corner) against the mean of the top's registers below the tap. Top early: delay cells
# between the tap net and the top's tree (prefix<label>_<n>, the chain's head next to the tap);
# top late: the chain's cells come out, head first, while each is no more than twice the gap left,
# and once none is left, BUFx12f cells go between the tap net and the bank pins
# (prefix<label>_bank<n>). A weak cell there is no delay cell: a BUFx4f driving the two pins and
# their 100 um of wire put them 69 ps later, and the tap net, rid of their load, brought the
# top's registers 32 ps earlier ("llc_slice: clock tree runs", Run 9, first trial). Each round measures
# first, and runs update after its changes; rows: {label x y pins} each; tap_nets: {label net ...}.
proc cts_tap_balance {block rows tap_nets insertion corner tolerance prefix \
    {rounds 6} {update {detailed_placement; estimate_parasitics -placement}}} {
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure clk] name registers means
    set arrival [dict create]
    dict for {pin corners} $registers {
      dict set arrival [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
    set changed 0
    foreach row $rows {
      lassign $row label x y pins
      set tap [dict get $tap_nets $label]
      set bank 0.0
      foreach pin $pins {
        set bank [expr {$bank + [cts_pin_arrival $pin $corner]}]
      }
      set bank [expr {$bank / [llength $pins] + $insertion}]
      set sum 0.0
      set count 0
      foreach pin [cts_registers_below $tap] {
        if {[dict exists $arrival $pin]} {
          set sum [expr {$sum + [dict get $arrival $pin]}]
          incr count
        }
      }
      set top [expr {$sum / max(1, $count)}]
      set gap [expr {$bank - $top}]
      utl::info FLW 361 [format "round %d, tap %s: banks' registers %.1f ps, the top's %d registers %.1f ps at %s" \
        $round $label $bank $count $top $corner]
      if {abs($gap) < $tolerance} continue
      # the top's loads on the tap net (the chain's head, or the tree's root), and the bank pins' net
      set bank_net [[lindex $pins 0] getNet]
      set top_loads {}
      foreach iterm [$tap getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $pins $iterm] < 0 \
            && ![string match ${prefix}${label}_bank* [[$iterm getInst] getName]]} {
          lappend top_loads $iterm
        }
      }
      if {$gap > 0} {
        foreach master [cts_delay_cells $gap] {
          dict incr ::cts_tap_count $label
          set name ${prefix}${label}_[dict get $::cts_tap_count $label]
          set cell [cts_delay_ahead $block $tap $top_loads $master $name $x $y]
          set top_loads [list [$cell findITerm A]]
          incr changed
        }
        continue
      }
      # top late: the chain's cells out, head first
      set left [expr {-$gap}]
      while {[llength $top_loads] == 1} {
        set head [[lindex $top_loads 0] getInst]
        if {![string match ${prefix}${label}_* [$head getName]]} break
        set step [expr {[string match *x4f* [[$head getMaster] getName]] ? 24.0 : 34.9}]
        if {$left < $step / 2} break
        set out [[$head findITerm Y] getNet]
        set top_loads {}
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tap
            lappend top_loads $iterm
          }
        }
        odb::dbInst_destroy $head
        odb::dbNet_destroy $out
        set left [expr {$left - $step}]
        incr changed
      }
      if {$left < 2 * $tolerance || [llength $top_loads] == 1 && [string match ${prefix}${label}_* [[[lindex $top_loads 0] getInst] getName]]} continue
      # then a strong cell on the banks' side, below the tap
      dict incr ::cts_tap_count bank$label
      set name ${prefix}${label}_bank[dict get $::cts_tap_count bank$label]
      cts_delay_ahead $block $bank_net $pins BUFx12f_ASAP7_75t_R $name $x $y
      incr changed
    }
    if {!$changed} break
    uplevel #0 $update
  }
}

# The rows of macro clock pins and the tap net of each (the net that cts_trunk's cell prefix_tap<row>
# drives), found again in a later stage: {rows tap_nets}
proc cts_find_taps {block pins prefix} {
  set rows [cts_pin_rows $block $pins]
  set tap_nets {}
  foreach row $rows {
    set net [$block findNet ${prefix}_tap[lindex $row 0]_net]
    if {$net eq "NULL"} {
      utl::error FLW 365 "no tap net for macro row [lindex $row 0]"
    }
    lappend tap_nets [lindex $row 0] $net
  }
  return [list $rows $tap_nets]
}

# Per tap: the tap net's arrival, each bank's clock pin and its registers (pin plus insertion),
# the top's registers below the tap; then the top's registers as a whole. At each loaded corner
# named in insertions ({corner ps ...}).
proc cts_report_taps {report rows tap_nets insertions} {
  set out [open $report w]
  lassign [::clock_arrival::measure clk] name registers means
  dict for {corner insertion} $insertions {
    set arrival [dict create]
    dict for {pin corners} $registers {
      dict set arrival [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    puts $out [format "%s registers_mean_ps %.1f count %d" $corner $mean [dict size $registers]]
    foreach row $rows {
      lassign $row label x y pins
      set tap [dict get $tap_nets $label]
      set driver [$tap getFirstOutput]
      set times {}
      foreach pin [cts_registers_below $tap] {
        if {[dict exists $arrival $pin]} {
          lappend times [dict get $arrival $pin]
        }
      }
      set top [expr {[tcl::mathop::+ {*}$times] / max(1, [llength $times])}]
      puts $out [format "%s tap%s tap_net_ps %.1f top_registers %d mean_ps %.1f min_ps %.1f max_ps %.1f" \
        $corner $label [cts_pin_arrival $driver $corner] [llength $times] $top \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      foreach pin $pins {
        set at [cts_pin_arrival $pin $corner]
        puts $out [format "%s tap%s %s pin_ps %.1f registers_ps %.1f against_mean_ps %+.1f" \
          $corner $label [[$pin getInst] getName] $at [expr {$at + $insertion}] [expr {$at + $insertion - $mean}]]
      }
    }
  }
  close $out
}
