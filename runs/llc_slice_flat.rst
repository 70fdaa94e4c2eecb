=================================
Flat timing across both levels
=================================

``make flat-sta`` (``scripts/flat_sta.tcl`` in OpenSTA, one corner a session): the slice's final
netlist and SPEF, the bank's final netlist, its SPEF read once for each of the eight instances
(``read_spef -path``), the slice's func SDC. Top of commit 14a79fa routed
(runs/llc_slice_route.rst), bank of its run 2. The first try in OpenROAD stopped at
``read_verilog`` (no technology read) and at a pattern that matched every cell inside the banks;
the script now runs in ``sta``, which keeps the hierarchy, and names the eight banks.

SS (``build/flat/flat_ss.txt``)::

    corner ss
    wns_ps -319.0
    tns_ps -238763.3
    hold_wns_ps -52.3
    hold_tns_ps -580.2
    setup_violations 3568
    hold_violations 38
    into_banks_setup_slack_ps -113.8
    out_of_banks_setup_slack_ps 27.5
    into_banks_hold_slack_ps 26.1
    out_of_banks_hold_slack_ps 69.7
    top_registers_mean_ps 753.5
    u_bank0_registers_mean_ps 853.4 offset_ps 99.9 min_ps 827.2 max_ps 879.1
    u_bank1_registers_mean_ps 855.5 offset_ps 102.1 min_ps 829.4 max_ps 881.3
    u_bank2_registers_mean_ps 848.8 offset_ps 95.3 min_ps 822.6 max_ps 874.6
    u_bank3_registers_mean_ps 848.3 offset_ps 94.8 min_ps 822.1 max_ps 874.0
    u_bank4_registers_mean_ps 826.9 offset_ps 73.4 min_ps 800.7 max_ps 852.6
    u_bank5_registers_mean_ps 827.4 offset_ps 73.9 min_ps 801.2 max_ps 853.1
    u_bank6_registers_mean_ps 811.1 offset_ps 57.7 min_ps 785.0 max_ps 836.9
    u_bank7_registers_mean_ps 811.0 offset_ps 57.6 min_ps 784.9 max_ps 836.8

Against the levels alone: the slice reads -297.0 ps of setup and -42.6 ps of hold at SS with the
bank's views, the bank -68.5 ps and +15.2 ps alone; flat, -319.0 ps and -52.3 ps. The banks'
registers see the clock 58 to 102 ps after the top's (their pins are fed by the spine branch
that the tree balanced on placement estimates). The worst path through the banks' command pins
has -113.8 ps of setup, the worst through their result pins +27.5 ps
(``build/flat/flat_ss.paths.rpt`` holds both); the paths themselves were not read further in
this pass.

Run of RTL bcc95c1, bank run 4
==============================

The same script on the top routed this session (runs/llc_slice_route.rst, last run) and the
bank's run 4 (runs/llc_bank_route.rst).

SS (``build/flat/flat_ss.txt``)::

    corner ss
    wns_ps -282.7
    tns_ps -159568.0
    hold_wns_ps -26.4
    hold_tns_ps -176.7
    setup_violations 3223
    hold_violations 21
    into_banks_setup_slack_ps -76.9
    out_of_banks_setup_slack_ps 82.2
    into_banks_hold_slack_ps 65.1
    out_of_banks_hold_slack_ps -16.1
    top_registers_mean_ps 846.6
    u_bank0_registers_mean_ps 875.6 offset_ps 29.0 min_ps 844.3 max_ps 901.7
    u_bank1_registers_mean_ps 871.3 offset_ps 24.7 min_ps 839.9 max_ps 897.4
    u_bank2_registers_mean_ps 858.5 offset_ps 11.8 min_ps 827.1 max_ps 884.5
    u_bank3_registers_mean_ps 857.1 offset_ps 10.5 min_ps 825.7 max_ps 883.1
    u_bank4_registers_mean_ps 872.9 offset_ps 26.3 min_ps 841.5 max_ps 899.0
    u_bank5_registers_mean_ps 868.0 offset_ps 21.4 min_ps 836.6 max_ps 894.0
    u_bank6_registers_mean_ps 879.3 offset_ps 32.7 min_ps 847.9 max_ps 905.4
    u_bank7_registers_mean_ps 878.2 offset_ps 31.6 min_ps 846.8 max_ps 904.3

FF (``build/flat/flat_ff.txt``)::

    corner ff
    wns_ps -41.0
    tns_ps -80.0
    hold_wns_ps -38.1
    hold_tns_ps -1689.7
    setup_violations 2
    hold_violations 265
    into_banks_setup_slack_ps 268.2
    out_of_banks_setup_slack_ps 445.6
    into_banks_hold_slack_ps -22.0
    out_of_banks_hold_slack_ps -1.7
    top_registers_mean_ps 451.2
    u_bank0_registers_mean_ps 513.1 offset_ps 61.9 min_ps 495.6 max_ps 530.3
    u_bank1_registers_mean_ps 514.8 offset_ps 63.6 min_ps 497.3 max_ps 532.0
    u_bank2_registers_mean_ps 508.9 offset_ps 57.6 min_ps 491.4 max_ps 526.0
    u_bank3_registers_mean_ps 508.6 offset_ps 57.3 min_ps 491.0 max_ps 525.7
    u_bank4_registers_mean_ps 492.9 offset_ps 41.6 min_ps 475.3 max_ps 510.0
    u_bank5_registers_mean_ps 493.3 offset_ps 42.1 min_ps 475.8 max_ps 510.4
    u_bank6_registers_mean_ps 480.4 offset_ps 29.1 min_ps 462.9 max_ps 497.5
    u_bank7_registers_mean_ps 480.4 offset_ps 29.1 min_ps 462.8 max_ps 497.5

Against the levels alone: the slice reads -262.4 ps of setup and -42.1 ps of hold at SS with the
bank's views (FF: -37.3 and -47.1 ps); the bank -67.9 ps of setup at SS and -9.3 ps of hold at FF
alone. Flat, -282.7 ps and -26.4 ps at SS, -41.0 ps and -38.1 ps at FF. The banks' registers now
see the clock 10.5 to 32.7 ps after the top's mean (58 to 102 ps before); the new check on
global-route parasitics found them within 12 ps there and added no delay. The command paths into the banks gain 37 ps of setup
(-76.9 ps) and the result paths out of them lose 55 ps but still meet (+82.2 ps). At FF the
worst hold into the banks is -22.0 ps, out of them -1.7 ps.

Final database of global route run 16's route (RTL 52e84cc), bank run 8
=======================================================================

``make flat-sta`` on the slice's final database built from the route of global route run 16
without the ECO stage (runs/llc_slice_route.rst, "Route of global route run 16, rounds 0 to 5") and the bank's final database of
its rebuild at 14539a0 (equal views to run 8's), 06:00 to 06:06 UTC.

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
Setup WNS (ps)                      -193.4          +22.5
Setup TNS (ns), endpoints           -150.5, 3,907   0, 0
Hold WNS (ps)                       -62.3           -36.8
Hold TNS (ns), endpoints            -14.8, 487      -9.4, 944
Into the banks, setup / hold (ps)   -193.4 / +45.7  +244.8 / -3.2
Out of the banks, setup / hold      +65.6 / +1.3    +463.7 / -21.1
Top's register mean (ps)            721.3           445.1
Banks' registers against it (ps)    +11.0 to +39.8  +15.1 to +29.6
==================================  ==============  ==============

Against the levels alone on the same databases: the slice's sign-off reads -124.1 ps of setup and
-67.0 ps of hold at SS, -45.4 ps of hold at FF, with the bank's views (runs/llc_slice_signoff.rst,
"Final database of global route run 16's route").

- Worst flat path (build/flat/flat_ss.paths.rpt): ``cmd_act_ent1[21]_reg`` into
  ``u_bank7/u_act.in_ent1[21]_reg``, -193.4 ps: launch at 775.5 ps, a hold buffer of the
  global-route repair (``hold40889``, HB4xp67, 134.7 ps) on the top's side, 413.3 ps from the
  top's last buffer through the pin to the bank's input buffer, and a capture register of
  u_bank7 at 663.9 ps, one of its early ones (its registers 615.5 to 756.2 ps).
- The banks' registers, flat, are 11 to 40 ps after the top's mean at SS, where the bank pins
  plus the bank's view insertion (442.7 ps) give -13.1 to +14.0 ps (runs/llc_slice_route.rst):
  the flat figures are 22.4 to 28.4 ps later for each bank at SS, 9.8 to 12.7 ps at FF (238.8 ps
  of insertion). The view's insertion is the bank's at its
  own sign-off's clock slew at the pin; the slice's trunk reaches the bank pins with a slower
  edge. Not yet measured: the bank pins' clock slew in the slice.

Final database of run 18 (RTL 4d49aaf), bank rebuilt at 0975c57
================================================================

``make flat-sta`` (``-o`` on both levels' netlists and SPEF, so that no stage ran) on the slice's
final database of run 18, built from its detailed route without the ECO stage
(runs/llc_slice_route.rst, "Route of global route run 18, second try"), and the bank's final database of its rebuild at
0975c57 (views equal to run 8's), beside the slice's sign-off, 22:57 to 23:11 UTC.

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
Setup WNS (ps)                      -150.9          +36.4
Setup TNS (ns), endpoints           -194.5, 4,889   0, 0
Hold WNS (ps)                       -31.4           -18.9
Hold TNS (ns), endpoints            -0.9, 90        -1.5, 295
Into the banks, setup / hold (ps)   -66.3 / +20.9   +316.3 / -8.2
Out of the banks, setup / hold      +109.0 / +47.9  +500.7 / -15.0
Top's register mean (ps)            715.2           446.3
Banks' registers against it (ps)    +22.8 to +49.3  +19.2 to +32.0
==================================  ==============  ==============

- Worst flat path (build/flat/flat_ss.paths.rpt): ``mem_fill_data[142]`` into
  ``u_memport.f_data[1422]``, -150.9 ps, the same endpoint as the slice's worst with the bank's
  views (-103.2 ps in the final stage's report). Why the same top-only path reads 47.7 ps worse
  flat was not traced.
- The banks' registers, flat, are 22.8 (``u_bank6``) to 49.3 ps (``u_bank2``) after the top's
  mean at SS, where the bank pins plus the view's insertion give -1.9 to +24.9 ps: 23.1 to
  27.3 ps later flat, bank by bank, as in run 16 (22.4 to 28.4 ps).
- Against run 16's final database: setup into the banks -66.3 ps (was -193.4 ps); hold into
  and out of the banks at FF -8.2 and -15.0 ps (were -3.2 and -21.1 ps).
