# Shared by the stage scripts of every level: kit views, loading and saving a stage's database
# The Makefile writes the kit file (KIT_TCL) from the platform's own settings.
source $::env(KIT_TCL)
set kit(libs,ss) [concat $kit(WC_NLDM_LIB_FILES) $kit(ADDITIONAL_LIBS)]
set kit(libs,tt) [concat $kit(TC_NLDM_LIB_FILES) $kit(ADDITIONAL_LIBS)]
set kit(libs,ff) [concat $kit(BC_NLDM_LIB_FILES) $kit(ADDITIONAL_LIBS)]

# Liberty tables of the kit warn on every read (STA-1212); the platform suppresses them too
proc stage_start {threads} {
  set_thread_count $threads
  suppress_message STA 1212
}

proc stage_read_libs {corner} {
  foreach lib $::kit(libs,$corner) {
    read_liberty $lib
  }
}

# Libraries of one corner, the previous stage's database, one SDC, wire RC.
# Flow steps read the SDC with the test inputs free (::flow_test_free); reports read it as sign-off does.
proc stage_load {threads odb sdc {corner ss} {test_free 1}} {
  stage_start $threads
  stage_read_libs $corner
  read_db $odb
  if {$test_free} {
    set ::flow_test_free 1
  }
  read_sdc $sdc
  source $::kit(SET_RC_TCL)
  # The platform estimates clock wires at 51 ohm/um; trees run on M5 (19 ohm/um)
  set_wire_rc -clock -layer M5
  set_dont_use $::kit(DONT_USE_CELLS)
}

# Slow and fast corners in one session, for hold repair after the clock tree and for the final
# reports. Views are never written from such a session: each view has one corner of its own.
proc stage_load_corners {threads odb sdc {test_free 1}} {
  stage_start $threads
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::kit(libs,$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  if {$test_free} {
    set ::flow_test_free 1
  }
  read_sdc $sdc
  source $::kit(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set_dont_use $::kit(DONT_USE_CELLS)
}

# After the clock tree: propagated clocks, and the SDC again so that port budgets count from the
# mean clock arrival at the registers (signoff's at_mean_arrival)
proc stage_tree_built {sdc} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $sdc
}

# The loaded SDC again as sign-off reads it: test inputs held, so that repair and reports see only the mode's paths
proc stage_signoff_sdc {sdc} {
  unset -nocomplain ::flow_test_free
  read_sdc $sdc
}

# Cells added by a stage (buffers, repair, taps) get their supply pins connected before the save
proc stage_save {odb} {
  if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    global_connect
  }
  file mkdir [file dirname $odb]
  write_db $odb
}

# Setup and hold summary of the loaded corner, into the log and a report file
proc stage_report_timing {report} {
  set out [open $report w]
  foreach line [list \
    "wns_ps [format %.1f [worst_slack -max]]" \
    "tns_ps [format %.1f [total_negative_slack -max]]" \
    "hold_wns_ps [format %.1f [worst_slack -min]]" \
    "hold_tns_ps [format %.1f [total_negative_slack -min]]" \
    "setup_violations [sta::endpoint_violation_count max]" \
    "hold_violations [sta::endpoint_violation_count min]"] {
    puts $line
    puts $out $line
  }
  close $out
}
