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
  which binds at a release (signoff/pending, bank_mutants_release).
- record: the run's 26 figures are in runs/signoff.csv (cell area 2,508.6 um2, wire length
  402,496 um, power 43.0 mW).
- Run time 2,051 s with -j 4, beside the slice's placement on 8 threads.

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
