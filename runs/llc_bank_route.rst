==========================================
llc_bank: detailed route and final stage
==========================================

Stages ``5_3_route`` and ``6_final`` (``flow/llc_bank/route.tcl``, ``final.tcl``), from the
global route that overflowed 1,951 gcells after repair (``llc_bank_cts.rst``, run 6), commit
3913f09 with the router's rounds capped as below.

Detailed route
==============

- Violations after each search-and-repair round: 12,072, 2,480, 2,169, 764, 584, 515 and 480
  (rounds 0 to 8 of an uncapped run, stopped at round 9 after 50 minutes, about 3 minutes a
  round from round 4 on). The capped run (rounds 0 to 7) ended at 515 in 2,565 s on 8 threads.
- Left at the end: 376 shorts, 78 end-of-line keep-outs, 21 cut spacings, 19 metal spacings,
  19 end-of-line spacings, 2 cut shorts, in the western half of the band where global route
  overflowed.
- Antennas: check_antennas finds none; the kit's technology LEF has no antenna rules.

Final: fill, extraction, timing
===============================

Filler and decap cells, OpenRCX with the platform's rules (one set for both corners), the DEF,
netlist and SPEF, then the GDS by the flow's KLayout merge (the SRAM cells stay empty, as the
platform allows).

- Setup at SS: WNS -140.3 ps, TNS -15.4 ns. The worst paths end at SRAM data inputs
  (``u_data_w0_q0.u_ram/wd_in``): the SRAM clock arrives at 375 ps against the registers'
  449.5 ps mean, a lead of 75 ps where the tree stage set 32 ps. Routed, the register tree came
  out slower than its placement estimate, and the SRAM branch did not.
- Setup at FF: +208.6 ps.
- Hold at FF: -15.3 ps (TNS -43.8 ps; ``u_line.image[69]``, ``act_set[2]``); +3.6 ps at SS.
- Register arrivals at SS 423.1 to 488.7 ps (mean 449.5); at FF 217.7 to 262.4 ps (mean 239.1).

What follows from it: the SRAM branch's lead is to be set on routed parasitics (an ECO on the
routed database, or the lead measured at global route with the branch's nets held on M4 and
M5), and the band's congestion cut before detailed routing (``llc_bank_cts.rst``, run 6).

Sign-off of the routed bank
===========================

``signoff run signoff/llc_bank.toml``, every check, both modes, on this database and GDS:
SIGNOFF FAIL, 14 checks passed, 14 failed, in 9 minutes.

- The final netlist could not be read: the clock-tree stage named a net and an instance alike
  (``sram_clk_delay0``). That stopped equiv, rtl, structure, crossings, power, ir and the
  final-netlist half of gatesim. The stage's clock nets now take a ``_net`` suffix.
- Gatesim of the synthesised netlist: nine runs failed because the SRAM model's stuck bit looked
  for ``u_bank1.u_tag`` in a path that the netlist writes as ``u_bank1.\u_tag.u_ram``; the model
  now drops escape characters and spaces before it compares.
- parasitics: the twelve nets of the SRAM clock branch (the same name clash) carry none.
- routing, lvs, drc: the router's 515 leftovers; 27 shorts, one of them VDD to VSS; six DRC
  markers on M4 and V4.
- slack: setup at SS -140.3 ps (the SRAM inputs); hold at FF -15.3 ps; hold in shift -98.2 ps on
  420 input paths, whose shift SDC still took 0 ps outside (now 100 ps, as func).
- electrical: 381 ps of slew at the clock gates' SE pins at SS (limit 320).
- Passed: placement, grid, macros, size, clocks (port registers within the window), corners,
  sdc, constrained, exceptions, design, bench, coverage (100% lines and branches), mutants
  (29 of 30, 17 of 20), lock.
