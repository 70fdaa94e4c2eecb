==========================
llc_slice: sign-off
==========================

``signoff run signoff/llc_slice.toml`` (signoff 1.6d), every check, both modes, on the top
routed this session (runs/llc_slice_route.rst): RTL of bcc95c1, the bank's run-4 views and
GDS (``-D`` not used: ``bank = "build/llc_bank"``). Two runs: every check but drc
(build/signoff/llc_slice), and drc alone (build/signoff/llc_slice_drc), since the deck over the
whole die takes most of an hour. Verdict of the first::

    SIGNOFF FAIL llc_slice (not signed off): 19 passed; failed: structure, macros, routing, ir, lvs, levels, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Each check's first line::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 72 s
    FAIL  structure    7 of 8 items passed, 74 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  bench        16 of 16 items passed, 115 s
    PASS  crossings    9 of 9 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  grid         7 of 7 items passed, 221 s
    FAIL  macros       7 of 8 items passed, 290 s
    PASS  parasitics   3 of 3 items passed, 508 s
    OPEN  electrical   7 of 13 items passed, 509 s
    OPEN  slack        26 of 36 items passed, 515 s
    PASS  corners      11 of 11 items passed, 515 s
    PASS  gatesim      24 of 24 items passed, 516 s
    PASS  power        4 of 4 items passed, 644 s
    PASS  rtl          6 of 6 items passed, 966 s
    PASS  mutants      2 of 2 items passed, 1048 s
    FAIL  ir           2 of 3 items passed, 1754 s
    FAIL  lvs          7 of 8 items passed, 2062 s
    PASS  exceptions   3 of 3 items passed, 2499 s
    OPEN  clocks       11 of 16 items passed, 2500 s
    PASS  constrained  19 of 19 items passed, 2500 s
    PASS  sdc          21 of 21 items passed, 2502 s
    FAIL  routing      5 of 7 items passed, 3962 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run

drc, in its own run::

    PASS  drc          3 of 3 items passed, 3340 s
        note: the deck ran on 682 of the die's 3410 windows; --seed draws others
        note: 1045459 markers lie in 19 rules that stock blocks break too, and are not judged

structure, macros, ir and lvs failed only on their pending rows, which were left from the run
before and are removed: nothing fails under them. routing (the router's two rule markers),
levels (the bank's own sign-off is OPEN) and record had no pending row at the run and have one
now; with these rows the same results read OPEN. Every open check stands in
``signoff/pending`` with its figure. Since the run before (RTL
14a79fa): structure (unread inputs listed), macros (the top built on the bank's final LEF), lvs
(7 shorts before) and ir (3.48% and 3.89% at the bank pins before) pass; drc passes on its
sampled windows; electrical fell from 14,064 pins over the slew limit to 92, and the port
registers outside the clocks check's window from 599 to 10.

Function checks on the output stages and the return row stage
==============================================================

RTL of 48f3b8f (rsp, mem_wb and mem_req behind two-entry output stages, the return network's
row stage), at 1e304d1. Three threads.

``signoff run signoff/llc_slice.toml --only bench,coverage`` (signoff 1.6d, build/so_bench)::

    PASS  bench        16 of 16 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 276 s
    SIGNOFF PARTIAL llc_slice (not signed off): 2 passed

* Lines 99.83% (1,724 of 1,727; limit 90%). Not reached: rtl/llc_decide.sv:677, 678, 705.
* Branches 99.35% (765 of 770; limit 90%). Not reached: rtl/ahb_regs.sv:297 (the counter's
  saturation), rtl/llc_cipher.sv:288 and 322 (else of load1), rtl/llc_decide.sv:677 (elsif)
  and 705 (case default).
* Bench figures (sign-off's runs): req_interval 2 cycles, line_interval 2 cycles,
  miss_interval 8.06 cycles, wb_line_interval 14.04 cycles, hit_latency 15 cycles,
  req_interval_rekey 4.49 cycles, req_interval_rekey_moving 4.56 cycles, hit_latency_rekey
  17 cycles, hit_latency_rekey_moving 17 cycles.

``make test``: every part passed. tests/ahb 2,474 checks; tests/bank 31,568 checks (FVB_DEPTH 2
and 3); tests/bank_bench 6 of 6 runs (corrupt_model fails, as it must); tests/fourstate (142
RTL assertion instances, none failed; both bad cases caught); tests/ir_combined; the slice
bench at FVB_DEPTH 2 and 3, 12 of 12 runs each (rekey run: req_interval_rekey 4.50 cycles,
hit_latency_rekey 17 cycles); check_floorplan; cipher (the wrong vector fails, as it must);
tests/top_smoke 140 checks.

``tests/gate_hold/check.sh``: 18 planted faults, one bench build, each run with its fault alone
on; the four control runs with no fault on pass. Caught:

* a_rsp_valid, a_rsp_entry, a_rsp_order, a_rsp_free, a_wb_valid, a_wb_entry, a_wb_order,
  a_row_expect each fire on their fault in the workload run; a_req_entry too.
* a_req_valid, a_req_order and a_req_free fire in the memory run, a_wb_free in the hazards run:
  the workload run never fills both mem_req entries, nor offers a mem_wb beat while both
  mem_wb entries are full. The script's first run had these four in the workload run: their
  faults passed the bench there, and the script failed on each, as it must.
* a_line_before_min fires in the rekey run when beat 1 of a move-out does not reach the line
  buffer.
* Entry 1's gate enable cut: rsp and mem_req fail first at the requester (a beat under an id
  that is not outstanding), mem_wb at the memory controller (beat 1 without mem_wb_last); row
  3's gate enable cut fails at the requester (READ data against the model). No assertion
  watches a gate enable: the entry's valid flag is right and its data stale.

Mutants on the revised RTL
==========================

RTL of 52e84cc (four fill entries, the 20-entry in-flight table). Four cores.

``signoff run signoff/llc_slice.toml --only mutants -j 4 --out build/signoff_mut_base`` (signoff
1.6d, bench of d23a27a, 944 s)::

    OPEN  mutants      1 of 2 items passed, 944 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

* All: 25 of 30 (83.3%, bar 85%, 26 needed). Control: 14 of 20 (70%, bar 70%), 1 set aside by
  rule (107), survivors 90, 98, 100, 104, 108 and 109.
* The same survivors as CI's run on this RTL: 1, 9, 14, 23 and 24.

The same on the bench of a2bc1f2 (the hazards run below), ``--out build/signoff_mut``, 1,012 s:
25 of 30 and 14 of 20, the same survivors in both sets, 107 set aside.

CI's run on a new machine of the same kind (``.ci/run`` on a clean clone of commit 63a933b,
``CI_JOBS=6``, beside the slice's global-route repair; sign-off's ``--only
lock,design,bench,coverage,mutants -j 6``, mutants 628 s) drew the same mutants and proved 24
(the merge gate's enable stuck at 1) equivalent, which the earlier runs left undecided::

    FAIL  mutants      2 of 3 items passed, 628 s
            fail pending/*: nothing fails under the pending row llc_slice:mutants: remove the row

All: 26 of 30 caught, 2 proved equivalent, survivors 1, 9, 14 and 23 (86.7%, bar 85%). Control:
14 of 20 (70%, bar 70%), 107 set aside, survivors 90, 98, 100, 104, 108 and 109. The pending row
is removed. Whether the bar holds thus rests on sign-off's proof of mutant 24 deciding within
its time; on the earlier, four-core runs it did not, and the row would then be needed again.

``signoff run signoff/llc_slice.toml --only design,bench,coverage -j 4 --out
build/signoff_bench`` on a2bc1f2::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 288 s

* Lines 99.94% (1,776 of 1,777), branches 99.49% (782 of 786).
* Bench figures, from the workload, latency and rekey runs, which this commit leaves as they were:
  req_interval, line_interval, mixed_req_interval and wb_line_interval 2 cycles, miss_interval 4.4
  cycles, hit_latency 15 cycles, req_interval_rekey 4.52 cycles, hit_latency_rekey 17 cycles.

``make test`` on a2bc1f2, four cores: every part passed; the slice bench 12 of 12 runs at
FVB_DEPTH 2 and 3 (9.83 s and 9.64 s of CPU in all; the hazards run 0.79 s and 0.74 s).

Survivors, each read against the RTL. None changes an output of the slice:

- 1 (rtl/secded_pkg.sv:125, in bank 3's ``corrected``: the correction's condition without
  ``syndrome[6]``): it differs only for an even number of flipped bits whose Hamming syndrome
  names an entry bit, a tag UE. The mutant then flips one more bit of that way's corrected
  entry. That entry counts as invalid everywhere it goes: the bank's replay compare and line
  read mask it with ``lk_ue``, and the decision's ``vld``, ``hitm``, ``q_sel0`` and ``q_sel1``
  mask it with ``m_ue``. The errors run makes this case three times: fix lookups in bank 3 with
  a double error of syndrome 0x06 (the injected bits 0 and 1, positions 3 and 5; 6 is entry
  bit 2).
- 9 (rtl/llc_inflight.sv:372): the pending row read it as "entry 6 never marked a miss". The
  mutated term is ``miss[6]`` as the decision branch holds it: a decision on entry 6 that is not
  a miss clears the flag (the RTL keeps it). The miss is still set by the miss decision. It acts
  only if an entry that holds a READ miss is decided again before its fill retires it. No
  operation does that: a request's probes, replays and second probe are all decided before its
  miss, and a fill is decided as a FILL, which ``dt_valid`` leaves out. A probe on the bench's 12
  runs (a copy of the bench of a2bc1f2, not committed) saw 1,633 miss decisions, 86 of them in
  entry 6, and no decision on an entry that held a miss.
- 14 (rtl/bank_tag.sv:216, bank 6's ``res_rdc`` stuck at 1): every lookup result of bank 6
  then reads C in B3 and loads the image of its own slot in B4 (``cmd_lk_img`` is the slot
  plus 1 for every lookup, whether or not ``cmd_lk_rdc`` is set). A write reads its own
  operation's image in B8. The next lookup with the same image is four slots later and loads
  it in its own B4, eight cycles after the first; a replay runs two cycles late and the top
  issues nothing in the slot after it. So no extra load lands between an image's load and its
  write, and the extra C reads reach nothing else.
- 23 (rtl/llc_bank.sv:119, bank 1's ``enable_in`` stuck at 1) and 24 (rtl/icg.sv:9, the return
  network's merge gate enable stuck at 1): clock gates held open, so the registers behind them
  also load in cycles where the RTL holds them. For 24, ``s1_data`` is read only under
  ``r3_eg == EG_READ`` or ``s1_valid``, and each of those follows a cycle with ``mid_exp``, in
  which the RTL loads it too. For 23, bank 1's registers run in cycles without ``cmd_en``; the
  traces below show no output change. Power only: only the clock pins of the gated registers or
  their power show them, and the bench may not look inside the design.

How this was seen: a copy of the bench, not committed, that folds every output of the slice
into a hash at every clk edge and prints it every 500 cycles, with the AHB outputs. Built with
the bench of d23a27a on the mutated netlist of build/signoff_mut_base, each survivor on, the 12
runs of design.json and the random run at seeds 3 to 10: every survivor gives the unmutated
design's hashes in all 20 runs. Mutant 0, which sign-off catches, changes the hashes in 19 of
the 20 (first at 1,000 to 10,500 cycles); the stuck run, 900 ns long, does not reach it. A
run that does not reach a survivor's case shows nothing: the probes above show that the runs
reach mutant 1's case and hold READ misses in entry 6; 14, 23 and 24 act in every lookup or
idle cycle of their bank or gate.

By this reading no test at the ports can catch these five; sign-off's proof did not decide them
within its time. The bar of 26 of 30 is not met on this draw.

Hazards run: the late-fill case (READ X misses, WRITEBACK X waits for the fill) ran with 1 to 15
misses ahead, sized for the 16-entry table, so the READ held entries 1 to 15 only. It now runs
with 1 to 19 ahead (a2bc1f2): a probe saw the READ miss in entries 1 to 19 and the WRITEBACK
answered after X's fill each time; with 19 ahead the table is full and the WRITEBACK was accepted
292 cycles after the READ, into entry 0 when the first fill freed it, 600 cycles before X's fill.
The hazards run takes 17 us of simulated time (13 us before).

Control-set survivors read against the RTL
==========================================

RTL of 52e84cc, bench of a2bc1f2, at commit bcbd5b6. Four cores.

``signoff run signoff/llc_slice.toml --only mutants -j 4 --out build/so_mut`` (signoff 1.6d,
791 s)::

    PASS  mutants      2 of 2 items passed, 791 s

* All: 26 of 30 (86.7%, bar 85%); 15 and 24 proved equivalent; survivors 1, 9, 14 and 23. The
  proof of 24 decided within its time on four cores in this run. These four were read in
  "Mutants on the revised RTL" and were not read again.
* Control: 14 of 20 (70%, bar 70%), no margin; 107 set aside by rule; survivors 90, 98, 100,
  104, 108 and 109, the same six as the runs before.

No test was added. Five of the six change no output of llc_slice under the contracts of
doc/interface.rst. The sixth, 108, changes when responses leave, and no figure or rule of the
specification tells its timing from the RTL's. The bench, the RTL and design.json are unchanged.
The mutants check was not run again, and ``make test`` was not run: no file that either reads
has changed.

Each control survivor, read against the RTL:

- 90 (rtl/llc_memport.sv:243, in the logic of ``u_memport.wq_id``): entry 0's ``wq_id`` loads
  with beat 1 of its line, not beat 0. ``wbq_wid`` is ``r3_id``, which loads every cycle from
  ``r2_id``. ``r2_id`` loads only at even edges, so ``r3_id`` is the same in the even cycle of
  beat 0 and in the odd cycle of beat 1. The entry gets the same ID one cycle later. ``wq_id``
  is read only into ``ack_id``, which follows the head entry while ``ack_valid`` is low.
  ``ack_valid`` rises only after ``mem_wb`` takes the line's beat 1, and that beat loads into
  the output stage only once ``wq_full`` is set, by the same beat-1 write. Not visible.
- 98 (rtl/llc_memport.sv:518, ``mem_fill_last`` stuck at 1 in the logic of
  ``mem_fill_ready``): ``mem_fill_ready`` falls for a cycle after any beat taken while a fill
  waits for its beat 1, whether or not the beat carries ``mem_fill_last``. A beat without
  ``mem_fill_last`` in that state would be a third beat. doc/interface.rst ("Memory port")
  gives a fill two beats, beat 1 with ``mem_fill_last``, and states no outcome for more. Under
  the contract every beat taken while receiving has ``mem_fill_last`` high, and the mutated
  term equals the RTL's. Visible only under input that breaks the contract, for which there is
  no specified outcome to check.
- 100 (rtl/bank_fvb.sv:74, bank 5, entry 0 never free for an incoming beat) and 104
  (rtl/bank_fvb.sv:68, bank 2: an outgoing line takes entry 1 when both entries are free, and
  entry 0 when only entry 1 is). Lifetimes, as doc/plan.rst ("FVB") gives them: an outgoing
  line takes its entry at the end of B4 and frees it at the end of B6; an incoming beat 0 takes
  one at the end of B7 and frees it at the end of B8. B4 is even and B7 odd, and a replay
  shifts both by two cycles, so ``out_take`` and ``in_take`` never fall in one cycle. At every
  ``out_take`` edge the previous operation's outgoing line and the incoming beat of the one
  before it are freed at the same edge, so both entries are free. At every ``in_take`` edge at
  most the next operation's outgoing line holds an entry, the lowest free one. In 104 the
  outgoing line takes entry 1 and the incoming beat entry 0; in 100 the outgoing line takes
  entry 0 and the incoming beat entry 1, as the RTL does whenever an outgoing line is held. No
  entry is written while it is held. Not visible at FVB_DEPTH 2, the RTL's default, which the
  mutants check builds.
- 108 (rtl/llc_issue.sv:622, ``rcnt == 4'd8`` stuck at 0 in ``p2_clash``): a request that
  waited at the cipher input may enter in the slot before the engine's reserved slot. Its
  second probe then waits one slot, behind the engine's operation, and the slot it took goes
  to the request instead of a fill or nothing. Visible at the ports, in timing only. In the
  rekey run, at cycle 1801 (``rcnt`` 8) the mutant issues such a request where the RTL issues
  the fill of READ miss 977, which was then receiving its beat 1; the engine takes the next
  slot, and 977 answers at cycle 1822 against 1818. In the random runs at seeds 1 to 9 the
  first response that differs leaves from 2 cycles earlier to 73 cycles later than in the RTL,
  and the traffic then follows other timings. Every run passes, its data checked against the
  model, and the rekey run's figures equal the RTL's (req_interval_rekey 4.5181 cycles,
  hit_latency_rekey 17 cycles). The specification states the order of probes, fills
  and engine slots only through its limits (17 cycles for a hit while rekeying, 4.6 cycles a
  request); it states no cycle for a request that waited or for a fill behind it. A test could
  only pin the RTL's own cycle numbers, which is not a check against the specification. None
  was added.
- 109 (rtl/llc_decide.sv:1026, ``tue_row``'s load condition inverted): ``tue_row`` then loads
  in every cycle but the decision cycle. ahb_regs takes ``tue_row`` into STATUS only in the
  cycle after a decision with ``q_tue``, and ``q_tue`` needs ``p2_fix``: the decision of a
  replay, in its second slot. The mutant's ``tue_row`` is then ``q_tue_row`` as the replay's
  first slot computed it. Both slots hold the replay in p2 (the same ``p2_set``) and the same
  ``m_ue``: each bank loads ``lk_ue`` in B2 of the replay, which reaches the head in the
  replay's first slot, and the top issues nothing in the slot after a replay, so no other
  result lands between. Same ``ue_b``, same row. Not visible. A check of STATUS with another
  request's lookup between X's first lookup and its replay (READ X and READ Y back to back, in
  the errors run) was tried on the mutated RTL and passed there too, for that reason; it was
  not kept.

How this was seen:

* Port hash: a copy of the bench, not committed, that folds every clk-domain output of the
  slice but ``scan_out`` into a hash at each clk edge, and the AHB outputs at each hclk edge,
  and prints both every 500 cycles. Built on sign-off's mutated netlist of build/so_mut (each mutant selected by
  ``+signoff_mutant``), run with sign-off's seeds (``+verilator+seed+1
  +verilator+rand+reset+1``) over the 12 runs of design.json and the random run at seeds 3 to
  10. No mutant: 20 of 20 pass. Mutant 0, which sign-off catches, changes the hashes in 19 of
  20. 90, 98, 100, 104 and 109 give the unmutated hashes in 20 of 20. 108 changes them in 10 of
  20 (the rekey run and the random run at seeds 1 to 9), and all 20 pass.
* 108 and 109 were also built by hand from a copy of rtl/ with the mutant's change (scratch,
  under the build folder, not committed). 109: the errors run with the STATUS check above
  passes on it, as on the unmutated RTL. 108: the 20 runs pass at the project's simulator seed,
  no RTL assertion fires, and a trace of the responses, misses and write-back beats against the
  unmutated RTL's gives the timings above (the rekey run and the random runs at seeds 1 to 9
  differ, the other ten not).

The control bar holds with no margin on this draw. No test at the ports raises it: only 108
shows at a port, and only in timing that the specification leaves open.

Final database of global route run 16's route, without the ECO stage
====================================================================

The slice's final database built from the route of global route run 16 (runs/llc_slice_route.rst,
last section; ``SLICE_FINAL_FROM=5_2_route``, no ECO, no Vt swap), RTL of 52e84cc, the bank's
views and GDS of its rebuild at 14539a0 (``bank = "build/llc_bank"``). Two runs side by side
(signoff 1.6d), the checks that the function runs of this RTL did not already judge:

``signoff run signoff/llc_slice.toml --only placement,macros,grid,parasitics,corners,slack,clocks,electrical,ir,power,structure,size,equiv,levels,goals,sdc,constrained,exceptions -j 4 --out build/signoff/slice_final``::

    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  grid         7 of 7 items passed, 177 s
    PASS  macros       7 of 7 items passed, 368 s
    PASS  power        4 of 4 items passed, 380 s
    PASS  parasitics   3 of 3 items passed, 527 s
    OPEN  electrical   6 of 13 items passed, 527 s
    OPEN  slack        28 of 36 items passed, 529 s
    PASS  corners      11 of 11 items passed, 529 s
    PASS  ir           2 of 2 items passed, 824 s
    PASS  exceptions   3 of 3 items passed, 1823 s
    PASS  constrained  19 of 19 items passed, 1823 s
    OPEN  clocks       11 of 16 items passed, 1823 s
    PASS  sdc          21 of 21 items passed, 1824 s
    OPEN  levels       0 of 1 items passed, 0 s
    ERROR goals        0 of 6 items passed, 0 s
    SIGNOFF FAIL llc_slice (not signed off): 13 passed; failed: goals; open: slack, clocks, electrical, levels; ...

- slack: setup func SS -124.1 ps (``mem_fill_last`` into ``u_memport.f_state[6]_reg``; 2,912 of
  42,820 endpoints, -93.05 ns in all), TT -17.1 ps (9), FF met; hold SS -67.0 ps
  (``mem_fill_data[140]`` into ``u_memport.f_data[140]_reg``, 497 endpoints), TT -49.5 ps (499),
  FF -45.4 ps (``mem_fill_data[91]`` into ``u_memport.f_data[1115]_reg``, 972); shift the same
  in hold.
- electrical: slew over 320 ps on 238 pins at SS (111 at TT, 95 at FF), worst 641.7 ps at
  ``_088508_/A1`` and ``place28466/A``, the 38 loads of ``net28467`` behind the placement buffer
  ``place28468``; one port without a buffer (``scan_out[55]``).
- clocks: port registers outside the window of the mean (47.05 ps): SS 89.5 ps
  (``u_decide.m_ent1[286]_reg`` at 812.4 ps, mean 722.9 ps; 41 of 6,903), TT 77.3 ps (7), FF
  68.9 ps (5); clock slew at TT 101.6 ps at ``u_return.row_data[481]_reg/CLK`` (limit 60 ps, 9
  of 19,666 pins).
- ir: VDD 0.57% (3.57 mV), VSS 0.47% (2.95 mV) at the worst node. This pass does not stand for
  the hand-off: the power check gives each of the eight llc_bank instances 0 W (its
  power/instances.tsv), since the bank's Liberty views carry no power and the configuration sets
  no ``power.macro_mw`` for it (sign-off's note: "the power of llc_bank is only what Liberty and
  power.macro_mw state"). The run of bcc95c1 had each bank drawing about 37 mA and read 1.80%
  and 1.88% at the bank pins. ``scripts/ir_combined.py --top build/signoff/slice_final --bank
  build/signoff/bank_ir`` (the bank's ir check run alone at the same time) gives 0.82% and 0.65%,
  with the slice's part at the bank pins 0.10 mV: the same omission.
- levels: "llc_bank: no run of its own has judged this GDS": the bank's rebuild at 14539a0 has not
  had a whole sign-off run of its own (its run 8 GDS did, on the machine before).
- goals: errors only, since this run left out the bench, whose figures the goals read; the goals
  passed with the bench in the function runs of this RTL (above).
- power: 20.9 mW at SS on the workload, banks at 0 W as above.

``signoff run signoff/llc_slice.toml --only rebuilt,routing,lvs,drc -j 3 --out build/signoff/slice_final2``:
rebuilt passed (4 of 4: the committed views/llc_slice.lef and views/llc_slice_*.lib equal the
ones just built from this database), lvs passed (7 of 7, 745 s; the GDS's metal and vias traced
to the cells' pins, as the kit has no LVS deck).

- routing: OPEN, 5 of 8 items passed (3,582 s): the three failing items are the router's 82
  markers and no others: M5 'rect only' 72, M6 'rect only' 9 and one M7 metal spacing, all on
  the clock trunk's nets (``clk_trunk_root_net`` at (307.9, 443.8) um and the like, the via
  stacks below the trunk's M7 wires at x 307.9 um); opens and shorts passed.
- drc: had not ended when the session stopped (the deck over the whole die took 3,340 s in the
  run of bcc95c1); no result.

Final database of run 18 (RTL 4d49aaf), without the ECO stage
=============================================================

Sign-off of run 18's final database (runs/llc_slice_route.rst, "Route of global route run 18, second try") at commit 54f4b45,
in the same session as the bank's sign-off of its rebuild (runs/llc_bank_signoff.rst: SIGNOFF
PASS, which the levels check reads), with the hand-off views of this database committed
(views/, 2e65186). Three runs side by side from 22:54 UTC (signoff 1.6d), so that every check
would run once: (a) ``--only function,logic,timing,project,placement,macros,grid,antenna,power,ir
-j 7`` (build/signoff/llc_slice), (b) ``--only routing,lvs -j 4``
(build/signoff/llc_slice_rl), (c) ``--only drc -j 3`` (build/signoff/llc_slice_drc). Run (a)::

    SIGNOFF FAIL llc_slice (not signed off): 22 passed; failed: levels; open: slack, clocks, electrical, goals, record; not applicable: frozen, antenna, faults; not run: routing, drc, lvs

Each check's first line, run (a)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  crossings    10 of 10 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  grid         7 of 7 items passed, 315 s
    PASS  parasitics   3 of 3 items passed, 704 s
    OPEN  electrical   6 of 13 items passed, 704 s
    PASS  corners      11 of 11 items passed, 707 s
    OPEN  slack        27 of 36 items passed, 708 s
    PASS  macros       7 of 7 items passed, 802 s
    PASS  power        4 of 4 items passed, 803 s
    PASS  gatesim      24 of 24 items passed, 939 s
    PASS  rtl          6 of 6 items passed, 1041 s
    PASS  ir           2 of 2 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 1476 s
    PASS  exceptions   3 of 3 items passed, 2150 s
    PASS  constrained  19 of 19 items passed, 2150 s
    OPEN  clocks       12 of 16 items passed, 2150 s
    PASS  sdc          21 of 21 items passed, 2152 s
    FAIL  levels       1 of 2 items passed, 0 s
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s

Run (a) took 2,152 s, run (b) 2,330 s. Run (c), drc, did not finish: at three windows at a time
it had reached window 196 of the deck's windows after 66 minutes (run 16's drc had run on 682
windows in 3,340 s in a run of its own), and it was stopped with the session, so drc has no verdict on
run 18's GDS; it stands in ``signoff/pending`` (slice_drc).

Run (b)::

    PASS  lvs          7 of 7 items passed, 610 s
    OPEN  routing      5 of 7 items passed, 2330 s

levels failed only on its pending row: the bank's own run now passes on this GDS and RTL, so
nothing fails under the row, which is removed; with that, levels passes. What is open, each in
``signoff/pending`` with its figure:

- slack: setup func SS -121.8 ps at ``mem_fill_data[142]`` into ``u_memport.f_data[1422]``
  (3,269 of 43,132 endpoints, TNS -94.5 ns); output setup SS -0.3 ps (``mem_wb_data[237]``);
  TT -6.8 ps (one endpoint); hold SS -41.4 ps (``mem_fill_data[245]`` into
  ``u_memport.f_data[2037]``, 152), TT -35.4 ps (194), FF -32.3 ps (469), the same in shift.
  Run 16: setup SS -124.1 ps (2,912), hold SS -67.0 ps, FF -45.4 ps (972).
- electrical: 160 pins over the slew limit at SS, 54 at TT, 53 at FF (run 16: 238, 111, 95),
  worst 505.5 ps at ``place34758/A``; ``scan_in[55]`` meets logic with no buffer.
- clocks: port registers outside the window of the mean at SS, 66.2 ps against 47.05 ps
  (``u_egress.o_data[131]`` at 781.7 ps, mean 715.4 ps; 427 of 6,909), TT 49.2 ps (10); clock
  slew at TT 133.7 ps on 9 pins (limit 60).
- routing: the router's 81 'rect only' markers (66 on M5, 15 on M6), all on the clock trunk;
  opens and shorts pass.
- goals: ``bench_hit_latency_rekey`` 21 cycles against 17.
- record: runs/signoff.csv gets the slice's row from the first run that passes.

Against run 16's database: levels now passes (the bank's own run on this GDS); crossings
passes 10 of 10, the AHB hold register's entry (``u_ahb.u_port.busy_reg``) among them, checked
on a netlist for the first time; lvs passes. ir passes as before and now counts each bank instance at the 46.92 mW of the bank's own run:
VDD 2.00%, VSS 2.08% across the slice (397 mW in all); with the bank's own drop
(``scripts/ir_combined.py --top build/signoff/llc_slice --bank build/signoff/llc_bank``): VDD
12.58 mV at ``u_bank3`` plus 5.09 mV inside it, 2.81%; VSS 13.08 mV at ``u_bank0`` plus 4.01 mV,
2.71% (limit 3%). power 396.73 mW with the banks; mutants 26 of 30 and 14 of 20, the survivors
of the CI run (``signoff/pending``, slice_mutants). Figures of run (a): ``synth_cells=69739
cell_area_um2=15363 setup_slack_ns=-0.12182 hold_slack_ns=-0.041439 timed_endpoints=87554
exceptions=23 power_mw=396.73``.


drc of run 18's GDS, in a run of its own
----------------------------------------

``signoff run signoff/llc_slice.toml --only drc -j 14 --out build/signoff/llc_slice_drc`` at
commit 767cccb (the same GDS; only records had changed), 00:55 to 01:36 UTC, beside a
one-thread OpenROAD session and, from 01:12, the ECO's repair session (runs/llc_slice_route.rst)::

    FAIL  drc          3 of 8 items passed, 2439 s
        fail rule/M5.AUX.3: 36 of 'M5 may not bend' at (311.95, 278.25) in llc_slice, (311.98, 278.25) in llc_slice, (312.82, 280.88) in llc_slice and 33 more; stock blocks have none
        fail rule/M5.W.3: 12 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (311.96, 278.20) in llc_slice, (308.22, 169.96) in llc_slice, (308.03, 235.96) in llc_slice and 9 more; stock blocks have none
        fail rule/M6.AUX.3: 8 of 'M6 may not bend' at (308.27, 373.82) in llc_slice, (308.27, 373.86) in llc_slice, (308.02, 440.58) in llc_slice and 5 more; stock blocks have none
        fail rule/M6.W.3: 40 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (307.89, 321.94) in llc_slice, (308.59, 307.41) in llc_slice, (308.02, 307.41) in llc_slice and 37 more; stock blocks have none
        fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (311.12, 278.26) in llc_slice, (311.12, 277.81) in llc_slice, (308.24, 310.32) in llc_slice and 3 more; stock blocks have none
        note: the deck ran on 682 of the die's 3410 windows; --seed draws others
        note: 1055444 markers lie in 18 rules that stock blocks break too, and are not judged

All 102 markers of the five rules (drc/violations.txt of the run) lie at x 307.7 to 312.8 um,
between y 169 and 542 um: the clock trunk's column, where the trunk's rule (twice the width and
spacing on M5 to M7) draws the only double-width wires of the top and their via stacks, and
where the router left its 81 'rect only' markers. Run 16's GDS, whose route left 82 such
markers, passed drc on its 682 windows, which did not hold these spots. drc
stands in ``signoff/pending`` (llc_slice:drc), with the trunk's rule as its cause.

drc of the ECO's GDS (not taken)
--------------------------------

``signoff run signoff/llc_slice.toml --only drc -j 8`` in a checkout of 8c59a21 whose build holds
the final database and GDS of the ECO of run 18's route (runs/llc_slice_route.rst, ECO of run
18's route; the trunk's nets at the default width with double spacing), 03:39 to 04:49 UTC, beside
two CI runs and the power estimate::

    FAIL  drc          3 of 4 items passed, 4206 s
        fail pending/*: nothing fails under the pending row llc_slice:drc: remove the row
        note: the deck ran on 682 of the die's 3410 windows; --seed draws others
        note: 1056576 markers lie in 18 rules that stock blocks break too, and are not judged

The same 682 windows as on run 18's GDS: none of the five rules that failed there has a marker,
and nothing else fails; the run fails only on the pending row, which stands for run 18's GDS,
the hand-off. The trunk at the default width with double spacing passes the deck.

Final database of run 19 (RTL 4d49aaf), without the ECO stage
--------------------------------------------------------------

Run 19's final database and GDS (runs/llc_slice_route.rst, run 19) in a checkout of 73520fe,
two runs side by side from 10:57 UTC: ``signoff run signoff/llc_slice.toml --only
routing,antenna,parasitics,corners,slack,clocks,electrical -j 4`` (2,398 s, SIGNOFF PARTIAL)
and ``--only drc -j 10``. The
hand-off views were not built again from this database, so the rebuilt check was not run, nor
the function, logic, power, ir, lvs, levels and goals checks. Excerpt of the first::

    N/A   antenna      the kit has no antenna rules
    OPEN  electrical   6 of 13 items passed, 479 s
        fail slew/func/SS: 101 pins over; worst u_memport.f_id[46]_reg/D 0.6282 ns (at most 0.32)
        fail slew/func/TT: 71 pins over; worst u_memport.f_id[46]_reg/D 0.6241 ns (at most 0.32)
        fail slew/func/FF: 73 pins over; worst u_memport.f_id[46]_reg/D 0.6252 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[55]
    PASS  parasitics   3 of 3 items passed, 482 s
    PASS  corners      11 of 11 items passed, 483 s
    OPEN  slack        28 of 36 items passed, 484 s
        fail setup/func/SS: -0.12764 ns, mem_fill_data[155] to u_memport.f_data[1179]_reg/D; 3247 of 43132 endpoints miss, by 95.09 ns in all
        fail hold/func/SS: -0.042253 ns, mem_fill_data[245] to u_memport.f_data[2037]_reg/D; 218 of 42997 endpoints miss, by 3.216 ns in all
        fail setup/func/TT: -0.043173 ns, mem_fill_id[10] to u_memport.f_id[10]_reg/D; 4 of 43132 endpoints miss, by 0.1675 ns in all
        fail hold/func/TT: -0.037223 ns, mem_fill_data[245] to u_memport.f_data[2037]_reg/D; 246 of 42997 endpoints miss
        fail hold/func/FF: -0.033549 ns, mem_fill_data[245] to u_memport.f_data[2037]_reg/D; 342 of 42997 endpoints miss
        (shift: the same hold figures)
    OPEN  clocks       13 of 16 items passed, 2008 s
        fail port_skew/func/SS/clk: 0.049715 ns (at most 0.04705), u_memport.f_data[2001]_reg/CLK at 0.6646, mean 0.7143; 85 of 6909 port registers over
        fail slew/func/TT: 115.63 ps (at most 60), u_memport.wq_data[2][37]_reg/CLK; 9 of 19759 pins over
        fail slew/shift/TT: 115.63 ps (at most 60), u_memport.wq_data[2][37]_reg/CLK; 9 of 19759 pins over
    OPEN  routing      5 of 7 items passed, 2398 s
        fail rules/Lef58EolKeepOut/M2: 3 ...: inst:u_memport.rd[0]_reg and net33176 at 299.269 248.004 um, ...
        fail rules/Metal_Spacing/M3: 3 ...: VSS and _050682_ at 324.784 379.063 um, VSS and scan_en_leaf_637_net at 303.129 302.916 um, ...
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

(the shift mode's slew items equal func's). Against run 18's final database: setup SS -127.6
ps against -121.8 ps (3,247 endpoints against 3,269), hold SS -42.3 ps against -41.4 ps, FF
-33.5 against -32.3 ps, setup TT -43.2 ps against -6.8 ps (now ``mem_fill_id[10]`` into the
four entries' ``f_id``); slew over the limit on 101 pins at SS against 160, the worst now
628.2 ps at ``u_memport.f_id[46]_reg/D`` (505.5 ps at ``place34758/A`` before). The memory fill
ports' window stands as it was; the global route's slew margins took 59 pins off, and the
fill ID's port nets, each loading one register in four entries, are the worst left. The port
registers' clocks: 49.7 ps off the mean at SS against 47.05 ps, 85 of 6,909 registers over (run
18: 66.2 ps, 427; TT passes now, 10 over before), the earliest a fill register
(``u_memport.f_data[2001]`` at 664.6 ps against the mean of 714.3 ps). Clock slew at TT
115.6 ps on 9 pins (run 18: 133.7 ps). Routing: the router's 6 markers, and nothing else; none
on the trunk (run 18: 81 on it).

The drc run (2,968 s)::

    FAIL  drc          3 of 4 items passed, 2968 s
        fail pending/*: nothing fails under the pending row llc_slice:drc: remove the row
        note: the deck ran on 682 of the die's 3410 windows; --seed draws others
        note: 1055956 markers lie in 18 rules that stock blocks break too, and are not judged

Run 19's GDS passes the deck on the same 682 windows: none of the five rules that failed on run
18's trunk has a marker, and nothing else fails. The run fails only on the pending row, which
named run 18's GDS; the row is removed.
