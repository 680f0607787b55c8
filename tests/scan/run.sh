#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh  Scan shift simulation of a gate-level netlist
#------------------------------------------------------------------------------
# Usage: tests/scan/run.sh TOP OUT_DIR NETLIST...   (from the repository root)
# The first netlist holds TOP; the others are linked in below it. SCAN_LIBS
# lists the Liberty files whose cells the netlists use. The blocks of the
# netlists in SCAN_BLOCKS are not linked but stand in as scan_in to scan_out
# connections, so that a top's own chain segments can be run alone.
set -u

cd "$(dirname "$0")/../.."
if [ $# -lt 3 ]; then
  echo "usage: tests/scan/run.sh TOP OUT_DIR NETLIST..."
  exit 2
fi
top=$1
out=$2
shift 2
netlists=("$@")
time_limit=${SCAN_TIME_LIMIT:-600}

fail() {
  echo "scan shift of $top failed: $*"
  exit 1
}

[ -n "${SCAN_LIBS:-}" ] || fail "SCAN_LIBS names no Liberty file"
rm -rf "$out/netlists"
mkdir -p "$out/netlists"
out=$(cd "$out" && pwd)

# The flow may rewrite a netlist during the run, so the walk and the
# simulation both read a copy.
copies=()
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
  copy=$out/netlists/${#copies[@]}_$(basename "$netlist")
  cp "$netlist" "$copy"
  echo "netlist $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M'), $(wc -c < "$netlist") bytes)"
  copies+=("$copy")
done
blocks=()
for netlist in ${SCAN_BLOCKS:-}; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
  copy=$out/netlists/block${#blocks[@]}_$(basename "$netlist")
  cp "$netlist" "$copy"
  echo "block  $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M'), $(wc -c < "$netlist") bytes)"
  blocks+=("$copy")
done

#==============================================================================
# Cell models
#==============================================================================
# Written from the Liberty, since the kit's Verilog holds the RVT cells only,
# and kept beside the level folders until a library or the writer changes.
cells=$(dirname "$out")/liberty_cells.v
stale=0
[ -s "$cells" ] || stale=1
for lib in $SCAN_LIBS tests/scan/liberty_models.py; do
  [ -s "$lib" ] || fail "no Liberty file $lib"
  [ "$lib" -nt "$cells" ] && stale=1
done
if [ $stale -eq 1 ]; then
  python3 tests/scan/liberty_models.py --out "$cells.$$" $SCAN_LIBS > "$out/liberty.log" 2>&1 \
    || fail "cell models could not be written, see $out/liberty.log"
  mv "$cells.$$" "$cells"
fi

#==============================================================================
# Chains
#==============================================================================
models=(tb/models/asap7_cells.sv macros/sram/fakeram7_64x256.sv macros/sram/fakeram_256x64.sv
        macros/sensor/thermal_droop_sensor.sv)
arguments=(--top "$top" --out "$out" --cells "$cells")
for model in "${models[@]}"; do
  arguments+=(--models "$model")
done
for copy in "${copies[@]}"; do
  arguments+=(--netlist "$copy")
done
for copy in "${blocks[@]}"; do
  arguments+=(--block "$copy")
done
python3 tests/scan/scan_chains.py "${arguments[@]}" > "$out/chains.log" 2>&1
status=$?
cat "$out/chains.log"
[ $status -eq 0 ] || fail "the chain walk found faults"
chains=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' "$out/scan_chains.svh")
[ -n "$chains" ] || fail "no chain count in $out/scan_chains.svh"

#==============================================================================
# Simulation
#==============================================================================
# The bench comes first, so that its timescale also covers the models and
# netlists, which have none.
{
  echo "+incdir+$out"
  echo "$PWD/tests/scan/scan_shift_tb.sv"
  echo "$PWD/tb/sensor_stimulus_pkg.sv"
  for model in "${models[@]}"; do
    echo "$PWD/$model"
  done
  echo "$out/cells.v"
  printf '%s\n' "${copies[@]}"
} > "$out/files.f"

start=$SECONDS
timeout "$time_limit" make --no-print-directory -f tools/tools.mk sim-four-state \
  SIM_FILELIST="$out/files.f" SIM_TOP=scan_shift_tb SIM_BUILD="$out/cache" > "$out/sim.log" 2>&1
status=$?
echo
grep -E '^CHAIN |SCAN SHIFT' "$out/sim.log"
echo "simulation took $((SECONDS - start)) s, log $out/sim.log"

[ $status -ne 124 ] || fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "the simulation failed (exit $status)"
passed=$(grep -c '^CHAIN [0-9]* .* PASS$' "$out/sim.log")
[ "$passed" -eq "$chains" ] || fail "$passed of $chains chains passed"
grep -q "^SCAN SHIFT PASS chains=$chains$" "$out/sim.log" || fail "no pass line in $out/sim.log"
echo "scan shift of $top passed, chains=$chains"
