#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh  Scan shift on broken netlist copies, which must fail
#------------------------------------------------------------------------------
# Usage: tests/cases/scan/run.sh NETLIST OUT_DIR   (from the repository root)
# NETLIST is the setup partition's netlist, of which each case makes a copy
# with one fault. SCAN_LIBS as for tests/scan/run.sh.
set -u

cd "$(dirname "$0")/../../.."
netlist=$1
out=$2
mkdir -p "$out"

if [ ! -s "$netlist" ]; then
  echo "scan case: no netlist $netlist"
  exit 1
fi

# Each case: the fault, then the line that its log must hold
cases=(
  "open-link    ^FAULT vde_setup scan_out: open scan input"
  "mixed-clock  ^FAULT vde_setup scan_out: mixes clocks"
  "sync-end     ^FAULT vde_setup scan_out: ends on synchronizer first stage"
  "enable-low   ^CHAIN 0 .* FAIL$"
  "gate-closed  ^CHAIN 0 .* FAIL$"
)

status=0
for entry in "${cases[@]}"; do
  read -r fault expected <<< "$entry"
  copy=$out/$fault.v
  if ! python3 tests/cases/scan/break_netlist.py --netlist "$netlist" --top vde_setup \
       --fault "$fault" --out "$copy"; then
    echo "scan case $fault: the broken copy could not be written"
    status=1
    continue
  fi

  tests/scan/run.sh vde_setup "$out/$fault" "$copy" > "$out/$fault.log" 2>&1
  result=$?
  grep -E '^FAULT|^CHAIN [0-9]|^scan shift of' "$out/$fault.log" | cut -c 1-160 | head -n 4
  if [ $result -ne 1 ] || ! grep -q -E "$expected" "$out/$fault.log"; then
    echo "scan case $fault: exit $result, and '$expected' expected in $out/$fault.log"
    status=1
  fi
done

# The last two must get past the chain walk, so that the simulation fails them
for fault in enable-low gate-closed; do
  if ! grep -q '^CHAINS PASS' "$out/$fault.log"; then
    echo "scan case $fault: the chain walk failed, so the simulation was not tried"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "scan case: every broken netlist failed as expected"
fi
exit $status
