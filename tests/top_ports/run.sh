#!/usr/bin/env bash
# llc_slice port checks at its resets and in test mode: one Verilator build of the slice with
# its banks, then one run a test (top_ports_tb.sv names them). Arguments name the tests to run;
# default all.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/top_ports
cd "$root" || exit 1
mkdir -p "$out"

tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(ready_reset ahb_first test_mode)

# The kit's ICG model stands in for the clock gate cell
kit_cells=${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow folder}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Kit cell models carry specify blocks and timescales that Verilator warns about
start=$(date +%s)
verilator --binary --timing --assert -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --build-jobs 8 --top-module top_ports_tb --Mdir "$out/obj" -o top_ports_tb \
  "${rtl[@]}" model/fakeram_256x128.v "$kit_cells" tests/top_ports/top_ports_tb.sv > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
}
echo "top_ports: built in $(($(date +%s) - start)) s"

passed=0
failed=0
for test in "${tests[@]}"; do
  # the simulator's own closing lines start with '- '
  "$out/obj/top_ports_tb" +verilator+quiet "+test=$test" 2>&1 | grep -v '^- ' > "$out/$test.log"
  grep -E '^(FAIL|top_ports|cycle|.* checked:)' "$out/$test.log" | head -20
  # a run passes on its last line alone, with no failed assertion before it
  if [ "$(tail -1 "$out/$test.log")" = "PASS $test" ] && ! grep -q -E '%Error|Assertion failed' "$out/$test.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $test; see $out/$test.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
