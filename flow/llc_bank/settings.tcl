# llc_bank physical settings, read by the stage scripts and by scripts/check_floorplan.py
namespace eval bank {

  # Runs repeat exactly on a fixed thread count
  variable threads 8

  # Outline, um: 4630 sites wide, die 125.82 high (466 rows). The margin is two rows, ten sites,
  # on the west, east and south; the north margin is what the die's height leaves.
  # In MX an SRAM's M4 pins lie 0.06 + 0.288 k below its north edge, so the core's top edge
  # (125.304) sits 0.024 off the M4 track grid (0.012 + 0.048 k) and puts them on tracks;
  # 0.024 higher or lower they would fall between two tracks. Rows exist only in the logic band.
  # The height is the RTL-freeze outline for 52% utilization: the placed bank held 2,164 um2 of
  # cells and taps and 14,045 um2 of macros in a 250.02 x 126.924 core (51.1%); 2.16 um less
  # (eight rows, 45 M4 tracks, the slice's bank grid) gives 31,193 um2 and 52.0%.
  variable core_margin 0.54
  variable core_width 250.02
  variable core_height 124.764
  variable die_height 125.82

  # SRAM row along the north edge: T, C, then D(0,q) and D(1,q) for q = 0..3 eastward
  variable macro_master fakeram_256x128
  variable macro_order {u_tag u_check u_data_w0_q0 u_data_w1_q0 u_data_w0_q1 u_data_w1_q1 u_data_w0_q2 u_data_w1_q2 u_data_w0_q3 u_data_w1_q3}
  # MX: pins on the west edge, toward the spine, with addr_in, we_in, ce_in and clk at the south
  # end, by the logic band. In R0 those sit 78 to 84 um up, and the address bus climbed every gap.
  variable macro_orient MX
  variable pin_gap 8.0
  variable macro_halo 2.0

  # SRAM inputs shared by two SRAMs: a buffer of this cell for each pin more than sram_split_skip
  # um above its SRAM's south edge (flow/llc_bank/sram_split.tcl)
  variable sram_split_buffer BUFx4_ASAP7_75t_R
  variable sram_split_skip 8.0

  # Utilization: standard cells with taps, and macros, over the core; target at RTL freeze
  variable utilization_target 52.0
  variable utilization_tolerance 2.0

  # Signal pins on the west edge, south to north in this order, bits in bus order. All lie within
  # the logic band's height: a pin further north would take a vertical track in T's gap, which
  # T's own pins need. clk, rst_n and cmd_en sit in the middle of the band.
  variable pin_layers {M2 M4}
  variable pin_bottom 1.0
  variable pin_top 40.0
  variable pin_length 0.3
  variable pin_order {
    rt_valid rt_last rt_ue rt_data
    ev_data_ce ev_data_ue
    wd_valid wd_last wd_poison wd_data
    clk rst_n cmd_en scan_en test_mode scan_in scan_out init_done
    cmd_act_valid cmd_act_set cmd_act_twr cmd_act_ent0 cmd_act_ent1
    cmd_act_dwr cmd_act_way cmd_act_img cmd_act_inj cmd_act_injd
    cmd_lk_valid cmd_lk_set cmd_lk_key cmd_lk_cmp cmd_lk_rdhit cmd_lk_rdcand
    cmd_lk_cway cmd_lk_rdc cmd_lk_img cmd_lk_fix
    lk_valid lk_hit lk_way lk_ent0 lk_ent1 lk_err lk_ue
    ev_tag_ce ev_tag_ue
  }
  variable pin_band_ports {clk rst_n cmd_en}

  # Welltaps 25 um apart, rows offset in a checkerboard: every cell within 30 um of one
  variable tap_master TAPCELL_ASAP7_75t_R
  variable tap_distance 25

  # Supply: M5 straps over the SRAMs only, in pairs (VSS, then VDD), offsets from each SRAM's west
  # edge. Each strap drops a via stack onto every rail of its net in the band, and the stacks' M4
  # and M2 pads take horizontal tracks in the gcell column they lie in. With the two straps of a
  # pair 0.072 um apart, both stacks fell into one 0.57 um gcell column: every gcell that the
  # global route left one track over after repair in runs 6 and 7 (x = 59.3, 63.3, 72.0, 108.9
  # and 112.9 um) was the column of such a pair, across the band's whole height
  # (runs/llc_bank_route.rst, run 8). At 1.98 um the eight straps over an SRAM lie 2.1 um apart,
  # one column each, with as many vias as before.
  variable strap_width 0.12
  variable strap_spacing 1.98
  variable strap_offsets {1.5 5.7 9.9 14.1}

  # Routing. Clock nets on M4 and M5, where the tree's wire estimate (M5) holds: routed on M2 and
  # M3 the register tree came out slower than estimated and the SRAM branch led by 75 ps
  variable min_routing_layer M2
  variable max_routing_layer M5
  variable min_clock_layer M4
  variable max_supply_layer M5

  # Scan: four chains; the enable's tree in groups of 24 loads
  variable scan_chains 4
  variable scan_max_flops 1000
  variable scan_enable scan_en
  variable scan_enable_fanout 24
  variable scan_enable_buffer BUFx4f_ASAP7_75t_R

  # Placement density. At the platform's 0.60 the logic packed toward the west pins; after the
  # clock tree and some 1,270 hold buffers (most on port paths, by the pins) global route
  # overflowed 7,137 gcells there and west of the band's middle, with the east third nearly
  # empty (map of the clock-tree stage's database, two rip-up rounds). 0.45 spread the logic over
  # the western 55% of the band only, at the target density, and global route overflowed 1,951 gcells
  # there after repair (runs/llc_bank_route.rst). The band (250 x 36.5 um) holds about 2,200 um2 of
  # cells, 24%: at 0.30 the placer has to use some 80% of its length, the quarters' logic under
  # their own SRAMs.
  variable place_density 0.30

  # repair_design keeps slew this many percent under the Liberty limit: the OR of test_mode and
  # scan_en into 15 clock gates' SE pins met the limit on placement estimates and reached 381 ps
  # once routed (limit 320)
  variable slew_margin 20

  # Setup repair after placement and after global route, in ps: a margin for the wires that
  # global route lengthens and the clock tree's skew. Hold repair waits for the clock tree.
  variable setup_margin 20

  # Clock tree: RVT buffers, as the flops; the SRAMs on a branch of their own that leads the
  # registers' mean arrival by cts_sram_lead ps at SS (hold at the SRAM inputs is 50 ps)
  variable cts_root_buffer BUFx16f_ASAP7_75t_R
  variable cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  variable cts_sram_trunk BUFx12f_ASAP7_75t_R
  variable cts_sram_leaf BUFx4f_ASAP7_75t_R
  variable cts_sram_delay BUFx2_ASAP7_75t_R
  variable cts_sram_lead 35
  # The lead is set again on global-route parasitics before detailed routing (the tree stage sets
  # it on placement estimates: 32 ps there came out 75 ps once routed)

  # Hold repair margin, ps: flat timing across the levels reads hold inside a block 4 to 6 ps
  # worse than the block alone. 10 ps put a buffer more on most port paths.
  variable hold_margin 6

  # Rip-up rounds against overflow. After the clock tree the overflow sits in the gcells at the
  # west pins (3,541 gcells after two rounds, most on M2, up to 4 tracks a gcell; map of the
  # clock-tree stage's database), and fifty rounds at 45 s each had not cleared it after 25
  # minutes: three rounds, and detailed routing takes the rest
  # Run 3: with the SRAM inputs buffered at their gaps, 85 gcells stayed over after three rounds
  # (one SRAM output net across its SRAM, 30 gcells; the rest one track over in the band): ten
  variable groute_iterations 10

  # Detailed-route search-and-repair rounds. On the global route that overflowed 1,951 gcells the
  # router went from 12,072 violations after round 0 to 2,480, 2,169, 764, 584, 515 and 480 by
  # round 8, some 3 minutes a round, and a run capped at eight rounds kept 515
  # (runs/llc_bank_route.rst). With the band spread, twenty rounds; the router stops once clean.
  variable droute_iterations 20

  # Global-route capacity derating on M2-M5, the platform's figure
  variable groute_adjustment 0.25
}
