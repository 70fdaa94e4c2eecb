# llc_bank Vt swap on the routed bank: the last setup misses taken by LVT twins, no wire moved
set here [file dirname [file normalize [info script]]]
source $here/settings.tcl
source $here/../common/stage.tcl
source $here/../common/eco.tcl
source $here/../common/vt_swap.tcl
source $::env(KIT_FINAL_TCL)
stage_load_corners $bank::threads $::env(STAGE_IN) $::env(STAGE_SDC)
stage_tree_built $::env(STAGE_SDC)
set block [ord::get_db_block]

eco_extract $kit(RCX_RULES) $::env(STAGE_SPEF) {ss ff}
stage_signoff_sdc $::env(STAGE_SDC)
stage_report_timing $::env(STAGE_REPORT).before.txt

# Margins, ps. Final extraction and sign-off agreed within a few ps on this bank (run 6), and
# hold at FF stays above 5 ps, with the 4 to 6 ps that flat timing reads worse inside a block.
set vt_setup_margin 5
set vt_hold_floor 5
set swapped [eco_vt_swap $block 8 $vt_setup_margin $vt_hold_floor]
stage_report_timing $::env(STAGE_REPORT).after.txt

read_sdc $here/shift.sdc
set shift_hold [worst_slack -min -corner ff]

set out [open $::env(STAGE_REPORT).txt w]
puts $out "vt_swapped_cells $swapped"
puts $out [format "shift_hold_ff_ps %.1f" $shift_hold]
close $out

# Extraction re-encodes every wire of this database (a jog between two vias lost its layer, and
# sign-off then read 13,000 spacing and area markers), so the swaps go onto the routed database
# as it was read, in a second session (flow/common/vt_apply.tcl)
set out [open $::env(STAGE_SWAPS) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $master]} {
    puts $out "[$inst getName] $master"
  }
}
close $out
