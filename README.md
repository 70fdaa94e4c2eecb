# llc_slice

One slice of the 4 MB keyed-index last-level cache of a security-hardened application processor:
256 KB in 16 skewed ways, eight hardened banks (`llc_bank`, ten `fakeram_256x128` macros each), a
QARMA-64 index cipher that gives every bank its own set index, random replacement, SEC-DED tags
and data, a rekeying engine and an AHB-Lite register port. Built in ASAP7 for 941 ps (1.0625 GHz)
at SS, 0.63 V, 100 C, from RTL to layout: OpenROAD-flow-scripts synthesis, then the project's own
Tcl stages.

<img src="runs/llc_slice_layout.png" width="420" alt="llc_slice routed: eight llc_bank copies as four mirrored pairs either side of the 100 um spine that holds the top's logic">

The slice as last finished (runs/llc_slice_layout.png: the final database of run 19, RTL 4d49aaf, without the ECO stage); the bank: runs/llc_bank_layout.png.

## Status

**llc_bank is signed off. llc_slice is not, and release 1.0 is not declared.**

- llc_bank: SIGNOFF PASS at its own level (run 8, commit 01d6497), again with `--release`
  (commit 46f5954: rebuilt views, mutants), and built again from committed files on new
  machines (commit 6b148d6, SIGNOFF PASS; commit 0975c57, SIGNOFF PASS at commit 43a2eeb with
  the views rebuilt equal) (runs/llc_bank_signoff.rst).
- llc_slice RTL (commit 4d49aaf) mends six defects found at the ports since run 16's RTL
  (52e84cc), each with a test that failed before its mend (doc/review.rst, "Defects found
  after layout"): `req_ready` and `mem_fill_ready` fall with the `rst_n` pin; an AHB transfer in
  the first `hclk` cycles after `hresetn` is held and carried out; no operation reaches the banks
  before the tag initialisation; every bank row in which a fix lookup finds a tag error is
  repaired and counted once (REPAIR operations); `test_mode` opens every clock gate of the top;
  a replay gives its rule 3 reservation back, so replaying requests no longer deadlock the
  issue stage.
- Run 18 took that RTL through the whole layout and sign-off (runs/llc_slice_route.rst, "Route
  of global route run 18, second try"; runs/llc_slice_signoff.rst, "Final database of run 18"):
  slack, clocks, electrical, routing, goals and record open; drc failed on 102 markers, all on
  the clock trunk's double-width wires; every other check passed, levels and lvs among them. Its
  views are the committed hand-off views (views/llc_slice.lef, views/llc_slice_*.lib), which
  carry the `rst_n` arcs to `req_ready` and `mem_fill_ready`.
- Run 19 is run 18's placement and tree again with the trunk's nets at the default width and
  double spacing (flow/common/cts.tcl, cts_spaced_rule), the global route's slew repair with
  margins, routed to round 4 and finished without the ECO stage (runs/llc_slice_cts.rst and
  runs/llc_slice_route.rst, run 19). The router left 6 markers, none on the trunk (run 18: 81,
  all on it). Sign-off's timing checks on its final database (`--only`, runs/llc_slice_signoff.rst,
  run 19): setup SS -127.6 ps and hold SS -42.3 ps, FF -33.5 ps at the memory fill ports; slew
  over the limit on 101 pins at SS (run 18: 160); port registers' clocks 49.7 ps off the mean at
  SS against 47.05 ps, 85 over (run 18: 66.2 ps, 427); routing open on the router's 6 markers
  alone; corners and parasitics pass; drc passes on its GDS (the same 682 windows on which run
  18's trunk failed with 102 markers). The function, logic, power, ir, lvs, rebuilt, levels and
  goals checks were not run on it, and its views were not built again, so run 18 stays the
  reference of a whole sign-off run and of the committed views.
- The ECO stage was run on run 18's route (scripts of 8c59a21, runs/llc_slice_route.rst, ECO of
  run 18's route): its hold repair, timed without wire on its new nets, left setup at -383.8 ps,
  so that database is not taken. No ECO has run on run 19.
- The worst paths start at the memory fill ports, whose bits each load eight registers behind
  eight clock gates (two beats, four entries). On run 18 the 32 gates' groups stood -45.3 to
  +27.3 ps from the registers' mean routed: those on tap 3 came 32 to 76 ps later at global
  route than the tree stage had them, those on tap 2 did not (`scripts/gate_clocks.tcl`;
  runs/llc_slice_cts.rst, Gate groups of run 18), so a bit's registers leave the port no setup
  and hold window at SS. `rst_n` to `mem_fill_ready` is met after the global-route repair.
- The RTL at head (50b1a6a and after) mends the hit latency while rekeying (17 cycles in
  sign-off's bench run, against 21 on 4d49aaf; sign-off's lock, design, bench, coverage and
  mutants checks pass on it). It is not laid out yet: a clean `make signoff` builds and judges a
  layout of it, without the ECO stage.
- Open on the slice: timing (the fill registers' clock spread), the port registers' clock window and
  clock slew, slew on 101 pins (run 19; the ECO stage's repair), run 19's 6 router markers, flat
  timing (-150.9 ps at SS, run 18), the banks' clock arrival against the top's (up to
  +24.9 ps at SS by the views, run 18), the hit latency while rekeying on the laid-out RTL (21
  cycles against 17; the RTL at head gives 17 and is not laid out yet).

What is open stands in `signoff/pending`, one row an item with its best figure and cause. The
history of every run is in runs/ (runs/README.rst, the run table); the targets table with each
run's full figures as it stood before this summary is runs/targets.rst.

## Targets and results

Timing at SS with 5% derates and 28 ps setup uncertainty. Figures that rest on the SRAM, which has
only a typical timing view (derated 10%), are estimates. Bench figures from sign-off's bench on
the RTL of 4d49aaf (its figures equal those of 52e84cc but where the row says); the bank from its
run 8; the slice's layout from the run named.

| Target | Limit | Measured | Run (commit of its scripts) |
|---|---|---|---|
| Saturating hits (`bench_req_interval`) | 2.0 cycles | 2.0 | sign-off bench, `test=workload` (4d49aaf) |
| Line rate from one bank (`bench_line_interval`) | 2.0 cycles | 2.0 | same |
| Write-back line rate (`bench_wb_line_interval`) | 2.0 cycles | 2.0 | same |
| Write-backs and READ hits mixed (`mixed_req_interval`) | 2.0 cycles | 2.0 | same |
| Hit latency, farthest bank (`bench_hit_latency`) | 16 cycles | 15 | `test=latency` (4d49aaf) |
| Hit latency while rekeying (`bench_hit_latency_rekey`: worst of 400 lone READ hits) | 17 cycles | 17 on the RTL of 50b1a6a (a lone request waits before acceptance instead, the plan, Rekeying); 21 on the laid-out RTL of 4d49aaf; pending until a layout of 50b1a6a's RTL | sign-off bench, `test=rekey` (50b1a6a: `--only lock,design,bench,coverage,mutants`) |
| Requests while rekeying (`bench_req_interval_rekey`) | 4.6 cycles | 4.50 in sign-off's bench run; 4.52 in the project's | `test=rekey` (4d49aaf) |
| Saturating READ misses (`miss_interval`) | none (two slots allow 4) | 4.25 to 4.4 | `test=workload`; pending |
| llc_bank sign-off, every check, both modes | SIGNOFF PASS | PASS (27 checks); `--release` PASS (30 checks, rebuilt 4 of 4) | run 8 (01d6497; release 46f5954) |
| llc_bank final, extracted, setup / hold | 0 ps | SS +5.2 / +13.8 ps; FF +187.2 / +9.8 ps | run 8, runs/llc_bank_route.rst |
| llc_bank static IR drop | 3% | 0.75% VDD, 0.64% VSS | run 8 (sign-off ir) |
| llc_bank cells / outline | 24,000; die 31,593 to 31,594 um2 | 11,792; 31,593.4 um2 | run 8 |
| llc_slice top cells (synthesis) | 120,000 | 69,739 (run 16, RTL of 52e84cc: 69,191) | run 18 (4d49aaf) |
| llc_slice placed, SS | -47 ps | -26.9 ps, TNS -1.7 ns (`rst_n` to `mem_fill_ready` -25.2 ps; run 17: -62.1 ps on that path; run 16: -61.4 ps, TNS -15.1 ns) | placement run 18 (4d49aaf), runs/llc_slice_place.rst |
| Scan enable and test mode slew, placed, SS | 320 ps | 141.1 and 172.8 ps | placement run 16 |
| Top's register mean clock arrival, SS | 700 ps | 715.4 ps routed (658.4 ps at global route) | run 18 final, no ECO (54f4b45), runs/llc_slice_route.rst |
| Banks' registers against the top's mean | 15 ps at SS and FF | by the bank's view: SS -1.9 to +24.9 ps, FF +8.4 to +21.8 ps (banks 2 to 5 over at SS); flat: SS +22.8 to +49.3 ps, FF +19.2 to +32.0 ps; pending | run 18 final; runs/llc_slice_flat.rst |
| llc_slice global route and repair | 0 gcells over, 0 ps | 0 over; setup SS -74.6 ps (TNS -21.1 ns); hold SS -33.6 ps, FF -23.6 ps (run 19, slew repair with margins: -82.3 ps, TNS -36.6 ns; hold SS -54.4 ps, FF -43.3 ps) | global route run 18 (43a2eeb); run 19 (73520fe); runs/llc_slice_cts.rst |
| llc_slice detailed route | 0 markers | run 19: 6 markers after round 4, none on the clock trunk (3 M2 end-of-line keep-outs at one pin, 3 M3 spacings to VSS); run 18: 81 markers after round 4, all 'rect only' on the clock trunk's via stacks (M5, M6); round 5 was killed for memory at 48.6 GB in a first try; the ECO's route of the same top with the trunk at the default width: 4 markers, none on the trunk (database not taken) | route of run 19 (73520fe); of global route run 18 (54f4b45); ECO (8c59a21); runs/llc_slice_route.rst |
| llc_slice routed, extracted | 0 ps | sign-off: setup SS -121.8 ps (TNS -94.5 ns), TT -6.8 ps; hold SS -41.4 ps, TT -35.4 ps, FF -32.3 ps; no ECO (run 19, sign-off's slack check alone: setup SS -127.6 ps, TNS -95.1 ns, TT -43.2 ps; hold SS -42.3 ps, TT -37.2 ps, FF -33.5 ps) | run 18 final (54f4b45); run 19 final (73520fe); runs/llc_slice_signoff.rst |
| llc_slice sign-off, every check, both modes | SIGNOFF PASS | not signed off; on run 18's final database: slack, clocks, electrical, routing, goals and record open, drc fails (102 markers on the clock trunk's double-width wires, 682 of 3,410 windows), every other check passes; run 19 (timing, routing and drc checks only): drc passes on the same windows, routing open on 6 markers | `signoff/pending`; runs/llc_slice_signoff.rst |
| Flat timing, both levels | 0 ps at SS and FF | SS setup -150.9 ps, hold -31.4 ps; FF setup +36.4 ps, hold -18.9 ps | run 18 final, runs/llc_slice_flat.rst |
| Idle over sustained standard-cell power, SS | 15% | 14.7% (final databases of run 18, no ECO, and the bank's rebuild; run 16: 14.2%) | `scripts/power_estimate.sh`, runs/power_final.rst |
| Static IR drop, slice at the bank pins plus the bank's own | 3% | VDD 2.81%, VSS 2.71% (sign-off ir with each bank at its own run's 46.92 mW: 2.00% and 2.08% across the slice) | `scripts/ir_combined.py` on both sign-off runs, runs/llc_slice_signoff.rst |
| SLVT share | 25% | 2.19% of the slice's cells (run 18's final databases); bank 0% | runs/power_final.rst |
| Scan shift through every chain | every chain | 56 of 56 chains, 40,907 flops (run 18's final netlists, no ECO); bank 4 of 4 | `make slice-scan-final` (`tests/scan_shift/check_slice.sh`, run 18), `make bank-scan` |
| No control output unknown after reset | none | none | `tests/fourstate/run.sh` |
| Line and branch coverage | 90% | bank 100% / 100%; slice 99.67% / 99.38% | sign-off coverage (e1c1904's bench on the RTL of 4d49aaf) |
| Mutants | 26 of 30, 14 of 20 | bank 27 and 17 (own bench); slice 26 and 14, both at the limit (the RTL of 4d49aaf draws its own 30 and 20; survivors in `signoff/pending`, slice_mutants) | sign-off mutants (run 18's sign-off; CI of 87e1137), runs/ci_time.rst |

## RTL

The top was revised for timing, throughput and power, each change from a report or a requirement
(doc/plan.rst; doc/review.rst, "Review of the top's revision"):

- Ready inputs: `rsp_ready`, `mem_req_ready` and `mem_wb_ready` each reach only a few control
  flops, through a two-entry output stage per channel (they reached 272, 297 and 52 flops;
  -134.6 and -176.5 ps after the tree, runs/llc_slice_cts.rst).
- Bank outputs: a row stage beside each bank row in the return network; no top register takes a
  bank pin across the spine (-122 to -130 ps after the tree).
- Write-back line rate: a six-entry write-back data buffer (`llc_wbbuf`) holds each WRITEBACK's
  line from acceptance to its bank write: 2.0 cycles a line (14.0 before).
- Miss rate: four fill entries and a 20-entry in-flight table: 4.25 cycles a READ miss (8.02
  before); the remaining cause is in `signoff/pending` (miss_interval).
- Scan: 56 scan ports (24 top chains) for the top's flops.

The bank's RTL has not changed since 3913f09.

## Building and testing

Tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end,
Verilator 5, Icarus Verilog, KLayout, and the sign-off command `signoff`, which the project needs
and does not contain. `rumur` (Debian) runs the Murphi models.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the unit tests and the bench at FVB_DEPTH 2 and 3 (`make test`, with the bank's own bench
and the four-state reset check), sign-off's lock, design, bench, coverage and mutant checks of
both levels, the bank through placement with the flow gate, the floorplan and scan shift checks
of the placed bank, and early sign-off of the placed bank and of the slice's netlist. The
slice's sign-off part runs first and alone (its mutant proofs have CPU-time budgets that a loaded
machine overruns), then the other three parts side by side, `CI_JOBS` at a time; `make ci` fails
at the end if one did (CI times: runs/ci_time.rst).

Stages, one target each, redone when an input's content changes: `make bank-synth`, `bank-place`, `bank-cts`,
`bank-groute`, `bank-route`, `bank-eco`, `bank-vt`, `bank-final`, `bank-abstract`, `slice-synth`, `slice-place`, `slice-cts`, `slice-groute`, `slice-route`,
`slice-eco`, `slice-final`; `flat-sta`; `handoff` and `views` (the hand-off for chip integration,
doc/integration.rst). The slice's final database is built from the detailed route, without the ECO and Vt stages (how runs 16 and 18 were built); `SLICE_FINAL_FROM=5_4_vt` builds it through them. `make signoff` builds every level from a clean checkout and runs
`signoff run` on the bank, then on the slice. `build/` may be a link to a folder elsewhere.

Own checks beside sign-off: `tests/scan_shift/check.sh` and `check_slice.sh` (a pattern through
every chain), `scripts/ir_combined.py` (the slice's drop at the bank pins plus the bank's own),
`tests/fourstate/run.sh` (no control output unknown after reset), `tests/gate_hold/check.sh`
(the output stages' assertions on planted faults; outside `make test`), `scripts/flat_sta.tcl`,
`scripts/check_floorplan.py`, `scripts/power_estimate.sh`, `scripts/slvt_share.py`. Each was seen
to fail on a bad input (runs/).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst`, `review.rst` (design review table), `integration.rst` (what chip integration takes) |
| `views/` | the views integration reads, generated by `make views` |
| `rtl/` | the RTL, one module per file; `llc_slice.sv` and `llc_bank.sv` are the two levels |
| `model/` | reference model, the SRAM's behavioural model, Murphi models |
| `tb/` | the slice testbench (`design.json`) and the bank's own bench (`tb/bank/`, `designs/llc_bank.json`) |
| `tests/` | unit tests, the four-state reset check, the scan shift check, the floorplan check |
| `flow/` | constraints by mode and the flow scripts of each level, one script a stage |
| `scripts/` | floorplan check, flat timing, power, IR and SLVT share |
| `signoff/` | sign-off configurations, the locked limits of both levels, `pending` |
| `runs/` | records of the runs that decided something, pictures, the run table |
