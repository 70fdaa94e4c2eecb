#!/usr/bin/env bash
# Four-state reset check of llc_slice in Icarus, then the two cases that must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/fourstate
cd "$root" || exit 1
mkdir -p "$out"

kit_seq=${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow folder}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Icarus 13 rejects three constructs of the RTL: the unpacked array parameters of cipher_pkg and the
# variable-indexed packed arrays with a part-select in bank_fvb and bank_line. The bench therefore runs
# on the RTL as Yosys's slang front end elaborates it: hierarchy kept, processes turned into flops
# and muxes, no optimisation, assertions kept as immediate assertions. Flops keep no initial value.
# The clock gate cell is a port stub here; Icarus takes the kit's model of it.
cat > "$out/icg_stub.v" <<'STUB'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
STUB
yosys -q -l "$out/elaborate.log" -p "read_slang --keep-hierarchy --empty-blackboxes --blackboxed-module fakeram_256x128 \
  --top llc_slice ${rtl[*]} model/fakeram_256x128.v $out/icg_stub.v; hierarchy -top llc_slice; proc; bwmuxmap; \
  opt_clean; write_verilog -noattr $out/llc_slice_elab.v" > /dev/null 2>&1 || {
  tail -20 "$out/elaborate.log"
  echo "fourstate: elaboration failed; see $out/elaborate.log"
  exit 1
}

# The kit's sequential models carry specify paths that Icarus does not support; they are timing only
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb tests/fourstate/fourstate_tb.sv "$out/llc_slice_elab.v" \
  model/fakeram_256x128.v "$kit_seq" > "$out/build.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$out/build.log" | head -20
  echo "fourstate: Icarus build failed; see $out/build.log"
  exit 1
}

failed=0

# Reset, traffic, rst_n in mid-traffic: must pass
start=$(date +%s)
vvp -n "$out/fourstate.vvp" > "$out/reset.log" 2>&1
status=$?
grep '^fourstate:\|^FAIL' "$out/reset.log"
# Icarus reports a failed immediate assertion as ERROR with the line of the elaborated RTL
assertions=$(grep -c '^ERROR: .*llc_slice_elab.v' "$out/reset.log")
echo "fourstate: $(grep -c ': assert (' "$out/llc_slice_elab.v") RTL assertion instances checked, $assertions failed"
if [ "$status" -eq 0 ] && grep -q '^FOURSTATE PASS' "$out/reset.log" && [ "$assertions" -eq 0 ]; then
  echo "PASS reset and mid-traffic reset ($(($(date +%s) - start)) s)"
else
  echo "FAIL reset and mid-traffic reset; see $out/reset.log"
  failed=1
fi

# Bad inputs: both resets released without a low phase, and a cycle of X on req_valid; each must fail on an X
for case in no_reset x_req_valid; do
  vvp -n "$out/fourstate.vvp" "+$case" > "$out/$case.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q '^FAIL.* is x' "$out/$case.log"; then
    echo "PASS +$case fails as it must: $(grep -m 1 '^FAIL' "$out/$case.log")"
  else
    echo "FAIL +$case was not caught; see $out/$case.log"
    failed=1
  fi
done

[ "$failed" -eq 0 ]
