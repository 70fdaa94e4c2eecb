# Vt twins chosen on an extracted copy, put onto the routed database as read: each named cell
# gets the listed master, which has its current master's footprint
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $::env(STAGE_SWAPS) r]
set changed 0
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 353 "no cell $name or master $master_name"
  }
  if {[[$inst getMaster] getName] eq $master_name} continue
  if {![$inst swapMaster $master]} {
    utl::error FLW 354 "$name does not take $master_name"
  }
  incr changed
}
close $file
utl::info FLW 355 "$changed cells given their Vt twin"
write_db $::env(STAGE_OUT)
