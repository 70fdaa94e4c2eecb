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
