==========================
llc_bank: clock tree runs
==========================

Stage ``4_1_cts`` (``flow/llc_bank/cts.tcl``), from the placed bank, SS and FF loaded together,
propagated clocks, placement parasitics, clock wires estimated on M5. Setup is read at SS with
the functional SDC; hold at both corners with the scan enable free, so that shift paths count.
Each run below changed one thing for a reason read in the run before it.

Run 1: stock tree, SRAMs on a branch of their own
=================================================

The tree builder ran on the registers and clock gates with the SRAM clock pins taken off the
root gate's net; the SRAMs were then hung on a hand-built branch from the root gate (a drive
buffer, a trunk buffer at the row's middle, a leaf buffer at each clock pin).

- Register insertion at SS: mean 430.5 ps, 417.7 to 460.4 ps; at FF 226.1 ps.
- SRAM clock pins led the registers' mean by 67.3 ps at first, 33.1 ps after one delay
  buffer (target 35 ps): hold at the SRAM inputs, 50 ps by the view, was met at both corners
  with no buffer on an SRAM input.
- Setup WNS -174.9 ps at SS: ``test_mode`` into the clock gates' test enables, with the
  565 ps port budget, against gates clocked 185 ps before their registers.
- Hold: 1,265 endpoints, 2,485 hold buffers; 879 of them on scan inputs (QN to SI of the
  next flop, stitched by location across gated and free branches).

Fix: ``test_mode`` is static to ``clk`` (the tester changes it with the clocks held), so the
bank's func SDC bounds it by one period without latency and without a hold check, as the
slice's does. Setup then read -14.5 ps, TNS -19.8 ps.

Run 2: chains ordered again by clock arrival
============================================

Each chain was ordered by the arrival of its flops' clock leaves, latest first.

- Scan-input hold endpoints fell from 879 to 169.
- Setup fell to -113.3 ps, TNS -20.2 ns: consecutive leaves in arrival order lie far apart,
  and the long scan wires loaded the functional QN nets of SDFHx1 flops (292 ps slew on
  ``u_line.u_fvb.read_beat0[6]``).

Fix: leaves follow each other by nearest centroid, flops within a leaf by nearest neighbour;
the links inside a leaf need no hold buffer, and only the links between leaves may.

Run 3: the 52% outline, zero minimum port delays
================================================

The bank's core lost 2.16 um of height (the RTL-freeze outline, ``doc/plan.rst``), and the
chains were ordered by leaf.

- Setup WNS -105.4 ps at SS: an input path (``cmd_act_ent1[27]``) carried six hold buffers,
  about 300 ps at SS. Hold at FF wanted about 50 ps on inputs whose registers are clocked
  after the mean, with 0 ps outside the port, and a BUFx2 gives about 10 ps at FF.
- Hold: 667 endpoints, 2,312 buffers.

Fix: 30 ps minimum outside each bank port, both ways: a register of the slice and at least one
repeater stand between a bank pin and any register of the slice (``doc/plan.rst``, Budgets).

Run 4: 30 ps minimum port delays
================================

- Setup WNS -53.2 ps, TNS -2,157 ps at SS; FF +213.9 ps.
- Hold met at both corners (+12.0 ps SS, +6.8 ps FF after repair); 1,257 hold buffers on 667
  endpoints: 431 on outputs, 383 on register D pins, 169 on scan inputs, 14 on SRAM inputs.
- The worst setup paths run from FVB read registers under an inferred clock gate (clocked at
  483 ps, late derate) to return-data registers under the root gate alone (391 ps, early
  derate): the tree builder balances gated against free branches coarsely.

Run 5: early leaves delayed
===========================

Leaf nets whose registers see the clock more than 15 ps before the registers' mean at SS get
delay buffers between the leaf's driver and its loads (``cts_balance_leaves``).

- Four delay buffers went in; the spread of register arrivals at SS is 405.5 to 458.2 ps
  (mean 429.8). Setup WNS -53.0 ps, TNS -2,150 ps at SS; hold +12.8 ps SS, +9.1 ps FF after
  1,273 hold buffers.
- Few leaves are early on average: the skew lies between registers of one leaf group and
  another's late registers, not between whole leaves. Left as it is for this pass.

Run 6: routing after the tree
=============================

Global route after the clock tree overflowed where the run before the tree had not: at the
west pins and under the western macros, where the placer packed the logic (0.60 target
density). Fifty rip-up rounds of 45 s each had not cleared it after 25 minutes.

- Two rounds on the clock-tree database of run 5: 7,137 gcells over, most on M2 in the column
  of gcells at the west pins (map of that run, not kept); the east third of the band
  nearly empty.
- Placement density 0.45: 3,541 gcells over after two rounds; the pin column still the worst.
- Minimum port delays of 100 ps (the slice meets hold at the bank pins on the spine, where there
  is room; the views carry each pin's hold): hold buffers after the tree fell from 1,069 to 107
  (72 endpoints), and the pin column cleared. After three rounds 3,836 gcells over at global
  route and 1,951 after repair, spread over the western half of the band and the gap mouths
  (``runs/llc_bank_congestion.png``); 0 gcells over inside the pin-access gaps, worst gap gcell
  at 98.1%.
- Setup at SS: +9.0 ps after the tree, -77.7 ps on global-route parasitics, -42.7 ps (TNS
  -319 ps, 37 endpoints) after repair.
- With global-route parasitics the SRAM branch ran late against the registers: hold at
  ``u_check.u_ram/addr_in[0]`` read -55 ps at FF before repair in the run with 30 ps port
  minimums. The branch's nets carry no non-default rule and may route on M2 and M3; placement
  estimated them on M5.
