# ECO helpers shared by the levels: on a routed database, find what an edit changed, and route
# only those nets again

# Each instance's master and location, by name
proc eco_snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $state
}

# The instances an edit added, resized or moved, and the names of the nets of every instance that
# it added, resized, moved or removed (a removed buffer's nets are taken from the snapshot's nets)
proc eco_changed_nets {block before before_nets} {
  set nets {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  # Instances that are gone: their nets as they were before the edit
  dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} continue
    incr changed
    foreach net_name [dict get $before_nets $name] {
      dict set nets $net_name 1
    }
  }
  utl::info FLW 340 "$changed instances added, changed, moved or removed; [dict size $nets] nets to route again"
  return [dict keys $nets]
}

# Signal nets of each instance, by instance name
proc eco_instance_nets {block} {
  set result {}
  foreach inst [$block getInsts] {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
    dict set result [$inst getName] $names
  }
  return $result
}

# Wires of the named nets go, so that the incremental global route and the detailed router
# route them again
proc eco_destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  utl::info FLW 341 "wires of $count nets destroyed"
  return $count
}

# Unchanged cells stay where they are while detailed placement legalises the new and resized ones
proc eco_detailed_placement {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [$inst getLocation] x y
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] $x $y]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Extracted parasitics of the database, read at each loaded corner
proc eco_extract {rules spef corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ---------------------------------------------------------------------------
# Incremental ECO routing: an edit on a routed database, and only what it changed routed again.
# The sequence: eco_incremental_begin, the edits (repair_design, repair_timing, buffers),
# eco_incremental_end, eco_detailed_route. The procedures above stay as the bank's whole-route
# ECO uses them.

# Parasitics of the routed database from a SPEF written by an earlier session, at each loaded
# corner. No extraction here: extraction re-encodes every wire of the database in memory, and a
# database saved after it fails sign-off (a jog between two vias lost its layer).
proc eco_read_spef {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# State before the edits: each instance's master and location, each instance's nets in pin
# order, and the incremental global route opened, so that it follows every edit
proc eco_incremental_begin {block} {
  set state [dict create before [eco_snapshot $block] before_nets [eco_instance_nets $block]]
  global_route -start_incremental
  return $state
}

# Two masters that differ only in Vt share the footprint and the pin shapes
proc eco_vt_twins {a b} {
  set stem_a [regsub {_ASAP7_75t_(R|L|SL)$} $a ""]
  set stem_b [regsub {_ASAP7_75t_(R|L|SL)$} $b ""]
  return [expr {$stem_a eq $stem_b && $stem_a ne $a && $stem_b ne $b}]
}

# Nets whose pins changed or moved: every net of an instance that was added, removed, moved or
# given a master of another footprint, and both nets of a pin that changed net (pin swaps and
# buffer removal leave master and location as they were). A swap between Vt twins keeps the pin
# shapes, so its nets keep their wires.
proc eco_touched_nets {block before before_nets} {
  set nets {}
  set changed 0
  set twins 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    set now_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend now_nets [$net getName]
      }
    }
    if {![dict exists $before $name]} {
      incr changed
      foreach net_name $now_nets {
        dict set nets $net_name 1
      }
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    if {$old_x != $x || $old_y != $y || ($old_master ne $master && ![eco_vt_twins $old_master $master])} {
      incr changed
      foreach net_name [concat $now_nets [dict get $before_nets $name]] {
        dict set nets $net_name 1
      }
      continue
    }
    if {$old_master ne $master} {
      incr twins
    }
    set old_nets [dict get $before_nets $name]
    if {$old_nets ne $now_nets} {
      incr changed
      foreach old $old_nets now $now_nets {
        if {$old ne $now} {
          if {$old ne ""} {
            dict set nets $old 1
          }
          if {$now ne ""} {
            dict set nets $now 1
          }
        }
      }
    }
  }
  dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} continue
    incr changed
    foreach net_name [dict get $before_nets $name] {
      dict set nets $net_name 1
    }
  }
  utl::info FLW 360 "$changed instances added, moved, resized, rewired or removed, $twins given a Vt twin; [dict size $nets] nets touched"
  return [dict keys $nets]
}

# Routable signal nets (two pins or more) that have no wire: what the detailed router will route
proc eco_unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# After the edits: legalise the new and resized cells with every other cell LOCKED, take the
# wires of each touched net, and close the incremental global route, which routes those nets
# (and any net it rips up on its own) and writes their guides. The guides of the nets that keep
# their wires then go: the track assignment lays a route on every guide it finds, over the wire
# already there (1,389,029 violations after the first round in the bank's run-2 trial).
proc eco_incremental_end {block state {halo_um 0}} {
  eco_detailed_placement $block [dict get $state before]
  set touched [eco_touched_nets $block [dict get $state before] [dict get $state before_nets]]
  set neighbours {}
  if {$halo_um > 0} {
    set neighbours [eco_neighbour_nets $block [dict get $state before] $halo_um $touched]
    lappend touched {*}$neighbours
  }
  set destroyed [eco_destroy_wires $block $touched]
  global_route -end_incremental
  set unrouted [eco_unrouted_nets $block]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  utl::info FLW 361 "[llength $touched] nets touched, wires of $destroyed destroyed before the global route; [llength $unrouted] nets without wire after it; guides of $cleared routed nets cleared"
  return [dict create touched [llength $touched] destroyed $destroyed unrouted $unrouted kept_guides_cleared $cleared neighbours [llength $neighbours]]
}

# A clock net: CLOCK by type, or one that reaches a clock pin of a cell or of a macro
proc eco_is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Signal nets, clocks aside, of the unchanged standard cells in the same row as a new, moved or
# resized cell and within halo_um of it. The router keeps a wired net's pin connection as it
# finds it; when a new neighbour takes the track that the wire reached the pin by, the pin is left
# without an access point and the router stops (DRT-1231). Each such stop restarted the top's
# whole route (runs/llc_slice_route.rst, ECO of that route: SI and SE pins of untouched flops).
# Taking these nets' wires before the first run lets the router reach those pins afresh.
proc eco_neighbour_nets {block before halo_um skip} {
  set halo [ord::microns_to_dbu $halo_um]
  # Unchanged standard cells by row (their y), as {xlo xhi inst}
  set rows {}
  set changed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set entry [list [$box xMin] [$box xMax] $inst]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] == $x \
        && [lindex [dict get $before $name] 2] == $y \
        && ([lindex [dict get $before $name] 0] eq [$master getName] \
            || [eco_vt_twins [lindex [dict get $before $name] 0] [$master getName]])} {
      dict lappend rows [$box yMin] $entry
    } else {
      lappend changed [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }
  set skip_set {}
  foreach name $skip {
    dict set skip_set $name 1
  }
  set nets {}
  set cells 0
  foreach item $changed {
    lassign $item y xlo xhi
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry nxlo nxhi inst
      if {$nxhi < $xlo - $halo || $nxlo > $xhi + $halo} continue
      incr cells
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set net_name [$net getName]
        if {[dict exists $skip_set $net_name] || [dict exists $nets $net_name]} continue
        if {[eco_is_clock_net $net]} continue
        dict set nets $net_name 1
      }
    }
  }
  utl::info FLW 390 "[llength $changed] changed cells; $cells unchanged neighbours within $halo_um um in their rows; [dict size $nets] of their nets (clocks aside) to route again"
  return [dict keys $nets]
}

# Markers in a detailed router's report (one "violation type" line each); a missing report counts
# as none only when the router says so by writing none
proc eco_route_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Detailed route of what the edits left without wire. The router keeps every wired net as it is
# in its first rounds and routes the rest; it can stop on a pin that has no access point in its
# window (DRT-1231), also on a net that no edit touched. Then that net's wire goes too and the
# router runs again, up to `retries` times. The log of each run goes to log_stem.N.log, where
# the stopping pin is read.
proc eco_detailed_route {block log_stem retries args} {
  set taken {}
  for {set run 0} {$run <= $retries} {incr run} {
    set failed [catch {tee -file $log_stem.$run.log [list detailed_route {*}$args]} message]
    if {!$failed} {
      utl::info FLW 362 "detailed route ended on run $run; wires of [llength $taken] untouched nets taken for pins without access"
      return [dict create runs [expr {$run + 1}] untouched_taken $taken]
    }
    set file [open $log_stem.$run.log r]
    set text [read $file]
    close $file
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      utl::error FLW 363 "detailed route stopped on run $run, not on a pin without access: $message"
    }
    set nets {}
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 364 "DRT-1231 names $pin, which is no connected pin of this block"
      }
      lappend nets [[$iterm getNet] getName]
    }
    set nets [lsort -unique $nets]
    set wired {}
    foreach name $nets {
      if {[[$block findNet $name] getWire] ne "NULL"} {
        lappend wired $name
      }
    }
    if {![llength $wired]} {
      utl::error FLW 374 "detailed route stopped on DRT-1231 at a pin of a net without wire ([join $nets {, }]): nothing to take"
    }
    utl::warn FLW 365 "detailed route run $run stopped on DRT-1231 (pins [join [lsort -unique [dict values $pins]] {, }]); wires of [join $nets {, }] destroyed, routing again"
    eco_destroy_wires $block $nets
    lappend taken {*}$nets
  }
  utl::error FLW 366 "detailed route still stopped on DRT-1231 after $retries retries"
}

# ---------------------------------------------------------------------------
# Held wires, a trial that did not serve (the bank's route record, Incremental ECO trial). In its
# first rounds the detailed router keeps every wired net as it is, but each of its windows still
# takes those nets in and checks them, so that a first round over a few changed nets sweeps the
# whole block as a full route's first round does (the bank's trial: 70% of the first round in 19.5
# minutes at 10.8 GB on 4 threads, for 182 nets). Held nets are out of its reach: for the router's
# run each becomes a special net whose shapes are special wires, which the router reads as fixed
# shapes, as it reads the supply grid. The wire itself is detached from the net meanwhile (the
# router rewrites every wire it finds) and attached again after the run. On the bank the first
# round took 6.6 minutes, but new pins next to held wires left 21 markers (17 M2 shorts) after
# twenty rounds (60 minutes, 18.6 GB), and the router then stopped with a segmentation fault
# while writing access points back (dbITerm::setAccessPoint), before any release.

# The shapes of a wire as {seg layer xlo ylo xhi yhi direction} and {via via x y}, read as the
# router writes them: a path's points on its layer (width from the layer or the path's rule, an
# end extension of half the width unless given), vias at the current point, patches relative to it
proc eco_wire_shapes {wire} {
  set dec [odb::new_dbWireDecoder]
  $dec begin $wire
  set shapes {}
  set layer NULL
  set width 0
  set last {}
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$dec getLayer]
        set width [$layer getWidth]
        set last {}
      } \
      $odb::dbWireDecoder_RULE {
        set width [[$dec getRule] getWidth]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$dec getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$dec getPoint_ext] x y ext
        }
        if {[llength $last]} {
          lassign $last lx ly lext
          set half [expr {$width / 2}]
          if {$ly == $y && $lx != $x} {
            if {$lx < $x} {
              lappend shapes [list seg $layer [expr {$lx - $lext}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $half}] $odb::dbSBox_HORIZONTAL]
            } else {
              lappend shapes [list seg $layer [expr {$x - $ext}] [expr {$y - $half}] [expr {$lx + $lext}] [expr {$y + $half}] $odb::dbSBox_HORIZONTAL]
            }
          } elseif {$lx == $x && $ly != $y} {
            if {$ly < $y} {
              lappend shapes [list seg $layer [expr {$x - $half}] [expr {$ly - $lext}] [expr {$x + $half}] [expr {$y + $ext}] $odb::dbSBox_VERTICAL]
            } else {
              lappend shapes [list seg $layer [expr {$x - $half}] [expr {$y - $ext}] [expr {$x + $half}] [expr {$ly + $lext}] $odb::dbSBox_VERTICAL]
            }
          }
        }
        set last [list $x $y $ext]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$op == $odb::dbWireDecoder_VIA} {
          set via [$dec getVia]
        } else {
          set via [$dec getTechVia]
        }
        lassign $last x y
        lappend shapes [list via $via $x $y]
        # the path goes on from the via's other layer
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      } \
      $odb::dbWireDecoder_RECT {
        # the decoder's getRect takes references, which Tcl cannot pass: its four offsets are the
        # wire's data at the patch's index and the three operands after it
        set index [$dec getJunctionId]
        set x1 [$wire getData $index]
        set y1 [$wire getData [expr {$index + 1}]]
        set x2 [$wire getData [expr {$index + 2}]]
        set y2 [$wire getData [expr {$index + 3}]]
        lassign $last x y
        set dx [expr {$x2 - $x1}]
        set dy [expr {$y2 - $y1}]
        set direction [expr {$dy <= $dx ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
        lappend shapes [list seg $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $direction]
      }
  }
  odb::delete_dbWireDecoder $dec
  return $shapes
}

# Every wired signal net becomes a held net: special, its shapes as special wires (truncated ends,
# so that the router reads each shape as drawn), its wire detached. Returns the held nets with
# their wires.
proc eco_hold_wires {block} {
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [eco_wire_shapes $wire] {
      if {[lindex $shape 0] eq "seg"} {
        lassign $shape kind layer xlo ylo xhi yhi direction
        odb::dbSBox_create $swire $layer $xlo $ylo $xhi $yhi IOWIRE $direction
      } else {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y IOWIRE
      }
      incr boxes
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  utl::info FLW 371 "[expr {[llength $held] / 2}] nets held as special wiring ($boxes shapes) for the detailed route"
  return $held
}

# Held nets back as they were: special wiring gone, regular again, each with its own wire
proc eco_release_wires {block held} {
  set rewired 0
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      # the router wrote a wire for the held net; the held one stands
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
    $wire attach $net
  }
  utl::info FLW 372 "[expr {[llength $held] / 2}] held nets released with their own wires ($rewired router wires on them dropped)"
}

# Detailed route of the nets without wire, every wired net held (eco_hold_wires); the held nets are
# released with their own wires also when the router stops. A pin without access (DRT-1231) can
# then be only on a net that the router routes, so there is nothing to retry: the stage stops.
proc eco_route_held {block log_stem args} {
  set held [eco_hold_wires $block]
  set failed [catch {eco_detailed_route $block $log_stem 0 {*}$args} result]
  eco_release_wires $block $held
  if {$failed} {
    error $result
  }
  return $result
}
