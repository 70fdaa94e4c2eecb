# llc_slice detailed route on M2-M7 from the global route's guides

source [file join [file dirname [info script]] common.tcl]
slice_read_libs
read_db $build_dir/5_1_repair.odb
slice_parasitics

# Five search-and-repair rounds (0 to 4): at 61,000 cells on 616 x 547 um the first round took
# 20 minutes and left 19,154 violations (8 threads); what is left goes to the report and to the
# closing stage
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 4 -verbose 1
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
