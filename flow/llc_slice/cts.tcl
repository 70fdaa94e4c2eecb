# llc_slice clock trees: a trunk from the clk pin down the spine, tapped once for each bank row;
# each tap feeds its row's two bank clock pins and a tree for the top's registers of that stretch
# of spine, balanced against the banks' own insertion delay; hclk; then repair at SS and FF

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
source $flow_dir/hold.tcl
source $flow_dir/../common/cts.tcl
source $flow_dir/../common/scan.tcl
slice_read_libs_corners
read_db $build_dir/3_place.odb
read_sdc $flow_dir/func.sdc
slice_parasitics
set_dont_use $slice_dont_use
set block [ord::get_db_block]

# The clk port's net, and the banks' clock pins on it, by query
set clk_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set root_net [[$block findBTerm $clk_port] getNet]
set banks [cts_macro_clock_pins $block llc_bank clk]
if {[cts_disconnect $banks] ne $root_net} {
  utl::error FLW 362 "the banks' clock pins are not on the $clk_port port's net"
}
# the top's clock pins on it: registers and clock gates
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# The trunk: one tap for each bank row, midway between the row's two clock pins on the spine's
# centre line, fed by a balanced tree from the pin (flow/common/cts.tcl, cts_trunk). LVT INVx13
# every 140 um at most: on this floorplan, chains from the north edge to row 3 gave 0.40 ps/um at
# SS against 0.50 for RVT INVx13 and 0.53 to 0.63 for RVT BUFx24 (design plan, "The top's clock tree"). The
# trunk is shared by the banks and the top's registers, so its own FF/SS ratio does not enter
# their balance. Twice the spacing on M5 to M7 (flow/common/cts.tcl, cts_spaced_rule); the route
# of run 18 laid its long wires on M7.
set rows [cts_pin_rows $block $banks]
set taps [lmap row $rows { lrange $row 0 2 }]
set tap_nets [cts_trunk $block $root_net $taps INVx13_ASAP7_75t_L INVx13_ASAP7_75t_L 140 clk_trunk]
set moved [cts_sinks_to_taps $sinks $taps $tap_nets]
utl::info FLW 363 "clock pins moved to the taps: $moved"
cts_spaced_rule $block clk_trunk_1w2s M5 M7 $::cts_trunk_nets
detailed_placement
foreach net $::cts_trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# Trees below the taps, behind every clock gate, and hclk's: with -clk_nets the tree builder
# leaves the trunk alone and builds only what is listed, so each gate's output net is listed too
set clk_nets [dict values $tap_nets]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  if {$port ne $clk_port} {
    lappend clk_nets [[$block findBTerm $port] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clk_nets $gated
    }
  }
}
utl::info FLW 364 "[llength $clk_nets] nets to the tree builder"
clock_tree_synthesis -clk_nets [join [lmap net $clk_nets { $net getName }] " "] \
  -sink_clustering_enable -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -repair_clock_nets
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $flow_dir/func.sdc

# The banks on their taps again
foreach row $rows {
  foreach pin [lindex $row 3] {
    $pin connect [dict get $tap_nets [lindex $row 0]]
  }
}
estimate_parasitics -placement

# The registers behind a clock gate: its gated net, through clock buffers and inverters, to the
# first pin that is neither (a register's clock pin; a gate further down keeps its own)
proc slice_gate_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          # the tree's dummy loads (clkload*) drive nothing
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } elseif {![string match ICG* $master]} {
          # the database escapes brackets in names, the timer does not
          lappend pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Clock gates whose registers see the clock early as a group get the delay ahead of the gate,
# not below it. Balanced leaf by leaf, the delay went below the gates, which then saw the clock
# 220 to 320 ps before their registers, and enables from the ports missed setup by up to 297 ps
# (runs/llc_slice_cts.rst). Delay ahead of a gate moves the gate with its registers.
proc slice_balance_gates {block corner delay_master step tolerance prefix} {
  lassign [::clock_arrival::measure clk] name registers means
  set mean [expr {[dict get $means $corner] * 1e12}]
  set arrival [dict create]
  dict for {pin corners} $registers {
    dict set arrival [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  set added 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sum 0.0
    set count 0
    foreach pin [slice_gate_registers $gated] {
      if {[dict exists $arrival $pin]} {
        set sum [expr {$sum + [dict get $arrival $pin]}]
        incr count
      }
    }
    if {$count == 0} continue
    set early [expr {$mean - $sum / $count}]
    if {$early < $tolerance} continue
    set number [expr {int(round($early / $step))}]
    if {$number < 1} continue
    set clock_pin [$inst findITerm CLK]
    set from [$clock_pin getNet]
    lassign [cts_pin_center $clock_pin] x y
    $clock_pin disconnect
    for {set index 0} {$index < $number} {incr index} {
      set to [cts_net $block ${prefix}_$added]
      cts_buffer $block $delay_master ${prefix}_$added $x $y $from $to
      set from $to
      incr added
    }
    $clock_pin connect $from
    incr gates
  }
  utl::info FLW 340 "$added delay buffers ahead of $gates clock gates at $corner"
  return $added
}

# Clock gates whose registers see the clock late as a group hang higher up their tap's tree. A
# gate with hundreds of registers gets a deep subtree of its own: in tree run 12 the registers of
# u_decide's wide entries saw the clock at up to 885 ps at SS against a mean of 720, and launched
# the worst setup paths (-185 ps). Such a gate's clock pin moves up through the clock buffers
# above it, to the highest net that reaches it no earlier than the group's lateness allows.
proc slice_advance_gates {block corner tolerance} {
  lassign [::clock_arrival::measure clk] name registers means
  set mean [expr {[dict get $means $corner] * 1e12}]
  set arrival [dict create]
  dict for {pin corners} $registers {
    dict set arrival [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sum 0.0
    set count 0
    foreach pin [slice_gate_registers $gated] {
      if {[dict exists $arrival $pin]} {
        set sum [expr {$sum + [dict get $arrival $pin]}]
        incr count
      }
    }
    if {$count == 0} continue
    set late [expr {$sum / $count - $mean}]
    if {$late < $tolerance} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set target [expr {[cts_pin_arrival $clock_pin $corner] - $late}]
    # Up through the tree builder's buffers and the gate delays only. An inverter would turn the
    # clock over, and a tap's own chain drives one load next to the tap, far from most gates.
    set best $net
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_name [[$driver getInst] getName]
      if {![string match clkbuf* $driver_name] && ![string match clk_gate_delay* $driver_name]} break
      if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set input [[$driver getInst] findITerm A]
      set above [$input getNet]
      if {$above eq "NULL"} break
      set above_driver [$above getFirstOutput]
      if {$above_driver eq "NULL"} break
      set above_name [[$above_driver getInst] getName]
      if {![string match clkbuf* $above_name] && ![string match clk_gate_delay* $above_name]} break
      if {[cts_pin_arrival $input $corner] < $target} break
      set best $above
      set net $above
    }
    if {$best eq [$clock_pin getNet]} continue
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    utl::info FLW 365 "gate [$inst getName]: $count registers [format %.1f $late] ps late at $corner, clock pin moved to [$best getName]"
  }
  utl::info FLW 366 "$moved clock gates moved up their tree at $corner"
  return $moved
}

# Each tap's registers against its banks' registers first (the taps stand equal, the stretches'
# trees do not); then late gated groups moved up, early ones delayed ahead of their gates, and
# early leaves, all toward the registers' mean at SS; then the taps again, since those moves
# shift the mean
estimate_parasitics -placement
cts_tap_balance $block $rows $tap_nets [slice_bank_insertion SS] ss 8 clk_tap
estimate_parasitics -placement
slice_advance_gates $block ss 15
estimate_parasitics -placement
slice_balance_gates $block ss BUFx2_ASAP7_75t_R 20 15 clk_gate_delay
detailed_placement
estimate_parasitics -placement
cts_balance_leaves $block ss BUFx2_ASAP7_75t_R 20 15 clk_leaf_delay
detailed_placement
estimate_parasitics -placement
cts_tap_balance $block $rows $tap_nets [slice_bank_insertion SS] ss 8 clk_tap
estimate_parasitics -placement
cts_report_arrivals [slice_report_file cts clock] $banks
cts_report_taps [slice_report_file cts taps] $rows $tap_nets \
  [list ss [slice_bank_insertion SS] ff [slice_bank_insertion FF]]

# The worst paths before repair, on the tree's clocks
set before [slice_report_file cts before]
report_checks -path_delay max -group_path_count 40 -format end > $before
report_checks -path_delay max -group_path_count 6 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $before

# Each chain again, leaf by clock leaf (shift hold), ahead of setup repair: a buffer that setup
# repair has put on a scan net and the new order leaves without a load is removed, and removing
# it in the session that made it stopped the bank's repair_design with a segmentation fault
# (runs/llc_bank_route.rst, run 8)
scan_reorder_by_clock $build_dir/scan_chains.txt $build_dir/scan_chains_cts.txt

# Setup on the functional paths as sign-off reads them; the slew of the new scan wires; hold at
# both corners with the scan enable free, so that shift paths get hold repair too
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap -repair_tns 100
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
slice_repair_hold 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
cts_report_corners [file rootname [slice_report_file cts timing]]
slice_save 4_cts
