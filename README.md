# llc_slice

llc_slice is one slice of the 4 MB keyed-index last-level cache of a security-hardened application
processor: 256 KB in 16 skewed ways, eight hardened banks (`llc_bank`, ten `fakeram_256x128` macros
each), a QARMA-64 index cipher that gives every bank its own set index, random replacement, SEC-DED
tags and data, a rekeying engine, and an AHB-Lite register port. It is built in ASAP7 for 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C, from RTL to layout with OpenROAD-flow-scripts synthesis and the
project's own Tcl stages.

![llc_bank routed (515 router violations left): ten SRAM macros on the north row, the logic band below, pins on the west edge](runs/llc_bank_layout.png)

**Status: first full pass under way, not signed off.** The bank has its clock tree and is routed
in detail with violations left; the slice has its clock tree, but its 50 um spine overflows at
global route, so it has no routing, GDS, sign-off run or flat timing yet. The RTL is not frozen:
the top's RTL changed again for placed timing (commit 18dd353). The bank's outline for 52%
utilization is fixed (`doc/plan.rst`).

## Targets and results

Figures come from commit 3913f09 (RTL, bench and flow as there) unless a row names another; the last column names the run.
Timing is at SS with 5% derates and 28 ps setup uncertainty. "Placed" means placement parasitics
and ideal clocks; later stages have propagated clocks. Every figure that rests on the SRAM, which
has only a typical timing view (derated 10%), is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, saturating hits (`bench_req_interval`) | 2.0 cycles | 2.0 (FVB_DEPTH 2 and 3) | sign-off bench, `test=workload`; `tests/run_bench_fvb3.sh` |
| Line rate from one bank (`bench_line_interval`) | 2.0 cycles | 2.0 (2 and 3) | same |
| Hit latency, farthest bank (`bench_hit_latency`) | 16 cycles | 14 (2 and 3) | `test=latency` |
| Hit latency while rekeying (`bench_hit_latency_rekey`) | 17 cycles | 16 (2 and 3) | `test=rekey` |
| Throughput while rekeying (`bench_req_interval_rekey`) | 4.6 cycles | 4.49 (2 and 3) | `test=rekey` |
| llc_bank placed WNS at SS | -47 ps (5% of 941) | +26.7 ps | `make bank-place` at the 52% outline |
| llc_bank after the clock tree, SS / FF | 0 ps setup and hold | setup +9.0 / +230.0 ps, hold +5.0 / +5.6 ps | `make bank-cts`, runs/llc_bank_cts.rst, run 6 |
| llc_bank after global route and repair, SS | 0 ps | -42.7 ps (TNS -319 ps, 37 endpoints); 1,951 gcells over | `make bank-groute`, runs/llc_bank_cts.rst, run 6 |
| llc_bank detailed route, final | 0 violations, 0 ps | 515 violations after eight search-and-repair rounds (12,072 after the first); GDS written; extracted timing SS WNS -140.3 ps (TNS -15.4 ns), FF hold -15.3 ps (TNS -43.8 ps) | `make bank-final`, runs/llc_bank_route.rst |
| llc_bank sign-off, every check, both modes | SIGNOFF PASS | SIGNOFF FAIL on this GDS: 14 checks pass (placement, grid, macros, size, clocks, corners, sdc, constrained, exceptions, design, bench, coverage, mutants, lock), 14 fail, each in `signoff/pending`: a net and an instance of one name in the final netlist stopped equiv, rtl, structure, crossings, power, ir and gatesim (fixed in the flow, not rerun); router leftovers (routing, lvs, drc); setup -140.3 ps and hold -15.3 ps (slack); clock-gate enable slew (electrical) | `make signoff-bank`, build/signoff/llc_bank/report.json |
| llc_slice placed WNS at SS | -47 ps | -78.0 ps, TNS -5.8 ns (RTL of 0b5d294); -53.5 ps, TNS -0.54 ns (RTL of 18dd353, as at 3913f09, placed in a copy of the flow) | `make slice-place`, runs/llc_slice_place.rst |
| llc_slice after the clock tree | 0 ps | setup -513 ps SS (port delays that counted the tree's latency, since fixed), hold +9.6 ps FF; registers 900 ps from the clk pin (RTL of 0b5d294) | `make slice-cts`, runs/llc_slice_cts.rst |
| llc_slice routed, GDS, sign-off, flat timing | SIGNOFF PASS | not reached: global route overflows 66,093 gcells in the 50 um spine | runs/llc_slice_cts.rst |
| llc_bank cells (synthesis) | about 22,000 | 11,792 (2,644 flops, 15 clock gates) | `make bank-synth` |
| llc_slice top cells (synthesis) | about 17,000 | 56,572 (RTL of 0b5d294); 57,823 (RTL of 18dd353, as at 3913f09) | `make slice-synth` |
| Bank utilization | 52% | 52.0% at placement (core 250.02 x 124.764 um) | `make bank-check` |
| Scan chains, at most 1,000 flops, one clock each | both levels | bank 4 x 661; top 15 x 992 on clk and 1 x 86 on hclk (scan_in[47:32]; RTL of 0b5d294) | `make bank-check`, placement log |
| Scan shift through every chain | every chain | bank placed netlist: 4 of 4 pass; fails as it must with one chain broken; final netlists not run | `make bank-scan` |
| No control output unknown after reset | none | none in 1,787 clk and 673 hclk cycles, rst_n in mid-traffic included | `tests/fourstate/run.sh` |
| Line and branch coverage | 90% | bank 100% lines, 100% branches (sign-off run of the routed bank, RTL of 3913f09); slice 99.9% lines, 99.3% branches (RTL of 0b5d294) | `signoff run ... --only coverage` |
| Mutants | 85% and 70% | slice 26/30 and 16/20; bank 29/30 and 17/20 with its own bench | `make ci` |
| SLVT share | at most 25% | top 2.4% (1,534 of 63,337 placed cells, cipher paths; RTL of 0b5d294); bank 0%; 0.8% of both levels' 185,000 placed cells | `make slice-place` log, `scripts/slvt_share.py` |
| Idle / sustained standard-cell power at SS | at most 15% | 14.6% with leakage, 13.1% without (both levels after their clock trees, ideal clocks, placement estimates; RTL of 18dd353 simulated) | `scripts/power_estimate.sh` |
| Static IR drop, slice at the bank pins plus the bank's own | 3% | not measured: the slice is not routed | sign-off ir |
| Flat timing across both levels | 0 ps | not run (the slice is not routed) | `make flat-sta` |

`FVB_DEPTH` is 2 (runs/llc_bank_synth.rst); the bench gives the same figures at 3.

What is open stands in `signoff/pending`, one row an item with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports, contracts, where requests meet, register map), `review.rst` (design review table) |
| `rtl/` | the RTL, one module per file; `llc_slice.sv` and `llc_bank.sv` are the two levels |
| `model/` | reference model (`llc_model_pkg.sv`, `qarma64_pkg.sv`), the SRAM's behavioural model, Murphi models |
| `tb/` | the slice testbench (twelve runs, see `design.json`) and the bank's own bench (`tb/bank/`) |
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
and the four-state reset check), sign-off's lock, design, bench and mutant checks of both levels,
the bank through placement with the flow gate (unconstrained endpoints, constraints that match
nothing, illegal macros, open supply pins), the floorplan check and the scan shift check of the
placed bank, and early sign-off of the placed bank and of the slice's synthesised netlist.

Stages, one target each, redone when an input's content changes: `make bank-synth`, `bank-place`,
`bank-cts`, `bank-groute`, `bank-route`, `bank-final` (GDS), `bank-abstract` (LEF, Liberty at SS,
TT and FF, insertion delay), `bank-scan-final`; `slice-synth`, `slice-place`, `slice-cts`,
`slice-groute`, `slice-route`, `slice-final` (GDS); `flat-sta` (both levels' final netlists and
SPEF, one corner a session); `model` (Murphi, outside CI). `make signoff` builds every level from a
clean checkout and runs `signoff run` on the bank, then on the slice. `build/` may be a link to a
folder elsewhere; every result is rebuilt from committed files.

Own checks that stand beside sign-off, each named in the table: `tests/scan_shift/check.sh` (a
pattern through every chain of a netlist, seen to fail on a broken chain), `tests/fourstate/run.sh`
(Icarus, no control output unknown after reset), `scripts/flat_sta.tcl`, `scripts/check_floorplan.py`,
`scripts/power_estimate.sh`, `scripts/slvt_share.py`.
