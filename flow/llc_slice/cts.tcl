# llc_slice clock trees: clk for the top's registers and a branch down the spine to the eight
# bank clock pins, balanced against the banks' own insertion delay; hclk; then repair at SS and FF

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
source $flow_dir/../common/cts.tcl
source $flow_dir/../common/scan.tcl
slice_read_libs_corners
read_db $build_dir/3_place.odb
read_sdc $flow_dir/func.sdc
slice_parasitics
set_dont_use $slice_dont_use
set block [ord::get_db_block]

# The banks' clock pins leave the clk net while the tree builder runs: it would treat them as
# macros on a tree of their own, blind to the registers behind each pin
set banks [cts_macro_clock_pins $block llc_bank clk]
set root_net [cts_disconnect $banks]


clock_tree_synthesis -sink_clustering_enable -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -repair_clock_nets
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $flow_dir/func.sdc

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

# Gated groups first, delay ahead of their gates; then early leaves delayed toward the registers'
# mean at SS
estimate_parasitics -placement
slice_balance_gates $block ss BUFx2_ASAP7_75t_R 20 15 clk_gate_delay
detailed_placement
estimate_parasitics -placement
cts_balance_leaves $block ss BUFx2_ASAP7_75t_R 20 15 clk_leaf_delay
detailed_placement
estimate_parasitics -placement

# The spine branch, then delay where one side is early. A bank's registers see the clock at its
# pin plus the bank's own insertion (its views, at SS).
cts_block_branch $block $root_net $banks BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R bank_clk
estimate_parasitics -placement
repair_clock_nets -max_wire_length 150
detailed_placement
estimate_parasitics -placement
cts_block_balance $block $root_net $banks [slice_bank_insertion] BUFx4_ASAP7_75t_R ss bank_clk

# The same balance again after the spine branch: the branch, the clock-net repair and the banks'
# balance move the mean, and a gated group within tolerance before them can be early after them.
# In the run on RTL bcc95c1 the fill channel's gates were within tolerance here before and their
# registers 131 ps early after (runs/llc_slice_cts.rst, run 4).
estimate_parasitics -placement
slice_balance_gates $block ss BUFx2_ASAP7_75t_R 20 15 clk_gate_late
detailed_placement
estimate_parasitics -placement
cts_balance_leaves $block ss BUFx2_ASAP7_75t_R 20 15 clk_leaf_late
detailed_placement
estimate_parasitics -placement
cts_report_arrivals [slice_report_file cts clock] $banks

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
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
cts_report_corners [file rootname [slice_report_file cts timing]]
slice_save 4_cts
