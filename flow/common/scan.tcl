# Scan insertion by odb, for every level: swap flops for mux-D scan flops, then stitch chains by location.
# ASAP7 has no scan_replace: SDFHx<n> is DFFHQNx<n> with SE and SI, and no scan flop has an asynchronous reset.

proc scan_is_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour, same name and nets; SE goes to the scan enable port
proc scan_swap {enable_port exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> strength flavour]} continue
    if {[scan_is_excluded $name $exclude]} continue
    set master [$db findMaster SDFHx${strength}_$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 201 "no SDFHx${strength}_$flavour for $name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 202 "$swapped flops swapped for SDFH, SE on $enable_port"
  return $swapped
}

# The tie cell that drives a net, else NULL
proc scan_tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock gates that synthesis inferred have SE tied low; they take the test enable of the RTL's own gates
proc scan_gate_test_enable {} {
  set block [ord::get_db_block]
  set inferred {}
  set enables {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [scan_tie_driver $net] ne "NULL"} {
      lappend inferred $inst
    } elseif {[lsearch -exact $enables $net] < 0} {
      lappend enables $net
    }
  }
  if {[llength $enables] != 1} {
    utl::error FLW 203 "expected one test enable net on the RTL's clock gates, found [llength $enables]"
  }
  set enable [lindex $enables 0]
  foreach inst $inferred {
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $enable
  }
  utl::info FLW 204 "[llength $inferred] inferred clock gates take SE from [$enable getName]"
}

# The port that a clock pin's net comes from, through clock gates, buffers and inverters
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} break
    set next NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains by location, one clock a chain: the scan flops group by the port that clocks them, each
# group gets chains in proportion to its count (at least enough for max_flops a chain), and its
# flops split into horizontal bands of equal count, south to north, one chain a band. A chain runs
# east along the lower half of its band and back west along the upper half, so that both its ends
# lie at the west edge. Chain k uses port bits first + k.
proc scan_stitch {chains max_flops in_port out_port exclude_last list_file {first 0}} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [scan_center $inst] x y
      dict lappend groups [scan_clock_root [$inst findITerm CLK]] [list $inst $x $y]
    }
  }
  set roots [lsort [dict keys $groups]]

  # Chains for each clock: enough for max_flops, then one more at a time where chains are longest
  set given {}
  set total 0
  foreach root $roots {
    set count [llength [dict get $groups $root]]
    dict set given $root [expr {max(1, ($count + $max_flops - 1) / $max_flops)}]
    incr total [dict get $given $root]
  }
  if {$total > $chains} {
    utl::error FLW 205 "the scan flops need $total chains of at most $max_flops, over $chains"
  }
  while {$total < $chains} {
    set longest [lindex $roots 0]
    foreach root $roots {
      set length [expr {double([llength [dict get $groups $root]]) / [dict get $given $root]}]
      set best [expr {double([llength [dict get $groups $longest]]) / [dict get $given $longest]}]
      if {$length > $best} {
        set longest $root
      }
    }
    dict incr given $longest
    incr total
  }

  set out [open $list_file w]
  puts $out "# chain, scan input, scan output, flops; then the flops from input to output."
  puts $out "# SDFH has only QN, so every stage inverts."
  set chain 0
  foreach root $roots {
    set flops [dict get $groups $root]
    set count [dict get $given $root]
    set size [expr {([llength $flops] + $count - 1) / $count}]
    set by_y [lsort -integer -index 2 $flops]
    for {set band 0} {$band < $count} {incr band} {
      set members [lrange $by_y [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
      set half [expr {[llength $members] / 2}]
      set east [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
      set west [lsort -integer -decreasing -index 1 [lrange $members $half end]]
      set order {}
      foreach flop [concat $east $west] {
        lappend order [lindex $flop 0]
      }
      set order [scan_chain_end $order $exclude_last]
      set bit [expr {$first + $chain}]
      scan_connect $block $order "$in_port\[$bit\]" "$out_port\[$bit\]"
      puts $out "chain $bit $in_port\[$bit\] $out_port\[$bit\] [llength $order]"
      foreach inst $order {
        puts $out [$inst getName]
      }
      utl::info FLW 207 "chain $bit: [llength $order] flops on $root"
      incr chain
    }
  }
  close $out
  scan_drop_idle_ties $block
}

# The last flop of a chain drives the scan output alone: not a synchroniser's first stage, and no port on its QN
proc scan_chain_end {order exclude_last} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    set net [[$inst findITerm QN] getNet]
    if {[scan_is_excluded [$inst getName] $exclude_last]} continue
    if {$net ne "NULL" && [llength [$net getBTerms]]} continue
    return [concat [lreplace $order $index $index] [list $inst]]
  }
  utl::error FLW 208 "no flop can end a chain"
}

proc scan_connect {block order in_name out_name} {
  set in_term [$block findBTerm $in_name]
  set out_term [$block findBTerm $out_name]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_name]
    $in_term connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$qn getNet]
  }
  # The RTL ties the scan output low: the tie lets go and the chain's last QN drives the port.
  # The tie's net keeps other loads under the port's name, which write_verilog would then write
  # as a second driver of the port: it takes a name of its own.
  set tie_net [$out_term getNet]
  $out_term disconnect
  if {$tie_net ne "NULL" && [$tie_net getName] eq $out_name} {
    $tie_net rename "[string map {[ _ ] {}} $out_name]_tie"
  }
  $out_term connect $previous
}

# Tie cells left with no load go
proc scan_drop_idle_ties {block} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        lappend idle $inst $net
      }
    }
  }
  foreach {inst net} $idle {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Loads split in halves at the median of their longer extent, until each group holds at most size
proc scan_split {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $size] [scan_split [lrange $sorted $half end] $size]]
}

# A buffer tree on the scan enable: its loads in groups of at most size by location, one buffer a group
# at the group's centre, level by level until the port drives size loads or fewer. Left to repair_design,
# a net of some 2,600 loads across the band becomes a chain of buffers nearly 2 ns long.
proc scan_enable_tree {port size cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]

  # Buffers that placement put on the net go first
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }

  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [scan_center [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $size} break
    incr level
    set index 0
    foreach group [scan_split $loads $size] {
      set pins [lmap load $group { sta::find_pin [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] }]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
      # insert_buffer appends a number to the names
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${port}_buffer${level}_ \
        -net_name ${port}_tree${level}_ -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr index
    }
    utl::info FLW 209 "$port tree level $level: $index buffers"
  }
}

# After the clock tree: each chain keeps its flops and its last flop, and is ordered again so that
# the flops of one clock leaf follow each other: they see the clock together, so the shift links
# between them need no hold buffer. Leaves follow each other by nearest centroid, from the leaf of
# the chain's first flop, and the flops of a leaf by nearest neighbour, which keeps the scan wires
# short on the functional QN nets. The new chain list goes to out_file.
proc scan_reorder_by_clock {in_file out_file} {
  set block [ord::get_db_block]
  set file [open $in_file r]
  set lines [split [read $file] "\n"]
  close $file
  set chains {}
  set header {}
  foreach line $lines {
    if {[string match "#*" $line]} {
      lappend header $line
    } elseif {[regexp {^chain (\d+) (\S+) (\S+) \d+$} $line -> bit in_name out_name]} {
      set current $bit
      dict set chains $bit ports [list $in_name $out_name]
      dict set chains $bit flops {}
    } elseif {$line ne ""} {
      dict with chains $current {
        lappend flops $line
      }
    }
  }

  set out [open $out_file w]
  foreach line $header {
    puts $out $line
  }
  dict for {bit chain} $chains {
    lassign [dict get $chain ports] in_name out_name
    set names [dict get $chain flops]
    # The last flop stays last: it was chosen to drive the scan output
    set last [lindex $names end]
    set leaves {}
    foreach name [lrange $names 0 end-1] {
      set inst [$block findInst $name]
      lassign [scan_center $inst] x y
      dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst $x $y]
    }
    set groups [dict values $leaves]
    lassign [scan_center [$block findInst [lindex $names 0]]] at_x at_y
    set order {}
    while {[llength $groups]} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach group $groups {
        lassign [scan_centroid $group] x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set members [lindex $groups $best]
      set groups [lreplace $groups $best $best]
      while {[llength $members]} {
        set near 0
        set near_distance 1e18
        set index 0
        foreach member $members {
          lassign $member inst x y
          set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
          if {$distance < $near_distance} {
            set near $index
            set near_distance $distance
          }
          incr index
        }
        lassign [lindex $members $near] inst at_x at_y
        lappend order $inst
        set members [lreplace $members $near $near]
      }
    }
    lappend order [$block findInst $last]
    set in_net [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
    foreach inst $order {
      [$inst findITerm SI] disconnect
    }
    scan_link $order $in_net
    puts $out "chain $bit $in_name $out_name [llength $order]"
    foreach inst $order {
      puts $out [$inst getName]
    }
  }
  close $out
}

proc scan_centroid {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Links a chain: the first flop's scan input on in_net, each other's on the previous flop's QN net.
# The last flop keeps its link to the scan output. Buffers whose output net the new order has left
# with no load go; a buffer with no output net at all is the clock tree's dummy load and stays
# (the check once took both, and so removed dummy loads that the tree had built with buffers).
proc scan_link {order in_net} {
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}
