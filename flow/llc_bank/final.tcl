# llc_bank final: filler cells, supplies, the DEF and netlist for the views, extraction, timing at SS and FF
set here [file dirname [file normalize [info script]]]
source $here/settings.tcl
source $here/../common/stage.tcl
source $here/../common/cts.tcl
source $here/../common/picture.tcl
# The platform's filler cells and extraction rules
source $::env(KIT_FINAL_TCL)
stage_load_corners $bank::threads $::env(STAGE_IN) $::env(STAGE_SDC)
stage_tree_built $::env(STAGE_SDC)

filler_placement $kit(FILL_CELLS)
check_placement -verbose
stage_save $::env(STAGE_OUT)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)

# One extraction model: ASAP7 ships one set of rules, used at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(RCX_RULES)
write_spef $::env(STAGE_SPEF)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
stage_signoff_sdc $::env(STAGE_SDC)
cts_report_corners $::env(STAGE_REPORT)
cts_report_arrivals $::env(STAGE_REPORT).clock.txt [cts_macro_clock_pins [ord::get_db_block] $bank::macro_master clk]
report_design_area

# The layout without the supply wiring (dropped here only, after saving)
if {![info exists ::env(STAGE_PICTURE)]} {
  return
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution 0.1 $::env(STAGE_PICTURE)
