# llc_slice floorplan: outline, banks, rows and taps, power grid, pins

source [file join [file dirname [info script]] common.tcl]
slice_read_lefs
slice_read_libs
read_verilog $build_dir/1_synth.v
link_design llc_slice
read_sdc $flow_dir/func.sdc

# outline from the bank's size
set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster llc_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# The spine carries the head, the return network and the memory port between the two
# bank columns. Channels between bank rows carry rails and repeaters only. At 50 um (the
# plan's first estimate, before the top's netlist was known) global route overflowed 66,093
# gcells in the spine, nearly all on its vertical layers (M3, M5, M7) between bank rows 1
# and 3, with the channels and the spine's ends clear (runs/llc_slice_cts.rst): twice the
# width doubles the vertical tracks.
set spine 100.0
set channel 12.0
set edge_x 6.8
set edge_y 6.0

# Rows and the banks' M2/M4 pin tracks repeat every 2.16 um (eight rows, 45 M4 tracks):
# bank rows stand on that grid, from the south, with channels of at most 12 um. x of
# each column goes on the site grid.
set core_x 0.432
set core_y 1.08
set site 0.054
set grid_y 2.16
set row_y(3) [expr {ceil($edge_y / $grid_y) * $grid_y}]
for {set row 2} {$row >= 0} {incr row -1} {
  set above [expr {$row_y([expr {$row + 1}]) + $bank_height + $channel}]
  set row_y($row) [expr {floor($above / $grid_y + 1e-6) * $grid_y}]
}
for {set column 0} {$column < 2} {incr column} {
  set x [expr {$edge_x + $column * ($bank_width + $spine)}]
  set column_x($column) [expr {$core_x + round(($x - $core_x) / $site) * $site}]
}
set die_width [expr {2 * $edge_x + 2 * $bank_width + $spine}]
set die_height [expr {$row_y(0) + $bank_height + $edge_y}]

# The core starts four rows and eight sites in, on the same grids.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $platform/openRoad/make_tracks.tcl
slice_parasitics

# banks
# Bank b sits in row b/2 (row 0 north) and column b%2. Column 0 is mirrored (MY), so
# every bank's west-edge pins face the spine.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "expected 8 instances of llc_bank, found [llength $banks]"
}
foreach inst $banks {
  if {![regexp {u_bank(\d)$} [$inst getName] -> bank]} {
    error "bank instance [$inst getName] is not named u_bank<b>"
  }
  set row [expr {$bank / 2}]
  set column [expr {$bank % 2}]
  set orient [expr {$column == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %d %s at (%.3f, %.3f) %s" $bank [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# rows and taps
# A 2 um halo keeps rows off the bank edges and their pins; taps every 25 um keep
# every cell within the kit's 30 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# power grid
source $flow_dir/pdn.tcl

# pins
source $flow_dir/pins.tcl

# Ties get one cell each, near their loads.
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Scan: every DFFHQN becomes an SDFH with SE on scan_en; the four reset-synchroniser flops
# (DFFASRHQN) stay as they are. The clock gates that synthesis inferred have SE tied low; each
# takes the test enable of the RTL's own gates, found as the one SE net of the gates whose SE is
# not tied (scan_en | test_mode, from llc_slice), so that every gate passes the clock while
# scan_en shifts or test_mode captures (the interfaces document, Clocks, resets and test:
# test_mode opens every clock gate). Sign-off's equivalence holds scan_en and test_mode at 0, the
# functional mode, where SE is 0 and each inferred gate is the enable that synthesis found; in
# shift, scan_en at 1 opens every gate. The stage stops (FLW-0203) unless exactly one such net
# is found.
source $flow_dir/../common/scan.tcl
scan_swap scan_en {}
scan_gate_test_enable
scan_drop_idle_ties [ord::get_db_block]

report_design_area
slice_save 2_floorplan
