# Clock arrival at SS of each clock gate's registers in an llc_slice database, one line a gate,
# into GATE_OUT (tab-separated): the registers' count (those of a gate further down included;
# fill: u_memport.f_data among them), the gate's clock pin arrival, the registers' mean, least
# and latest arrival, each less the mean of every register, and where the gate and its
# registers lie. Arrivals at SS midway between early and late, as sign-off measures the
# registers' mean, in ps. Parasitics: GATE_SPEF if given (a routed database), else the
# database's global routes with GATE_GROUTE=1, else placement estimates. Run from the repository:
#   env SLICE_BUILD=build/llc_slice SLICE_FLOW=flow/llc_slice SLICE_BANK_LEF=... SLICE_BANK_LIB=...
#     SLICE_VT="RVT LVT" PLATFORM_DIR=$FLOW_HOME/platforms/asap7 GATE_ODB=... [GATE_SPEF=...]
#     [GATE_GROUTE=1] GATE_OUT=... openroad -no_init -exit scripts/gate_clocks.tcl
source $::env(SLICE_FLOW)/common.tcl
source $::env(SLICE_FLOW)/../common/cts.tcl
slice_read_libs
read_db $::env(GATE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW)/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(GATE_SPEF)]} {
  read_spef $::env(GATE_SPEF)
} elseif {[info exists ::env(GATE_GROUTE)]} {
  slice_parasitics
  # the tree's inner nets on M6 and M7, as the global route lays them (flow/llc_slice/groute.tcl)
  set_routing_layers -signal M2-M7 -clock M6-M7
  estimate_parasitics -global_routing
} else {
  slice_parasitics
  estimate_parasitics -placement
}
set block [ord::get_db_block]


# Each register's arrival midway between early and late, and their mean, as sign-off measures them
lassign [::clock_arrival::measure clk] name registers means
if {![dict size $registers]} {
  utl::error FLW 400 "no register clock pin with an arrival in $::env(GATE_ODB)"
}
set corner [lindex [dict keys $means] 0]
set mean [expr {[dict get $means $corner] * 1e12}]
set arrival [dict create]
dict for {pin corners} $registers {
  dict set arrival [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
}

set out [open $::env(GATE_OUT) w]
puts $out "# registers' mean [format %.1f $mean] ps over [dict size $registers] clock pins"
puts $out "gate\tregisters\tfill\tgate_clk_ps\tmean_rel_ps\tleast_rel_ps\tlatest_rel_ps\tgate_x_um\tgate_y_um\tregisters_y_um"
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set gate_clock [cts_pin_arrival [$inst findITerm CLK] $corner]
  set times {}
  set ys {}
  set fill 0
  foreach label [cts_registers_below $gated] {
    if {![dict exists $arrival $label]} continue
    lappend times [expr {[dict get $arrival $label] - $mean}]
    set register [$block findInst [string map {[ \\[ ] \\]} [file dirname $label]]]
    if {$register eq "NULL"} {
      set register [$block findInst [file dirname $label]]
    }
    lappend ys [ord::dbu_to_microns [lindex [$register getLocation] 1]]
    if {[string match *u_memport.f_data* $label]} {
      incr fill
    }
  }
  if {![llength $times]} continue
  lassign [$inst getLocation] x y
  puts $out [join [list [string map {\\ {}} [$inst getName]] [llength $times] $fill [format %.1f $gate_clock] \
    [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
    [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]] \
    [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] \
    [format %.1f [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]] "\t"]
  incr gates
}
close $out
utl::info FLW 401 "$gates clock gates written to $::env(GATE_OUT)"
