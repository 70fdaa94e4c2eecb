==========================
llc_bank: sign-off run 8
==========================

``signoff run signoff/llc_bank.toml -j 4 --record`` (signoff 1.6d) on the bank of run 8
(runs/llc_bank_route.rst): the supply straps one to a gcell column, thirty rip-up rounds in the
final global route, the scan chains ordered ahead of setup repair. Verdict::

    SIGNOFF PASS llc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

- slack: 36 of 36 items; setup +5.2 ps at SS (``setup_slack_ns=0.005241``), hold +9.8 ps
  (``hold_slack_ns=0.0098``), both modes, every corner.
- ir: VDD 0.753% (4.74 mV at an input buffer at (0.78, 12.69) um, by the west pins), VSS 0.641%;
  run 7: 0.60% and 0.64%. The VDD straps lie 1.9 um further east over each SRAM than in run 7.
- mutants: 96.7% and 85% with the bank's own bench; 83.3% and 65% by the design's bench alone,
  which binds at a release (then the slice bench; the bank's own bench since, below).
- record: the run's 26 figures are in runs/signoff.csv (cell area 2,508.6 um2, wire length
  402,496 um, power 43.0 mW).
- Run time 2,051 s with -j 4, beside the slice's placement on 8 threads.

The bank's own bench, on run 8's layout
=======================================

designs/llc_bank.json now names the bank's own bench (tb/bank/llc_bank_tb.sv) in place of the
slice bench: the bank driven on its own ports, every output checked every cycle against the
bench's row model, which decodes what the rows hold through secded_pkg. Runs, twelve at most:
``test=directed``, ``test=gate`` (ghost commands with the root gate shut, test_mode opening it),
``test=workload`` (the power run, below) and ``test=random`` with seeds 1 to 9, each with one
stuck macro bit in row 255 (+stuck_inst, +stuck_row, +stuck_bit, +stuck_val of the SRAM model;
the bench applies the same bit to every read of that row in its model): u_data_w0 bit 46, 114
and 77 stuck at 0, u_data_w1 bit 107 and 63 at 0, u_tag bit 5 at 1, and bits 18, 82 and 12 at
0. Row 255 is one of the random program's six sets in every seed. The scan run (scan_en raised
in functional operation: the root gate opens, no macro is written) is the one
``[[extra_bench]]``: in the netlists scan_en shifts every flop, and gate simulation failed it
on the final netlist (lk_valid out of turn in cycle 291, from all four starts; build/so_bank_gs,
``--only design,bench,gatesim``), while the other runs passed on both netlists.

The workload run is the bank's share of the slice bench's ``test=workload``: 1,200 cycles idle
with cmd_en low and the ports still, then one lookup a slot, as every request looks its set up
in all eight banks. One slot in eight is an operation of the random program on this bank; the
other seven miss here (60% READ or FLUSH lookups that read nothing, 40% WRITEBACK or FILL
lookups that read the C row into the slot's image). 2,227 lookups, 97 hits, 210 return beats.

``signoff run signoff/llc_bank.toml --only bench,coverage,mutants --out build/so_bank -j 4``
(signoff 1.6d, RTL of 3913f09)::

    PASS  bench        15 of 15 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 104 s     lines 100.0%, branches 100.0% by the design's bench alone
    PASS  mutants      2 of 2 items passed, 154 s     all 29 of 30, control 17 of 20 with the scan run;
                                                      90.0% (27 of 30) and 85.0% (17 of 20) by the design's bench alone

By the slice bench alone the same draw gave 25 of 30 and 13 of 20 (run 8 above). The first try,
with the bank bench's earlier runs (errors injected only in bits 0 and 1 of a codeword), reached
19 of 30: ten SEC-DED mutants in the data and tag decoders (numbers 4, 8, 9, 12, 15, 17, 19, 21,
23, 30) need a corrected bit at their own position, which the stuck-bit runs now give. Which run
caught each mutant: build/so_bank/mutants/mutants.csv.

``signoff run signoff/llc_bank.toml --only bench,power,ir --record --out build/so_bank_rec -j 4``:
bench, power and ir pass; power 46.92 mW at SS on the workload run (43.01 mW from bank 0 in the
slice bench's workload), written to runs/signoff.csv.

``signoff run signoff/llc_bank.toml --release -j 4 --out build/so_bank_rel`` (release mode
takes no ``--only``; 1,735 s on four cores)::

    SIGNOFF FAIL llc_bank (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every function check passes at the release bars: design, bench (12 runs), coverage (100% lines
and branches), mutants (27 of 30 and 17 of 20 by the design's bench), gatesim (24 of 24: twelve
runs on the synthesised and the final netlist, from three random starts and all ones); so do the
layout, timing and deck checks (setup +5.2 ps, hold +9.8 ps, as in run 8) and goals (die 31,593
um2). record fails: runs/signoff.csv still holds 13 bench figures of the slice bench under
llc_bank (bench_hit_latency and the rest), which the bank's bench does not print; a run with
``--only bench --record`` writes nothing, since the bench gives no figure, so only a whole
``--record`` run renews them. ``signoff run signoff/llc_bank.toml --record -j 4 --out
build/so_bank_rec3`` then gave SIGNOFF PASS (27 passed) and wrote the 13 figures that the run
measures, without the slice bench's rows.

The release run was then repeated on commit 46f5954 (the bank's RTL, flow and run-8 databases
unchanged), after ``make handoff-bank`` had rebuilt the hand-off views from the run-8 database
(``HANDOFF_BANK_DB`` pointed at its files, so no flow stage ran). The views' Liberty equals the
committed views/ line for line below their generator line. ``signoff run signoff/llc_bank.toml
--release -j 4 --out build/so_bank_rel2`` (four cores, 1,671 s to the last check)::

    SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna, levels, faults

rebuilt passes 4 of 4, and mutants passes at the release bars with survivors 5 and 6 as noted
below. Setup +5.2 ps and hold +9.8 ps, as in run 8.

The bank was then built again from committed files on a new machine of the same kind (AMD EPYC,
15 cores, 48 GB), commit 6b148d6 (the bank's files unchanged since): ``make bank-abstract`` (8 threads; 4,126 s over all stages:
detailed route 1,773 s and 12.1 GB, ECO 1,612 s and 13.1 GB, tree 111 s), then ``make
handoff-bank build/handoff/views/llc_bank.lef``. Global route gave -2.9 ps on one endpoint, the
router and the ECO's route left no violation, and the LEF and the Liberty of every corner equal
the committed views/ below their generator line; the insertion files give 442.7, 312.5 and
238.8 ps, as run 8. ``signoff run signoff/llc_bank.toml -j 4 --out build/so_bank``::

    SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna, levels, faults

Setup +5.2 ps and hold +9.8 ps (``setup_slack_ns=0.005241``, ``hold_slack_ns=0.0098``), 14,021
timed endpoints, as in run 8. A first run before the hand-off views were built failed rebuilt
alone ("there is no file build/handoff/views/llc_bank.lef"); the rest passed.

Built once more on another new machine of the same kind, commit 14539a0 (the bank's files
unchanged since): ``make bank-abstract`` (8 threads, beside the slice's synthesis and placement;
detailed route 2,505 s, ECO 1,908 s, tree 117 s). Global route gave -2.9 ps on one endpoint, the
router and the ECO's route left no violation, the LEF and the Liberty of every corner equal the
committed views/ below their generator line, and the insertion files give 442.7, 312.5 and
238.8 ps. Sign-off was not run on this build.

And once more at commit 0975c57 (the bank's files unchanged; the synthesis scripts' comments
changed after this build), ``make bank-final bank-abstract`` on an empty build folder, 8 threads,
beside bench runs and the slice's synthesis: the same figures (global route -2.9 ps on one
endpoint, no router or ECO violation, LEF and Liberty equal to views/ below their generator
line, insertion 442.7 / 312.5 / 238.8 ps). Sign-off was not run on this build then.

Sign-off of that build, at commit 43a2eeb (scripts and RTL of the current slice): the hand-off's
bank views written from its final database (``make build/handoff/views/llc_bank.lef`` and the
three Liberty views, ``HANDOFF_BANK_DB`` pointed at that build's final files, 3 threads; 6 to 17 s
each), then ``signoff run signoff/llc_bank.toml -j 5`` beside the slice's global-route repair
on 8 threads. Verdict::

    SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna, levels, faults

rebuilt 4 of 4 (the committed views equal the hand-off's), slack 36 of 36, electrical 13 of 13,
drc 3 of 3 (68 of 338 windows), mutants 90.0% and 85.0% by the design's own bench alone;
figures ``setup_slack_ns=0.005241 hold_slack_ns=0.0098 power_mw=46.921 synth_cells=11782``, the
same slack as run 8. 736 s for the whole run. The slice's levels check reads this run.

Survivors, each read against the RTL. Caught by nothing at a release:

- 14 (all; bank_fvb.sv:74, ``in_avail`` without the entry that the outgoing line takes at the
  same edge): the term acts only when ``out_take`` (end of B4) and ``in_take`` (end of B7) fall
  on one edge. With one operation a slot of two cycles every B0 has the same parity, so the two
  edges always have opposite parity; a replay moves its operation by two cycles and keeps it
  (doc/plan.rst, Pipeline of one operation, FVB). No port sequence within the slot protocol
  shows it.
- 92 (control; bank_fvb.sv:88, every outgoing line written into entry 0): it differs only if
  entry 0 is held and not released at an outgoing take. An outgoing line holds its entry from
  the end of B4 to the end of B6, which is the next slot's take; an incoming beat 0 holds one
  from the end of B7 to the end of B8, again a take edge. Entry 0 is free or released at every
  outgoing take, so ``out_pick`` is 0 each time and the mutant writes the entry that the RTL
  picks.
- 107 (control; bank_fvb.sv:74, ``in_avail[0]`` blind to entry 0's busy bit): the incoming beat
  0 of slot s then takes entry 0 while the outgoing line of slot s+1 holds it (taken one edge
  earlier). It overwrites that entry's beat 0 at the end of slot s+1's B5, the edge at which the
  return register loads the old beat 0; beat 1 sits in ``beat1_data``, which incoming lines never
  write; both uses free entry 0 at the next edge, and the D write reads the incoming beat from
  entry 0. No output changes.
- 91 (control; bank_line.sv:101, ``image_b4`` without its reset): ``image_b4`` then follows
  ``rd_image`` through a reset, and ``rd_image`` is ``lk_valid & res_rdc`` with ``lk_valid`` held
  low by the reset; so the only difference is one C image load when a reset meets the B3 of a
  lookup with ``cmd_lk_rdc``. Images have no reset and are written before anything reads them
  (doc/plan.rst, DFT): a C write after a reset takes an image that a lookup loaded after it. The
  bench's model keeps every image unknown across a reset and plans no write from one.
- 5 (all; sram_256x128.sv:14, a data macro's enable not held off by scan_en) and 6 (all;
  llc_bank.sv:125, scan_en cut from the root gate's test enable): both show only with scan_en
  high in functional operation, which the scan run drives on the RTL and catches; in the netlists
  scan_en shifts every flop, so no run that gate simulation takes can raise it.

Proved equivalent by sign-off: 24 (``init_done`` held through the initialisation) and 103
(``result`` stuck at 1 as the enable of ``res_rdhit``).

Mutant 13 (``poison_beat0`` stuck at 0) shows only on a line poisoned on beat 0 alone: the
directed run has one, and the random program poisons beat 0, beat 1 or both. The interface asks
the top for the same ``wd_poison`` on both beats; the RTL poisons the line for either beat, and
the model follows it. Without such lines the design's bench would catch 26 of 30, the bar.

Run 7
=====

``signoff run signoff/llc_bank.toml -j 4 --record`` (signoff 1.6d) on the bank of run 7
(runs/llc_bank_route.rst): run 6's flow rebuilt from synthesis, with the Vt swap after the ECO.
Verdict::

    SIGNOFF PASS llc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

- slack: 36 of 36 items; setup +3.6 ps at SS (the figure ``setup_slack_ns=0.003551``), hold
  +7.4 ps (``hold_slack_ns=0.00738``), both modes, every corner.
- routing, drc and lvs pass on the database whose swaps were put on in a session of their own.
  The run before, on the database saved by the extracting session, failed all three (the
  extraction had re-encoded the wires; runs/llc_bank_route.rst, run 7).
- mutants: 80% and 65% by the design's bench alone, the bars met with the bank's own bench
  (survivors 14, 91, 92 and 107, as in run 6).
- record: the run's 26 figures are in runs/signoff.csv.
- Notes the run gives, among others: paths that touch ``fakeram_256x128`` are estimates, since
  its timing view is typical only; equivalence is not a full proof for 446 of 9,676 compare
  points, which rest on 20,000 random cycles; ASAP7 has no LVS deck, so the GDS's metal and vias
  were traced to the cells' pins without device extraction; one set of RC rules serves both
  corners.

Run 6
=====

``signoff run signoff/llc_bank.toml -j 4`` (signoff 1.6d) on the bank of run 6
(runs/llc_bank_route.rst), rebuilt from synthesis with the FVB read-select registers on a branch
of their own. Verdict::

    SIGNOFF OPEN llc_bank (not signed off): 26 passed; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

- slack: setup func SS -19.9 ps, 9 of 6,666 endpoints, TNS -72.3 ps: ``d_wdata[407]_reg`` into
  ``u_check.u_ram/wd_in[55]`` (launch clock 517.1 ps, the SRAM's 407.8 ps); then
  ``u_line.u_fvb.read_beat1[3]_reg`` into ``rt_data[94]_reg`` at -18.2 ps. Hold at every corner
  and mode passes (FF func +7.4 ps the worst).
- electrical passes, 13 of 13; clocks passes, with the 16 listed read-select registers not held to
  the mean arrival.
- record: written from the first run that passes.

Run 5
=====

``signoff run signoff/llc_bank.toml -j 4`` (signoff 1.6d), every check, both modes, on the bank of
run 5 (runs/llc_bank_route.rst: run 4 through the ECO stage, commit 54d2b1e), RTL unchanged since
3913f09 and frozen. Verdict::

    SIGNOFF FAIL llc_bank (not signed off): 25 passed; failed: electrical; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The one failure is the pending row ``llc_bank:electrical`` of run 4, under which nothing fails
any more (every slew, capacitance and fanout item passes); the row is gone, which leaves slack and
record open. Each check's first line (full report: build/signoff/llc_bank/report.json)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 16 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  design       14 of 14 items passed, 23 s
    PASS  equiv        6 of 6 items passed, 34 s
    PASS  lvs          7 of 7 items passed, 56 s
    PASS  routing      6 of 6 items passed, 107 s
    PASS  crossings    3 of 3 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 223 s
    FAIL  electrical   13 of 14 items passed, 223 s
    OPEN  slack        35 of 36 items passed, 224 s
    PASS  corners      11 of 11 items passed, 225 s
    PASS  macros       7 of 7 items passed, 369 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  bench        15 of 15 items passed, 404 s
    PASS  rtl          7 of 7 items passed, 446 s
    PASS  clocks       10 of 10 items passed, 467 s
    PASS  exceptions   3 of 3 items passed, 467 s
    PASS  constrained  19 of 19 items passed, 467 s
    PASS  sdc          20 of 20 items passed, 467 s
    PASS  power        3 of 3 items passed, 524 s
    PASS  ir           2 of 2 items passed, 594 s
    PASS  gatesim      24 of 24 items passed, 678 s
    PASS  drc          3 of 3 items passed, 904 s
    PASS  mutants      2 of 2 items passed, 977 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s

- slack: setup func SS -51.4 ps, 64 of 6,666 endpoints, TNS -1.19 ns; the five paths in the
  report (build/signoff/llc_bank/timing/func/SS/setup.rpt) all start at
  ``u_line.u_fvb.read_beat1[3]_reg`` and end at ``rt_data`` registers, through the SEC-DED
  correction. Hold at every corner and mode passes (8.6 ps the worst), and so does output setup.
- electrical passes (run 4 had one pin at 333 ps): the ECO's repair_design buffered the 14 nets
  that it found over the slew margin on extracted parasitics.
- record: written from the first run that passes.

Run 4
=====

``signoff run signoff/llc_bank.toml`` (signoff 1.6d), every check, both modes, on the bank of
run 4 (runs/llc_bank_route.rst): the flow of commit 33919cf, the bank's RTL unchanged since
3913f09 and frozen. Verdict::

    SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Each check's first line (the full report is build/signoff/llc_bank/report.json)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  macros       7 of 7 items passed, 26 s
    PASS  crossings    3 of 3 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 45 s
    PASS  design       14 of 14 items passed, 46 s
    OPEN  electrical   11 of 13 items passed, 51 s
    PASS  parasitics   3 of 3 items passed, 52 s
    PASS  corners      11 of 11 items passed, 52 s
    OPEN  slack        32 of 36 items passed, 52 s
    PASS  bench        15 of 15 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 89 s
    PASS  routing      6 of 6 items passed, 143 s
    PASS  clocks       10 of 10 items passed, 160 s
    PASS  constrained  19 of 19 items passed, 160 s
    PASS  exceptions   3 of 3 items passed, 160 s
    PASS  sdc          20 of 20 items passed, 160 s
    PASS  rtl          7 of 7 items passed, 161 s
    PASS  gatesim      24 of 24 items passed, 261 s
    PASS  power        3 of 3 items passed, 271 s
    PASS  ir           2 of 2 items passed, 317 s
    PASS  drc          3 of 3 items passed, 318 s
    PASS  mutants      2 of 2 items passed, 336 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s

Every open check stands in ``signoff/pending`` with its figure:

- slack: setup at SS -67.9 ps on 104 endpoints (``u_line.u_fvb.read_beat1[2]`` into the
  ``rt_data`` registers), output setup -27.3 ps on 2 (``rt_data[187]``), hold at FF -9.3 ps on
  9 scan-shift endpoints inside the FVB;
- electrical: one pin at 333 ps of slew at SS (limit 320);
- record: runs/signoff.csv gets its row from the first run that passes.

Since run 2 (21 passed; routing, drc, lvs, slack, clocks, electrical and record open): the
router leaves no violation (470 before), so routing, drc and lvs pass; the clock slew at TT
passes. The bank's own static drop is 0.62% on VDD (3.93 mV) and 0.65% on VSS (4.09 mV).

The run was repeated on commit 40689a2, whose RTL differs in two of the top's assertions (the
bank's file list holds every RTL file, so the top's levels check read the earlier report as out
of date): the same verdict, SIGNOFF OPEN with 25 checks passing.
