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
=================================================================================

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
============================================================================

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
