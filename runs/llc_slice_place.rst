==================================
llc_slice: synthesis and placement
==================================

Flow: ``make slice-synth slice-place`` (flow/llc_slice), ORFS synthesis at SS with RVT then LVT,
the bank as a macro with its placed abstract (build/llc_bank/llc_bank.lef, llc_bank_SS.lib), then
the project's floorplan and placement scripts, 8 threads. Timing is setup at SS with placement
parasitics, ideal clocks, 5% derates and 28 ps uncertainty, mode func as sign-off reads it. Runs 2
and 3 used a trial copy of the placement script in a scratch folder; runs 1 and 4 the project flow.
No clock tree, routing or hold repair in any run below.

Run 1: first RTL
================

The decision did hit, victim choice, row mux and action in one cycle from a registered index; the
cipher took its inputs from the arbitration logic; the memory outputs came through four mux levels::

    wns_ps -650.2
    tns_ps -1551934.9
    (top)      -650.2  cmd_act_ent0[30]_reg/D   (p2_idx[1]_reg through 30 levels, arrival 1,535 ps)
    port:mem_  -506.0  mem_wb_data[5]
    u_cipher   -628.3  u_cipher.stage1_state[38]_reg/D

Fix: the decision moved to B4 from the midpoint registers and is only finished in B5; the cipher
takes text, tweak and key select from a register; the write-back queue got an output register;
reservation counts update a cycle later.

Run 2: decision in B4 (trial flow, repair_design only)
======================================================

::

    wns_ps -326.2
    tns_ps -410528.4

Worst left: the MOVE_OUT check (a 39-bit compare after the row mux in B5, then 400 ps of wire to
the head), req_* inputs into the cipher entry, the AHB key write enable (about 300 loads), egress
writes and the cipher's key-select fanout.

Fix: MOVE_OUT compares in its bank (``cmd_lk_cmp`` = 1 with the old-epoch key), so the bank's own
hit register answers the check; every req_* input goes into a pin register; the AHB key write is
registered, one copy a key byte; egress writes use a one-hot place; four key-select copies a cipher
stage.

Run 3: second timing pass (trial flow, with repair_timing)
==========================================================

::

    placed   wns_ps -179.5
    repaired wns_ps -53.6   tns_ps -3187.0
    -16.5  req_op[1] -> req_ready_reg   (375 ps outside, 125 ps of repeaters from the north pins)
    -44.0  u_ingress.first_even_reg -> u_cipher.stage1_state

55,425 cells (+5.6%), 14,603 flops.

Run 4: project flow (commit ad6d0ac)
====================================

The project flow first had no setup repair and placed the top at -164.7 ps (TNS -34.3 ns):
``rsp_ready`` into the egress count, the slot parity register ``first_even`` into the issue and
ingress logic, ``mem_wb_ready`` into the write-back count. The run below adds repair_timing after
repair_design, then SLVT on the cipher paths that repair leaves (at most three rounds)::

    repair_timing: 660 violating endpoints, WNS -177.0 -> -45.6 ps (152 left)
    cipher SLVT round 1: 60 failing endpoints (worst -46.7 ps), 431 cells swapped
    SLVT: 431 of 62840 standard cells (0.7%, cap 25%)
    wns_ps -38.0
    tns_ps -599.5
    u_decide  -38.0  u_decide.q_sel1[4]_reg/D   (from u_ingress.first_even_reg)
    u_egress  -32.9  u_egress.used[4]_reg/D     (rsp_ready into the egress count)
    u_memport -23.2  u_memport.f_state[1][2]_reg/D

931.7 s on 8 threads, 1.7 GB. 55,425 cells from synthesis (121 s), 62,840 standard cells placed.
The picture runs/llc_slice_place.png is the placement stage's density picture
(build/llc_slice/place_density.png) at 500 pixels.

Cells land in the middle of the spine (y 135 to 425 um): every bank pulls its logic toward its
centre, so the head and foot ends are nearly empty. Placement regions for the head and foot were
tried three ways and not adopted: fences of registers only made global placement diverge; fences
by fan-in cone did not finish detailed placement in 40 minutes; spine-only boxes gave -1,486 ps,
since repair_design built a 30-buffer chain on a 400-load select net.

Run 5: project flow with the top's scan flops
=============================================

The floorplan stage now swaps the top's 14,599 DFFHQN flops for SDFH (SE on scan_en; the four
reset-synchroniser flops stay) and gives the 77 inferred clock gates scan_en as their test enable,
as the bank's flow does. The scan flops are larger and slower, and placement lost 34 ps::

    [INFO FLW-0202] 14599 flops swapped for SDFH, SE on scan_en
    [INFO FLW-0210] 77 inferred clock gates take SE from scan_en
    repair_timing: 862 violating endpoints, WNS -219.5 ps at the start
    cipher SLVT rounds: 448, 275 and 73 cells swapped (worst -85.2, -42.3, -10.9 ps)
    SLVT: 796 of 64120 standard cells (1.2%, cap 25%)
    wns_ps -72.1
    tns_ps -5419.0
    u_memport -72.1  u_memport.wq_used[2]_reg/D   (mem_wb_ready into the write-back count)
    u_egress  -59.1  u_egress.used[4]_reg/D       (rsp_ready into the egress count)
    u_decide  -47.1  u_decide.q_sel1[5]_reg/D     (slot parity first_even fanout)

1,158 s on 8 threads, 1.8 GB; 64,120 standard cells placed. This misses the target of -47 ps.
Cause: the ready inputs of the memory port and the response channel feed counters combinationally
after their budgets (515 and 425 ps outside), and the slot parity register drives several hundred
loads. The fix is in the RTL: register mem_wb_ready and rsp_ready at the pins with a skid entry,
and give each unit its own copy of the parity register.

===============  ==============  ============
Run              WNS (ps)        TNS (ps)
===============  ==============  ============
4, no scan       -38.0           -599.5
5, scan flops    -72.1           -5,419.0
===============  ==============  ============

Not run: clock tree, hold, global and detailed routing, IR drop, scan stitching of the top (its
14,603 flops need more than the ten own chains the ports give, at 1,000 flops a chain).

Run 6: spine of 100 um, egress of twelve beats
==============================================

RTL of commit 992ab60 (the egress at twelve beats; runs/llc_slice_synth.rst), the spine widened
from 50 to 100 um for the 66,093 gcells of vertical overflow at global route
(runs/llc_slice_cts.rst), die 615.8 x 546.54 um, the bank's post-tree views of this session::

    wns_ps -76.8
    tns_ps -8407.8
    port:scan_  -76.8  scan_out[33]                         (chain end at the foot, port mid-edge)
    u_ahb       -75.4  u_ahb.u_regs.key_cur_write[9]_reg/D  (u_bank7/init_done, AND of eight)
    (top)       -60.1  lfsr_seed[26]_reg/D                  (the same AND)
    u_memport   -36.9  u_memport.f_state[3]_reg/D           (mem_fill_last into the fill state)

Fixes: each bank's ``init_done`` registered beside its pin (commit 93fa7a3), the top's chain
ports moved to the west edge beside their chains' ends once stitched. A run with those showed
the banks' chains next: ``scan_out[20]`` -77.0 ps, 230 ps out of bank 5 and 290 ps of wire
across the bank to its port on the east edge, against half a period outside. The scan ports
carry no data in func; their func budget is now 100 ps outside (flow/llc_slice/func.sdc).

Run 7: RTL of 14a79fa
=====================

With the capture of the lookup results enabled by the lookups sent, ``init_done`` registered
again at the head and the scan ports' func budget at 100 ps (993 s, 8 threads)::

    wns_ps -12.1
    tns_ps -18.6
    u_memport   -12.1  u_memport.f_state[3]_reg/D
    (top)        +5.5  mem_req_id[11]_reg/D
    port:rsp_   +12.2  rsp_data[101]
    port:mem_   +12.9  mem_wb_addr[21]
    SLVT: 111 of 61019 standard cells (0.2%, cap 25%)

Within the -47 ps target (5% of 941). The logic sits in the spine between y = 130 and 380 um
(``build/llc_slice/place_spine.png``); the egress and ingress, whose ports are on the north
edge, centre at y = 233 and 214 um.

Run 8: RTL of bcc95c1, scan enable tree, denser grid
=====================================================

The RTL gives the response, write-back and memory-request registers clock gates of their own,
opened from registers, with the channel's ready only selecting D; the return network's merge
register is gated by the decision's own record of the slot (``rt_expect``); beat 0 of a fill
lands in four gates opened by ``mem_fill_valid`` and a registered choice of entry. 54,715
cells after synthesis, 50,872 as sign-off counts (ceiling 51,000). The placement stage builds
the scan enable's tree (1,024 + 64 + 4 BUFx4f, groups of at most 24 by location), and the
floorplan has the denser grid of runs/llc_slice_route.rst (IR drop). 1,100 s on 8 threads::

    wns_ps -25.8
    tns_ps -2735.3
    (top)        -25.8  rsp_data[73]_reg/D
    port:mem_     +5.2  mem_req_addr[12]
    port:rsp_     +7.6  rsp_data[142]
    SLVT: 63 of 63756 standard cells (0.1%, cap 25%)

Within the -47 ps target. The response register's D input now carries ``rsp_ready`` through a
multiplexer, which is the worst path here.

Run 9: clock-gate enables checked with the gate's lead, scan enable repaired
============================================================================

The netlist and floorplan of run 8. Two changes in ``flow/llc_slice/place.tcl``:

- Each clock gate's enable check carries, as setup uncertainty on the gate's clock pin, the lead
  that the tree will give the gate over its registers: 100 ps for more than 24 registers, 50 ps
  up to 24, 25 ps up to 4 (the fill channel's gates, 64 registers each, saw the clock 100 ps
  before their registers after run 4's tree). The gated clock pin gets the SDC's 28 ps back,
  since the timer carries a pin's uncertainty to the registers downstream. A first try put the
  lead on as ideal clock latency on the gate's clock pin: the timer moved the registers behind
  the gate too, and the cipher's gated stage registers read -195 ps; it was stopped.
- The scan enable is free of its case analysis while repair_design runs, so that the port's net
  to the tree's four top buffers gets repeaters (that pass put 197 buffers on 117 nets).

768 s on 8 threads, run 4's bank views (identical LEF)::

    wns_ps -142.0
    tns_ps -2039.0
    (top)        -123.6  mem_fill_ready_reg/D
    u_memport     -78.0  u_memport.f_state[0]_reg/D
    port:mem_      -6.3  mem_req_addr[5]
    port:rsp_      +2.5  rsp_data[120]
    SLVT: 114 of 63541 standard cells (0.2%, cap 25%)

Outside the -47 ps target, and by intent nearer what the tree leaves: the worst paths now start
at ``mem_fill_valid``, whose pin is on the south edge while the fill channel's gates and its
ready logic sit some 170 to 265 um north of it (run 8's routed database), 515 ps of the period
outside and 155 ps in one repeated wire before any logic.

Run 10: fill gates enabled from registers
=========================================

RTL change in ``rtl/llc_memport.sv``, from the probe of runs/llc_slice_cts.rst: the fill channel's
eight clock gates take ``beat0_sel`` alone (the entry chosen for beat 0, from registers), and the
chosen entry loads at every edge while chosen, so the beat taken is its last load. So that the
gates stay shut in idle, ``mem_fill_ready`` now rises only in the cycle after a beat is offered
and stays high between a fill's beats (doc/interface.rst, memory controller contract). The
bench's controller model fails on ``mem_fill_ready`` high in any other cycle; on the RTL before
the change every run failed on it at cycle 12 (``signoff run --only bench`` in a scratch copy).

``make slice-place`` from synthesis on the bank's run-7 views, 8 threads; synthesis 54,762 cells
(50,872 as sign-off's size check counts them, 13,915 flops, 82 clock gates), placement 1,225 s,
1.9 GB, 63,012 standard cells, 506 cipher cells to SLVT (0.8%)::

    wns_ps -37.2
    tns_ps -11275.1
    (top)        -37.2  rsp_data[198]_reg/D     (rsp_ready, 425 ps budget, 190 ps to the logic)
    port:mem_     -5.2  mem_fill_ready          (the register 300 ps of repeated wire from its pin)
    u_memport    -24.9  u_memport.f_state[0]_reg/D
    u_cipher      +5.1
    u_decide      +7.4

Within the -47 ps target; the fill gates are gone from the worst paths (run 7: -101.4 ps there).
TNS grew from -0.9 to -11.3 ns: the response registers, whose D inputs ``rsp_ready`` selects,
read -30 to -37 ps here, where run 7 had them at +15.6 ps; the logic sits in the middle of the
spine (runs/llc_slice_place.png, 500 pixels of build/llc_slice/place_density.png), 190 ps of
wire from the north pins. The sign-off bench gives every locked figure as before;
``bench_miss_interval`` reads 8.04 cycles (8.0 before). Mutants: 26 of 30 and 14 of 20, the same
six survivors in control logic as on bcc95c1.

Run 11: the bank's run-8 views
==============================

``make slice-place`` from synthesis on the bank's run-8 views (runs/llc_bank_route.rst, run 8:
the supply straps moved, insertion delay 442.7 ps at SS against 445.3), the RTL and flow of run 10,
8 threads. Synthesis as run 10 (54,762 cells, 13,915 flops, 82 clock gates); placement 1,172 s,
1.9 GB, 63,036 standard cells, 631 cipher cells to SLVT (1.0%)::

    wns_ps -25.9
    tns_ps -3817.7
    (top)        -25.9  rsp_data[244]_reg/D     (rsp_ready, 425 ps budget)
    port:mem_     -5.9  mem_fill_ready
    u_memport     -6.1  u_memport.f_state[1]_reg/D
    u_cipher      +1.0
    u_decide      +6.2

Within the -47 ps target (run 10: -37.2 ps, TNS -11.3 ns). The worst path is run 10's:
``rsp_ready`` from its north pin through 152 ps of buffered wire to the response registers' select
logic. Only the bank's views changed, so the gain is the placer's and the repair's different
outcome on them, not a design change.

Run 12: pins over the spine, test controls' trees (trial, not complete)
=======================================================================

``make slice-place`` at 4 threads, the bank's run-8 views, synthesis identical to run 11 (byte for
byte). Pins as flow/llc_slice/pins.tcl now places them: 677 north ports over the spine's north
edge (419 on M5, 258 on M7, of 961 and 592 slots), clk on M7 at x 307.92 um, 656 mem ports over
the south edge (415 M5, 241 M7); none over the banks. Reports of the stage (build/llc_slice/reports,
place_timing.rpt)::

    wns_ps -33.9     (run 11: -25.9)
    tns_ps -945.6    (run 11: -3,817.7)
    (top)      -33.9  rsp_err_reg/D
    port:mem_   +0.7  (run 11: -5.9, mem_fill_ready)
    port:rsp_   +8.6  (run 11: +2.2)
    port:req_ +201.3  (run 11: +140.6)

The stage stopped after its reports with a Tcl error at the picture step, and 3_place.odb was not
written: the port-to-register comparison from the database, the slew report of the finished tree
and the density maps of this run were not made. Open.

scan_en and test_mode trees, checked on this run's global placement database
(build/llc_slice/3_1_global_place.odb) with the tree builder as committed: scan_en 1,033 leaves,
275 nodes, 4 repeaters, 16,625 pins, none over 320 ps at SS with the case analysis removed, worst
108 ps (a flop's SE); test_mode 8 leaves, 7 nodes, 4 repeaters, worst 172 ps. Run 11's tree at
placement: 12 pins over, worst 367.5 ps (scan_en_buffer2_63/A); test_mode 491.7 ps at
u_bank1/test_mode. Not checked after routing.

Density of run 11's placement (10 x 21.6 um bins of the spine): the top sits in y 86 to 350 um at
40 to 64% of the row area; y 367 to 540 and 0 to 86 um hold 0 to 5% (the north edge's row 17 to
31%); the whole spine 19.9%. Strips along the banks' pin edges, in the pin bands (south 40 um of
each bank): 2 to 4 um from the edge 33.7% (endcaps and taps included), 4 to 8 um 11.8%, 8 to 12 um
9.7%; beside the macros 17.1%, 3.5%, 8.1%. Cell area within 0.5 um of an M5 strap pair: 22.2%
against 18.5% for an even spread. The densest rows are the spine's middle at the target density,
not the pin edges or the straps. Each bank edge carries 780 pins over 39 um (M2 every third
track, M4 every second), 2 um from the rows. No density change is made without the route's
marker locations.

Run 13: the revised RTL, pins over the spine's edges, trees of the test controls
================================================================================

``make slice-synth slice-place`` on the RTL of commit 91ce04a (two-entry output stages on the
ready channels, the return network's row stage, the write-back data buffer, the request
capture, scan ports of 56 bits), the bank's run-8 views, the pin plan and test-control trees of
run 12, and each bank's scan ports in the channel beside its row. 8 threads; synthesis 210 s,
floorplan 37 s, placement 2,104 s (2.2 GB).

- Synthesis: 63,515 cells (run 11: 54,762), 18,201 flops, 100 clock gates. The first synthesis
  of this RTL stopped: each output-stage entry is written under its own clock gate, and Yosys
  left the unpacked two-entry arrays as memory cells with one write clock an entry (check
  -assert, 8 cells); the entries are now declared packed.
- The first placement stopped at the scan stitch: 19 clk chains of at most 1,000 were needed,
  and the ports carried sixteen (FLW-0205). With 24: 23 chains of 775 to 788 flops on clk and
  one of 86 on hclk.
- Pins: 677 ports on the spine's north edge (420 on M5, 257 on M7), 656 on its south edge (405,
  251), none over the banks; clk on M7 at x = 307.920 um, the spine's middle 307.908 um.
- Trees: scan_en 1,043 leaves, 299 nodes, 4 repeaters over 352 um from the port; test_mode 8
  leaves, 7 nodes, 4 repeaters.
- SLVT: 269 of 71,969 cells (0.4%) after one round of the cipher's swap.
- Setup at SS: WNS -22.6 ps, TNS -0.89 ns (target -47 ps; run 11 -25.9 ps, -3.8 ns). Worst by
  group: ``u_inflight.mq_la[49]_reg/D`` -22.6, ``u_egress.o_err[0]_reg/D`` -13.7,
  ``mem_wb_data[219]`` -13.5, ``u_memport.f_state[3]_reg/D`` -11.2, the cipher's output
  register -7.8, ``u_ingress.rq_kind_q[0]_reg/D`` -5.8, ``rsp_data[120]`` -1.1. ``req_`` ports
  +120.9 ps (run 11: +140.6, with rsp_ready at -25.9 ps, now gone from the list).
- ``mem_wb_data[219]``: the output stage's read pointer ``u_memport.o_rp_reg`` drives 293 mux
  selects through three buffer levels (305.7 ps to the AOI), then 105 ps to the pin, against
  the 515 ps budget. A copy of the read pointer for each stretch of the mux (or the pointer's
  decode registered with the entries) would take the fanout off the output path; not yet done.

The miss-rate change (four fill entries, a 20-entry in-flight table, commit 52e84cc) came after
this placement; it has not been synthesised.

Run 14: the miss-rate RTL
=========================

``make slice-synth slice-place`` on the RTL of commit 52e84cc (run 13's RTL plus four fill
entries and the 20-entry in-flight table), the bank's run-8 views (a copy of its LEF, Liberty
and insertion files, ``SLICE_BANK_DIR=build/bank_run8_views``), the flow of run 13. 8 threads;
synthesis 271 s, floorplan 43 s, placement 1,418 s (2.2 GB).

- Synthesis: 69,191 cells (run 13: 63,515), 19,666 flops, 126 clock gates.
- Scan: 23 clk chains of 832 to 852 flops and one of 86 on hclk.
- Pins: 677 ports on the north edge (430 on M5, 247 on M7), 656 on the south edge (422, 234).
- Trees: scan_en 1,047 leaves, 307 nodes; test_mode 8 leaves, 7 nodes.
- SLVT: 24 of 76,144 cells after one round of the cipher's swap.
- Design area 266,341 um2 with the banks, 80% of the core area (OpenROAD's report).
- Setup at SS before the stage's repair -123.0 ps (686 endpoints), after it WNS -20.1 ps, TNS
  -51.0 ps (target -47 ps). Only five ``u_memport.f_state`` registers miss (-20.1 to -4.1 ps):
  ``mem_fill_last`` arrives at 515 ps and takes 180 ps of port buffer and wire to the memory
  port's logic, then five levels to the register. ``mem_wb_data`` now ends at +8.0 ps
  (``mem_req_addr[20]``), the read-pointer path of run 13 having moved with the new
  placement; the fanout fix named there was not made.

Run 15: density 0.5, routability-driven
=======================================

``make build/llc_slice/5_1_repair.odb SLICE_BANK_DIR=build/bank_run8_views`` on commit bcbd5b6
(run 14's RTL, 52e84cc, and its synthesis and floorplan, reused by content). Placement alone
changed: target density 0.5 (run 14: 0.6) and the timing-driven global placement also
routability-driven. Reason: on global route run 14 the spine's middle (y 100 to 320 um) held its
cells at 0.54 to 0.63 of each 20 um band while the spine's ends stayed nearly empty, and the
detailed route left 98% of its violations there (runs/llc_slice_route.rst). 8 threads; placement
1,491 s (3.6 GB).

- Global placement: 18 routability rounds, ending on the least congested snapshot; the target
  was not reached (GPL-0089). The density picture shows the spine filled from y 60 to 460 um
  with no band above 0.6 (run 14: filled from 100 to 330 um).
- Cells: 77,573 standard cells (run 14: 76,144); 12,344 um2 before repair_design.
- Trees: scan_en 1,025 leaves, 261 nodes, 4 repeaters; test_mode 8 leaves, 7 nodes.
- SLVT: 1,267 cells (1.6%) after three rounds of the cipher's swap (run 14: 24 after one).
- Setup at SS before the stage's repair -215.0 ps (1,458 endpoints; run 14: -123.0 ps, 686),
  after it WNS -61.4 ps, TNS -15.1 ns (run 14: -20.1 ps, -51 ps). Worst by group:
  ``u_inflight.mq_la[45]_reg/D`` -61.4, ``u_decide.act_twr_reg/D`` -52.8, ``mem_wb_data[181]``
  -48.3, ``cmd_en[4]_reg/D`` -38.6, ``u_egress.o_data[465]_reg/D`` -36.0. The spread cells cost
  about 40 ps of wire on the spine's long paths; the detailed route decides whether the trade
  holds.

Run 16: run 15 built again on a new machine
===========================================

``make build/llc_slice/3_place.odb SLICE_BANK_DIR=build/bank_views`` on commit 14539a0, the build
folder empty (the machine was replaced), the bank's views copied from views/ (equal to those of the
bank's own build of the same session, run 8 built again, byte for byte after the header line).
Synthesis, floorplan and placement as run 15's scripts give them; 8 threads, beside the bank's
build; placement 2,982 s (3.6 GB).

- The same result as run 15: WNS -61.4 ps, TNS -15,121.1 ps, 1,267 SLVT cells (1.6%), 77,579
  cells legalised.
- Scan enable and test mode on the finished placement (a scratch script, not committed: the
  func SDC with the case analysis on both ports lifted, placement parasitics, the slew at every
  load pin of each tree, followed from the port through its buffers): scan_en 21,086 load pins
  behind 1,290 buffers and inverters, worst 141.1 ps at ``u_decide.h_ent0[324]_reg/SE``; test_mode
  27 pins behind 19, worst 172.8 ps at ``test_mode_node_3/A``; none over the 320 ps limit.

Run 17: the RTL with the reset, tag-repair and clock-gate mends
===============================================================

``make build/llc_slice/5_2_route.spef slice-final SLICE_FINAL_FROM=5_2_route
SLICE_BANK_DIR=build/bank_views`` on commit 0975c57, the build folder empty (the machine was
replaced). The bank built again in the same session from committed files (``make bank-final
bank-abstract``): its LEF and Liberty equal views/ byte for byte after the header line; insertion
442.7 / 312.5 / 238.8 ps (SS / TT / FF). Scripts as run 16's, with two changes of the same
commit: the floorplan stage takes SE of every inferred clock gate to the RTL gates' test enable
(``gate_test_en``, scan_en or test_mode; 82 gates), and func.sdc names the ``rst_n`` pin's paths
to ``req_ready`` and ``mem_fill_ready``. 8 threads; synthesis 69,225 cells, 19,737 flops, 126
clock gates (run 16: 69,191 cells); placement 2,177 s (3.6 GB), beside bench and CI runs.

- Setup at SS after the stage's repair: WNS -62.1 ps, TNS -83.5 ps (run 16: -61.4 ps, -15.1 ns).
- The worst path is new: ``rst_n`` to ``mem_fill_ready``, 488.1 ps against 426 ps (941 ps less
  the port's 515 ps budget outside). The pin is on the north edge, the port on the south; the
  AND with the ready register sits 322.6 ps from the pin, 165.5 ps of buffers and wire from the
  port. From the register the port has +72.4 ps.
- Next: ``u_memport.f_state[3]_reg/D`` -9.9 ps, ``req_ready_q_reg/D`` -4.6 ps (``req_valid`` at
  375 ps through the ingress's accept logic); every other group positive.
- Trees: scan_en 1,032 leaves, 271 nodes, 4 repeaters; test_mode 9 leaves, 8 nodes, 4 repeaters.
- Sign-off's early run on ``3_place.odb`` (``--early``): lock, placement (taps), constrained,
  exceptions and sdc pass (87,466 timed endpoints, 23 exceptions).

Run 18: the current RTL (the replay reservations' mend added)
=============================================================

The same command in a checkout of commit 4d49aaf (``build/`` empty, the bank's views and GDS
copied from the bank build of run 17's session), run 17's scripts. 8 threads; synthesis 69,739
cells (run 17: 69,225); placement 2,175 s (3.6 GB), beside run 17's tree and bench, sign-off and
CI runs.

- Floorplan: 82 inferred clock gates take SE from ``gate_test_en``; the hclk chain has 87 flops.
- Setup at SS after the stage's repair: **WNS -26.9 ps, TNS -1.7 ns** (run 17: -62.1 ps, -83.5
  ps; run 16: -61.4 ps, -15.1 ns). Worst by group: ``rq_la_held[19]_reg/D`` -26.9 ps,
  ``rst_n`` to ``mem_fill_ready`` -25.2 ps, ``u_decide.wd_data[48]_reg/D`` -24.2 ps,
  ``rsp_data[249]`` -5.8 ps, ``u_ahb.u_regs.key_next_write[4]_reg/D`` -3.8 ps.
- Trees: scan_en 1,029 leaves, 273 nodes, 4 repeaters; test_mode 9 leaves, 8 nodes, 4 repeaters.
