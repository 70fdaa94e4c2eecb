# llc_bank abstract: its LEF (STAGE_LEF), or its Liberty model at one corner (STAGE_LIB).
# One corner a session: with several loaded, every view would get the slow clock-to-output.
set here [file dirname [file normalize [info script]]]
source $here/settings.tcl
source $here/../common/stage.tcl

# func.sdc leaves the clock port's driver out of the views
set ::bank_views 1
stage_load $bank::threads $::env(STAGE_IN) $::env(STAGE_SDC) [string tolower $::env(STAGE_CORNER)]

if {[info exists ::env(STAGE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_LEF)
  # One view serves copies in R0 and MY at the top
  set file [open $::env(STAGE_LEF) r]
  set text [read $file]
  close $file
  if {![regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
    utl::error FLW 301 "no CLASS BLOCK line in $::env(STAGE_LEF)"
  }
  set file [open $::env(STAGE_LEF) w]
  puts -nonewline $file $text
  close $file
}

if {[info exists ::env(STAGE_LIB)]} {
  if {[info exists ::env(STAGE_SPEF)]} {
    stage_tree_built $::env(STAGE_SDC)
    read_spef $::env(STAGE_SPEF)
  } elseif {[info exists ::env(STAGE_PROPAGATED)]} {
    stage_tree_built $::env(STAGE_SDC)
    estimate_parasitics -placement
  } else {
    estimate_parasitics -placement
  }
  # The registers' mean clock arrival from the clock pin, which the slice's tree allows for
  set file [open [file rootname $::env(STAGE_LIB)].insertion w]
  puts $file "insertion_ps [format %.1f [mean_clock_arrival clk]]"
  close $file
  write_timing_model -library_name [file rootname [file tail $::env(STAGE_LIB)]] -cell_name llc_bank $::env(STAGE_LIB)
}
