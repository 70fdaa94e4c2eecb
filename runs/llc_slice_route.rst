=====================================
llc_slice: detailed route and final
=====================================

Stage ``5_2_route`` (``flow/llc_slice/route.tcl``) from the global route of CTS run 3
(``llc_slice_cts.rst``: 0 gcells over), then ``6_final`` (filler, DEF, netlist, OpenRCX
extraction, timing at SS and FF with the bank's final views) and the GDS by the flow's KLayout
merge with the bank's GDS. RTL of commit 14a79fa, 8 threads.

First try: twenty rounds
========================

Pin access and track assignment took 8 minutes; round 0 took 20 minutes and left 19,154
violations. At that pace twenty rounds would have run past two hours, so the run was stopped
after round 0 and the stage now stops after round 4; what is left goes to the report.

Second try: five rounds
=======================

Rounds 0 to 4 (``-droute_end_iter 4``), 39 GB of memory on 8 threads: 19,154 violations after
round 0 (28 minutes), 3,469 after round 1 (27 minutes), 2,399 after round 2 (15 minutes), 52
after round 3 and 1 after round 4; 7 markers in the final report, all on ``scan_en``: one M3
spacing to VSS at (276.1, 140.4) um and six recheck markers at (294.7, 325.6) um on M2 and M3.
5,282 s in all, 43 GB peak.

Final: filler placement stopped at the first try (``DPL-0050 No fillers found for LVTN``): the
stage offered RVT fillers only, and the rows hold LVT and SLVT cells too. It now offers the
fillers of all three flavours.

Final: extracted timing with the bank's final views
===================================================

``6_final`` with the bank's views of its run 2 (insertion 421.9 ps at SS, 229.2 at FF),
OpenRCX with the platform's rules, the SPEF read at SS and FF:

==========  ==============  ================  ===============  ================
Corner      Setup WNS (ps)  Setup TNS (ps)    Hold WNS (ps)    Hold TNS (ps)
==========  ==============  ================  ===============  ================
SS          -297.0          -208,166.6        -42.6            -429.8
FF          -43.4           -84.7             -29.7            -1,016.2
==========  ==============  ================  ===============  ================

- The worst setup paths are those of the tree (``llc_slice_cts.rst``, run 3):
  ``mem_fill_valid`` into the fill buffer's clock gate (-297.0 ps) and the banks' outputs into
  the top's registers (``u_bank0``, -290.6 ps).
- Routed, the top's registers see the clock at 753.5 ps at SS (684 to 903), 76 ps earlier than
  the tree stage estimated, while the bank pins see it at 383.5 to 428.0 ps: the banks'
  registers (pin plus 421.9 ps) stand 50 to 100 ps after the top's, which the bank-to-top paths
  lose. The tree was balanced on placement estimates with the top's clock wires taken on M6.
- No hold repair ran after the tree (global route's stage left it out), and hold at FF is
  -29.7 ps.

Static IR drop: the grid (commit 15e0ab6)
=========================================

The routed top of 14a79fa dropped 3.48% (VDD) and 3.89% (VSS) at the bank pins with the
plan's feed points, one per rail every 50 um on M9. To find where, the same analysis as
sign-off's ir check (its script, power per instance and feed points, OpenROAD's
analyze_power_grid) ran on that database with its grid replaced by pdngen. The worst node
is each bank's own node, which draws the bank's 37 mA; the standard cells saw at most 1.8%.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD at the bank pins
     - VSS
   * - as built: M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 10 um a rail
     - 3.48% (reproduces sign-off's figure)
     - 3.89% (sign-off)
   * - M8 and M9 at 5.2 um a rail
     - 2.64%
     -
   * - and M7 at 5.4 um
     - 2.30%
     - 2.53%
   * - and M6 at 2.7 um over the banks (their own stripes in the bank grid, joined to M7)
     - 1.79%
     - 1.89%
   * - M6 at 2.7 um everywhere instead
     - 1.69%
     -
   * - M6 over the banks and the mesh, M7 as built
     - 2.07%
     -

The floorplan now builds the fourth row (flow/llc_slice/pdn.tcl): with the bank's own 0.64% and
0.70% it comes to about 2.4% and 2.6% against 3%, to be measured on the new layout. M6 stays at
5.4 um over the spine, where the top's signals need it; global route found no overflow with the
denser M7.

Run of RTL bcc95c1 (place run 8, tree run 4)
============================================

The database of the global-route repair (runs/llc_slice_cts.rst, run 4), the denser grid, the
bank's run-3 views for the tree and routes (its LEF is that of runs 2 to 4), and the bank's
run-4 views and GDS for the final stage (``make slice-final SLICE_BANK_DIR=build/llc_bank``).

- Detailed route, five rounds: 27,300, 4,460, 3,192, 103 and 8 violations (19,154, 3,469,
  2,399, 52 and 1 in the run before), 73 minutes on 8 threads, 46.8 GB at the peak. The
  denser M7 straps took the first round's count up and its last rounds' down. The 8 left: a
  metal spacing and an end-of-line keep-out between VSS and ``scan_en_tree1_547`` on M3, and six
  recheck markers on ``scan_en_tree1_186``.
- Final, extracted (OpenRCX, each corner's SPEF), the bank's run-4 views: setup at SS
  -262.4 ps (TNS -118.9 ns), hold at SS -42.1 ps (TNS -0.26 ns); setup at FF -37.3 ps, hold at
  FF -47.1 ps (TNS -1.1 ns). The top's registers at SS 796.2 to 948.7 ps (mean 846.6 ps), the
  bank pins 409.9 to 431.6 ps (with 442.8 ps inside, 853 to 874 ps).
- Worst setup: ``mem_fill_valid`` into the fill gates (-262.4 ps, the gates at 643 ps as after
  the tree), then the banks' outputs into the top's registers (``u_bank0``, -192.2 ps). Worst
  hold: ``scan_in`` ports into the banks' chain inputs (-47.1 ps at FF), with the ports'
  minimum input delay of 0 and the banks' registers seeing the clock after the top's mean.
- GDS merged with the bank's run-4 GDS (171 MB).

Against the run before (RTL 14a79fa): setup at SS -297.0 to -262.4 ps, hold at FF -29.7 to
-47.1 ps, router markers 7 to 8 (now on two nets of the scan enable's tree, which had none).

Run of RTL 52e84cc (placement run 14, tree run 13)
==================================================

This run starts from the global-route repair of tree run 13 (runs/llc_slice_cts.rst), which has
no overflow. It uses the bank's run-8 views and 8 threads. The stages' Tcl ran directly with
openroad in a second build folder, with the environment that flow/llc_slice/stages.mk sets, in
the order route, extraction, ECO, Vt, final.

- Pin access for 60,514 instance groups took 10 min 18 s, and track assignment 51 s.
- Round 0 of the detailed route took 51 min (peak 47.8 GB) and left 33,652 violations. The
  run before, on RTL bcc95c1, left 27,300 after round 0.
- The run was stopped in round 1 for time, with nothing saved, because the stage
  writes its database only after round 4. The ECO (with its new useful-skew step), the Vt swap,
  the final stage and sign-off have not run on this RTL.

Run of global route run 14 (RTL 52e84cc, commit 63a933b)
========================================================

From global route run 14 (runs/llc_slice_cts.rst: -66.8 ps, no overflow), ``make
build/llc_slice/5_2_route.odb`` on 8 threads with nothing else beside it but one CI run
(``CI_JOBS=4``, its first 20 minutes), on a new machine of the same kind.

- Pin access and track assignment: about 11 minutes, under 5 GB.
- Round 0: 26.6 min, 34,372 violations, peak 47.8 GB of the machine's 48 GB (the router's own
  count; the process held 42 GB within ten minutes of the round's start). The run on tree run 13
  left 33,652 after round 0 (51 min on the slower machine), the one on RTL bcc95c1 27,300.
- The stage now asks for a report after every round (``-drc_report_iter_step 1``) and writes the
  banks' and spine's outlines (reports/route_regions.txt) for scripts/drc_summary.py. The router
  wrote no report after round 0: it writes them only after later rounds, so where round 0's
  violations lie is still not read.
- Round 1: 30.6 min, 4,686 violations (run on RTL bcc95c1: 3,469). Its report, counted by
  scripts/drc_summary.py (runs/llc_slice_route_drc_round1.txt): 4,609 of the 4,686 lie in the
  spine and 77 within 3 um of a bank's outline, none over a bank. By layer M2 2,235, M3 1,748,
  M4 358, V3 123; by type end-of-line keep-out on M2 (1,308) and M3 (360), metal spacing on M3
  (847), end-of-line spacing on M2 (288), shorts on M2 and M3 (169 each), recheck markers 675.
  Nets: signal alone 2,561, with a supply strap or rail 1,095 in all, the scan enable's tree in
  952, clock nets in 217. The densest 20 um squares lie in the spine's middle, x 280 to 360 um,
  y 280 to 320 um, where taps 1 and 2 meet and most of the top's 19,578 registers sit. So the
  cause to answer is the spine's cell density on M2 and M3 and the scan enable's tree there,
  not the bank pins' edges.
- Round 2: 3,050 violations (M2 1,379, M3 1,198; end-of-line keep-out on M2 795, metal spacing
  on M3 606). The run was stopped in round 3 for the session's time, with nothing saved: the
  stage writes its database only after round 4.

Run of global route run 15 (RTL 52e84cc, commit 81838b4)
========================================================

What changed before this route, each read from run 14's route above:

- Placement run 15: target density 0.5 and routability-driven global placement
  (runs/llc_slice_place.rst), so that the spine's cells spread over its whole height.
- Hold repair with the kit's hold cells (tree run 15, runs/llc_slice_cts.rst): 4,477 hold
  buffers, nearly all HB4xp67, where run 14 carried 12,823 BUFx2. 92,522 cells at global route
  (run 14: 97,512).
- Nine rounds (0 to 8), the router stopping once clean (commit 81838b4).

``make build/llc_slice/5_2_route.odb SLICE_BANK_DIR=build/bank_run8_views`` on 8 threads, with
nothing else beside it.

- Round 0: 26.5 min, 32,246 violations (run 14: 34,372), peak 47.5 GB. By layer, as the router
  counts them: M2 18,228 (end-of-line keep-out 8,493, recheck 4,108, shorts 3,298, end-of-line
  1,588, spacing 741), M3 8,281, M4 2,631, M5 1,361; cut spacing on V3 and V4 733.
- Round 1: 29.3 min, 4,173 violations (run 14: 4,686), peak 47.8 GB. scripts/drc_summary.py on its report
  (runs/llc_slice_route15_drc_round1.txt): M2 2,126, M3 1,444, M4 279; end-of-line keep-out on
  M2 1,233, metal spacing on M3 712; the scan enable's tree in 828, a supply rail or strap in
  880, clock nets in 181; all but 68 in the spine.
- The same report counted with the spine cut into bands (a box file of the banks' outlines,
  then the spine over each bank row's lowest 42 um, where the bank's 780 signal pins stand on
  its spine-facing edge at y 1.0 to 40.0 um of the bank, then the rest of the spine): 897 and
  538 in the pin bands of rows 2 and 1 (y 278.6 to 320.6 and 142.6 to 184.6 um), 77 and 63 in
  those of rows 3 and 0, 2,530 in the rest of the spine. The two middle pin bands hold 34% of
  the violations on 15% of the spine's area; the global route's congestion picture is red in the
  same two bands. Run 14's round-1 report counted the same way: 1,348 and 673 in those bands,
  2,473 in the rest.
- Round 2: 11.4 min, 2,935 (run 14: 3,050). Round 3: 5.3 min, 54. Round 4: 10. Rounds 5 to 8:
  10, 6, 6, 6. Stage 4,810 s (80 min), peak 49.0 GB (the process, as time counts it; swap took
  about 2 GB).
- Left after round 8: 6 markers, all "rect only" on M5 and M6 on net clk, at (307.9, 545.8) um,
  where the via stack drops from the clk port (M7, on the north edge) to the trunk. None in the
  pin bands, none on the scan enable's tree, none at a bank edge.
- Reading: round 3 takes the count from thousands to tens here; run 14's route was stopped in
  round 3, so how much the spread cells and the hold cells gained cannot be told from run 14;
  rounds 0 to 2 went 6%, 11% and 4% lower. The pin bands of the middle rows held 34% of round
  1's violations and none at the end. What is left is the clock port's via stack.

Extraction of that route (``make build/llc_slice/5_2_route.spef``, flow/llc_slice/extract.tcl,
the ECO's parasitics; about 4 min):

- Setup SS -113.7 ps, TNS -46.2 ns (global-route estimate -85.2 ps, -4.2 ns); FF +40.0 ps.
- Hold SS -50.3 ps (TNS -0.44 ns), FF -67.3 ps (TNS -21.7 ns).
- Worst path: ``u_decide.q_sel0[7]_reg`` into ``u_issue.wq_lines[118]_reg``: launch clock at
  811.9 ps, capture at 634.2 ps (91.0 ps of reconvergence credit), 903.6 ps of data through
  buffered selects (fanouts 3, 4, 4, then a 45 fF net). The next, ``u_egress.rp[0]_reg`` into
  ``o_data[462]``, launches at 783.1 ps. Clock skew, not logic, decides these paths.
- Worst hold at FF: ``scan_in[48]`` into its chain (-67.3 ps), then ``mem_fill_data[36]``
  (-61.1 ps) and ``mem_fill_data[28]``: input ports with no minimum delay outside.

ECO of that route, stopped
--------------------------

``make build/llc_slice/5_3_eco.odb SLICE_BANK_DIR=build/bank_run8_views`` (flow/llc_slice/eco.tcl
on the route and its SPEF at SS and FF), 8 threads; stopped by hand in the first round of its
detailed route, 28 minutes in, for the session's time. Its repair, read from the log:

- Capture skew (``slice_capture_skew``): 621 leaves end setup misses; 898 delay buffers ahead of
  556 of them.
- Slew: 90 violations, 46 cells resized, 20 buffers in 52 nets.
- Setup repair: -107.0 ps, TNS -10.6 ns, 30 endpoints left (from -113.7 ps, -46.2 ns), worst
  ``u_memport.f_state[6]``. Several hundred RSZ-0075 warnings (makeBufferedNet failed).
- Hold repair: 4,169 endpoints, -152.0 ps at its start (extracted before the ECO: -67.3 ps), 1,064
  hold buffers, then RSZ-0064. After it: setup SS -107.0 ps; hold SS -82.4 ps (TNS -26.4 ns), FF
  -68.9 ps (TNS -65.4 ns). The timer warned EST-0027 (no estimated parasitics, wire load models)
  before slew, setup and hold repair, so the new nets were timed without wire.
- Incremental route: 4,146 instances changed, 3,774 nets touched, wires of 1,785 destroyed, 4,831
  nets without wire after the global route. The router's round 0 read 5,123 violations at 20%
  after 5.8 min and held 46.6 GB with 5 GB in swap.
- Reading: the capture skew made the hold that the repair could not take back (TNS at FF -21.7 to
  -65.4 ns); the skew step belongs before routing, where the global-route repair already runs it,
  or it needs hold room checked per leaf at FF. The EST-0027 warnings say the ECO's own timing
  of its new nets is not to be trusted. Not rerun in this session.

ECO of that route, second run, stopped
--------------------------------------

The same command on the same route and SPEF, 8 threads, with two changes to flow/llc_slice/eco.tcl:
no capture skew, and the clk port's net (about 1.5 um from the port to the trunk's first inverter)
taken off the trunk's double-width rule, its wire destroyed so that the router lays it again at
the default width (the six 'rect only' markers sat on its via stack). Stopped by hand in its
fourth router run, about 3 h 55 min in, for the session's time. Read from its log:

- Slew: 90 violations, 46 cells resized, 20 buffers in 52 nets.
- Setup repair: 2,503 endpoints; -113.7 to -107.0 ps (TNS -11.2 ns, 109 endpoints left), 1,084
  cells resized (1,015 of them to a faster Vt), 23 cloned; worst ``u_memport.f_state[6]``.
- Hold repair: 4,079 endpoints, 1,015 hold buffers, then RSZ-0064. After it: setup SS -107.0 ps;
  hold SS -89.4 ps (TNS -43.0 ns), FF -78.7 ps (TNS -59.6 ns). EST-0027 again before each repair.
- So without capture skew too, hold came out worse than the route the ECO started from (FF -67.3
  ps, TNS -21.7 ns). The setup repair's Vt swaps speed up short paths as well, and the hold
  repair stops where a buffer would break setup on the same endpoints, whose launch and capture
  clocks part by up to 180 ps. Hold cannot be repaired on this tree by logic alone.
- Incremental route: 3,517 instances changed, 2,734 nets touched, wires of 1,675 destroyed, 4,664
  nets without wire after the global route.
- Router: each run's round 0 swept the whole top (25,730, 26,652, 27,397 and 28,038 violations),
  round 1 left 922, 1,849 and 2,591, and each of the first three runs stopped in round 2 on
  DRT-1231, a scan pin without access point on a net that no edit touched
  (``rk_wdata[101]_reg/SI``; ``u_memport.f_data[1785]_reg/SE``; ``cmd_en[2]_reg/SE`` and
  ``rk_wdata[4]_reg/SE``); the stage took those nets' wires and ran again, about 53 min a run,
  44 to 46 GB with 5 to 7 GB in swap. The fourth run was in round 1 when stopped.
- Reading: an ECO route on this top costs about as much as the full route (80 min) and restarts
  from round 0 after every DRT-1231, so a pin-access failure on untouched scan nets costs an hour
  each time. The next ECO should take the wires of every net on the scan enable's leaf nets and
  the chains' SI pins next to a changed cell before the first run, or destroy every wire and keep
  the guides. The setup and hold figures say that the tree, not the ECO, has to change first.

Where the clock wires lie
-------------------------

Clock wire by layer in the route of global route run 15, read from 5_2_route.odb with the logic of
flow/llc_slice/clock_layers.tcl (6,405 clock nets): M2 23.9 mm, M3 27.7 mm, M4 23.4 mm, M5 20.8
mm, M6 0.50 mm, M7 0.02 mm. The tree was built and balanced on estimates at M6 (12 ohm/um,
flow/llc_slice/common.tcl), while 52 mm of its 96 mm lie on M2 and M3 (36 to 46 ohm/um) and most
of the rest on M4 and M5 (19 to 20 ohm/um). The global router gives clock nets the clock layers
(M4 to M7) only where they drive no register; leaf nets take the signal layers.

Example: ``clknet_3_4_0__064156_``, a level-3 net of the gated subtree of ICG ``_113610_`` (the
u_decide entries), drives 13 leaf buffers over 222 um of M4 and M5 (5.4 kohm in the SPEF). At FF,
``clkbuf_leaf_10__064156_`` gets its clock 114.0 ps after its driver's output, of which some 95 ps
is wire; its register ``u_decide.m_ent1[286]`` then sees the clock at 612.9 ps, where the scan
port's reference is 400.9 ps, and that is the worst hold path (-67.3 ps, ``scan_in[48]``).
Read from a timing report of the route on its SPEF (full clock path, SS and FF), outside the
flow. The trial that follows from this is in runs/llc_slice_cts.rst, Global route trial 16.

Run of global route run 16 (RTL 52e84cc, commit fa84c79), stopped in round 1
=============================================================================

Global route run 16 (runs/llc_slice_cts.rst): the tree's inner nets on M6 and M7 and the clk
port's net at default width. ``make build/llc_slice/5_2_route.spef SLICE_BANK_DIR=build/bank_views``,
8 threads, nothing else beside it.

- Pin access and track assignment about 5 min. Round 0: 30.5 min, 32,431 violations (run 15:
  32,246 in 26.5 min), peak 47.7 GB. By layer, as the router counts them: M2 18,439 (end-of-line
  keep-out 8,445, recheck 4,294, shorts 3,288, end-of-line 1,607, spacing 805), M3 8,381, M4
  2,449, M5 1,004, M6 501, M7 322; cut spacing on V3 to V6 960. 'Rect only' on M5, M6 and M7:
  129, 116 and 51, where run 15's route ended with six on M5 and M6 at the clk port's stack;
  shorts on M6 and M7 254 and 152. The upper layers now carry the tree's inner nets.
- Round 1 had reached 30% (23,766 violations) after 11.4 min, about three times as slow as run
  15's round 1, with the machine's memory full (47 of 48 GB, 1 GB of swap). The run was stopped
  there at the end of the session's time; no database was saved, and nothing of this route was
  extracted.

Reading: round 0 is no better than run 15's (M2 to M5 as before; run 15's record does not give
M6 and M7, which hold 823 here); whether the later rounds clear them, and what the extracted
arrivals of a tree routed on M6 and M7 are, is not known from this run. The route runs again
from global route run 16's database (5_1_repair.odb), alone on the machine.

Route of global route run 16 again, killed for memory as round 6 began
======================================================================

The same database and command as above (scripts of commit 2a0a305; route.tcl as in fa84c79, nine
rounds), 8 threads, alone on the machine, 02:24 to 04:03 UTC. Round 0 repeated the run above
exactly (32,431 violations, 32.4 min, peak 47.8 GB), so the router is deterministic here.

========  ===========  ==========================================================
Round     Violations   Note
========  ===========  ==========================================================
0         32,431       32.4 min; memory from 5.5 GB to 36 GB between 10% and 20%
1         4,713        about 40 min, in swap (47.6 of 48 GB resident, 1.8 GB swapped)
2         3,243        14.5 min
4         101
5         82           'rect only' 72 on M5 and 9 on M6, one M7 spacing
========  ===========  ==========================================================

Round 3's count was not kept (the next run rewrote the log). As the router began round 6 (its
first "guides tiles" round) the kernel killed it for memory (dmesg: anon-rss 48.9 GB, 72 GB of
virtual memory, with 14.5 GB of swap still free); no database was saved.

Reading: the process held 44 to 48 GB from round 0 to the end, whatever the number of
violations left, so the memory is the routed design's, not the rounds' work. Run 15's route,
with its tree's inner nets on M2 to M5, finished at 49.0 GB peak on the same machine kind. The
route now stops after round 5 (flow/llc_slice/route.tcl, ``-droute_end_iter 5``): what is left
after it goes to the report; the machine's swap was set to be used earlier (``vm.swappiness``
100, ``vm.watermark_scale_factor`` 500, not part of the flow).

Route of global route run 16, rounds 0 to 5, and its final database without ECO
================================================================================

``make build/llc_slice/5_2_route.spef SLICE_BANK_DIR=build/bank_views`` (route.tcl of commit
972856f, rounds 0 to 5), 8 threads, alone on the machine, 04:04 to 05:44 UTC: 5,981 s, peak
47.3 GB resident, up to 9 GB in swap during round 1.

Violations after each round: 32,431; 4,713; 3,243; 209; 101; 82, the same counts as the killed
run where both were kept. The 82 markers are all on the clock trunk's nets
(``clk_trunk_root_rep1_net`` 22, ``clk_trunk_rootss_net`` 12, ``clk_trunk_roots_net`` 9,
``clk_trunk_rootn_net`` 9, six each on ``clk_trunk_rootsn_net``, ``clk_trunk_rootns_net``,
``clk_trunk_rootnn_net``, ``clk_trunk_root_rep2_net`` and ``clk_trunk_root_net``):
'rect only' 72 on M5 and 9 on M6, one M7 spacing. They sit at the via stacks where the trunk's
double-width wires (its non-default rule) drop to M5, whose rule takes rectangles only.

Extraction (flow/llc_slice/extract.tcl), timing at SS and FF:

==========  ==============  ================  ===============  ================
Corner      Setup WNS (ps)  Setup TNS (ns)    Hold WNS (ps)    Hold TNS (ns)
==========  ==============  ================  ===============  ================
SS          -115.0          -75.1             -73.3            -19.8
FF          +47.8           0                 -52.3            -18.2
==========  ==============  ================  ===============  ================

The global route's repair had left -98.0 ps, hold SS -40.4 ps and FF -30.5 ps.

The ECO stage was not run on this route: its router costs about as much as the full route (the
ECO of global route run 15's route), and the session's time went to the final database and its
measurements. The neighbour-net change in the ECO (commit 2a0a305) is therefore untried.

Final database from the route (``SLICE_FINAL_FROM=5_2_route``): ``make
build/llc_slice/6_final.odb SLICE_BANK_DIR=build/bank_views SLICE_FINAL_FROM=5_2_route``, 169 s:
fillers, DEF, netlist, extraction, timing equal to the route's above. Clock arrivals
(reports/final_clock.rpt; a bank's registers are its clock pin plus its insertion, 442.7 ps at SS
and 238.8 ps at FF):

- The top's registers: mean 722.9 ps at SS (674.3 to 815.5), 446.1 ps at FF. The global route
  estimated 670.3 ps: routed, the tree is 52.6 ps later, over the 700 ps target.
- Bank clock pins 267.1 to 294.2 ps at SS, 211.6 to 225.7 ps at FF. Against the top's mean:
  SS -13.1 (u_bank7) to +14.0 ps (u_bank4), within 15 ps; FF +4.3 (u_bank7) to +18.4 ps
  (u_bank4), with u_bank0 +15.8, u_bank4 +18.4 and u_bank5 +16.6 over 15 ps.

runs/llc_slice_layout.png is this final database (flow/llc_slice/common.tcl, slice_image).

Route of global route run 18 (RTL 4d49aaf), first try: killed for memory in round 5
===================================================================================

``make build/llc_slice/5_2_route.spef slice-final SLICE_FINAL_FROM=5_2_route
SLICE_BANK_DIR=build/bank_views`` from the global-route repair of run 18 (runs/llc_slice_cts.rst,
run 18: setup SS -74.6 ps, no overflow), route.tcl of commit 43a2eeb (``-droute_end_iter 5``), 8
threads, alone on the machine: 95,434 nets, 110,128 components. Pin access 4 min 43 s.

Violations after each round: 32,085 (28 min 30 s); 4,676 (38 min 21 s); 2,997 (15 min 6 s); 139
(6 min 20 s); 81 (36 s), all 'rect only', 66 on M5 and 15 on M6, all on the clock trunk's nets
(``clk_trunk_root_rep2_net`` 15, ``clk_trunk_root_net`` 12, 9 each on ``clk_trunk_rootss_net``,
``clk_trunk_rootns_net``, ``clk_trunk_rootnn_net`` and ``clk_trunk_root_rep1_net``, 6 each on
the other three), read from the router's report after round 4. The process held 40 to 45.7 GB
through rounds 0 to 4. The kernel killed it (out of memory, 48.6 GB resident, swap unused: the
memory control group of the session kept a swappiness of 60 while the machine's was 100) as
round 5, the router's first "guides tiles" round, began, after 5,720 s; the stage writes its
database only at its end, so nothing was kept.

The stage now ends after round 4 (``-droute_end_iter 4``, commit 54f4b45): round 4 had left the
same kind of markers as run 16's last round (on M5 and M6, where the clock trunk's
double-width wires drop through their via stacks), and the guides-tiles round is the one that
runs out of memory. The group's swappiness was set to 100 before the second try (not part of the
flow).

Route of global route run 18, second try (rounds 0 to 4), and its final database without ECO
=============================================================================================

The same command at commit 54f4b45 (``-droute_end_iter 4``), 8 threads, alone on the machine,
21:13 to 22:47 UTC: 5,628 s, 47.0 GB peak (up to 8 GB in swap during round 1). Violations after
each round: 32,085; 4,676; 2,997; 139; 81, equal to the first try's, round for round. The 81
markers are those of the first try: 'rect only', 66 on M5 and 15 on M6, all on the nine clock
trunk nets, at the trunk's via stacks (reports/route_drc.rpt). 1,605,773 um of wire.

Extraction (flow/llc_slice/extract.tcl, 146 s) and the final database (``SLICE_FINAL_FROM=
5_2_route``: fillers, DEF, netlist, extraction; 188 s; GDS merged with the bank's, 19 s):

==========  ==============  ================  ===============  ================
Corner      Setup WNS (ps)  Setup TNS (ns)    Hold WNS (ps)    Hold TNS (ns)
==========  ==============  ================  ===============  ================
SS          -103.2          -52.5             -57.0            -5.2
FF          +61.2           0                 -42.2            -8.4
==========  ==============  ================  ===============  ================

The global route's repair had left -74.6 ps, hold SS -33.6 ps and FF -23.6 ps (run 16's route:
-115.0 ps, hold -73.3 and -52.3 ps).

- Worst setup: ``mem_fill_data[142]`` into ``u_memport.f_data[1422]`` -103.2 ps, into
  ``f_data[1166]`` and ``f_data[142]`` -98.6 and -97.2 ps; ``mem_fill_last`` into
  ``u_memport.f_state[7]`` -98.7 ps; ``req_addr[21]`` into ``u_inflight.pin_grp_q[30]``
  -81.0 ps. Worst hold: ``mem_fill_data[245]`` into ``u_memport.f_data[2037]`` -57.0 ps. The
  fill ports' fan-out, as in every run since 14.
- Clock arrivals (reports/final_clock.rpt): the top's registers at SS 663.7 to 814.8 ps, mean
  715.4 ps (run 16: 722.9 ps; target 700); at FF mean 446.4 ps. Bank clock pins 270.8 to
  297.6 ps at SS and 216.0 to 229.4 ps at FF; with the bank's insertion (442.7 and 238.8 ps)
  its registers lie at SS -1.9 (``u_bank6``) to +24.9 ps (``u_bank2``) of the top's mean, and
  at FF +8.4 (``u_bank6``) to +21.8 ps (``u_bank2``): the middle rows' four banks (2 to 5) are
  19 to 25 ps late at SS, over the 15 ps target.
- Hand-off views of this database (``make views-slice``, one corner a session, 125 to 130 s
  each): insertion ``clk`` 694.6 / 528.9 / 437.3 ps and ``hclk`` 176.0 / 132.3 / 106.3 ps at
  SS / TT / FF. The Liberty views now carry the combinational arcs ``rst_n`` to ``req_ready``
  and to ``mem_fill_ready`` beside ``hresetn`` to ``ahb_hreadyout``.

runs/llc_slice_layout.png is this final database (flow/llc_slice/common.tcl, slice_image).

Scan shift on this final database (``tests/scan_shift/check_slice.sh``, in Icarus, beside CI and
the drc run): the bank 4 chains, 2,644 flops, 29 s, SCAN PASS; the slice 56 chains, 40,907 flops
(top chains of 856 flops, 836 in bit 54, 87 in the hclk chain), 1,222 s, SCAN PASS; the copy with
chain 32 broken fails (chain 32 does not shift), as the bank's copy with chain 1 broken does.

ECO of run 18's route
=====================

``make build/llc_slice/6_final.odb build/llc_slice/6_final.gds SLICE_BANK_DIR=build/bank_views``
(``-o`` on the route and its SPEF) from run 18's route and its SPEF (``5_2_route.odb``, ``5_2_route.spef``), 8 threads. The stage
now runs in two sessions: flow/llc_slice/eco.tcl repairs and closes the incremental global route
(``5_3_eco_groute.odb``); flow/llc_slice/eco_route.tcl takes every signal wire, keeps the
guides, and routes the whole top again to round 4, as the route stage does, since the incremental
route of global route run 15 had restarted its whole route after each DRT-1231.

First try (commit b020127, stopped by hand some five minutes into its route): slew repair (94
violations, 37 cells resized, 28 buffers in 69 nets), then setup repair at SS: 2,636 endpoints,
-103.2 to -98.7 ps (TNS -52.5 to -7.7 ns), 947 cells resized, 868 of them to a faster Vt, 15
cloned; hold repair then began at -110.6 ps (shift paths included) and ended at SS -82.1 ps (TNS
-37.5 ns) and FF -49.2 ps (TNS -30.6 ns) after 952 hold buffers, against -57.0 ps (TNS -5.2 ns)
and -42.2 ps (TNS -8.4 ns) before the stage. Which of the setup repair's changes sped up the hold
paths was not traced. 707 s, 6.9 GB. Its trunk rule was the default width on M5 and M6 and
double on M7. A second start without setup repair (cf07c1b) was stopped in its repair once
sign-off's drc of run 18's GDS showed M7.W.3 at the ends of the trunk's double-width M7 wires
(runs/llc_slice_signoff.rst).

Third start, the one that ran to its end (commit 8c59a21): no setup repair; the trunk's nine nets under a rule of the default
width and double spacing on M5 to M7 (``clk_trunk_1w2s``), their wires routed again.

- Repair, 349 s, 6.9 GB: slew as above; hold 2,028 endpoints, -84.3 ps (shift included) to
  -57.0 ps, 1,011 hold buffers, RSZ-0064. After it (new nets without parasitics, EST-0027): setup
  SS -103.2 ps (TNS -49.9 ns), FF +61.2 ps; hold SS -57.0 ps (TNS -5.2 ns), FF -42.2 ps (TNS
  -7.7 ns). 2,210 instances added, moved or resized, 2,139 nets touched; legalisation moved cells
  503.6 um in all, 1.7 um at most.
- Route from guides (flow/llc_slice/eco_route.tcl), 8 threads, alone on the machine: wires of
  94,298 nets destroyed; pin access 4 min 34 s; violations after rounds 0 to 4: 32,450; 4,531;
  2,896; 57; 4 (run 18's route: 32,085; 4,676; 2,997; 139; 81), 5,965 s in all, 47.1 GB peak
  (up to 9 GB in swap); 1,608,197 um of wire. No marker on the trunk: the 4 left are two shorts
  (M2 at 266.8, 235.4 um; M3 at 351.3, 289.6 um) and two M3 spacings to VDD (281.8 and 292.6,
  279.4 um) on signal nets. No antenna violation. The stage failed on its 4 markers and kept
  ``5_3_eco_failed.odb``.
- Final database from it (``SLICE_FINAL_FROM=5_3_eco_failed``, no Vt swap; 259,667 fillers,
  80% utilization): setup SS **-383.8 ps** (TNS -62.2 ns), FF +5.1 ps; hold SS -54.8 ps (TNS
  -4.6 ns), FF -40.2 ps (TNS -5.9 ns). The top's registers at SS 655.8 to 809.5 ps, mean 708.0
  ps (7.4 ps earlier than run 18's final with the double-width trunk); bank clock pins 261.9
  to 290.7 ps at SS.
- The setup loss is the hold repair's: timed without wire on its new nets, it put HB4xp67 hold
  cells where they drive several loads, ``hold44571`` nine (588 ps of slew at SS once routed)
  and ``hold44596`` two (``place34759`` and ``place34760``, which carries fourteen of
  ``req_addr[39]``'s loads; 411 ps of slew, 368 ps of delay): ``req_addr[39]`` into ``u_inflight.pin_grp_q[107]`` -383.8 ps. Read with
  OpenSTA on the extracted database (SS): 349 endpoints under -100 ps, 90 under -130 ps, 47 under
  -200 ps; 69 pins over the slew limit, ``hold44571``'s loads the worst.
- Reading: the trunk's rule at the default width routes clean (81 markers to none on the trunk),
  and the trunk's wires at twice the resistance left the tree no later. The ECO's hold repair
  must time its new nets with wire (global-route estimates, as the global-route repair does)
  before it can stand on a route; this database is not taken. The hand-off stays run 18's final
  database without ECO, rebuilt from its route (the same figures as before, to the ps).

Route of run 19 (the trunk at the default width), and its final database without ECO
=====================================================================================

Global route run 19 (runs/llc_slice_cts.rst, Run 19: run 18's tree with the trunk's nets under
``clk_trunk_1w2s``, the global route's slew repair with margins) routed at commit 73520fe
(``-droute_end_iter 4``), 8 threads, alone on the machine: 5,350 s, 47.3 GB peak (up to 8 GB in
swap during round 1). Violations after each round: 31,595; 4,389; 2,793; 79; 6 (run 18: 32,085;
4,676; 2,997; 139; 81). 1,606,995 um of wire, 1,066,226 vias.

- The trunk routes clean: none of the 6 markers is on its nets. Left: three end-of-line
  keep-outs on M2 at one pin (``u_memport.rd[0]_reg``, net33176, x 299.3 um) and three M3
  spacings to VSS (``_050682_`` at x 324.8 um; ``scan_en_leaf_637_net`` twice at x 303.1 um)
  (reports/route_drc.rpt). They are the ECO's to mend; this database is finished without it.

Final database (``SLICE_FINAL_FROM=5_2_route``: fillers, DEF, netlist, extraction; 193 s; GDS
merged with the bank's):

==========  ==============  ================  ===============  ================
Corner      Setup WNS (ps)  Setup TNS (ns)    Hold WNS (ps)    Hold TNS (ns)
==========  ==============  ================  ===============  ================
SS          -102.6          -42.7             -61.4            -8.3
FF          +26.4           0                 -45.7            -8.5
==========  ==============  ================  ===============  ================

Run 18 finished at -103.2 ps (TNS -52.5 ns), FF +61.2 ps, hold SS -57.0 and FF -42.2 ps.

- Worst setup: ``mem_fill_data[155]`` into ``u_memport.f_data[1179]`` -102.6 ps and into
  ``f_data[155]`` -102.0 ps; ``mem_fill_data[78]`` into ``f_data[590]`` -99.5 ps;
  ``mem_fill_id[10]`` into ``u_memport.f_id[10]`` -92.4 ps. Worst hold: ``mem_fill_data[245]``
  into ``u_memport.f_data[2037]`` -61.4 ps. The fill ports' window, as in run 18.
- Clock arrivals (reports/final_clock.rpt): the top's registers at SS 664.6 to 827.9 ps, mean
  714.3 ps (run 18: 663.7 to 814.8, mean 715.4); at FF mean 445.7 ps. Bank clock pins 276.5 to
  300.7 ps at SS.
