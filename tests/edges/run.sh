#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh  One run of the edge bench, on RTL or on netlists
#------------------------------------------------------------------------------
# Usage: tests/edges/run.sh rtl OUT_DIR RTL_DIR
#        tests/edges/run.sh netlist OUT_DIR TOP_NETLIST PARTITION_NETLIST...
# (from the repository root). EDGES_LIBS lists the Liberty files whose cells
# the netlists use. The log is left as OUT_DIR/sim.log only when the bench
# ran to its end.
set -u

cd "$(dirname "$0")/../.."
if [ $# -lt 3 ] || { [ "$1" != rtl ] && [ "$1" != netlist ]; }; then
  echo "usage: tests/edges/run.sh rtl OUT_DIR RTL_DIR | netlist OUT_DIR NETLIST..."
  exit 2
fi
kind=$1
out=$2
shift 2
time_limit=${EDGES_TIME_LIMIT:-600}
threads=${EDGES_THREADS:-4}

fail() {
  echo "edge run on $kind failed: $*"
  exit 1
}

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/sim.log" "$out/run.log"

bench=(tb/sensor_stimulus_pkg.sv tb/tb_scoreboard_pkg.sv)
traffic=(tb/tb_descriptor_driver.sv tb/tb_l1_memory.sv tb/tb_stream_receiver.sv)
models=(tb/models/asap7_cells.sv macros/sram/fakeram7_64x256.sv macros/sram/fakeram_256x64.sv
        macros/sensor/thermal_droop_sensor.sv)

#==============================================================================
# Sources
#==============================================================================
# The bench comes first, so that its timescale also covers the files that
# set none. The kit's Verilog, with a coarser timescale, comes last.
{
  echo "+incdir+$out"
  echo "$PWD/tests/edges/edges_tb.sv"
  for file in "${bench[@]}" "${traffic[@]}"; do
    echo "$PWD/$file"
  done
} > "$out/files.f"

if [ "$kind" = rtl ]; then
  rtl=$1
  [ -d "$rtl" ] || fail "no RTL folder $rtl"
  python3 tests/edges/probes.py --out "$out/edges_probes.svh" > "$out/probes.log" 2>&1 \
    || fail "probes could not be written, see $out/probes.log"
  {
    for file in "$rtl"/*_pkg.sv; do
      readlink -f "$file"
    done
    for file in "$rtl"/*.sv "${models[@]}"; do
      case "$file" in
        *_pkg.sv) ;;
        *) readlink -f "$file" ;;
      esac
    done
    tb/kit_models.sh "$rtl"
  } >> "$out/files.f"
  echo "RTL $rtl"
else
  [ -n "${EDGES_LIBS:-}" ] || fail "EDGES_LIBS names no Liberty file"

  # The flow may rewrite a netlist during the run, so the run reads copies
  rm -rf "$out/netlists"
  mkdir -p "$out/netlists"
  copies=()
  for netlist in "$@"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
    copy=$out/netlists/${#copies[@]}_$(basename "$netlist")
    cp "$netlist" "$copy"
    echo "netlist $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M'), $(wc -c < "$netlist") bytes)"
    copies+=("$copy")
  done

  # Models of every cell in the kit's Liberty, kept until a library changes
  cells=$(dirname "$out")/liberty_cells.v
  stale=0
  [ -s "$cells" ] || stale=1
  for lib in $EDGES_LIBS tests/scan/liberty_models.py; do
    [ -s "$lib" ] || fail "no Liberty file $lib"
    [ "$lib" -nt "$cells" ] && stale=1
  done
  if [ $stale -eq 1 ]; then
    python3 tests/scan/liberty_models.py --out "$cells.$$" $EDGES_LIBS > "$out/liberty.log" 2>&1 \
      || fail "cell models could not be written, see $out/liberty.log"
    mv "$cells.$$" "$cells"
  fi

  model_args=()
  for model in "${models[@]}"; do
    model_args+=(--models "$model")
  done
  python3 tests/edges/cell_models.py --out "$out/cells.v" --cells "$cells" "${model_args[@]}" \
    "${copies[@]}" > "$out/cells.log" 2>&1 || fail "$(tail -n 1 "$out/cells.log")"

  netlist_args=()
  for copy in "${copies[@]}"; do
    netlist_args+=(--netlist "$copy")
  done
  python3 tests/edges/probes.py --out "$out/edges_probes.svh" "${netlist_args[@]}" > "$out/probes.log" 2>&1 \
    || fail "$(tail -n 1 "$out/probes.log")"
  cat "$out/probes.log"

  {
    for model in "${models[@]}"; do
      echo "$PWD/$model"
    done
    echo "$out/cells.v"
    printf '%s\n' "${copies[@]}"
  } >> "$out/files.f"
fi

#==============================================================================
# Simulation
#==============================================================================
start=$SECONDS
timeout "$time_limit" make --no-print-directory -f tools/tools.mk sim-four-state THREADS="$threads" \
  SIM_FILELIST="$out/files.f" SIM_TOP=edges_tb SIM_BUILD="$out/cache" > "$out/run.log" 2>&1
status=$?
echo "simulation took $((SECONDS - start)) s, log $out/run.log"

[ $status -ne 124 ] || fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "the simulator exited with $status, see $out/run.log"
grep -q '^EDGES WATCHDOG' "$out/run.log" && fail "$(grep '^EDGES WATCHDOG' "$out/run.log")"
end=$(grep '^EDGES END' "$out/run.log") || fail "the bench did not reach its end, see $out/run.log"
echo "$end, $(grep -c '^EVENT ' "$out/run.log") events"
grep '^SPEC MISS' "$out/run.log"
cp "$out/run.log" "$out/sim.log"
