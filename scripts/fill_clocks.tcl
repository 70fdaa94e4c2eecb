# Clock arrival, place and slack of each memory fill buffer register (u_memport.f_data) of a final
# llc_slice database at SS, one line each, into FILL_OUT (tab-separated). Run from the repository:
#   env SLICE_BUILD=build/llc_slice SLICE_FLOW=flow/llc_slice SLICE_BANK_LEF=... SLICE_BANK_LIB=...
#     SLICE_VT="RVT LVT" PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FILL_ODB=... FILL_SPEF=...
#     FILL_OUT=... openroad -no_init -exit scripts/fill_clocks.tcl
source $::env(SLICE_FLOW)/common.tcl
slice_read_libs
read_db $::env(FILL_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW)/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FILL_SPEF)
set pins [get_pins -hierarchical u_memport.f_data*/CLK]
if {[llength $pins] == 0} {
  utl::error FLW 398 "no u_memport.f_data register in $::env(FILL_ODB)"
}
set out [open $::env(FILL_OUT) w]
puts $out "reg\ty_um\tx_um\tclk_arrival_ps\tsetup_ps\thold_ps"
foreach pin $pins {
  set inst [get_cells -of_objects $pin]
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  set d [get_pins -of_objects $inst -filter "lib_pin_name == D"]
  puts $out "[get_full_name $inst]\t[ord::dbu_to_microns $y]\t[ord::dbu_to_microns $x]\t[get_property $pin arrival_max_rise]\t[get_property $d slack_max]\t[get_property $d slack_min]"
}
close $out
utl::info FLW 399 "[llength $pins] fill registers written to $::env(FILL_OUT)"
