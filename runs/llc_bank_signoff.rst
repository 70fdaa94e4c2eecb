==========================
llc_bank: sign-off run 4
==========================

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
