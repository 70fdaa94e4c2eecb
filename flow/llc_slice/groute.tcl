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

# The tree's non-default rules (double spacing on its upper nets) go before routing: on the
# 50 um spine the router dropped them from one clock net after another, a phase each, and had
# not ended after an hour (runs/llc_slice_cts.rst)
set block [ord::get_db_block]
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
utl::info FLW 330 "non-default rules taken off $rules clock nets"

# Three rip-up rounds against overflow: each round takes minutes at this size; what overflow is
# left stands in the report, and detailed routing takes it from there
global_route -allow_congestion -congestion_iterations 3 -verbose
estimate_parasitics -global_routing

# Slew and capacitance; each change is placed legally and its nets routed again incrementally.
# Setup and hold repair on these parasitics follow in a session of their own (groute_repair.tcl):
# in this one the resizer stops outside an incremental route (EST-0104), and inside one hold
# repair had not finished its first of 746 endpoints after 20 minutes.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
# The banks against the top's registers again, on global-route parasitics. The tree balanced
# them on placement estimates, and routed, the top's registers saw the clock at 753.5 ps against
# the banks' 805 to 850 ps (runs/llc_slice_route.rst). Delay goes ahead of the bank branch's
# chain while the banks are early, or ahead of the register tree's roots while they are late,
# at the 32 ps a BUFx4 gave on the spine; an incremental route takes the new nets.
proc slice_chain_head {block prefix} {
  set head [$block findInst ${prefix}_drive]
  while {1} {
    set driver NULL
    foreach iterm [[[$head findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ${prefix}_delay* [$driver getName]]} break
    set head $driver
  }
  return $head
}

proc slice_rebalance_banks {block banks insertion master prefix} {
  set gap [cts_block_gap $banks $insertion ss]
  set number [expr {int(round(abs($gap) / 32.0))}]
  if {abs($gap) < 12 || $number < 1} {
    utl::info FLW 341 "banks within [format %.1f $gap] ps of the registers' mean on global-route parasitics"
    return 0
  }
  set head [slice_chain_head $block $prefix]
  set input [$head findITerm A]
  set root_net [$input getNet]
  for {set index 0} {$index < $number} {incr index} {
    set net [cts_net $block ${prefix}_groute_delay$index]
    if {$gap > 0} {
      lassign [cts_pin_center $input] x y
      $input disconnect
      set head [cts_buffer $block $master ${prefix}_groute_delay$index $x $y $root_net $net]
      $input connect $net
      set input [$head findITerm A]
    } else {
      set loads {}
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $head} {
          lappend loads $iterm
        }
      }
      lassign [cts_pin_center [lindex $loads 0]] x y
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      cts_buffer $block $master ${prefix}_groute_delay$index $x $y $root_net $net
    }
  }
  utl::info FLW 342 "[expr {$gap > 0 ? {banks early} : {banks late}}] by [format %.1f [expr {abs($gap)}]] ps: $number delay buffers"
  return $number
}

set banks [cts_macro_clock_pins $block llc_bank clk]
global_route -start_incremental
slice_rebalance_banks $block $banks [slice_bank_insertion] BUFx4_ASAP7_75t_R bank_clk
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
cts_block_gap $banks [slice_bank_insertion] ss

check_placement -verbose
slice_save 5_1_groute

estimate_parasitics -global_routing
report_design_area
cts_report_corners [file rootname [slice_report_file groute_first timing]]
