# llc_bank detailed route on M2-M5 from the global route's guides, then the antenna check (the kit's
# technology LEF has no antenna rules, so it reports what it finds and repairs nothing)
set here [file dirname [file normalize [info script]]]
source $here/settings.tcl
source $here/../common/stage.tcl
stage_load $bank::threads $::env(STAGE_IN) $::env(STAGE_SDC)

set_routing_layers -signal $bank::min_routing_layer-$bank::max_routing_layer -clock $bank::min_routing_layer-$bank::max_routing_layer
# Seven search-and-repair rounds. On the global route that overflowed 1,951 gcells the router
# went from 12,072 violations after round 0 to 2,480, 2,169, 764, 584, 515 and 480 by round 8,
# some 3 minutes a round: what is left stands in the report for the fix of the congestion.
detailed_route -output_drc $::env(STAGE_REPORT).drc.rpt -droute_end_iter 7 -verbose 1
set antennas [check_antennas -report_file $::env(STAGE_REPORT).antenna.rpt]
stage_save $::env(STAGE_OUT)

# The router's report holds one "violation type" line a marker
set violations 0
if {[file exists $::env(STAGE_REPORT).drc.rpt]} {
  set file [open $::env(STAGE_REPORT).drc.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set out [open $::env(STAGE_REPORT).txt w]
puts $out "route_drc_violations $violations"
puts $out "antenna_violating_nets $antennas"
close $out
