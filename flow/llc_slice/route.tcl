# llc_slice detailed route on M2-M7 from the global route's guides

source [file join [file dirname [info script]] common.tcl]
slice_read_libs
read_db $build_dir/5_1_repair.odb
slice_parasitics

# Search-and-repair rounds: at 61,000 cells on 616 x 547 um the first round took
# 20 minutes and left 19,154 violations (8 threads), and round 4 left 8; the rounds after 4 see
# only what is left, a few minutes each, and the router stops early once clean. What is left
# goes to the report and to the ECO stage's router.
# The banks' outlines and the spine between them, for scripts/drc_summary.py
set block [ord::get_db_block]
set regions [open $build_dir/reports/route_regions.txt w]
puts $regions "# name x1 y1 x2 y2 (um), from flow/llc_slice/route.tcl"
set west_edge 0
set east_edge 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_bank"} continue
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  puts $regions "bank_[$inst getName] $x1 [ord::dbu_to_microns [$box yMin]] $x2 [ord::dbu_to_microns [$box yMax]]"
  set die [$block getDieArea]
  if {$x2 < [ord::dbu_to_microns [$die xMax]] / 2} {
    set west_edge [expr {max($west_edge, $x2)}]
  } else {
    set east_edge [expr {min($east_edge, $x1)}]
  }
}
set die [$block getDieArea]
puts $regions "spine $west_edge 0 $east_edge [ord::dbu_to_microns [$die yMax]]"
close $regions

# A report after every round (route_drc.rpt-N.rpt), so that round 0's violations can be read
# while the later rounds run
# Rounds 0 to 4 (-droute_end_iter 4). The router holds 40 to 45 GB from round 0 on (8 threads;
# the machine has 48 GB), and its first "guides tiles" round (round 5) takes more: run 18's
# route was killed for memory by the kernel as that round began (48.6 GB), with 81 markers left
# after round 4, all "rect only" on M5 and M6, as run 16's 82 after its last round. What is left
# after round 4 goes to the report and to the ECO stage's router.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 4 -verbose 1
slice_save 5_2_route

set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set file [open $build_dir/reports/route_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set out [open $build_dir/reports/route.txt w]
puts $out "route_drc_violations $violations"
close $out
