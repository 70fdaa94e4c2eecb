===========================
llc_slice: clock tree runs
===========================

Stage ``4_cts`` (``flow/llc_slice/cts.tcl``), from the placed top, SS and FF loaded together,
propagated clocks, placement parasitics, the banks by their views after the bank's clock tree
(``make bank-abstract-cts``: insertion 389.4 ps at SS, 274.8 at TT, 210.2 at FF from the clock
pin to the registers' mean).

Trial: clock wires at the platform's estimate
=============================================

The trial ran on a placement with the bank's earlier outline and its placed views, with the
bank insertion taken as 400 ps.

- The top's registers' mean arrival was 771 ps at SS with clock wires at 51 ohm/um (the
  platform's figure). The balance loop then added one BUFx4 at a time to the register tree's
  root (each about 30 ps, not the 20 assumed) and had reached 853 ps after three rounds.

Fix: the top's clock wires are estimated on M6 (12 ohm/um), where its trees route; the balance
loop inserts as many delay buffers at once as the gap needs, at the delay the last ones gave.

- With M6: registers' mean 559 ps before balancing. The 559 ps are 120 ps from the clk pin to
  the tree's root (three repeaters that placement put on the clk net) and a tree in which the
  tree builder padded the free registers with eight delay buffers (about 230 ps) to meet the
  branches under the 80 inferred clock gates.

Run 1: round-1 RTL, 52% bank outline
====================================

- 16 delay buffers on early leaves; registers' mean 644 ps at SS before balancing; the bank
  branch brought the clock to the bank pins at 421 ps, so the banks' registers stood at 810 ps.
  After balancing: registers' mean 900 ps at SS (801 to 980), 488 ps at FF (435 to 547);
  bank pins 514 to 528 ps at SS.
- Setup at SS after repair: WNS -513.2 ps, TNS -209 ns, 2,718 endpoints before repair.
  The worst were ``test_mode`` and ``rst_n``: their input delays named the register nearest
  the mean as reference pin, which put the tree's 870 ps into the arrival while
  ``set_max_delay -ignore_clock_latency`` leaves it out of the required time. Both SDCs now give
  those ports ``-clock`` alone. Next were bank outputs into the top's clock-gate enables
  (-347 ps): the gates sit some 200 ps early in the tree.
- Hold at FF after repair +9.6 ps; 4,916 hold buffers on 2,618 endpoints.

What the run shows: the inferred clock gates at both levels make the tree builder pad the free
registers, the banks' 389 ps of insertion must be matched by the top, and the top's registers
then sit some 900 ps from the clk pin with 180 ps of spread. The next pass needs a tree built
for this: the banks' insertion cut (their gated branches), the bank pins fed from a trunk down
the spine ahead of the top's own tree, and the top's clock gates placed late in the tree.

Global route after the tree
===========================

The stage's global route (``flow/llc_slice/groute.tcl``, three rip-up rounds) had not ended
after 60 minutes: the router dropped the non-default rule of 98 clock nets, one phase after
another, against overflow. It was stopped. A diagnostic run on the clock-tree database, with
every non-default rule removed and one rip-up round, took 71 s:

- 66,093 gcells over: 30,657 on M3, 18,604 on M7, 13,458 on M5, the vertical layers, all in
  the spine between bank rows 1 and 3 (``runs/llc_slice_congestion.png``); M6 5.7% used,
  M2 16.3%. The channels and the spine's north and south ends are clear.
- The spine is 50 um wide and carries the top's 64,000 cells and 4,916 hold buffers; the
  north-south traffic of the egress queue, the decision and the in-flight table needs more
  vertical tracks than 50 um give on M3, M5 and M7.

The next pass widens the spine (the plan's 50 um was an estimate before the netlist's size
was known) and cuts the top's hold buffers with the clock tree.

Run 2: 100 um spine, clock gates split to 24 loads
==================================================

RTL of commit 93fa7a3 (egress of twelve beats, ``init_done`` registered beside each bank), the
spine at 100 um, the bank's post-tree views of this session (insertion 424.5 ps at SS), the
scan ports' func budget still at 470 ps; each of the top's 76 clock gates split into copies of
at most 24 registers by location before the tree (667 copies).

- Registers' mean before balancing 587.3 ps at SS; the bank branch brought the banks' registers
  to 832.3 ps. The balance loop put twelve BUFx4 ahead of the register tree for the 245 ps gap,
  at the 20 ps a buffer it assumed; they gave 31.9 ps each, and the loop then delayed the bank
  branch by four: registers' mean 965.5 ps (907 to 1063), the banks' 954.1 ps. The loop now
  starts from 32 ps a buffer.
- Setup at SS before repair -1,469.9 ps (2,911 endpoints), after repair -345.8 ps (2,071), all
  the worst at clock-gate enables: ``u_bank7/lk_valid`` into the capture of the lookup results
  (-346 ps), ``mem_fill_valid`` into the fill buffer (-280), ``mem_wb_ready`` (-230),
  ``rsp_ready`` (-215), the AND of the banks' ``init_done`` registers (-166), ``u_bank7/rt_valid``
  (-148), ``mem_req_ready`` (-71).
- The split copies saw the clock 320 ps before their registers (``_89151__split28``: CLK at
  647 ps, its registers near the 965 ps mean): the tree builder hangs each copy at the leaf level
  of the register tree and builds a tree of its own below it, and the early-leaf delays then go
  below the gates. One gate for the whole group sat 220 ps early in run 1. Splitting was taken out.
- Hold at FF +1.4 ps after repair, 3,209 hold buffers (4,916 in run 1).

Fixes that followed, in the RTL (commit 14a79fa): the capture of the lookup results is enabled
by the top's own record of the lookups it sent (three and five cycles after each command, a
superset of the result cycles; assertion ``a_result_expected``), and the AND of the banks'
``init_done`` registers is registered again at the head. The enables from the memory port's
and the response channel's ready and valid inputs and from the banks' ``rt_valid`` stay: they
need the ports registered, or gates that see the clock later.

Run 3: RTL of 14a79fa, one gate a group
=======================================

The placement of run 7 (runs/llc_slice_place.rst), the scan ports at 100 ps outside in func,
the balance loop starting from 32 ps a buffer, no gate splitting (``make slice-cts``, 16 min).

- Registers' mean 573.9 ps before balancing, the banks' 831.2 ps; after balancing 829.8 ps
  against the banks' 825.6 ps (registers 769 to 948 ps), 135 ps less than run 2.
- Setup at SS before repair -301.4 ps (2,518 endpoints), after repair -227.6 ps (TNS -102 ns,
  1,893 endpoints). The worst: ``mem_fill_valid`` into the fill buffer's clock gate (-228 ps)
  and the banks' ``rt_data`` into ``rk_wdata``, registers whose clock arrives 180 ps before the
  mean (-192 ps). The capture of the lookup results and the ``init_done`` rule no longer appear.
- Hold at FF +1.0 ps after repair, 4,411 hold buffers.

Global route (``make slice-groute``)
------------------------------------

The tree's non-default rules off 182 clock nets, three rip-up rounds: 0 gcells over on every
layer (``runs/llc_slice_congestion.png``), 1,644,218 um of wire, 7 min 49 s. repair_design
inside an incremental route. Hold repair inside the incremental route had not finished its
first of 746 endpoints after 20 minutes (single-threaded) and was taken out of the stage.
After it: SS WNS -283.9 ps (TNS -170.6 ns), hold -13.9 ps at SS and -11.5 ps at FF.

Run 4: RTL of bcc95c1, gates balanced ahead of themselves
=========================================================

The placement of run 8 (runs/llc_slice_place.rst), the bank's run-3 views (insertion 437.6 ps
at SS). Before the leaf balance, each clock gate whose registers see the clock early as a group
gets the delay ahead of the gate, so that the gate moves with them (``slice_balance_gates``):
31 BUFx2 ahead of 21 gates, then 24 on early leaves. A first try matched no gate: the database
escapes brackets in names and the timer does not (1,000 s on 8 threads).

- Registers 774.1 to 917.5 ps (mean 829.2 ps), the banks' registers 838.7 ps (pins 401 ps plus
  437.6 ps inside).
- Setup at SS after repair -241.0 ps (TNS -83.6 ns); at FF -20.1 ps. Hold +10.2 ps at SS and
  +9.6 ps at FF after 4,297 hold buffers.
- Worst: ``mem_fill_valid`` into the fill gates (-241 ps). Its logic is short (an AND3 and an
  AND2 behind 170 ps of port buffer and wire), but the gate sees the clock at 643.5 ps: its
  registers sit at 743 ps, 131 ps before the mean, and the balance ahead of the gates did not
  take them (measured before the bank branch, the group was within tolerance). Next:
  ``mem_req_ready`` into the request registers' D multiplexers (-176.5 ps): hold repair put two
  BUFx2 on the shared select net (21 and 27 loads), 230 ps of delay, where the request
  registers sit 95 ps before the mean.
- Clock-gate enables from ``mem_wb_ready``, ``rsp_ready`` and the banks' ``rt_valid`` are gone
  from the worst paths: those registers' gates open from registers now.

Global route of run 4 (``make slice-groute``)
---------------------------------------------

Two sessions now. ``groute.tcl`` routes (three rip-up rounds), repairs slew inside an
incremental route and balances the banks against the top's registers on global-route
parasitics (``slice_rebalance_banks``); ``groute_repair.tcl`` loads the routes back from the
guides and repairs setup and hold on them, then routes the whole design again. In one session
the resizer stopped outside an incremental route (EST-0104), and inside one hold repair had
been too slow (run 3).

- First route: 0 gcells over on M2 to M7, 4 min. The banks' registers at 862.3 ps against the
  top's mean of 874.3 ps: within the 12 ps tolerance, no delay added (a trial on run 3's
  placement found the banks 58.2 ps late and added two BUFx4, which gave 66 ps).
- Before repair: setup at SS -256.1 ps, hold at SS -49.3 ps (TNS -4.9 ns).
- Repair: setup from -256.1 ps to the same worst (the fill gates) with TNS -41.3 ns on the
  repaired endpoints (730 resized, 194 buffers, 19 clones); 1,009 hold buffers.
- Second route: 0 gcells over. After it, setup at SS -268.7 ps (TNS -112 ns), hold at SS
  -15.5 ps; setup at FF -43.0 ps, hold at FF -21.5 ps. Banks 881.1 ps against the mean
  874.4 ps. 23 minutes for the repair session on 8 threads.

Run 5: leaves balanced with their bus registers, gates again after the bank branch
==================================================================================

The placement of run 9 (runs/llc_slice_place.rst), the bank's run-5 views (insertion 443.9 ps at
SS, the LEF of runs 2 to 5). Changes: ``cts_balance_leaves`` (flow/common/cts.tcl) now finds the
registers of every leaf, bus registers included (the database escapes brackets in names and the
timer does not, so that before every register named with an index was left out), and it puts a
leaf's delay ahead of the leaf's own buffer; after the bank branch and its balance, the gates and
the leaves are balanced once more (``clk_gate_late``, ``clk_leaf_late``). 1,223 s on 8 threads.

- Before the bank branch: 30 BUFx2 ahead of 22 gates, 268 on early leaves; after it: one ahead
  of one gate and 164 on leaves.
- Registers at SS 866.4 to 995.6 ps (mean 888.2 ps; run 4: 774.1 to 917.5 ps, mean 829.2 ps),
  the banks' registers 877.8 ps (pins 433.9 ps plus 443.9 ps inside).
- Setup at SS after repair -293.6 ps (TNS -100.4 ns), at FF -59.1 ps. Hold at SS -8.3 ps and
  at FF -43.2 ps, each on one endpoint (``mem_req_ready`` into ``mem_req_valid_reg``, which sees
  the clock last of all), after 4,052 hold buffers.
- Worst setup, still: ``mem_fill_valid`` into the fill channel's gates, which see the clock at
  708 ps against the 888 ps mean. The second gate balance left them alone, so their registers
  are within 15 ps of the mean, and the gates' own subtrees some 165 to 180 ps deep, not the
  100 ps that placement allowed for. With its pin on the south edge and the gates 170 um north of it, the
  path has no way to meet the gate's early edge; a fill buffer at the spine foot, as the plan
  has the memory port, or gates split nearer their registers, are what is left to try.

Run 6: on the bank's run-6 views, global route
==============================================

The top rebuilt from synthesis on a new build folder with the bank's run-6 views (the flow of
commit 86ff453). Global route before repair: setup SS -219.4 ps (TNS -111.6 ns), hold SS
-38.7 ps; FF setup +7.5 ps, hold -33.4 ps (265.5 s). After the global-route repair
(1,261.9 s on 8 threads): setup SS -263.0 ps (TNS -102.5 ns), hold SS -9.1 ps; setup FF
-36.0 ps, hold FF -33.0 ps. Detailed route, final and sign-off of this run were not run.

Probe: where the top's setup goes after the tree
================================================

The flow of commit 0ff339f run through the tree in a scratch build folder (``make slice-cts
SLICE_BUILD=build/scratch_slice SLICE_BANK_DIR=build/llc_bank/cts_views``), on the bank's views of
its clock-tree stage, since the bank was still routing. Its figures are estimates of the same flow
on the final views: placed -86.6 ps (TNS -1.1 ns), after the tree setup at SS -229.3 ps (TNS
-79.5 ns), hold at SS +10.0 ps, at FF -1.9 ps. Paths read with ``report_checks -format
full_clock_expanded`` on that database.

The fill channel's gates. ``mem_fill_valid`` reaches the enables 320 ps after its 515 ps budget:
152 ps of port buffer and wire from the south edge to the memory port (placed 117 to 177 um up
the spine, drawn north by its write-back queue), then an AND3 and an AND2. The gate sees the clock
242 ps before the register that anchors the port budget (720 ps against 962.5 ps at SS, 114
registers three buffer levels below gate 0), and the ICGx1's setup is 68.4 ps. Slack -232.2 ps.
With the memory port at the south edge and a subtree of one level the path would still miss by
some 80 ps: an input with a 515 ps budget cannot enable a clock gate in a 941 ps cycle. The
enables have to come from registers, which is an RTL change (gate on a registered "fills
expected" condition, load on every gated edge), and it must keep idle power under its limit
(14.2% against 15%, runs/power_final.rst).

The banks' outputs. ``u_bank1/rt_data[140]`` into ``rk_wdata[140]_reg`` misses by 93.2 ps: the
bank's pin sees the clock at 527.6 ps, its view gives 882.2 ps to the output, the return network
adds 396 ps of buffers and logic down the spine, and the capturing register sees the clock at
835 ps. The launch and capture paths part at the clk port (reconvergence pessimism 0.0), so the
5% derates cost the whole of both latencies, about 85 ps. The top's registers carry 360 ps of
delay buffers at the root (``bank_clk_delay0`` to ``11``) to meet the banks' own insertion of some
440 ps. A shorter insertion inside the bank, or the top's tree tapped from the spine trunk so
that the two share it, is where that time comes back.

The bank balance. ``cts_block_balance`` chased the registers' mean, which moves with the delay it
adds: banks 832.4 ps against 851.9 ps, then 864.5 against 847.3, 895.6 against 910.1, and 927.3
against 910.1 when it stopped, 17 ps late.

Run 7: on the bank's run-7 views, global route
==============================================

The machine was replaced, so ``make slice-groute`` ran from synthesis on the flow of commit
0ff339f. Synthesis to placement read the bank's views as first written in its run 7, from the
database whose wires the extraction had re-encoded (runs/llc_bank_route.rst, run 7); global route
read the views of the corrected database. The two carry the same cells.

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - Placed (ideal clocks, gate enables with their subtree lead)
     - -101.4
     - -0.9
     - not read
   * - Tree, after repair
     - -233.8
     - -65.1
     - +10.0; FF -6.3
   * - Global route, before repair
     - -219.4
     - -111.6
     - -38.7; FF -33.4
   * - Global route, after repair
     - -263.0
     - -102.5
     - -9.1; FF -33.0

Global route and its repair gave run 6's figures to the tenth of a picosecond, so the bank's Vt
swap changed nothing that the top's worst paths see. The repair trades hold for setup: 2,299
hold endpoints in, and the worst setup falls from -219.4 to -263.0 ps on the fill gates, where
no repair reaches. Stage times on 8 threads, with the bank's jobs beside them: placement
1,458 s, tree 1,886 s, global route 540 s, repair 2,274 s. Detailed route, final and sign-off
were not run on these views: the causes in the probe above need a change first.

Run 8: the fill gates enabled from registers (placement run 10), global route
=============================================================================

``make slice-groute`` on placement run 10 (runs/llc_slice_place.rst), the bank's run-7 views, the
flow of commit 0af72ea. Stage times on 8 threads: tree 2,084 s (3.1 GB), global route 609 s,
repair 2,311 s (5.6 GB).

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - Placed (ideal clocks)
     - -37.2
     - -11.3
     - not read
   * - Tree, before setup repair
     - -281.3 (``_90951_/ENA``)
     - -145.0
     - not read
   * - Tree, after repair
     - -146.7; FF +59.2
     - -134.0
     - +12.1; FF -8.6
   * - Global route, before repair
     - -229.2; FF -15.4
     - -254.7
     - -28.9; FF -57.8
   * - Global route, after repair
     - -212.5; FF -4.9
     - -234.9
     - +15.4; FF -12.3

Against run 7 (the RTL before the change): -146.7 ps after the tree (-233.8), -212.5 ps after
the global-route repair (-263.0), hold at FF -12.3 ps (-33.0). Global route: 1 gcell over before
repair and 3 after it (two on M4, one on M6), where run 7 had none; the router's note
(GRT-0704) offers a derating of 22% in place of 25%.

The fill gates are gone from the worst paths. Before setup repair after the tree the worst
endpoint was the clock gate ``_90951_`` (ICGx1, 656 registers of ``u_decide.h_ent1``; enable
``|m_valid``, from registers), whose subtree gives it the clock far ahead of its registers;
repair took it off the list.

Probe of the tree's database (``4_cts.odb`` copied to a scratch file; SS only, placement
parasitics, propagated clocks, ``report_checks -format full_clock_expanded``): worst -134.6 ps,
on ``rsp_ready`` into the response registers (``rsp_data[*]_reg``, some 250 endpoints between
-113 and -135 ps), then the banks' outputs into ``rk_wdata`` and the ``ev_*`` event registers
(-122 to -130 ps), two inferred gates' enables (-129 and -119 ps) and ``mem_req_id`` (-119 ps).

- ``rsp_ready`` to ``rsp_data[231]_reg``: the input budget (425 ps) counts from the reference
  register that ``at_mean_arrival`` picks, ``u_decide.m_ent0[190]_reg``, at its late arrival,
  903.7 ps; the capturing register sees the clock at 781.2 ps, early. The timer gives a
  reference pin's path no reconvergence credit, so the 5% derates take some 86 ps at this
  latency (about 860 ps at SS), and the response registers sit about 40 ps before the mean. The
  path itself is 477 ps: 152 ps of one repeated wire from the north pin into the spine, a
  buffer tree to some 270 mux selects, then the mux.
- ``u_bank0/rt_valid`` to ``rk_wdata[161]_reg``: the bank's pin sees the clock at 425.8 ps, its
  view gives 757.9 ps to the output, the top adds 591 ps of buffers and logic down the spine,
  and the capturing register (behind the return network's merge gate) sees the clock at 774.2
  ps. Slack -122.4 ps.
- Latency: the top's registers are delayed to meet the banks' (pin 400 ps plus the bank's own
  445.3 ps at SS), with seven BUFx4 (262 ps) at the root and three repeaters (150 ps) from the
  clk port to the tree's root. Every 100 ps less latency gives some 10 ps back on each port and
  bank path under the 5% derates.

Detailed route: ``make slice-route`` on this database, 8 threads, beside the bench's and mutants'
jobs (load about 10 on 15 cores, 46 GB of memory and 1.5 GB of swap in use). Round 0 left 26,539
violations (27,300 on the route of runs/llc_slice_route.rst); round 1 had reached 40% (14,648)
after 100 minutes in all, and the run was stopped for time, with nothing saved. Final and
sign-off were not run on this RTL.

Flow change after run 8
=======================

The tree stage now orders the scan chains again ahead of setup repair, not after it
(flow/llc_slice/cts.tcl), and the chain linker keeps buffers with no output net, which are the
tree's dummy loads (flow/common/scan.tcl). The same order made the bank's repair_design fault
(runs/llc_bank_route.rst, run 8). Run 8's figures above come from the flow before this change;
the slice's tree has not run since.

Run 9: a trunk down the spine, one tap a bank row
=================================================

Placement run 11 ("llc_slice: synthesis and placement") on the bank's run-8 views (insertion 442.7 ps at
SS, 312.5 at TT, 238.8 at FF), with the ``clk`` pin moved to the middle of the spine's north
edge in the trial database (x = 307.9 um; it swapped places with ``rsp_data[147]``, which moved
50 um east), ahead of the pin plan that puts it there. ``flow/llc_slice/cts.tcl`` at 4 threads,
2,478 s, 2.9 GB. The design plan's "The top's clock tree" gives the structure and its
derivation.

Trunk cells, chosen on chains from the north edge to row 3 (placement estimates, SS; every
variant hung on the same port net):

- RVT BUFx24 every 154 um, five cells to the tap: bank pins at 368 ps. A buffer's input slew at
  the end of 154 um (82 ps) turned its 40 ps into 63 ps.
- Per um of trunk, from the first repeater to a tap's load: LVT INVx13 0.39 to 0.43 ps/um
  (every 85 to 128 um), RVT INVx13 0.50, LVT CKINVDCx20 0.40, RVT BUFx24 0.63, LVT BUFx24
  0.50. The FF/SS ratio of these chains is 0.64 to 0.83.
- On the real taps' loads: six LVT INVx13 (308.5 ps at the bank pins, on a port net loaded by
  four trunks) against four INVx13 and a BUFx24 or BUFx16f at the tap (325 to 327 ps).
- Delay cells in chains of ten on the spine: BUFx4 34.9 ps at SS (0.51 of it at FF), BUFx4f
  24.0 (0.51), BUFx2 28.2 (0.49), HB4xp67 91.7 (0.48). The bank's insertion is 0.54 of its SS
  figure at FF.

First trial, stopped: a tap whose registers were 15.2 ps late got a BUFx4f between the tap net
and its two bank pins. Driving the pins and their 100 um of wire, it put them 69 ps later, and
the tap net, rid of their load, brought its 9,080 registers 32 ps earlier. The balance now takes
the tap's own delay cells out first, and puts only BUFx12f on the banks' side.

Figures (placement parasitics, propagated clocks; mean arrival midway between early and late;
the stage's tap and clock reports, the last three from
``flow/llc_slice/cts_clocks.tcl`` one corner a session on the saved database):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Goal
   * - Tap nets
     - 249.2 to 249.7 ps
     - 208.1 to 208.5
     - 186.9 to 187.3
     -
   * - Bank clock pins
     - 274.9 to 275.8 ps
     - 233.3 to 234.2
     - 212.3 to 213.1
     -
   * - Top's registers, mean (13,827)
     - 722.1 ps (687.6 to 912.5)
     - 537.5
     - 434.5 (414.6 to 560.9)
     - at most 700 at SS: not met
   * - Banks' registers against that mean
     - -3.5 to -4.5 ps
     - +8.3 to +9.2
     - +16.6 to +17.4
     - 15 at SS and FF: FF not met
   * - Port registers outside 47 ps of the mean (of 2,548 on clk)
     - 23, worst +148.6
     - 23, worst +119.3
     - 22, worst +100.9
     - none: not met
   * - hclk port registers outside (of 80)
     - 0, worst -10.5
     - 0
     - 0
     -
   * - Clock-pin slew over 60 ps
     - 12, 107.3 at worst
     - 6, 97.9 at worst
     - 5
     - none at TT: not met

- Taps: the tree builder took the four tap nets, hclk and the 82 gates' output nets
  (``-clk_nets``, 87 nets). The clock pins went to the nearest tap: 22, 1,323, 81 and 5 from
  north to south, so that 9,080 registers sit below the row-1 tap and 4,598 below row 2's
  (the gates stand mid-spine). Before any delay the taps' registers were at 436.3, 580.2,
  532.1 and 429.5 ps against banks at some 722 ps; then 89 BUFx2 ahead of 40 gates and 1,366
  on early leaves; the row-1 tap ended with three BUFx4 between the tap net and its tree.
- The 23 port registers outside the window at SS are ``u_decide.m_ent0`` and ``m_ent1``
  registers at the ends of scan chains (``scan_in`` and ``scan_out``, whose func budget counts
  from the mean), 65 to 149 ps late; the same groups hold the worst clock slews
  (``u_decide.h_ent1[154]_reg`` 97.9 ps at TT, ``m_ent0[99]_reg`` 85.7). Four of the six pins
  over 60 ps at TT are on hclk (``u_ahb.u_regs.addr[0]``, ``addr[1]``, ``size_ok``, 80 ps;
  ``req_addr[3]``, 60.0). Not looked into further in this run.
- Timing after the stage's repair: setup at SS -152.6 ps (TNS -116.4 ns; ``rsp_ready`` into the
  response registers ``rsp_data[*]``), at FF +53.9 ps; hold at SS +7.9 ps, at FF -3.0 ps (TNS
  -15.1 ps, ``u_memport.f_data[67]_reg``). 6,890 hold buffers; before hold repair the worst
  was -204.0 ps on ``u_decide.m_ent1[164]_reg/SI``, a shift path into a late register.
  Before setup repair -220.1 ps at ``_90951_/ENA``, as in run 8.
- Bank to top: ``u_bank6`` to ``ev_data_ue[1]_reg`` now gets 24.0 ps of reconvergence credit
  (run 8: none), from the trunk down to the centre node where rows 1 and 3 part; slack -129.4 ps
  at SS on the saved database (placement parasitics).
- Against run 8 (placement run 10, the bank's run-7 views, the clk pin 50 um east): setup at
  SS -152.6 ps (-146.7), TNS -116.4 ns (-134.0); the top's mean 722 ps (840.5), the bank pins
  275 ps (400 to 430). The two runs differ in placement and bank views, so the setup figures
  do not compare one for one.
- Instance names: the tap chains of this run carry spaces in their names (a Tcl ``dict incr``
  used as the name's number); the fix is committed and run 10 repeats the stage with it.

Global route, detailed route and sign-off were not run on this tree; ``groute.tcl`` now
balances the taps (one round, inside the incremental route) in place of the old bank branch,
and keeps the trunk's non-default rule: neither change has run.

The bank's insertion
--------------------

The bank's final database at SS with its SPEF (one corner, the register nearest the mean,
``u_line.image[99]_reg``, late path 486.5 ps; mean 442.7 ps). Stage delays, late:

- Two BUFx16f from the clock pin to the root gate (the tree builder's own tree for its one
  gate and two registers): 65.2 ps.
- The root gate ``u_root_gate.u_cell``, an ICGx1: 79.5 ps, with 143 ps of slew out, which
  makes the next BUFx16f take 64.5 ps where its like take 37.
- Three tree levels and the builder's delay buffer (``delaybuf_0_clk``, 41.7 ps) to the
  inferred gate: 195.5 ps, then the gate (ICGx1) 39.0 ps, then two levels 107.3 ps.

Changes to the bank's tree alone (no RTL), estimated, not run:

- The root gate on the clock pin's net itself, beside the pin, with no buffer ahead: about
  -50 ps (the two buffers less the longer input wire).
- The root gate as ICGx4 or ICGx5 (the kit has them) in place of ICGx1, the inferred gates as
  ICGx2: about -40 to -60 ps at the root (its 79.5 ps and the 27 ps its slow edge adds to the
  next buffer), some -10 ps at each inferred gate.
- LVT clock buffers and gates: LVT chains ran 20% faster than RVT on the trunk trials; on the
  some 400 ps of cell delay in the path, about -70 to -90 ps.

Together some 150 to 200 ps, to about 250 to 300 ps of insertion at SS. Every picosecond off
the bank's insertion comes off the top's mean too, which the banks set. The bank was not
rebuilt.

Run 10: run 9 again with the tap chains' names fixed
====================================================

The same placement, views and flow as run 9, with the tap chains named ``clk_tap<row>_<n>``.
1,939 s at 4 threads, 3.1 GB. The tap report and the timing summary equal run 9's to the tenth
of a picosecond: setup at SS -152.6 ps (TNS -116.4 ns), at FF +53.9 ps; hold at SS +7.9 ps, at
FF -3.0 ps (TNS -15.1 ps). The clock reports at TT and FF and a check of the saved instance
names were not run on this database before the record was written.

Runs 11 and 12: the revised RTL, before repair
==============================================

Run 11 (placement run 13) and run 12 (placement run 14, the miss-rate RTL) were stopped in the
stage's setup repair. Both balanced the taps as run 9 did (banks' registers 717.2 to 717.5 ps
at SS) and both started repair from the same worst path, -185.0 ps at SS into
``u_decide.act_twr_reg``. Run 12's worst paths before repair (``reports/cts_before.rpt``, a
report the stage now writes) show the cause:

- The path launches from ``u_decide.m_ue[15]_reg``, which sees the clock at 932.6 ps, 213 ps
  after the mean of 719.5 ps, and is captured at 628 ps.
- The launching register sits below clock gate ``_113610_`` (704 registers), which hangs on a
  leaf of tap 1's tree at 622 ps and drives a subtree of six levels of its own (310 ps). Gate
  ``_113603_`` (656 registers) is built the same way.
- The stage only delays early groups and early leaves toward the mean, so nothing brings such
  a group back.

Run 12's tap 1 spread from 666.7 to 884.7 ps at SS (19,578 registers, mean 719.5 ps).

Run 13: late gated groups moved up their tree
=============================================

A gate whose registers see the clock more than 15 ps late as a group now moves up its tap's
tree (``slice_advance_gates`` in ``flow/llc_slice/cts.tcl``). Its clock pin goes up through the
tree builder's buffers and the gate delays, never through a tap's own chain or an inverter, to
the highest net that still reaches it no earlier than the group's lateness allows. Run 13
moved both gates, ``_113603_`` (145.7 ps late) and ``_113610_`` (163.2 ps late), to the tap 1
tree's first net. Same placement (run 14) and bank views as run 12, 8 threads.

- Tap 1 now spreads from 677.2 to 800.4 ps at SS (884.7 in run 12). The mean is 720.1 ps.
- Worst setup before repair: -128.9 ps at SS (run 12: -185.0). ``u_decide`` has left the list.
- What remains is skew between taps and leaves. ``u_cipher.stage1_state[46]_reg`` on tap 0
  (789 ps late, behind four leaf delays) launches into ``stage2_state[39]_reg`` on tap 1 (619
  ps early). That is 872 ps of XOR logic, with only 37 ps of reconvergence credit because the
  two taps part at the root. Next come the response gates' enables in ``u_egress`` (the ICGx1
  setup of 68 ps, -128.4 ps) and ``mem_fill_last`` into ``u_memport.f_state`` (-114.9 ps).
- The scan chains' reorder ahead of repair took the worst to -150.7 ps, where repair started.

After the stage's repair (4,074 s on 8 threads, 3.6 GB):

- Setup at SS -96.6 ps (TNS -9.6 ns, 463 endpoints; ``u_cipher.stage2_state[7]_reg``), at FF
  +65.7 ps. Repair resized 2,912 cells (2,500 of them Vt swaps), inserted 319 buffers and
  cloned 22 cells.
- Hold at SS -43.7 ps, at FF -62.5 ps (TNS -13.3 ns). Hold repair inserted 854 buffers and
  stopped with misses left (RSZ-0064). The worst is a shift path into
  ``u_decide.h_ent1[231]_reg/SI``.
- Delays: 113 buffers ahead of 69 clock gates, 1,304 on early leaves.
- Port registers: none outside 47 ps of the mean at SS, TT or FF (run 9: 23). The worst is
  +44.5 ps at SS (``u_inflight.mq_rp_reg``, ``mem_req_ready``).
- Clock slew at TT is over 60 ps at 18 register pins, the worst 164.4 ps at
  ``u_decide.m_ent0[320]_reg``. These are the tree builder's upper nets in the spine, whose
  BUFx12f drivers each reach nine loads over up to 143 um of height. The global-route repair
  now gives each such net a copy of its driver beside the far half of its loads.

Run 13: global route and repair
===============================

``groute.tcl`` and ``groute_repair.tcl`` on tree run 13, 8 threads; 703 s and 3,553 s
(6.1 GB). Two tries of the repair session stopped before the flow was changed:

- With the clock split and the leaves' balance in the repair session, repair_timing stopped on
  EST-0104 (inconsistent parasitics state), whether or not those edits sat inside an incremental
  route. As the comment in ``groute.tcl`` already warned, the resizer does not run after a global
  route in the same session. Both edits now run in the first session, inside its incremental
  route.
- The first try's balance gave -133.9 ps before repair, against -141.0 ps without it.

The run as committed:

- Clock edits: 9 of 1,351 late registers moved to a leaf on time, 18 clock nets split (every
  net with a register pin over 50 ps at SS), and 781 delay buffers on early leaves. The top's
  mean came down to 698.6 ps at SS. The banks' registers stand 10.3 to 30.7 ps after it.
- ``groute_first_timing`` reads -173.5 ps because the SDC's reference register was chosen
  before the edits. Read again at the repair session's start, it gives -164.8 ps, TNS -58.1 ns.
- Setup repair: 1,642 cells resized, 166 buffers, 46 clones. Hold repair: 4,203 buffers, with
  a few misses left (RSZ-0064).
- After the second global route there is no overflow on any layer. Wire is 1,711,194 um, with
  M3 the fullest at 33.2%.

.. list-table::
   :header-rows: 1

   * - Global route, run 13
     - Setup SS (ps)
     - TNS SS (ns)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - before repair
     - -164.8
     - -58.1
     - -63.4
     - +103.8
     - -89.3
   * - after repair
     - -94.8
     - -28.8
     - -0.8
     - +117.1
     - -18.8 (TNS -2.7 ns)

The worst setup paths are u_cipher's stage 1 on tap 0 into its stage 2 on tap 1. The launch
sees the clock at 816.5 ps and the capture at 611.2 ps, so about 205 ps of the cycle goes to
skew, of which reconvergence credit gives back 34.8 ps. The ECO stage now delays such capture
leaves where what they launch can give the time up (``slice_capture_skew``,
flow/llc_slice/eco.tcl).

Run 14: built again on a new machine; late clock branches moved at global route
================================================================================

The whole project was built again from committed files on a new machine of the same kind (AMD
EPYC, 15 cores, 48 GB), the slice on the bank's run-8 views (a copy of the committed views/ with
the run-8 insertion delays of doc/integration.rst, ``SLICE_BANK_DIR=build/bank_run8_views``),
8 threads. Synthesis (125 s), placement (663 s) and the tree (2,584 s) gave the figures of
placement run 14 and tree run 13 exactly: 69,191 cells, placed -20.1 ps (TNS -51 ps), after the
tree setup SS -96.6 ps, FF +65.7 ps, hold SS -43.7 ps, FF -62.5 ps, 854 hold buffers. The global
route of tree run 13 also came out as before (first session 346 s: -164.8 ps before repair, the
repair session's reading).

Where the skew comes from
-------------------------

Read on that global route (``clock_arrival`` at SS, registers against the top's mean of
698.6 ps): 1,555 registers 20 to 40 ps early, 11,645 within 20 ps early, 3,707 within 20 ps
late, 1,483 20 to 40 ps late, 1,188 40 ps or more late (4 over 120 ps). The worst path,
``u_cipher.stage1_state[50]`` into ``stage2_state[37]``, launches behind three of the tree
stage's leaf delay buffers (``clk_leaf_delay_567`` to ``569``, 111 ps) on tap 0 and captures
behind clock gate ``_113538_`` on tap 1. The tree stage sizes those chains on placement
parasitics; on the global routes they overshoot, and the global-route stage only delayed early
leaves, never sped a late one. The 5% derates on some 600 ps of tree below the point where the
launch and capture part add about 60 ps to every path between taps (34.7 ps of reconvergence
credit on this pair).

Changes (flow/llc_slice/groute.tcl, ahead of the early leaves' delay):

- ``slice_trim_late_leaves``: a load of a delay buffer whose registers are all later than the
  mean by over 15 ps climbs one net up the chain for each 20 ps of their least lateness; idle
  buffers go.
- ``slice_advance_leaves``: a leaf over 30 ps late moves its driver's input above its parent
  buffer, where that buffer's delay leaves it no earlier than 10 ps before the mean; two rounds.
- The banks against the top's registers once more at the end (``clk_tap_groute2``).

Tried on run 13's global route in a scratch session (trim and advance, no repair): -164.8 to
-137.5 ps, TNS -58.1 to -31.0 ns before repair; 1 register left 40 ps or more late, but 858 now
40 to 80 ps early (which the early leaves' delay then takes) and hold at SS -84.1 ps.

The run (global route 383 s; then the repair session):

- Clock edits: 4 branches climbed their chains (4 buffers idle, removed), 280 and 40 leaves
  moved above their parent buffer, 535 delay buffers on early leaves (781 in run 13).
- Repair session (``groute_repair.tcl``; 3,611 s, 6.2 GB, the last 25 minutes beside CI): read
  at its start -128.8 ps, TNS -95.7 ns, 3,639 endpoints (run 13: -164.8 ps, -58.1 ns, 1,933);
  hold SS -98.4 ps, FF -104.4 ps (TNS -47.0 ns). Setup repair: -72.6 ps, TNS -6.9 ns, 608
  endpoints (run 13: -95.1 ps, -28.7 ns, 1,706).
- Capture skew (``slice_capture_skew``, flow/llc_slice/skew.tcl, now also in this session): 193
  leaves end setup misses, 162 delay buffers ahead of 162 of them; TNS -6.9 to -3.8 ns, 150
  endpoints; the worst path unchanged, since what its capture registers launch has no room. A
  second setup repair: -72.6 ps, TNS -3.6 ns, 102 endpoints.
- Hold repair: 5,278 endpoints, 56 buffers, then RSZ-0064 (no more within the 15 ps margin).
- Two tries of this session stopped before it ran as committed: with the capture skew's buffers
  legalised and the parasitics estimated again, the second setup repair stopped on RSZ-0074 (no
  tree from the global routes for a pin that legalisation moved); with neither, the timer read
  -1,246 ps on the edited clock nets, which had no parasitics. The parasitics are now estimated
  again without legalising, and the second setup repair stands in a catch.
- After the second global route: no overflow on any layer, 1,719,146 um of wire, 797,190 vias,
  97,512 cells, 80% utilization of the spine's area as the tool counts it.

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup SS (ps)
     - TNS SS (ns)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - run 13, after repair
     - -94.8
     - -28.8
     - -0.8
     - +117.1
     - -18.8 (TNS -2.7 ns)
   * - run 14, before repair
     - -128.8
     - -95.7
     - -98.4
     - +97.1
     - -104.4 (TNS -47.0 ns)
   * - run 14, after repair
     - -66.8
     - -5.0
     - -13.8
     - +113.7
     - -39.8 (TNS -3.2 ns)

What is left:

- Setup: u_cipher's stage 1 (``stage1_state[37]``, tap 0) into stage 2 (tap 1) at -66.8 ps,
  and mem_fill_last into ``u_memport.f_state`` (-72.6 ps before the last global route).
- Hold: u_memport's write-back queue (``rk_wdata[245]`` and ``wq_data[3][71]`` into
  ``wq_data[0]``) at -39.8 ps at FF; the hold repair stopped after 56 buffers.
- The banks on tap 1 see the clock 35.2 and 41.5 ps after the top's mean at SS (run 13: 10.3 to
  30.7 ps; the target is 15 ps). The second tap balance at the end of the global-route session
  read them at 729.9 ps against tap 1's top registers at 713.3 ps, after the moved leaves had
  made the top's registers earlier; its one round's change and the repair session's effect on
  the tap have not been read yet. Tap 2's banks stand at +7.4 and
  +13.4 ps, taps 0 and 3 within 3.0 ps. At FF the banks stand 14.4 to 30.4 ps after the mean.

This database went on to detailed routing (runs/llc_slice_route.rst).

Run 15: on placement run 15, hold repair with the kit's hold cells
==================================================================

The tree stage of commit bcbd5b6 on placement run 15 (density 0.5, routability-driven;
runs/llc_slice_place.rst), the bank's run-8 views, 8 threads; 3,446 s, 3.6 GB. The tree's own
scripts are run 13's. One change: hold repair may use HB1xp67 to HB4xp67 (RVT), and only hold
repair (flow/llc_slice/hold.tcl). Reason: run 13's tree and run 14's global-route repair left
12,823 BUFx2 hold buffers in the spine (3,100 um2), nearly all on scan-in paths; HB4xp67 gives
35 ps at FF against BUFx2's 14 ps, in 1.4 times the area.

- Registers by tap: 1,411, 12,113, 3,544 and 2,510 (run 13: 707, 9,698, 8,579, 594), since the
  cells now fill the spine's ends.
- Taps at SS: every bank 1.3 to 2.4 ps after the top's mean of 715.7 ps; the top's registers of
  tap 2 at 734.6 ps, of the others 710.2 to 721.8 ps. At FF every bank 19.6 to 20.6 ps after
  the mean of 431.0 ps (target 15 ps).
- Registers at SS 676.6 to 785.7 ps; at FF 408.3 to 476.0 ps.
- Setup repair: -107.5 ps on the stage's estimate (run 13: -96.6 ps).
- Hold repair: 6,887 endpoints, 4,477 hold buffers, 4,473 of them HB4xp67 (run 13: 6,578 hold
  buffers in the database, all BUFx2, where the repair's message counted 854).
- After the stage (placement parasitics, propagated clocks): setup SS -109.9 ps, TNS -59.4 ns
  (run 13: -96.6 ps, -9.6 ns); FF +80.0 ps; hold SS -30.9 ps, FF -27.9 ps, TNS -0.46 ns (run
  13: -43.7 ps, -62.5 ps, TNS -13.3 ns). 268,149 um2 with the banks.

Global route run 15
-------------------

On tree run 15, 8 threads. The first global-route session (430 to 467 s, 5.8 GB) gave no
overflow on any layer (M2 19.5%, M3 33.6% of their resources), 1,780,545 um of wire, 90,712 cells
(run 14: 97,512).

First try, stopped in its repair session: setup SS -262.6 ps, TNS -101.4 ns before repair.
``c_out_text[18]_reg`` saw the clock at 959.8 ps, 244 ps after the mean: the two rounds of
``slice_advance_leaves`` (293 and 100 leaves moved) had lifted the level-3 buffers of the gated
subtree of ICG ``_113536_`` past levels 2, 1 and 0 onto the gate's own output, and the ICGx1
then drove nine buffers spread over the spine (27.7 fF, 424.7 ps of slew, 200.7 ps of delay).
Change: a leaf moves only onto a net that a buffer drives, at most two leaves onto one net a
round (commit e3ff9c4).

Second try (the stage as committed): 40 and 42 leaves moved, setup SS -116.5 ps, TNS -87.0 ns
before repair (run 14: -140.7 ps, -195.0 ns); hold SS -19.1 ps, FF -44.3 ps, TNS -4.6 ns (run
14: -98.4 ps, -104.4 ps, -46.8 ns). The worst path, ``u_decide.odd_fb_reg`` into
``u_decide.wd_data[25]``, launches at 802.8 ps and captures at 617.2 ps, through three buffer
levels of its select (fanouts 27, 56 and 31). Banks at SS 10.2 to 40.2 ps after the top's mean of 696.5 ps
(u_bank6 +40.2), at FF 17.0 to 36.3 ps after 422.1 ps; the top's registers 659.3 to 809.6 ps
at SS.

Repair session (``groute_repair.tcl``; 3,118 s, 6.3 GB):

- Setup repair: -116.5 to -78.5 ps (TNS -13.3 ns, 1,024 endpoints; worst the enable of
  ``u_memport.g_out[1].u_wb_gate``).
- Capture skew: 254 leaves end setup misses, 237 delay buffers ahead of 219 of them. A second
  setup repair: -77.9 ps, 19 endpoints.
- Hold repair: 3,274 endpoints, 259 hold buffers, then RSZ-0064 (-39.3 ps left within the 15 ps
  margin, ``u_memport.f_data[548]``).
- After the second global route: no overflow on any layer, 1,787,220 um of wire, 92,522 cells
  (run 14: 97,512).

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup SS (ps)
     - TNS SS (ns)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - run 14, after repair
     - -66.8
     - -5.0
     - -13.8
     - +113.7
     - -39.8 (TNS -3.2 ns)
   * - run 15, after repair
     - -85.2
     - -4.2
     - -26.4
     - +64.5
     - -36.7 (TNS -3.2 ns)

Run 15 trades 18 ps of setup for a route that finishes (runs/llc_slice_route.rst). Its
extracted timing after the detailed route, in the route record, is worse again: the worst paths
lose 150 to 180 ps to launch and capture clocks that part high in the tree.

Global route trial 16: the tree's inner nets on M6 and M7
---------------------------------------------------------

Cause read first (runs/llc_slice_route.rst, Where the clock wires lie): the tree is balanced at M6
but routed on M2 to M5. Trial: tree run 15's database (4_cts.odb) through the global-route stage
and its repair, with one line added after ``set_dont_use`` in flow/llc_slice/groute.tcl and
flow/llc_slice/groute_repair.tcl: ``set_routing_layers -signal M2-M7 -clock M6-M7``, so that the
nets that drive no register go on the layers the estimates read. 4 threads, in a build folder of
its own; groute 504 s (5.7 GB), repair 4,244 s (5.4 GB). Not committed to the stage scripts: the
figures below do not show a gain at global route, and a detailed route of it has not run.

- After the global route: the top's mean at SS 670.2 ps (run 15: 696.5 ps); tap 1's registers
  645.0 to 752.0 ps (run 15: 659.3 to 809.6 ps); banks -16.4 to +11.5 ps against the mean at SS
  (run 15: +10.2 to +40.2 ps) and +2.8 to +21.7 ps at FF (run 15: +17.0 to +36.3 ps).
- Before repair: setup SS -136.1 ps, TNS -95.0 ns (run 15: -116.5 ps, -87.0 ns); hold SS -7.8 ps,
  FF -21.2 ps, TNS -1.7 ns (run 15: -19.1 ps; -44.3 ps, -4.6 ns). Worst path
  ``u_decide.odd_fb_reg`` (clock 782.8 ps, 56 ps of clock slew) into ``u_decide.wd_data[39]``
  (599.7 ps): the same pair as in run 15.
- Capture skew: 219 leaves end setup misses, 207 delay buffers ahead of 197 of them; then setup SS
  -76.5 ps, TNS -1.5 ns, but hold SS -97.3 ps, FF -71.3 ps.
- After hold repair (1,250 hold buffers) and the second global route: setup SS -90.0 ps, TNS
  -49.2 ns; hold SS -39.4 ps (TNS -3.8 ns), FF -21.6 ps (TNS -2.0 ns); no overflow, 1,786,582 um.
  Run 15: -85.2 ps, TNS -4.2 ns; hold SS -26.4 ps, FF -36.7 ps.
- Reading: the spread of the top's registers and the banks' offset shrank, and hold at FF is
  better, but the hold repair took back what the capture skew gave setup (TNS -1.5 to -49.2 ns),
  since the same endpoints are short of both. At global route the inner nets' wires are
  estimated from their routes either way, so the gain this trial aims at (extracted arrivals
  close to the tree's) can only show after a detailed route and extraction. The pair
  ``u_decide.odd_fb_reg`` and ``u_decide.wd_data`` is 180 ps apart in both runs: a single late
  register on a slow leaf against a gated group that sees the clock early.
