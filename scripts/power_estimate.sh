#!/bin/sh
# Standard-cell power of llc_slice at SS from placement, idle against sustained workload, and the SLVT share
set -eu
cd "$(dirname "$0")/.."
out=build/power
mkdir -p "$out"

# Placed databases of both levels; TOP_ODB names another top database
bank_odb=build/llc_bank/3_3_place.odb
top_odb=${TOP_ODB:-build/llc_slice/3_place.odb}
for odb in "$bank_odb" "$top_odb"; do
  [ -f "$odb" ] || { echo "missing placed database $odb"; exit 1; }
done
echo "top database $top_odb ($(date -r "$top_odb" +%H:%M)), bank database $bank_odb ($(date -r "$bank_odb" +%H:%M))"

# Bench with the harness as top, the same files as tests/run_bench.sh
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
cat > "$out/cells.v" <<'CELL'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch
    if (!CLK)
      state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
CELL

# Verilator 5.046 faults (V3Localize) when the bench's own signals or anything aliased to req_data is
# traced: the bench and the model stay out of the trace, llc_ingress leaves its req_data port out.
# Units are kept apart (no_inline) so that they are traced as units, not as part of the untraced bench.
# The trace width limit covers a whole array: the egress queue is 15 x 256 bits.
req_data_line=$(grep -n 'input  logic \[255:0\] req_data' rtl/llc_ingress.sv | cut -d: -f1)
{
  echo '`verilator_config'
  echo 'tracing_off -file "tb/*"'
  echo 'tracing_off -file "model/*"'
  echo "tracing_off -file \"rtl/llc_ingress.sv\" -lines $req_data_line"
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    module=$(basename "$file" .sv)
    case "$module" in
      *_pkg) ;;
      *) echo "no_inline -module \"$module\"" ;;
    esac
  done
} > "$out/trace.vlt"

# shellcheck disable=SC2086
verilator --binary --timing --trace --trace-max-width 4096 --trace-max-array 1024 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-assign unique --x-initial unique --top-module power_harness \
  --Mdir "$out/obj" -o bench -j 8 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$out/trace.vlt" model/fakeram_256x128.v "$out/cells.v" $sources tests/power/power_harness.sv > "$out/build.log" 2>&1 || {
  grep -m 5 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "bench build failed; see $out/build.log"
  exit 1
}

# Whole workload run, no dump: it must pass, and it gives the windows
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
"$out/obj/bench" +test=workload "+period_ns=$period" > "$out/workload.log" 2>&1 || true
grep -q '^BENCH PASS' "$out/workload.log" || { echo "workload run failed; see $out/workload.log"; exit 1; }
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$out/workload.log"
}
idle_from=$(figure idle_start_ns)
idle_to=$(figure idle_end_ns)
sustained_from=$(figure sustained_start_ns)
sustained_to=$(figure sustained_end_ns)
echo "windows: idle $idle_from to $idle_to ns, sustained $sustained_from to $sustained_to ns (+test=workload, clk $period ns)"

# One VCD a window, the run ending with the window
"$out/obj/bench" +test=workload "+period_ns=$period" "+dump_from_ns=$idle_from" "+dump_to_ns=$idle_to" \
  "+dump_file=$out/idle.vcd" > "$out/idle.log" 2>&1 &
"$out/obj/bench" +test=workload "+period_ns=$period" "+dump_from_ns=$sustained_from" "+dump_to_ns=$sustained_to" \
  "+dump_file=$out/sustained.vcd" > "$out/sustained.log" 2>&1 &
wait
for window in idle sustained; do
  grep -q '^POWER dump' "$out/$window.log" || { echo "no $window VCD; see $out/$window.log"; exit 1; }
done

# report_power: the top once a window, the bank database once per bank instance and window
banks=""
for bank in 0 1 2 3 4 5 6 7; do
  banks="$banks power_harness/tb/dut/u_bank$bank"
done
for window in idle sustained; do
  rm -rf "$out/top_$window" "$out/bank_$window"
  mkdir -p "$out/top_$window" "$out/bank_$window"
  POWER_ODB=$top_odb POWER_SDC=flow/llc_slice/func.sdc POWER_VCD=$out/$window.vcd \
    POWER_SCOPES=power_harness/tb/dut POWER_PORT_SCOPE=power_harness/ports POWER_OUT=$out/top_$window \
    openroad -exit -no_init scripts/power_report.tcl > "$out/top_$window/openroad.log" 2>&1 &
  POWER_ODB=$bank_odb POWER_SDC=flow/llc_bank/func.sdc POWER_VCD=$out/$window.vcd \
    POWER_SCOPES="$banks" POWER_OUT=$out/bank_$window \
    openroad -exit -no_init scripts/power_report.tcl > "$out/bank_$window/openroad.log" 2>&1 &
done
wait
for run in top_idle top_sustained bank_idle bank_sustained; do
  if grep -q -E '^Error|ERROR' "$out/$run/openroad.log" || [ ! -f "$out/$run/summary.txt" ]; then
    grep -m 3 -E '^Error|ERROR' "$out/$run/openroad.log" || tail -5 "$out/$run/openroad.log"
    echo "report_power failed: $run; see $out/$run/openroad.log"
    exit 1
  fi
done
[ "$(ls "$out"/bank_idle/u_bank*.power.json "$out"/bank_sustained/u_bank*.power.json | wc -l)" -eq 16 ] || {
  echo "missing bank reports"
  exit 1
}

# Table and ratios; the macros (SRAMs in the bank, the banks in the top) are apart from standard cells
python3 - "$out" > "$out/power_table.txt" <<'SUM'
import glob
import json
import sys

out = sys.argv[1]
parts = ("internal", "switching", "leakage", "total")


def cells(report):
    data = json.load(open(report))
    return {part: 1000.0 * (data["Total"][part] - data["Macro"][part]) for part in parts}, 1000.0 * data["Macro"]["total"]


def add(into, more):
    for part in parts:
        into[part] += more[part]


rows = {}
sram = {}
for window in ("idle", "sustained"):
    top, _ = cells(f"{out}/top_{window}/dut.power.json")
    banks = dict.fromkeys(parts, 0.0)
    sram[window] = 0.0
    for report in sorted(glob.glob(f"{out}/bank_{window}/u_bank*.power.json")):
        bank, macro = cells(report)
        add(banks, bank)
        sram[window] += macro
    slice_cells = dict.fromkeys(parts, 0.0)
    add(slice_cells, top)
    add(slice_cells, banks)
    rows[window] = {"llc_slice top cells": top, "llc_bank x8 cells": banks, "llc_slice standard cells": slice_cells}

print("SS 0.63 V 100 C, placement parasitics, ideal clocks; mW")
print(f"{'level':26} {'window':10} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
for window in ("idle", "sustained"):
    for level, power in rows[window].items():
        print(f"{level:26} {window:10} " + " ".join(f"{power[part]:9.3f}" for part in parts))
for window in ("idle", "sustained"):
    print(f"SRAM macros (80, typical Liberty) {window}: {sram[window]:.3f} mW, not in the standard-cell figures")
idle = rows["idle"]["llc_slice standard cells"]
busy = rows["sustained"]["llc_slice standard cells"]
with_leakage = 100.0 * idle["total"] / busy["total"]
dynamic = 100.0 * (idle["total"] - idle["leakage"]) / (busy["total"] - busy["leakage"])
print(f"idle_over_sustained_pct {with_leakage:.1f} with leakage (limit 15%: {'met' if with_leakage <= 15.0 else 'NOT met'})")
print(f"idle_over_sustained_dynamic_pct {dynamic:.1f} without leakage")
SUM
cat "$out/power_table.txt"

# Threshold-voltage shares, placed databases
python3 scripts/slvt_share.py --level llc_slice_top 1 "$top_odb" --level llc_bank 8 "$bank_odb" > "$out/slvt_share.txt"
cat "$out/slvt_share.txt"
grep -h 'annotated' "$out"/top_*/openroad.log "$out"/bank_*/openroad.log | sed 's/^/annotation: /'
