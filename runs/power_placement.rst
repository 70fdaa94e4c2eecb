==========================================
llc_slice: power estimate at placement
==========================================

Command: ``scripts/power_estimate.sh`` (repository root; output in build/power/).
Corner: SS, 0.63 V, 100 C, the kit's SS Liberty of the flavours in use (RVT, LVT).
Activity: ``+test=workload`` of llc_tb under tests/power/power_harness.sv (Verilator 5.046, RTL),
one VCD a window, read by ``read_vcd`` and by scripts/power_report.tcl, then ``report_power`` (OpenROAD).
This is an estimate, not a sign-off figure (caveats below).

Inputs
======

* Top: build/h_top3/s2/3_place.odb. build/llc_slice/3_place.odb is older than the top's RTL, so the
  script took the newest trial placement.
* Bank: build/llc_bank/3_3_place.odb, one database for u_bank0..u_bank7, each with its own activity.
* SDC: flow/llc_slice/func.sdc and flow/llc_bank/func.sdc, mode func (scan_en held at 0).
* Idle window: 389.821 to 2460.021 ns (2200 clk cycles; keys loaded, EN set, no request, no rekeying).
* Sustained window: 6025.470 to 9978.611 ns (reads, write-backs, flushes, misses and fills).
* The whole workload run without a dump ends in BENCH PASS.

Standard-cell power
===================

SS, placement parasitics, ideal clocks; mW. Banks: the sum of the eight instances, SRAMs excluded.

==========================  =========  ========  =========  =======  =====
Level                       Window     Internal  Switching  Leakage  Total
==========================  =========  ========  =========  =======  =====
llc_slice top cells         idle          3.338      1.648    0.241  5.228
llc_bank x8 cells           idle          0.020      0.029    0.552  0.600
llc_slice standard cells    idle          3.358      1.677    0.793  5.828
llc_slice top cells         sustained    18.797     13.291    0.183  32.271
llc_bank x8 cells           sustained     6.752      8.516    0.489  15.757
llc_slice standard cells    sustained    25.549     21.807    0.672  48.028
==========================  =========  ========  =========  =======  =====

* Idle over sustained: 12.1% with leakage, 10.6% without (requirement: at most 15%; met).
* SRAM macros (80 fakeram_256x128, typical Liberty only), apart: 10.312 mW idle (leakage, 1.289 mW
  a bank), 32.066 mW sustained.
* Sustained standard-cell power a bank: 1.728 mW (u_bank3) to 2.387 mW (u_bank1).
* The figure moves with the top netlist. Same script, same VCDs, other top databases:
  build/h_top3/s1/3_place.odb 13.6% with leakage (12.2% without),
  build/h_top2/s5/3_place.odb 11.0% (9.5% without; before the last change to the annotation below).

Top, sustained window (build/power/top_sustained/dut.power.rpt)::

    Sequential           4.5565e-03 1.6480e-04 4.7220e-05 4.7685e-03  14.8%
    Combinational        1.4192e-02 1.2941e-02 1.3567e-04 2.7270e-02  84.5%
    Clock                4.7965e-05 1.8551e-04 3.1303e-07 2.3379e-04   0.7%
    Total                1.8797e-02 1.3291e-02 1.8320e-04 3.2271e-02 100.0%

Top, idle window (build/power/top_idle/dut.power.rpt)::

    Sequential           1.7159e-03 1.6590e-05 4.1046e-05 1.7735e-03  33.9%
    Combinational        1.5774e-03 1.5905e-03 2.0016e-04 3.3681e-03  64.4%
    Clock                4.4934e-05 4.0982e-05 3.1535e-07 8.6232e-05   1.6%
    Total                3.3382e-03 1.6481e-03 2.4147e-04 5.2278e-03 100.0%

Each bank, idle window: standard cells 0.075 mW, of which leakage 0.069 mW; sequential internal power
0.002 mW, so the bank's flops see no clock edges.

Where the top's idle power goes
===============================

* Sequential internal power, 1.716 mW, with almost no register toggling: the clock pins of top flops
  whose clock is not gated.
* The slot parity registers ``odd_reg`` and ``u_decide.odd_reg`` toggle every clk cycle in idle
  (1.063e9 transitions/s from the VCD) and drive buffer trees. With build/h_top3/s1, those buffers
  were the largest single cells of the idle report.
* Clock-gate enables: 3 of the 77 top clock gates have an enable toggling in more than half the
  cycles in idle (build/h_top3/s2); with build/h_top3/s1, gates whose enable is the slot parity
  ran their clock every other cycle with no traffic.

SLVT share
==========

``scripts/slvt_share.py`` on the placed databases, taps and fillers excluded::

    llc_slice_top (build/h_top3/s1/3_place.odb): cells 62725, RVT 57272 (91.3%) LVT 5453 (8.7%) SLVT 0 (0.0%)
    llc_bank (build/llc_bank/3_3_place.odb): cells 14074, RVT 11767 (83.6%) LVT 2307 (16.4%) SLVT 0 (0.0%)
    llc_slice in all (each level times its instances): cells 175317, RVT 151408 (86.4%) LVT 23909 (13.6%) SLVT 0 (0.0%)

SLVT 0% of standard cells (requirement: at most 25%; met).

Annotation
==========

* Ports: from the harness's copy of the slice's ports (1,418 pins); bank pins in the top: 6,240.
* Registers: each RTL register bit of the VCD annotates its flop's output (QN with the inverse duty).
  Bank: 2,644 of 2,644 flops. Top: 13,710 of 14,586 flops.
* Not annotated at the top (listed on build/h_top3/s1): the in-flight table's arrays (synthesis merges ``u_inflight.la``, ``id``,
  ``dom`` and ``kind`` into two words each, so their names do not follow the RTL and the script
  skips them), ``u_issue.work``, ``u_ingress.al_idx``, the reset synchronisers and a few flops
  without an RTL name. OpenSTA propagates their activity from their inputs.
* Verilator 5.046 faults (V3Localize) when the bench's own signals are traced. The bench and the
  model are kept out of the trace, and llc_ingress's ``req_data`` port too; the harness copies
  ``req_data`` at the falling edge of clk.

Caveats
=======

* Clocks are ideal: no clock tree. Tree buffers add power in both windows and do not scale with
  traffic, so the idle share is expected to rise after clock tree synthesis (not run here).
* Parasitics are placement estimates (``estimate_parasitics -placement``), not extracted.
* The SRAM Liberty is typical-only; its figures are apart from the standard-cell sum.
* Activity is from a zero-delay RTL simulation: no glitches. Combinational activity is OpenSTA's
  probabilistic propagation from the annotated registers and ports.
* The top's RTL in the simulation is newer than the placed top database; names that no longer match
  are among the unannotated flops above.

Run on the RTL with the fill gates enabled from registers
=========================================================

``scripts/power_estimate.sh`` with its defaults: the top's placement of run 10
(runs/llc_slice_place.rst, build/llc_slice/3_place.odb) and the bank's placement of its run 7
(build/llc_bank/3_3_place.odb), placement estimates, ideal clocks, SS, the same windows of
``+test=workload``. Excerpt of its output (mW)::

    level                      window             leakage           clock  other internal other switching           total
    llc_slice top cells        idle                 0.318           0.112           3.185           1.284           4.899
    llc_bank x8 cells          idle                 0.594           0.003           0.017           0.028           0.642
    llc_slice standard cells   idle                 0.912           0.115           3.202           1.312           5.541
    llc_slice top cells        sustained            0.224           0.280          21.275          14.341          36.121
    llc_bank x8 cells          sustained            0.507           0.210           7.190           9.040          16.948
    llc_slice standard cells   sustained            0.732           0.490          28.466          23.381          53.068
    idle_over_sustained_pct 10.4 with leakage (limit 15%: met)
    idle_over_sustained_dynamic_pct 8.8 without leakage
    annotation: dut: 504 VCD signals, 12869 flop outputs and 100 clock-gate outputs annotated

The top idles at 4.899 mW here (5.228 mW in the first estimate above, on older RTL and an older
placement; the two differ in more than the fill gates). In the idle window's VCD
(build/power/idle.vcd), ``mem_fill_ready``, ``u_memport.beat0_sel`` and the eight fill gates'
outputs (``u_memport.fill_gclk``) hold their first value throughout: the gates stay shut. Ideal clocks carry no tree; after the tree the routed ratio was
14.2% on the RTL before this change (runs/power_final.rst), and it has not been measured on this
RTL after the tree.
