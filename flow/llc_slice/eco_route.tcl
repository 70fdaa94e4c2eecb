# llc_slice ECO, second session: the detailed route laid again over the whole top from the guides
# of 5_3_eco_groute.odb (flow/llc_slice/eco.tcl), then the antenna check. Every signal wire goes
# and the guides stay, so that the router meets no kept wire: on this top the router stopped on
# pins without access (DRT-1231) next to kept wires and restarted its whole route each time (the
# route record, ECO of global route run 15's route).

source [file join [file dirname [info script]] common.tcl]
slice_read_libs
read_db $build_dir/5_3_eco_groute.odb
slice_parasitics
set block [ord::get_db_block]

set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 397 "wires of $destroyed nets destroyed; the guides stay"

# Rounds 0 to 4, as the route stage (flow/llc_slice/route.tcl): the router holds 40 to 47 GB from
# round 0 on, and its first "guides tiles" round (round 5) ran out of the machine's memory
set report $build_dir/reports/eco_route_drc.rpt
file delete -force $report
detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter 4 -verbose 1

# Markers: one "violation type" line each. The router writes no report when it leaves none.
set markers 0
if {[file exists $report]} {
  set file [open $report r]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
# Antennas on the new routes. The kit's technology LEF has no antenna rules today, so this finds
# none; a stage that finds any fails, since their repair needs another route.
set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]

set out [open $build_dir/reports/eco.txt a]
puts $out "eco_route_wires_destroyed $destroyed"
puts $out "route_drc_violations $markers"
puts $out "antenna_violating_nets $antennas"
close $out

# A stage that leaves markers or antenna violations fails; its database is kept for a look and
# for a final database that says so (SLICE_FINAL_FROM=5_3_eco_failed)
if {$markers > 0 || $antennas > 0} {
  slice_save 5_3_eco_failed
  utl::error FLW 370 "ECO left $markers router markers and $antennas antenna violations (5_3_eco_failed.odb)"
}
slice_save 5_3_eco
