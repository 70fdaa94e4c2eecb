#!/bin/sh
# The assertions a_rsp_gate (llc_egress) and a_wb_gate (llc_memport) say that the output
# registers' own clock gates never close while the register would change. This script shows that
# each fires on a bad input: a copy of the unit whose gate enable leaves out skid_valid, run through
# the bench's workload run, must fail on that assertion. Not part of `make test` (two bench builds).
set -eu
cd "$(dirname "$0")/../.."
out=build/gate_hold
mkdir -p "$out"
status=0
for unit in egress memport; do
  case $unit in
    egress) file=rtl/llc_egress.sv; from='assign rsp_gate_en = load || skid_valid;'; to='assign rsp_gate_en = load;'; name=a_rsp_gate ;;
    memport) file=rtl/llc_memport.sv; from='assign wb_gate_en = load || skid_valid;'; to='assign wb_gate_en = load;'; name=a_wb_gate ;;
  esac
  grep -qF "$from" "$file" || { echo "FAIL $unit: the gate enable '$from' is not in $file"; exit 1; }
  mkdir -p "$out/$unit"
  sed "s/$from/$to/" "$file" > "$out/$unit/$(basename "$file")"
  python3 - "$out/$unit" "$file" <<'PY'
import json, os, sys
folder, changed = sys.argv[1], sys.argv[2]
d = json.load(open('design.json'))
d['files'] = [os.path.abspath(os.path.join(folder, os.path.basename(f))) if f == changed else os.path.abspath(f) for f in d['files']]
d['bench']['files'] = [os.path.abspath(f) for f in d['bench']['files']]
d['bench']['plusargs'] = [p for p in d['bench']['plusargs'] if p.split()[0] == '+test=workload']
json.dump(d, open(os.path.join(folder, 'design.json'), 'w'), indent=1)
PY
  if DESIGN="$out/$unit/design.json" sh tests/run_bench.sh > "$out/$unit/bench.log" 2>&1; then
    echo "FAIL $unit: the bench passed with the gate enable cut"; status=1
  elif grep -q "$name" "$out/$unit/bench.log"; then
    echo "PASS $unit: $name fired with the gate enable cut"
  else
    echo "FAIL $unit: the bench failed, but not on $name"; tail -5 "$out/$unit/bench.log"; status=1
  fi
done
exit $status
