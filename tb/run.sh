#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh  Build the testbench and run its tests
#------------------------------------------------------------------------------
# Usage: tb/run.sh [test ...]   (from the repository root; every run by default)
set -u

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-rtl}
period_ns=${PERIOD_NS:-0.714}
extra_args=${BENCH_ARGS:-}

#---- Run list: the bench's plusargs entries of the design description
design=""
for file in design.json designs/brent_vde.json designs/vde_lane.json; do
  if [ -z "$design" ] && [ -f "$file" ]; then
    design=$file
  fi
done
if [ -n "$design" ]; then
  mapfile -t entries < <(python3 -c 'import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)' "$design")
else
  entries=()
  for test in workload level6 small special latency reset_core reset_axi reset_ref alarm registers l1_returns; do
    entries+=("+test=$test")
  done
fi
if [ $# -gt 0 ]; then
  chosen=()
  for test in "$@"; do
    for entry in "${entries[@]}"; do
      if [[ " $entry " == *" +test=$test "* ]]; then
        chosen+=("$entry")
      fi
    done
  done
  entries=("${chosen[@]}")
fi

#---- Sources: packages first
shopt -s nullglob
sources=(
  tb/sensor_stimulus_pkg.sv
  tb/tb_scoreboard_pkg.sv
  "$rtl"/*_pkg.sv
)
for file in "$rtl"/*.sv macros/sram/*.sv macros/sensor/*.sv tb/models/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(
  tb/tb_descriptor_driver.sv
  tb/tb_l1_memory.sv
  tb/tb_stream_receiver.sv
  tb/tb_axi_master.sv
  tb/brent_vde_tb.sv
)
mapfile -t kit_models < <(tb/kit_models.sh "$rtl")
sources+=("${kit_models[@]}")

#---- Build
mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -j 4 \
    --top-module brent_vde_tb --Mdir "$build/obj" -o bench \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

#---- Runs
failed=0
total=0
for entry in "${entries[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$entry")
  log="$build/run.$test.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $entry $extra_args +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -v -E '^(FIGURE |- |$)' "$log" | sed -n '/BENCH/p' | tail -n 1)
  last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -n 1)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | grep -v '^FIGURE cycles' | cut -d' ' -f2- | tr '\n' ' ')
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|%Fatal|readmem file not found' "$log"; then
    result=FAIL
    failed=1
  else
    result=PASS
  fi
  printf '%-34s %-4s %6s cycles %5.1f s  %s\n' "$entry" "$result" "${cycles:-?}" "$seconds" "$figures"
  if [ "$result" = FAIL ]; then
    echo "    ${verdict:-$last}"
  fi
done
printf 'all runs %.1f s\n' "$total"
exit $failed
