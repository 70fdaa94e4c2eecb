#!/usr/bin/env bash
# Scan shift of llc_bank (SCAN_ODB, SCAN_CHAINS; the placed bank by default): every chain must
# shift, and a copy with one chain broken must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/scan_shift/$(basename "${SCAN_ODB:-placed}" .odb)
cd "$root" || exit 1
mkdir -p "$out"
: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow folder}"

odb=${SCAN_ODB:-build/llc_bank/3_3_place.odb}
chains=${SCAN_CHAINS:-build/llc_bank/scan_chains.txt}
for input in "$odb" "$chains"; do
  [ -f "$input" ] || { echo "scan_shift: $input is missing; run make bank-place"; exit 1; }
done

# Netlist of the placed bank
cat > "$out/write_netlist.tcl" <<TCL
read_db $odb
write_verilog $out/llc_bank_place.v
TCL
openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || {
  tail -5 "$out/write_netlist.log"
  exit 1
}

# Both runs side by side: the netlist as written, and chain 1 with one flop skipped
script=tests/scan_shift/scan_shift.py
python3 "$script" llc_bank "$out/llc_bank_place.v" "$chains" --out "$out/bank" > "$out/bank.log" 2>&1 &
python3 "$script" llc_bank "$out/llc_bank_place.v" "$chains" --out "$out/broken" --break-chain 1 > "$out/broken.log" 2>&1 &
wait %1
status=$?
wait %2
broken_status=$?

failed=0
cat "$out/bank.log"
if [ "$status" -ne 0 ]; then
  echo "FAIL llc_bank scan shift"
  failed=1
fi
if [ "$broken_status" -ne 0 ] && grep -q '^FAIL chain 1 does not shift' "$out/broken.log"; then
  echo "PASS the copy with chain 1 broken fails as it must:"
  grep '^broken copy\|^CHAIN 1 \|^FAIL chain 1' "$out/broken.log" | sed 's/^/  /'
else
  echo "FAIL the copy with chain 1 broken was not caught; see $out/broken.log"
  failed=1
fi
[ "$failed" -eq 0 ]
