# llc_slice: routed clock wire by layer, one line a clock net and a total, read from a routed
# database (SLICE_STAGE, default 5_2_route) into reports/<stage>_clock_layers.txt; a read, not a stage.
# Run with the stage environment of flow/llc_slice/stages.mk (SLICE_ENV), e.g.
#   SLICE_BUILD=... SLICE_FLOW=... SLICE_BANK_LEF=... SLICE_BANK_LIB=... openroad -exit flow/llc_slice/clock_layers.tcl
source [file join $::env(SLICE_FLOW) common.tcl]
source $flow_dir/../common/eco.tcl
slice_read_lefs
set stage [expr {[info exists ::env(SLICE_STAGE)] ? $::env(SLICE_STAGE) : "5_2_route"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set out [open $build_dir/reports/${stage}_clock_layers.txt w]
set total [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^(clknet|clk_|clk$)} $name] && [$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set per [dict create]
  foreach s [eco_wire_shapes $wire] {
    if {[lindex $s 0] ne "seg"} continue
    lassign $s k layer x1 y1 x2 y2
    set len [expr {max($x2-$x1,$y2-$y1)/1000.0}]
    if {![dict exists $per [$layer getName]]} {dict set per [$layer getName] 0}
    dict set per [$layer getName] [expr {[dict get $per [$layer getName]] + $len}]
    if {![dict exists $total [$layer getName]]} {dict set total [$layer getName] 0}
    dict set total [$layer getName] [expr {[dict get $total [$layer getName]] + $len}]
  }
  puts $out "$name [$net getSigType] [$net getNonDefaultRule] $per"
}
puts $out "TOTAL $total"
close $out
