# llc_slice useful skew at capture leaves, sourced by the global-route repair
# (flow/llc_slice/groute_repair.tcl) and by the ECO (flow/llc_slice/eco.tcl).
#
# Useful skew at capture leaves. The last setup misses after the global-route repair cross from
# one tap to the next (u_cipher's stage 1 on tap 0 into stage 2 on tap 1: the launch sees the
# clock at 817 ps and the capture at 611 ps, -94.8 ps at SS), and no logic repair gives back
# 200 ps of skew. A leaf whose registers end such paths gets delay buffers ahead of its driver,
# as many as its deficit needs and as the paths that its registers launch can give up, less
# a margin. Hold repair follows.
#
# The delay a leaf takes is also bounded by the hold slack of its registers' D pins, less the
# same margin: on global route trial 16 the skew took setup from -136.1 to -76.5 ps and hold at
# SS from -7.8 to -97.3 ps, and the hold repair that followed put the delay back on the same
# endpoints' data paths (setup -90.0 ps, TNS -1.5 to -49.2 ns; runs/llc_slice_cts.rst). Each
# buffer counts `step` ps against hold too, its delay at SS, which is more than at FF. The scan
# inputs (SI) do not bound it: their hold paths come from the scan ports and the chain, which
# hold repair lengthens without touching a functional path.
proc slice_capture_skew {block delay_master step margin most prefix} {
  set hold_room [dict create]
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    set label [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $hold_room $label] || $slack < [dict get $hold_room $label]} {
      dict set hold_room $label $slack
    }
  }
  set deficit [dict create]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= 0} continue
    set label [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $label]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $label]
    }
    if {$inst eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [[$clock_pin getNet] getName]
    if {![dict exists $deficit $net] || $slack < [dict get $deficit $net]} {
      dict set deficit $net $slack
    }
  }
  set added 0
  set leaves 0
  set held 0
  dict for {name worst} $deficit {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    # every load a register (or the tree's dummy load), and the least slack that they launch
    set room 1e9
    set hold_least 1e9
    set plain 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {![[$inst getMaster] isSequential]} {
        set plain 0
        break
      }
      # the database's escaped name is the pattern that matches its brackets literally
      set cell [get_cells -quiet [$inst getName]]
      if {![llength $cell]} {
        set plain 0
        break
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $room} {
          set room $slack
        }
      }
      set label [get_full_name $cell]
      if {[dict exists $hold_room $label]} {
        set hold [dict get $hold_room $label]
        if {$hold < $hold_least} {
          set hold_least $hold
        }
      }
    }
    if {!$plain} continue
    set number [expr {min($most, int(ceil(-$worst / $step)), int(floor(($room - $margin) / $step)),
      int(floor(($hold_least - $margin) / $step)))}]
    if {$number < int(ceil(-$worst / $step)) && $number < $most} {
      incr held
    }
    if {$number < 1} continue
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
    incr leaves
  }
  utl::info FLW 371 "[dict size $deficit] leaves end setup misses; $added delay buffers ahead of $leaves of them; $held held short of their deficit by launch or hold room; hold slack read at [dict size $hold_room] registers' D pins"
  return $added
}
