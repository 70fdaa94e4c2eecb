# llc_slice

llc_slice is one slice of the 4 MB keyed-index last-level cache of a security-hardened application
processor: 256 KB in 16 skewed ways, eight hardened banks (`llc_bank`, ten `fakeram_256x128` macros
each), a QARMA-64 index cipher that gives every bank its own set index, random replacement, SEC-DED
tags and data, a rekeying engine, and an AHB-Lite register port. It is built in ASAP7 for 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C, from RTL to layout with OpenROAD-flow-scripts synthesis and the
project's own Tcl stages.

![llc_slice routed: eight llc_bank copies as four mirrored pairs (MY west, R0 east) either side of the 100 um spine that holds the top's logic; supply wiring hidden (final database, save_image at 0.8 um a pixel, as flow/llc_slice/report.tcl writes it)](runs/llc_slice_layout.png)

The bank's own layout, routed: runs/llc_bank_layout.png.

**Status: llc_bank signed off (also at its release bars), llc_slice routed on the miss-rate RTL and
not signed off.** The bank gives SIGNOFF PASS at its own level (run 8), again with `--release`,
where rebuilt views and mutants are checked too, and again when built from committed files on a new
machine, with views equal to the committed ones (runs/llc_bank_signoff.rst). The slice's ports stand
over the spine's north and south edges. Its clock comes down the spine on a trunk with one tap per
bank row, and the scan enable and test mode have trees built by location from their ports. On the
RTL of 52e84cc the slice is placed at density 0.5, routability-driven, at -61.4 ps at SS (placement
run 15, runs/llc_slice_place.rst; target -47 ps; run 14 at density 0.6: -20.1 ps), and hold repair
uses the kit's hold cells (4,477 at the tree, against 12,823 BUFx2 in run 14). After the
global-route repair it stands at -85.2 ps, TNS -4.2 ns, hold -26.4 ps (SS) and -36.7 ps (FF), with
no overflow (runs/llc_slice_cts.rst, run 15). Its detailed route finished: 32,246 violations after
round 0, 6 after round 8, all on the clk port's via stack (runs/llc_slice_route.rst). Extracted, it
stands at -113.7 ps (TNS -46.2 ns) at SS and -67.3 ps of hold at FF; the worst paths lose their
margin to clock skew. The ECO ran twice on it and was stopped both times, its hold worse than the route's after repair (second run, without capture skew: FF -78.7 ps, TNS -59.6 ns), its router restarting from round 0 on each pin without access; the tree is balanced on M6 estimates while most of its wire lies on M2 to M5, and a global-route trial with its inner nets on M6 and M7 is recorded, not adopted. The final stage and sign-off have not run on this route (runs/llc_slice_route.rst; runs/llc_slice_cts.rst, Global route trial 16). The open checks are listed in `signoff/pending`.

RTL: the top was revised for timing, throughput and power, each change from a report or a
requirement (doc/plan.rst; doc/review.rst, "Review of the top's revision"):

- Ready inputs: `rsp_ready`, `mem_req_ready` and `mem_wb_ready` each reach only a few control
  flops. Each channel has a two-entry output stage behind a 2:1 mux selected by a read-pointer
  register, each entry loaded under its own clock gate from registers (rsp_ready reached 272
  flops, mem_wb_ready 297, mem_req_ready 52; -134.6 and -176.5 ps after the tree,
  runs/llc_slice_cts.rst).
- Bank outputs: the return network has a row stage beside each bank row, and the ECC event
  registers take the banks' event pins through a row register, so no top register takes a bank
  pin across the spine (-122 to -130 ps after the tree, run 8 probe). A hit returns in 15 cycles,
  17 while rekeying (limits 16 and 17); the egress holds 13 beats.
- Write-back line rate: a six-entry write-back data buffer (`llc_wbbuf`) keeps each WRITEBACK's
  line from acceptance to its bank write; saturating write-backs run at 2.0 cycles a line (14.0
  with the single line buffer). `req_ready` rises for a first beat only after an odd cycle in which
  `req_valid` was seen, so `req_valid` steers no wide register and the ingress is shut in idle.
- Miss rate: four fill entries and a 20-entry in-flight table; `miss_interval` 8.02 to 4.25
  cycles a READ miss (commit 52e84cc; after placement run 13, which ran on the RTL before it).
- Scan ports widened to 56 bits (24 top chains) for the top's 18,201 flops.

The bank's RTL has not changed since 3913f09. The bank's outline for 52% utilization (core
250.02 x 124.764 um, doc/plan.rst, Floorplan) holds 52.4% at placement with its SRAM input
buffers.

## Targets and results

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

What is open stands in `signoff/pending`, one row an item with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports, contracts, where requests meet, register map), `review.rst` (design review table), `integration.rst` (what chip integration takes: views, pins, budgets, power, reset, programming, scan) |
| `views/` | the views that integration reads, generated by `make views` (the bank's LEF and Liberty at SS, TT and FF, run 8) |
| `rtl/` | the RTL, one module per file; `llc_slice.sv` and `llc_bank.sv` are the two levels |
| `model/` | reference model (`llc_model_pkg.sv`, `qarma64_pkg.sv`), the SRAM's behavioural model, Murphi models |
| `tb/` | the slice testbench (twelve runs, see `design.json`) and the bank's own bench (`tb/bank/`, twelve runs, see `designs/llc_bank.json`) |
| `tests/` | unit tests, the four-state reset check, the scan shift check, the floorplan check, their cases |
| `flow/` | constraints by mode and the flow scripts of each level, one script a stage |
| `scripts/` | floorplan check, flat timing, power and SLVT share |
| `signoff/` | sign-off configurations and the locked limits of both levels, `pending` |
| `runs/` | records of the runs that decided something, pictures, the run table |

## Building and testing

Tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end,
Verilator 5, Icarus Verilog, KLayout, and the sign-off command `signoff`, which the project needs and
does not contain. `rumur` (Debian) runs the Murphi models.

The test command, which CI runs through `.ci/run`:

    make ci

It runs every unit test and the bench at FVB_DEPTH 2 and 3 (`make test`, with the bank's own bench
and the four-state reset check), sign-off's lock, design, bench, coverage and mutant checks of both levels,
the bank through placement with the flow gate (unconstrained endpoints, constraints that match
nothing, illegal macros, open supply pins), the floorplan check and the scan shift check of the
placed bank, and early sign-off of the placed bank and of the slice's synthesised netlist.
Its four parts (`test-ci`, `ci-signoff-slice`, `ci-signoff-bank`, `ci-flow`) share no output and
run side by side, `CI_JOBS` at a time (default: the cores the job may use, also sign-off's `-j`);
every part runs, and `make ci` fails at the end if one did. The slice bench at FVB_DEPTH 2 is built
and run once, by sign-off's bench check, which takes design.json's runs under the same pass rule as
`tests/run_bench.sh`; `make test` still runs that script. CI times: runs/ci_time.rst.

Stages, one target each, redone when an input's content changes: `make bank-synth`, `bank-place`,
`bank-cts`, `bank-groute`, `bank-route`, `bank-eco`, `bank-vt` (LVT twins on the routed bank), `bank-final` (GDS), `bank-abstract` (LEF, Liberty at SS,
TT and FF, insertion delay), `bank-scan-final`; `slice-synth`, `slice-place`, `slice-cts`,
`slice-groute` (global route, then repair on its parasitics in a session of its own), `slice-route`, `slice-final` (GDS), `slice-scan-final`; `flat-sta` (both levels' final netlists and
SPEF, one corner a session); `model` (Murphi, outside CI); `handoff` (both levels' LEF, Liberty
at SS, TT and FF, insertion delay, GDS, netlist, SPEF and SDCs for chip integration, in
`build/handoff/`) and `views` (the LEF and Liberty that integration reads, committed under
`views/`; the bank's now, the slice's once its final database exists), described in
"llc_slice: integration notes". `make signoff` builds every level from a
clean checkout and runs `signoff run` on the bank, then on the slice. `build/` may be a link to a
folder elsewhere; every result is rebuilt from committed files.

Own checks that stand beside sign-off, each named in the table: `tests/scan_shift/check.sh` and
`check_slice.sh` (a pattern through every chain of a netlist, seen to fail on a broken chain),
`scripts/ir_combined.py` (the slice's drop at the bank pins plus the bank's own, seen to fail on
a case over 3%), `tests/fourstate/run.sh`
(Icarus, no control output unknown after reset), `tests/gate_hold/check.sh` (each assertion of the
rsp, mem_wb and mem_req output stages and of the return network's row stage fires on a planted
fault, and a cut entry or row gate enable fails the bench; outside `make test`), `scripts/flat_sta.tcl`, `scripts/check_floorplan.py`,
`scripts/power_estimate.sh`, `scripts/slvt_share.py`.
