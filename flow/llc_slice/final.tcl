# llc_slice final: filler cells, supplies, the DEF and netlist, extraction, timing at SS and FF

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
source $flow_dir/../common/cts.tcl
slice_read_libs_corners
# The detailed route, or the stage that SLICE_FINAL_FROM names (flow/llc_slice/stages.mk), such
# as the ECO's routed database with its Vt swaps (5_4_vt)
set final_from 5_2_route
if {[info exists ::env(SLICE_FINAL_FROM)] && $::env(SLICE_FINAL_FROM) ne ""} {
  set final_from $::env(SLICE_FINAL_FROM)
}
utl::info FLW 391 "final stage from $final_from.odb"
read_db $build_dir/$final_from.odb
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
set_propagated_clock [all_clocks]
slice_parasitics

# The platform's filler and decap cells in each flavour the rows hold (RVT, LVT and the cipher's
# SLVT): with RVT alone, filler placement stops at the LVT cells' implant (DPL-0050)
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
slice_save 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# One extraction model: ASAP7 ships one set of rules, used at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_design_area
cts_report_corners [file rootname [slice_report_file final timing]]
cts_report_arrivals [slice_report_file final clock] [cts_macro_clock_pins [ord::get_db_block] llc_bank clk]
slice_image final
