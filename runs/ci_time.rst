=========
CI time
=========

Both runs on a clean clone with an empty build/ and an empty HOME, as CI runs it, pinned to four
of the machine's 15 cores (taskset), which six other jobs shared. The load average is the
machine's, not the job's; the two runs saw different loads, so the gain below is an estimate.
CI itself is not pinned: ``CI_JOBS`` defaults to the cores the job may use.

Before: commit 88e4eda, the parts one after another
===================================================

Each sub-target of ``make ci`` timed on its own, in the order CI runs them (09:46 to 10:45 UTC).
Load 5.5 at the start, 18 to 35 from the slice bench onwards, 8 at the end. From the slice
bench to the slice's sign-off, other work of about two cores shared the four cores (a bench
build, gate simulation, sign-off's bank mutants), so those figures are high.

=============================  ========  ==================================================
Sub-target                     Time (s)  What takes it
=============================  ========  ==================================================
tests/ahb/run.sh               29.8      Verilator build
tests/bank/run.sh              35.9      two Verilator builds (FVB_DEPTH 2 and 3)
tests/bank_bench/run.sh        19.9      Verilator build
tests/fourstate/run.sh         35.8      Yosys elaboration, Icarus
tests/ir_combined/run.sh       0.9
tests/run_bench.sh             214.3     slice bench build 204 s (C++ compile), 12 runs 8.6 s CPU
tests/run_bench_fvb3.sh        283.0     slice bench build at FVB_DEPTH 3, 272 s
tests/run_check_floorplan.sh   1.4
tests/run_cipher.sh            46.6      Verilator build
tests/top_smoke/run.sh         136.5     Verilator build of the slice, 136 s
ci-signoff, llc_bank           953.1     the slice bench as the bank's bench: its build 781 s, mutants
ci-signoff, llc_slice          1030.8    bench 171 s, coverage 19 s, mutants 834 s
bank through placement         208.3     synth 67, floorplan 15, pdn 10, scan 10, global place 73, stitch 12, place 19
bank-gate, bank-gate-bad       24.3
bank-check                     4.0
bank-scan                      95.8
bank-early                     52.4
bank-abstract-early            43.9      four sessions of 9 to 12 s, one after another
slice-early-synth              278.0     slice synthesis 188.5 s, then early sign-off
Total                          3495      58.3 minutes
=============================  ========  ==================================================

Causes: the parts ran one after another although they share no output; the bank's sign-off
built and ran the slice bench (twelve runs of the whole slice for each bank mutant); the slice
bench at FVB_DEPTH 2 was built twice, by tests/run_bench.sh and by the slice's sign-off bench
check, which runs the same runs under the same pass rule.

After: commit 1a5e107, the parts side by side
=============================================

``git clone`` of the branch into /tmp/ci_mut, then ``env -i PATH=... FLOW_HOME=... PDK_ROOT=...
PYTHON_EXE=... HOME=/tmp/ci_home_mut CI=true bash .ci/run`` under ``taskset -c 11-14``, 11:00:22
to 11:25:50 UTC: **1,528 s (25.5 minutes), every part passed**. Load 4.1 to 13.4 over the run
(mean 8.0, sampled each minute). Changes: the parts run with ``make -k -j CI_JOBS`` (four here)
and sign-off with ``-j CI_JOBS``; the bank's sign-off takes the bank's own bench; CI leaves
tests/run_bench.sh to the slice's sign-off bench check (``make test`` still runs it).

===========================  ===========  ===================================================
Part                         Ended at (s)  Inside
===========================  ===========  ===================================================
ci-signoff-bank              366          bench 241 s (build beside the others), mutants 121 s
test-ci                      1,045        ahb 169, bank 188, bank_bench 58, fourstate 45, ir 1,
                                          fvb3 363, floorplan 2, cipher 66, top_smoke 153 s
ci-flow                      1,264        synth 117, floorplan 42, pdn 16, scan 20, global place
                                          102, stitch 12, place 32 s; early abstract 16 to 20 s
                                          each, side by side; slice synthesis 293 s; early
                                          sign-off of the slice 144 s
ci-signoff-slice             1,528        bench 361 s, coverage 28 s, mutants 1,136 s
===========================  ===========  ===================================================

The bank's placement is the same: 3_3_place.odb of both runs is byte for byte equal, and so are
1_synth.v and scan_chains.txt. The flow's thread counts are unchanged (8 for OpenROAD).

The slice's sign-off is now the longest part: its mutant check (50 mutants, twelve runs of the
whole slice each) took 1,136 s of the 1,528 s while the other parts shared the four cores; the
CPU use of each part was not recorded. On four cores: 25.5 minutes against 58.3 before, at a
lower load. On a runner with more cores the parts compete less, and the slice's sign-off alone
(17.2 minutes at four cores in the run before, with other work beside it) bounds the run. The
time on the runner that took 24 to 31 minutes was not measured here, so "about 20 minutes"
there is not shown.

Commit fa84c79, beside the slice's tree stage
=============================================

``.ci/run`` on a clean clone of commit fa84c79, ``CI_JOBS=6``, with an empty HOME, while the
slice's tree stage ran on 8 threads beside it: 710 s, and **ci-signoff-slice failed**: mutants 25
of 30 (83.3%, bar 85%). Mutant 24 (the return network's merge gate enable stuck at 1) stayed
undecided within the proof's time and counted as a survivor; every other part passed
(ci-signoff-bank ended at 112 s, test-ci at 322 s, ci-flow at 544 s).

The mutants check alone on the same clone, ``signoff run signoff/llc_slice.toml --only mutants -j 4``,
with only the tree stage's single-threaded setup repair beside it: PASS, 792 s; 24 and 15 proved
equivalent, 26 of 30 and 14 of 20. The bar of the all-modules set thus still rests on that proof
deciding within about a minute, which a loaded machine does not give; no test at the ports shows
mutants 1, 9, 14, 23 or 24 (runs/llc_slice_signoff.rst, "Mutants on the revised RTL").

``.ci/run`` again on a clean clone of commit c209b3b (records only since fa84c79), ``CI_JOBS=8``,
empty HOME, nothing else running: **551 s, every part passed** (ci-signoff-bank 93 s, test-ci
226 s, ci-flow 400 s, ci-signoff-slice 551 s); mutant 24 proved equivalent within its time.

CI on 9dffe11 failed; the slice's sign-off now runs first and alone
====================================================================

CI's own run on commit 9dffe11 (its runner, ``CI_JOBS`` its core count, the four parts side by
side) failed after 487 s: ci-signoff-slice failed on mutants, every other part passed. Its log
was cut before the mutant lines; the same draw on this machine leaves 26 of 30 only while mutant
24's proof decides, so that is the reading taken here, not a line seen in CI's log.

How a mutant is proved equivalent, read from sign-off's files (``build/signoff/.../mutants/proofs``,
each with its ``.cmd``): a combinational miter (``proofN``, 20 s of CPU under ``prlimit``), then a
sequential one (``spreadN``, property-directed reachability under ``prlimit --cpu=52`` at
patience 4). On this machine, idle, ``signoff run signoff/llc_slice.toml --only mutants -j 8``:
``spread24`` proved in 27.95 s of PDR time (its log), ``spread24_strict`` in 8.84 s; the
combinational miter of 24 alone, rerun by hand from a copy of its inputs, is satisfiable (29.1 s of
CPU, over its 20 s), so the sequential proof decides it. 28 s of 52 leaves less than a factor of
two, which a loaded runner takes.

Changes (commit be8d40b): ``make ci`` runs ci-signoff-slice first with nothing beside it and at
most 8 sign-off jobs, then the other three parts side by side; ``patience = 8`` in
signoff/llc_slice.toml (104 s of CPU for the sequential proof; time-outs only, no bar changed).

``.ci/run`` on a clean clone of be8d40b, empty HOME, ``CI_JOBS`` unset (15 here), nothing else
running: **910 s, every part passed**; ci-signoff-slice ended at 533 s (mutants 531 s, 26 of 30
with 24 proved), ci-signoff-bank at 605 s, test-ci at 737 s, ci-flow at 910 s. The run is 359 s
longer than the side-by-side run on c209b3b. The survivors 1, 9, 14 and 23 stand as before; no
test at the ports catches them (runs/llc_slice_signoff.rst, "Mutants on the revised RTL").

``.ci/run`` on a clean clone of fdd7343, empty HOME, ``CI_JOBS=8``, beside sign-off's drc deck
(three KLayout jobs), two Icarus scan-shift runs and a power estimate (about 13 busy cores of
15): **786 s, every part passed**; ci-signoff-slice ended at 494 s (mutants 492 s, 26 of 30 with
24 proved under patience 8), ci-signoff-bank at 560 s, test-ci at 659 s, ci-flow at 786 s.

``.ci/run`` on a clean clone of 87e1137 (the mended RTL of 4d49aaf, its draw of 30 and 20
mutants), empty HOME, ``CI_JOBS=8``, beside a slice layout run (clock-tree stage, 8 threads):
**1,064 s, every part passed**; ci-signoff-slice ended at 592 s (mutants 590 s, 26 of 30 and 14
of 20, both at the limit), ci-signoff-bank at 689 s, ci-flow at 1,020 s, test-ci at 1,064 s
(with ``tests/top_ports`` and the longer latency run). The first CI of the mended RTL (0975c57,
before the REPAIR path's stream test) had failed the slice's mutants at 25 of 30; tests that
see the survivors were added before this run (the review table, DP-3).

``.ci/run`` on a clean clone of 7e911ac (the same RTL; run 18's views, records and the route
stage's round limit), empty HOME, ``CI_JOBS=8``, beside sign-off's drc deck (three KLayout jobs)
and two Icarus scan-shift runs: **848 s, every part passed**; ci-signoff-slice ended at 511 s
(mutants 509 s), ci-signoff-bank at 590 s, ci-flow at 815 s, test-ci at 848 s.

``.ci/run`` on a clean clone of 7a408a5 (the same RTL; the ECO stage in two sessions, the
trunk's rule, records), empty HOME, ``CI_JOBS=8``, beside sign-off's drc deck on the ECO's GDS
(eight KLayout jobs) and the power estimate of run 18's final databases: **1,008 s, every part
passed**; ci-signoff-slice ended at 550 s (mutants 548 s, 26 of 30 and 14 of 20), ci-signoff-bank
at 649 s, ci-flow at 985 s, test-ci at 1,008 s.

``.ci/run`` on a clean clone of 65c258d (the slice's final stage from the detailed route by
default, scripts/fill_clocks.tcl, records), empty HOME, ``CI_JOBS=8``, beside sign-off's drc
deck on the ECO's GDS (eight KLayout jobs): **1,139 s, every part passed**; ci-signoff-slice
ended at 617 s, ci-signoff-bank at 745 s, ci-flow at 1,104 s, test-ci at 1,139 s.
