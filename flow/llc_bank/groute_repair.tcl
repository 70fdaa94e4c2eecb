# llc_bank repair on global-route parasitics, then global route again; congestion map and layout picture
set here [file dirname [file normalize [info script]]]
source $here/settings.tcl
source $here/../common/stage.tcl
source $here/../common/picture.tcl
source $here/groute_report.tcl
source $here/../common/cts.tcl
stage_load_corners $bank::threads $::env(STAGE_IN) $::env(STAGE_SDC)
stage_tree_built $::env(STAGE_SDC)

# The routes come back from the database's guides; the layers and derating as in global route
set range $bank::min_routing_layer-$bank::max_routing_layer
set_routing_layers -signal $range -clock $bank::min_clock_layer-$bank::max_routing_layer
set_global_routing_layer_adjustment $range $bank::groute_adjustment
estimate_parasitics -global_routing

# The SRAM branch's lead on global-route parasitics: the tree stage set it on placement estimates,
# where 32 ps came out 75 ps once routed. A delay buffer gives some 20 ps at SS; the whole global
# route at the end of the stage routes the new nets.
set block [ord::get_db_block]
set srams [cts_macro_clock_pins $block $bank::macro_master clk]
if {[cts_macro_lead_again $block $srams $bank::cts_sram_delay $bank::cts_sram_lead ss sram_clk groute_delay 20]} {
  detailed_placement
  estimate_parasitics -global_routing
  cts_macro_lead_again $block $srams $bank::cts_sram_delay $bank::cts_sram_lead ss sram_clk groute_check 1000
}

# A branch that leads too little loses the tree stage's delay buffers ahead of its drive buffer,
# one at a time while it still lacks 10 ps or more: in run 2 the SRAMs came 16.8 ps after the
# registers' mean on these parasitics, where the tree stage had set 24.5 ps of lead on placement
# estimates with two such buffers. This session is no incremental route (the whole global route
# at the end routes the changed nets), so remove_buffers may take them.
proc bank_sram_lead_short {block srams} {
  set mean [cts_register_mean clk ss]
  set latest 0
  foreach pin $srams {
    set latest [expr {max($latest, [cts_pin_arrival $pin ss])}]
  }
  return [expr {$bank::cts_sram_lead - ($mean - $latest)}]
}
for {set round 0} {$round < 4} {incr round} {
  set short [bank_sram_lead_short $block $srams]
  if {$short < 10} break
  set drive [$block findInst sram_clk_drive]
  set driver NULL
  foreach iterm [[[$drive findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match sram_clk_delay* [$driver getName]]} {
    utl::warn FLW 321 "SRAM clock pins lack [format %.1f $short] ps of lead, and no delay buffer is left ahead of sram_clk_drive"
    break
  }
  utl::info FLW 322 "SRAM clock pins lack [format %.1f $short] ps of lead: [$driver getName] taken out"
  remove_buffers [$driver getName]
  estimate_parasitics -global_routing
}
cts_macro_lead_again $block $srams $bank::cts_sram_delay $bank::cts_sram_lead ss sram_clk groute_final 1000

# Slew and load with the scan enable free, setup on the functional paths, then hold at SS and FF
# with the scan enable free again. The resizer reroutes the nets that it changes as it goes.
# Routed, run 3 came out with 11 pins up to 420 ps of slew (the output registers' QN nets to the
# west pins) and 41 SRAM inputs of T and C short of hold by up to 8.4 ps at FF, against these
# parasitics with the settings' margins: here the slew margin is 35% and the hold margin 10 ps more.
# The SRAM input buffers are dont_touch against buffer removal; repair_design may buffer in front
# of them (with them dont_touch it stops, RSZ-3006)
set sram_buffers [get_cells sram_in_buf_*]
unset_dont_touch $sram_buffers
repair_design -slew_margin 35
set_dont_touch $sram_buffers
stage_signoff_sdc $::env(STAGE_SDC)
repair_timing -setup -setup_margin $bank::setup_margin
unset_case_analysis [get_ports $bank::scan_enable]
repair_timing -hold -hold_margin [expr {$bank::hold_margin + 10}]
detailed_placement
check_placement -verbose

# A whole global route, not an incremental one: in a new session the incremental route counts only the nets
# it reroutes (9% of the capacity in use, against 32%), so its overflow means nothing. In the global-route
# session instead, repair_timing rerouting with the full usage had not ended after 19 minutes.
# Thirty rip-up rounds: with the supply straps one to a gcell column, ten rounds left 8 gcells one
# M4 or M3 track over (30 to 39% of each layer in use), and thirty ended with none in 300 s on the
# same database (runs/llc_bank_route.rst, run 8); the router stops once none is over.
set final_iterations 30
global_route -allow_congestion -congestion_iterations $final_iterations -verbose \
  -congestion_report_file $::env(STAGE_REPORT).congestion.rpt
stage_save $::env(STAGE_OUT)
stage_signoff_sdc $::env(STAGE_SDC)
set congestion [groute_report $::env(STAGE_REPORT) $::env(STAGE_SDC)]

# Pictures: the congestion map, and the layout without the supply wiring (dropped here only, after saving)
set block [ord::get_db_block]
picture_congestion_png $::env(STAGE_PICTURES)_congestion.png $congestion 3
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution 0.1 $::env(STAGE_PICTURES)_layout.png
