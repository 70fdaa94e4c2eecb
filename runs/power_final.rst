==========================================
Power of both routed levels: idle ratio
==========================================

``scripts/power_estimate.sh`` with ``BANK_ODB``/``BANK_SPEF`` and ``TOP_ODB``/``TOP_SPEF`` set to
both levels' final databases and extracted SPEF (propagated clocks), at SS, the bench's
``test=workload`` windows. Bank of run 2 (runs/llc_bank_route.rst), top of commit 14a79fa routed
(runs/llc_slice_route.rst). Excerpt of its output::

    level                      window             leakage           clock  other internal other switching           total
    llc_slice top cells        idle                 0.310           3.048           3.289           1.423           8.070
    llc_bank x8 cells          idle                 0.674           1.120           0.017           0.028           1.838
    llc_slice standard cells   idle                 0.983           4.168           3.306           1.451           9.908
    llc_slice top cells        sustained            0.232           5.627          21.684          14.159          41.702
    llc_bank x8 cells          sustained            0.581           6.181           9.676          10.174          26.613
    llc_slice standard cells   sustained            0.813          11.809          31.360          24.333          68.315
    SRAM macros (80, typical Liberty) idle: 10.312 mW, not in the standard-cell figures
    SRAM macros (80, typical Liberty) sustained: 182.560 mW, not in the standard-cell figures
    idle over sustained, llc_slice top cells: 19.4% with leakage, 18.7% without
    idle over sustained, llc_bank x8 cells: 6.9% with leakage, 4.5% without
    idle over sustained, llc_slice standard cells: 14.5% with leakage, 13.2% without
    idle_over_sustained_pct 14.5 with leakage (limit 15%: met)
    idle_over_sustained_dynamic_pct 13.2 without leakage
    llc_slice_top (build/llc_slice/6_final.odb): cells 68479, RVT 61782 (90.2%) LVT 6586 (9.6%) SLVT 111 (0.2%)

The standard cells' idle power is 14.5% of the sustained workload's (limit 15%), 13.2% without
leakage; after the clock trees on placement estimates it was 14.6%. The top alone idles at 19.4%:
its clock tree runs in idle (3.0 mW of its 8.1). The SRAMs' power rests on their typical-only
Liberty and stands apart, as the requirement counts standard cells.

Run of RTL bcc95c1 and bank run 4
=================================

The same script on the top routed this session and the bank's run 4, both extracted, propagated
clocks. Excerpt::

    Corner: SS, 0.63 V, 100 C (the kit's SS NLDM Liberty), where the power targets stand; power in mW
    llc_bank x8: build/llc_bank/6_final.odb (2026-12-22 01:58 UTC), extracted build/llc_bank/6_final.spef (197 drivers without parasitics), propagated clocks
    llc_slice top: build/llc_slice/6_final.odb (2026-12-22 03:29 UTC), extracted build/llc_slice/6_final.spef (521 drivers without parasitics), propagated clocks, bank view build/llc_bank/llc_bank_SS.lib
    Clock: report_power's Clock group (tree buffers and inverters, clock gates: internal, and switching of the nets they drive)
    level                      window             leakage           clock  other internal other switching           total
    llc_slice top cells        idle                 0.331           3.070           3.105           1.281           7.787
    llc_bank x8 cells          idle                 0.715           1.121           0.017           0.028           1.881
    llc_slice standard cells   idle                 1.046           4.192           3.122           1.309           9.668
    llc_slice top cells        sustained            0.252           5.641          20.872          13.980          40.746
    llc_bank x8 cells          sustained            0.605           6.204          10.028          10.395          27.233
    llc_slice standard cells   sustained            0.857          11.845          30.900          24.376          67.978
    SRAM macros (80, typical Liberty) idle: 10.312 mW, not in the standard-cell figures
    SRAM macros (80, typical Liberty) sustained: 182.560 mW, not in the standard-cell figures
    idle over sustained, llc_slice top cells: 19.1% with leakage, 18.4% without
    idle over sustained, llc_bank x8 cells: 6.9% with leakage, 4.4% without
    idle over sustained, llc_slice standard cells: 14.2% with leakage, 12.8% without
    idle_over_sustained_pct 14.2 with leakage (limit 15%: met)
    idle_over_sustained_dynamic_pct 12.8 without leakage
    llc_slice_top (build/llc_slice/6_final.odb): cells 72175, RVT 64979 (90.0%) LVT 7133 (9.9%) SLVT 63 (0.1%)
    llc_bank (build/llc_bank/6_final.odb): cells 17249, RVT 14591 (84.6%) LVT 2658 (15.4%) SLVT 0 (0.0%)
    llc_slice in all (each level times its instances): cells 210167, RVT 181707 (86.5%) LVT 28397 (13.5%) SLVT 63 (0.0%)
    slvt_share_pct 0.03 (limit 25%: met)

Idle is 14.2% of sustained standard-cell power (14.5% before), 12.8% without leakage. Idle power of
the standard cells went from 9.908 to 9.668 mW; the RTL's own gates on the channel registers and
the return network open only with traffic. SLVT is 0.03% of 210,167 cells.

Final databases of run 16 (RTL 52e84cc, no ECO) and the bank's rebuild
======================================================================

``env BANK_ODB=build/llc_bank/6_final.odb BANK_SPEF=build/llc_bank/6_final.spef
TOP_ODB=build/llc_slice/6_final.odb TOP_SPEF=build/llc_slice/6_final.spef sh
scripts/power_estimate.sh``: the slice's final database of global route run 16's route, built
without the ECO stage (runs/llc_slice_route.rst), and the bank's final database of its rebuild at
14539a0; SS, the bench's ``test=workload`` windows. The script reports 2,327 of the top's drivers
without parasitics. Excerpt (mW)::

    level                      window             leakage           clock  other internal other switching           total
    llc_slice top cells        idle                 0.864           4.714           3.778           1.997          11.352
    llc_bank x8 cells          idle                 0.693           1.121           0.017           0.028           1.859
    llc_slice standard cells   idle                 1.557           5.835           3.794           2.025          13.211
    llc_slice top cells        sustained            0.627           8.622          31.466          19.023          59.739
    llc_bank x8 cells          sustained            0.579           6.957          12.368          13.562          33.466
    llc_slice standard cells   sustained            1.206          15.580          43.834          32.585          93.205
    idle over sustained, llc_slice standard cells: 14.2% with leakage, 12.7% without
    idle_over_sustained_pct 14.2 with leakage (limit 15%: met)
    slvt_share_pct 1.77 (limit 25%: met)

- The idle ratio, 14.2% with leakage, is met on final databases of the current RTL (10.4% at
  placement with ideal clocks). The top's cells alone are at 19.0%: its clock tree (4.7 mW idle)
  runs in idle, the banks' cells are at 5.6%.
- SLVT: 4,095 of the top's 91,924 cells (4.5%), none in the bank; 1.77% of the slice's 230,740
  cells counted with each level times its instances.
- The top's leakage reads higher in the idle window than in the sustained one (0.864 against
  0.627 mW), state-dependent leakage as report_power gives it; not looked into further.

Final databases of run 18 (RTL 4d49aaf, no ECO) and the bank's rebuild
=======================================================================

The same command, at commit 8c59a21 (the script as before): the slice's final database of run
18's route, finished without the ECO stage (runs/llc_slice_route.rst), and the bank's final
database of its rebuild at 0975c57; SS, the bench's ``test=workload`` windows; 7 min 19 s. The
script reports 2,494 of the top's drivers and 322 of the bank's without parasitics. Excerpt
(mW)::

    level                      window             leakage           clock  other internal other switching           total
    llc_slice top cells        idle                 0.953           5.001           4.559           1.757          12.269
    llc_bank x8 cells          idle                 0.693           1.121           0.017           0.028           1.859
    llc_slice standard cells   idle                 1.646           6.122           4.576           1.785          14.128
    llc_slice top cells        sustained            0.648           8.742          33.331          19.618          62.338
    llc_bank x8 cells          sustained            0.579           6.957          12.368          13.562          33.466
    llc_slice standard cells   sustained            1.227          15.699          45.699          33.180          95.804
    idle_over_sustained_pct 14.7 with leakage (limit 15%: met)
    idle_over_sustained_dynamic_pct 13.2 without leakage
    slvt_share_pct 2.19 (limit 25%: met)

- The idle ratio is 14.7% with leakage (run 16: 14.2%), 0.3 points under the limit. The top's
  cells alone are at 19.7%: idle clock power rose from 4.714 to 5.001 mW and other internal
  power from 3.778 to 4.559 mW against run 16's databases; the causes were not traced.
- SLVT: 5,106 of the top's 94,308 cells (5.4%), none in the bank; 2.19% of the slice's 233,124
  cells counted with each level times its instances.
