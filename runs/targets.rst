==============================================
Targets and results, each run's full figures
==============================================

The README's targets table as it stood at commit 14539a0, with the full figures of every run
behind each row. The README now gives a short table; this one is kept as the history and is not
updated further (runs/README.rst holds the run table).

.. code-block:: text

   Each row names the RTL and run behind its figure. Bench figures are from the RTL of 52e84cc
   (`make test`, FVB_DEPTH 2 and 3); slice layout figures from placement, tree and global route run 15 and its detailed route
   (RTL of 52e84cc) where the row says so, else from the older run it names (RTL of 0af72ea for the
   slice's placement run 10 and tree run 8, bcc95c1 before); the bank is its run 8
   (runs/llc_bank_route.rst). Timing is at SS with 5% derates and 28 ps setup
   uncertainty. "Placed" means placement parasitics and ideal clocks; later stages have propagated
   clocks. Every figure that rests on the SRAM, which has only a typical timing view (derated 10%),
   is an estimate.

   | Target | Limit | Measured | Run |
   |---|---|---|---|
   | Throughput, saturating hits (`bench_req_interval`) | 2.0 cycles | 2.0 (FVB_DEPTH 2 and 3) | sign-off bench, `test=workload`; `tests/run_bench_fvb3.sh` |
   | Line rate from one bank (`bench_line_interval`) | 2.0 cycles | 2.0 (2 and 3) | same |
   | Write-back line rate (`bench_wb_line_interval`) | 2.0 cycles | 2.0 (2 and 3; 14.0 before the write-back data buffer) | `test=workload` |
   | WRITEBACKs and READ hits mixed (`mixed_req_interval`) | 2.0 cycles (the request rate) | 2.0 (2 and 3) | `test=workload` |
   | READ misses, saturating (`miss_interval`) | none (two slots allow 4) | 4.25 (8.02 before the fill entries) | `test=workload`; `signoff/pending` |
   | Hit latency, farthest bank (`bench_hit_latency`) | 16 cycles | 15 (2 and 3; 14 before the row stage) | `test=latency` |
   | Hit latency while rekeying (`bench_hit_latency_rekey`) | 17 cycles | 17 (2 and 3), no margin | `test=rekey` |
   | Throughput while rekeying (`bench_req_interval_rekey`) | 4.6 cycles | 4.49 (2 and 3) | `test=rekey` |
   | llc_bank placed WNS at SS | -47 ps (5% of 941) | +22.5 ps | `make bank-place`, runs 4 to 8 |
   | llc_bank after the clock tree, SS / FF | 0 ps setup and hold | setup +21.0 / +203.0 ps, hold +19.4 / +5.9 ps; registers 356.8 to 493.3 ps at SS | `make bank-cts`, run 8 |
   | llc_bank global route after repair | 0 gcells over | 0 gcells over, SS -2.9 ps (one endpoint); run 7: 12 over by one track, all in the columns of the supply straps' via stacks, -56.6 ps | `make bank-groute`, runs/llc_bank_route.rst, run 8 |
   | llc_bank detailed route, final | 0 violations, 0 ps | 0 violations; extracted SS setup +5.2 ps, hold +13.8 ps; FF setup +187.2 ps, hold +9.8 ps (ECO, whole bank routed again; the Vt swap found nothing to swap); GDS and views (LEF, Liberty SS/TT/FF) written | `make bank-abstract`, run 8 |
   | llc_bank sign-off, every check, both modes | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, figures in runs/signoff.csv; the release run (`--release`, commit 46f5954): SIGNOFF PASS, 30 checks, rebuilt 4 of 4; built again from committed files on a new machine (commit 6b148d6): SIGNOFF PASS, 30 checks, the same views and slack | `signoff run signoff/llc_bank.toml`, runs/llc_bank_signoff.rst, run 8 |
   | llc_bank static IR drop | 3% | 0.75% VDD, 0.64% VSS (run 7: 0.60%, 0.64%) | sign-off ir, run 8 |
   | llc_slice placed WNS at SS | -47 ps | -61.4 ps, TNS -15.1 ns at density 0.5, routability-driven (RTL of 52e84cc, commit bcbd5b6); run 14 at density 0.6: -20.1 ps, TNS -51 ps | `make slice-place`, runs/llc_slice_place.rst, run 15 |
   | Early sign-off (`signoff run --early`) | PASS at both levels | bank placed: PASS (CI); slice placed, run 11: PASS (lock, placement, exceptions, constrained, sdc; 63,948 timed endpoints, 21 exceptions) | CI; `make slice-early` |
   | llc_slice after the clock tree | 0 ps | setup -109.9 ps SS (TNS -59.4 ns), FF +80.0 ps; hold -30.9 ps SS, -27.9 ps FF (TNS -0.46 ns), 4,477 hold buffers, nearly all HB4xp67 (commit bcbd5b6); run 13: -96.6 ps, hold -43.7 / -62.5 ps | `make slice-cts`, runs/llc_slice_cts.rst, run 15 |
   | llc_slice global route and repair | 0 gcells over | 0 gcells over; SS -116.5 ps before repair, -85.2 ps (TNS -4.2 ns) after it; hold SS -26.4 ps, FF -36.7 ps (TNS -3.2 ns); banks 10.2 to 40.2 ps after the top's mean at SS (commit e3ff9c4); run 14: -66.8 ps, TNS -5.0 ns | `make slice-groute`, runs/llc_slice_cts.rst, global route run 15 |
   | llc_slice detailed route | 0 violations | 6 markers after round 8 (32,246, 4,173, 2,935, 54, 10, 10, 6, 6, 6), all 'rect only' on M5 and M6 on net clk at the clk port's via stack; 80 min, peak 49.0 GB; extracted SS setup -113.7 ps (TNS -46.2 ns), FF hold -67.3 ps (commit 81838b4); run 14's route stopped in round 3 | `make slice-route`, runs/llc_slice_route.rst, global route run 15 |
   | llc_slice final, extracted, bank's run-4 views | 0 ps setup and hold | SS setup -262.4 ps (TNS -119 ns), hold -42.1 ps; FF setup -37.3 ps, hold -47.1 ps; GDS written (merged with the bank's) | `make slice-final`, runs/llc_slice_route.rst |
   | llc_slice sign-off, every check, both modes | SIGNOFF PASS | SIGNOFF FAIL as run: 19 checks pass and drc passes in its own run (682 sampled windows); lvs, ir, structure and macros failed only on pending rows left from the run before, now removed; routing (2 markers on a scan-enable net), levels (the bank is OPEN) and record are now pending, slack, clocks and electrical open (runs/llc_slice_signoff.rst) | `signoff run signoff/llc_slice.toml`, runs/llc_slice_signoff.rst |
   | llc_bank cells (synthesis) | about 22,000 | 11,792 (2,644 flops, 15 clock gates) | `make bank-synth` |
   | llc_slice top cells (synthesis) | sign-off's ceiling 120,000 | 69,191 (19,666 flops, 126 clock gates), RTL of 52e84cc | `make slice-synth`, runs/llc_slice_place.rst, run 14 |
   | Bank utilization | 52% | 52.4% at placement (core 250.02 x 124.764 um, SRAM input buffers included) | `make bank-check` |
   | Scan chains, at most 1,000 flops, one clock each | both levels | bank 4 x 661; top 23 on clk (832 to 852) and 1 x 86 on hclk, placement run 14 | `make bank-check`, placement log |
   | Scan shift through every chain | every chain | bank placed netlist: 4 of 4 pass, fails as it must with one chain broken (CI); final netlists of both levels (`make slice-scan-final`, Icarus): 48 of 48 chains pass (35,064 flops), fails as it must with chain 32 broken | `make bank-scan`, `make slice-scan-final` |
   | No control output unknown after reset | none | none, rst_n in mid-traffic included | `tests/fourstate/run.sh` |
   | Line and branch coverage | 90% | bank 100% / 100%; slice 99.94% / 99.49% | sign-off coverage (both runs above) |
   | Mutants | 85% and 70% | bank, by its own bench (the design's since this change): 27/30 and 17/20 (90%, 85%), 29/30 with the scan run of its extra bench, RTL only; survivors 14, 92, 107, 91, and 5 and 6 at a release, each read against the RTL in runs/llc_bank_signoff.rst (the slice bench alone: 25/30 and 13/20); slice 26/30 and 14/20 (86.7%, 70%) on the revised RTL of 52e84cc with the bench of a2bc1f2, in CI's run on a new machine (commit 63a933b, -j 6): mutant 24 (the merge gate's enable stuck at 1, power only) was proved equivalent there, where earlier runs left its proof undecided and counted 25/30 (83.3%); survivors 1, 9, 14, 23 read against the RTL and seen in no output (runs/llc_slice_signoff.rst, Mutants on the revised RTL); the control bar is met with no margin; 26/30 and 14/20 on the RTL before (0af72ea) | sign-off mutants, build/so_bank; slice build/signoff_mut |
   | SLVT share | at most 25% | 0.03% of both levels' 210,167 routed cells (63 in the top's cipher paths); bank 0% | `scripts/power_estimate.sh` (SLVT count) |
   | Idle / sustained standard-cell power at SS | at most 15% | 14.2% with leakage, 12.8% without (both levels routed, extracted, propagated clocks; the top alone 19.1%; RTL before the fill gates' change); at placement on this RTL, ideal clocks: 10.4% with leakage, 8.8% without | `scripts/power_estimate.sh` on both final databases, runs/power_final.rst; on both placements, runs/power_placement.rst (last section) |
   | Static IR drop, slice at the bank pins plus the bank's own | 3% | VDD 2.42%, VSS 2.53% (the slice's 1.80% and 1.88% at the bank pins plus the bank's own 0.62% and 0.65% of run 4; the bank's own is 0.75% and 0.64% in run 8, and the script has not run on it, since the slice's sign-off has not run on the run-8 views); the slice's grid below M7 doubled over the banks, M7 to M9 straps at half the pitch (runs/llc_slice_route.rst, IR) | `scripts/ir_combined.py` on both sign-off runs |
   | Flat timing across both levels | 0 ps | SS: setup -282.7 ps (TNS -160 ns), hold -26.4 ps; FF: setup -41.0 ps, hold -38.1 ps; the banks' registers 10.5 to 32.7 ps after the top's mean | `make flat-sta`, runs/llc_slice_flat.rst |

   `FVB_DEPTH` is 2 (runs/llc_bank_synth.rst); the bench gives the same figures at 3. The top's
   synthesised netlist is three times the plan's estimate of 17,000 cells: its queues, fill buffers
   and lookup-result registers are flops (runs/llc_slice_synth.rst).

