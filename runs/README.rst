====
Runs
====

Every run that decided something, failed ones too. Timing is setup at SS (0.63 V, 100 C), 941 ps,
5% derates, 28 ps uncertainty, with the parasitics of the stage named; ideal clocks before the
clock tree, propagated after it. Hold is the worst hold slack of the same run (FF after the clock
tree). Overflow is global-route overflow in gcells. DRC is the detailed router's violation count.
Area is standard-cell area (taps included after the floorplan), macros apart.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 12 8 8 6 12 20

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - llc_bank, R0 macros, first netlist
     - placement
     - -169.6
     - -177,268
     - 18.6
     - not run
     - not run
     - 2,086 (synthesis)
     - llc_bank_place.rst, run 1
   * - llc_bank, R0, input registers
     - global route
     - -22.0 placed, -335.1 routed
     - -680 placed
     - 21.5
     - 0
     - not run
     - 1,691 (synthesis)
     - llc_bank_place.rst, runs 2 and 3
   * - llc_bank, MX macros, setup repair
     - global route
     - +13.3 placed, -95.5 routed
     - -14,282 routed
     - 18.5
     - 0
     - not run
     - 1,691 (synthesis)
     - llc_bank_place.rst, run 4
   * - llc_bank, read select split per word
     - global route
     - +27.2 placed, -78.0 routed
     - 0 placed, -4,033 routed
     - 20.1
     - 0
     - not run
     - 1,685 (synthesis)
     - llc_bank_place.rst, run 5
   * - llc_slice, first RTL
     - placement
     - -650.2
     - -1,551,935
     - not read
     - not run
     - not run
     - 8,231 (synthesis)
     - llc_slice_place.rst, run 1
   * - llc_slice, decision in B4, registered cipher entry and outputs (trial flow)
     - placement
     - -326.2
     - -410,528
     - not read
     - not run
     - not run
     - 52,471 cells
     - llc_slice_place.rst, run 2
   * - llc_slice, MOVE_OUT compare, pin registers, key copies (trial flow, with repair_timing)
     - placement
     - -179.5 placed, -53.6 repaired
     - -3,187 repaired
     - not read
     - not run
     - not run
     - 55,425 cells
     - llc_slice_place.rst, run 3
   * - llc_slice, project flow, before the top's scan swap
     - placement
     - -164.7 without repair, -38.0 repaired
     - -599.5 repaired
     - not read
     - not run
     - not run
     - 62,840 cells placed
     - llc_slice_place.rst, run 4
   * - llc_slice, project flow with the top's scan flops
     - placement
     - -72.1
     - -5,419.0
     - not read
     - not run
     - not run
     - 64,120 cells placed
     - llc_slice_place.rst, run 5
   * - llc_bank, clock tree, SRAM branch, stock order of chains
     - clock tree
     - -174.9 (test_mode into the gates), -14.5 once static
     - -19.8
     - 9.5
     - not run
     - not run
     - 2,485 hold buffers
     - llc_bank_cts.rst, run 1
   * - llc_bank, chains by clock arrival
     - clock tree
     - -113.3
     - -20,193
     - 8.4
     - not run
     - not run
     - 1,506 hold buffers
     - llc_bank_cts.rst, run 2
   * - llc_bank, 52% outline, chains by leaf, 0 and 30 ps port minimums
     - global route
     - -105.4 and -53.2 after the tree
     - -3,327 and -2,157
     - 6.8
     - 2,342 (30 ps)
     - not run
     - 2,312 and 1,257 hold buffers
     - llc_bank_cts.rst, runs 3 to 5
   * - llc_bank, density 0.45, 100 ps port minimums
     - detailed route, GDS
     - +9.0 after the tree, -42.7 after global-route repair, -140.3 extracted
     - -319 repaired, -15,387 extracted
     - -15.3 extracted
     - 1,951
     - 515
     - 107 hold buffers after the tree
     - llc_bank_cts.rst, run 6; llc_bank_route.rst
   * - llc_slice, RTL of 3913f09, 52% bank outline
     - global route (stopped)
     - -78.0 placed, -513.2 after the tree
     - -5,839 placed, -209,405 after the tree
     - 9.6
     - 66,093 (diagnostic)
     - not run
     - 64,000 cells, 4,916 hold buffers
     - llc_slice_cts.rst
   * - llc_slice, RTL of 18dd353, a copy of the flow
     - placement
     - -53.5
     - -540
     - not read
     - not run
     - not run
     - 57,823 cells (synthesis)
     - commit 18dd353
   * - llc_bank, density 0.30, clocks on M4-M5 (run 2)
     - detailed route, GDS, views, sign-off
     - +22.5 placed, -1.2 after the tree, -77.7 after global-route repair, -68.5 extracted
     - 0 placed, -805.9 repaired, -1,306 extracted
     - -4.4 extracted
     - 2,738 (2,709 in the SRAM pin gaps)
     - 470
     - 11,782 cells (synthesis), 52.8% routed
     - llc_bank_route.rst, run 2; llc_bank_signoff.rst
   * - llc_bank, ECO on run 2
     - ECO detailed route (stopped)
     - +0.8 after repair on extracted parasitics
     - -1,068 after repair
     - +6.1 after repair
     - not read
     - 1,389,029 after the first round
     - 49 instances changed
     - llc_bank_route.rst, ECO
   * - llc_slice, spine 100 um, RTL of 992ab60 (run 6)
     - placement
     - -76.8
     - -8,408
     - not read
     - not run
     - not run
     - 54,637 cells (synthesis)
     - llc_slice_place.rst, run 6
   * - llc_slice, clock gates split to 24 loads (CTS run 2)
     - clock tree
     - -345.8 after the tree
     - -186,004 after the tree
     - 1.4
     - not run
     - not run
     - 3,209 hold buffers
     - llc_slice_cts.rst, run 2
   * - llc_slice, RTL of 14a79fa (place run 7, CTS run 3)
     - detailed route, final, GDS
     - -12.1 placed, -227.6 after the tree, -283.9 at global route, -297.0 extracted
     - -18.6 placed, -102,096 after the tree, -170,586 at global route, -208,167 extracted
     - 1.0 after the tree, -11.5 at global route, -29.7 extracted
     - 0
     - 7 after round 4
     - 53,885 cells (synthesis), 61,019 placed, 4,411 hold buffers
     - llc_slice_place.rst, run 7; llc_slice_cts.rst, run 3; llc_slice_route.rst
   * - llc_bank, shared SRAM inputs buffered at their gaps (run 3)
     - detailed route, GDS, views, sign-off
     - -86.7 after global-route repair, -87.7 extracted
     - -4,051 after global-route repair, -4,229 extracted
     - -8.4 extracted
     - 14 (none in the gaps)
     - 2
     - 11,792 cells (synthesis), 1,016 SRAM input buffers
     - llc_bank_route.rst, run 3
   * - llc_bank, slew margin 35%, hold margin +10 ps at global route (run 4)
     - detailed route, GDS, views, sign-off
     - -69.2 after global-route repair, -67.9 extracted
     - -3,032 after global-route repair, -2,768 extracted
     - -9.3 extracted
     - 16
     - 0
     - 52.4% placed
     - llc_bank_route.rst, run 4; llc_bank_signoff.rst
   * - llc_slice, RTL of bcc95c1, denser grid (place run 8, CTS run 4)
     - detailed route, final, GDS, sign-off
     - -25.8 placed, -241.0 after the tree, -268.7 at global route, -262.4 extracted
     - -2,735 placed, -83,563 after the tree, -112,394 at global route, -118,878 extracted
     - 9.6 after the tree, -21.5 at global route, -47.1 extracted
     - 0
     - 8 after round 4
     - 54,715 cells (synthesis), 63,756 placed, 5,306 hold buffers
     - llc_slice_place.rst, run 8; llc_slice_cts.rst, run 4; llc_slice_route.rst
   * - llc_bank, ECO on run 4's routed bank, whole bank routed again (run 5)
     - ECO, final, views, sign-off
     - +5.2 after the ECO's repair, -51.4 extracted
     - not read
     - +7.7 extracted
     - 16
     - 0
     - 52.4% placed
     - llc_bank_route.rst, run 5; llc_bank_signoff.rst, run 5
   * - llc_bank, read-select registers on their own branch, from synthesis (run 6)
     - ECO, final, views, sign-off
     - -1.8 after the tree, -56.6 after global-route repair, -19.9 extracted
     - -99.9 after global-route repair, -72.3 extracted
     - +7.4 extracted
     - 12 (none in the gaps)
     - 0
     - 11,792 cells (synthesis)
     - llc_bank_route.rst, run 6; llc_bank_signoff.rst, run 6
   * - llc_bank, run 6 rebuilt, Vt swap after the ECO (run 7)
     - Vt swap, final, views, sign-off (PASS)
     - -19.9 before the swap, +3.6 extracted
     - 0 extracted
     - +7.4 extracted
     - 12 (none in the gaps)
     - 0
     - 2,501 (sign-off), 28 cells to LVT
     - llc_bank_route.rst, run 7; llc_bank_signoff.rst, run 7
   * - llc_bank, trials on run 7's floorplan: density 0.25; routability-driven placement; both
     - global route (stopped, or overflowing)
     - +22.9 / +26.9 / +22.6 placed; routability-driven -64.1 after global-route repair
     - -311 after global-route repair (routability-driven)
     - +6.0 after the tree (FF)
     - 14 after repair (routability-driven); the other two still ripping up after 19 and 25 minutes
     - not run
     - not read
     - llc_bank_route.rst, run 8
   * - llc_bank, each supply strap in a gcell column of its own, thirty rip-up rounds after repair (run 8)
     - ECO, final, views, sign-off (PASS)
     - +21.0 after the tree, -2.9 after global-route repair, +5.2 extracted
     - -2.9 after global-route repair, 0 extracted
     - +9.8 extracted
     - 0
     - 0
     - 2,509 (sign-off), no cell to LVT
     - llc_bank_route.rst, run 8; llc_bank_signoff.rst, run 8
   * - llc_slice, leaves with their bus registers (place run 9, CTS run 5)
     - clock tree
     - -293.6 after the tree
     - -100,400 after the tree
     - -43.2 after the tree
     - not run
     - not run
     - not read
     - llc_slice_cts.rst, run 5
   * - llc_slice on the bank's run-6 views (CTS run 6)
     - global route and repair
     - -219.4 at global route, -263.0 after repair
     - -111,600 at global route, -102,500 after repair
     - -33.0 after repair
     - not read
     - not run
     - not read
     - llc_slice_cts.rst, run 6
   * - llc_slice, probe on the bank's tree-stage views (scratch build)
     - clock tree
     - -86.6 placed, -229.3 after the tree
     - -1,109 placed, -79,547 after the tree
     - -1.9 after the tree
     - not run
     - not run
     - not read
     - llc_slice_cts.rst, probe
   * - llc_slice on the bank's run-7 views, rebuilt from synthesis (CTS run 7)
     - global route and repair
     - -233.8 after the tree, -219.4 at global route, -263.0 after repair
     - -65,083 after the tree, -111,575 at global route, -102,539 after repair
     - -33.0 after repair
     - 0
     - not run
     - not read
     - llc_slice_cts.rst, run 7
   * - llc_slice, fill gates enabled from registers (place run 10)
     - placement
     - -37.2
     - -11,275
     - not read
     - not run
     - not run
     - not read
     - llc_slice_place.rst, run 10
   * - llc_slice, fill gates enabled from registers (CTS run 8)
     - global route and repair
     - -146.7 after the tree, -229.2 at global route, -212.5 after repair
     - -134,043 after the tree, -254,717 at global route, -234,883 after repair
     - -12.3 after repair
     - 3
     - not run
     - not read
     - llc_slice_cts.rst, run 8
   * - llc_slice on the bank's run-8 views (place run 11)
     - placement
     - -25.9
     - -3,818
     - not read
     - not run
     - not run
     - not read
     - llc_slice_place.rst, run 11
   * - llc_slice, revised RTL (91ce04a), pins over the spine, test-control trees (place run 13)
     - placement
     - -22.6
     - -886
     - not read
     - not run
     - not run
     - not read
     - llc_slice_place.rst, run 13
   * - llc_slice, miss-rate RTL (52e84cc), place run 14, tree run 13, global route run 14
     - detailed route, stopped in round 3
     - -20.1 placed, -96.6 after the tree, -66.8 after the global-route repair
     - -51 placed, -9,600 after the tree, -5,000 after repair
     - -39.8 after repair
     - 0
     - 34,372 after round 0, 3,050 after round 2
     - not read
     - llc_slice_place.rst, run 14; llc_slice_cts.rst, run 14; llc_slice_route.rst
   * - llc_slice, 52e84cc, density 0.5 and routability-driven, hold cells (run 15)
     - detailed route, extraction; ECO stopped in its router
     - -61.4 placed, -109.9 after the tree, -85.2 after the global-route repair, -113.7 extracted
     - -15,121 placed, -59,361 after the tree, -4,152 after repair, -46,220 extracted
     - -36.7 after repair, -67.3 extracted
     - 0
     - 32,246 after round 0, 6 after round 8
     - not read
     - llc_slice_place.rst, run 15; llc_slice_cts.rst, run 15; llc_slice_route.rst
   * - llc_slice, 52e84cc, run 15 built again; inner clock nets on M6 and M7, capture skew within hold room (run 16)
     - detailed route (rounds 0 to 5; round 6 killed for memory in the first try), extraction,
       final without ECO, sign-off, hand-off views, flat timing
     - -61.4 placed, -109.9 after the tree, -136.1 at global route, -98.0 after its repair, -115.0
       extracted, -124.1 at sign-off
     - -15,121 placed, -59,361 after the tree, -52,274 after repair, -75,122 extracted
     - -30.5 after repair (SS -40.4); -52.3 extracted (SS -73.3); sign-off FF -45.4 (SS -67.0)
     - 0
     - 32,431 after round 0, 82 after round 5 (all on the clock trunk)
     - not read
     - llc_slice_place.rst, run 16; llc_slice_cts.rst, run 16; llc_slice_route.rst; llc_slice_signoff.rst; llc_slice_flat.rst
   * - llc_slice, the mended RTL but the replay reservations (0975c57), run 16's scripts with the
       inferred gates' SE on ``gate_test_en`` (run 17)
     - global route and its repair; stopped before the detailed route (the RTL was superseded)
     - -62.1 placed, -102.1 after the tree, -121.7 at global route, -56.5 after its repair
     - -84 placed, -11,222 after the tree, -34,718 at global route, -13,626 after repair
     - -56.7 after the tree (FF -40.0); -47.6 after the global-route repair (FF -33.7)
     - 0
     - not run
     - not read
     - llc_slice_place.rst, run 17; llc_slice_cts.rst, run 17
   * - llc_slice, the mended RTL with the replay reservations (4d49aaf), run 17's scripts (run 18)
     - global route and its repair (resumed from the saved first global route), detailed route
       (rounds 0 to 4; round 5 killed for memory in the first try), extraction, final without
       ECO, hand-off views, sign-off, flat timing
     - -26.9 placed, -89.4 after the tree, -114.9 at global route, -74.6 after its repair,
       -103.2 extracted, -121.8 at sign-off
     - -1,705 placed, -69,843 after the tree, -21,063 after repair, -52,528 extracted, -94,480
       at sign-off
     - -23.6 after repair (SS -33.6); -42.2 extracted (SS -57.0); sign-off FF -32.3 (SS -41.4)
     - 0
     - 32,085 after round 0, 81 after round 4 (all on the clock trunk)
     - not read
     - llc_slice_place.rst, run 18; llc_slice_cts.rst, run 18; llc_slice_route.rst;
       llc_slice_signoff.rst; llc_slice_flat.rst
   * - llc_slice, ECO of run 18's route: slew and hold repair, the trunk at the default width,
       the whole top routed again from guides (8c59a21; a first try with setup repair stopped
       before its route)
     - ECO, detailed route (rounds 0 to 4), final without Vt swap; not taken
     - -103.2 after repair (no setup repair; new nets without wire), -383.8 extracted (hold cells
       on shared nets)
     - -49,869 after repair, -62,239 extracted
     - -42.2 after repair (SS -57.0); -40.2 extracted (SS -54.8)
     - not read (incremental)
     - 32,450 after round 0, 4 after round 4 (none on the clock trunk)
     - not read
     - llc_slice_route.rst, ECO of run 18's route
   * - llc_slice, run 18's placement and tree again with the trunk at the default width and
       double spacing, the global route's slew repair with margins (ddc6ee7 tree, 73520fe
       global route and route; run 19)
     - tree, global route and its repair, detailed route (rounds 0 to 4), final without ECO,
       GDS; sign-off's timing and routing checks and drc (drc passes)
     - -89.4 after the tree, -122.3 at global route, -82.3 after its repair, -102.6 final
     - -69,843 after the tree, -87,346 at global route, -36,615 after repair, -42,666 final
     - -43.3 after repair (SS -54.4); -45.7 final (SS -61.4)
     - 0
     - 31,595 after round 0, 6 after round 4 (none on the clock trunk)
     - not read
     - llc_slice_cts.rst, run 19; llc_slice_route.rst, run 19; llc_slice_signoff.rst

Power at placement is in ``power_placement.rst``, synthesis counts of the bank in
``llc_bank_synth.rst``.
