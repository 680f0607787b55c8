#!/usr/bin/env bash
#-------------------------------------------------------------------------------
# run.sh  Build and run the lane testbench against the model
#-------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane}
threads=${THREADS:-4}
mkdir -p "$build"

sources=(
  "$root/tests/lane/lint.vlt"
  "$root/rtl/fp_pkg.sv"
  "$root/rtl/lane_pkg.sv"
  "$root/tb/models/asap7_cells.sv"
  "$root/macros/sram/fakeram7_64x256.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_64x256.sv"
  "$root/rtl/fp_add.sv"
  "$root/rtl/fp_mul.sv"
  "$root/rtl/fp_scale_int.sv"
  "$root/rtl/fp_mul_wide.sv"
  "$root/rtl/fp_rsqrt16.sv"
  "$root/rtl/fp16_from_int.sv"
  "$root/rtl/lane_delay.sv"
  "$root/rtl/lane_fp_array.sv"
  "$root/rtl/lane_sum3.sv"
  "$root/rtl/lane_input_fifo.sv"
  "$root/rtl/lane_record_store.sv"
  "$root/rtl/lane_issue.sv"
  "$root/rtl/lane_frame_eval.sv"
  "$root/rtl/lane_offset_decode.sv"
  "$root/rtl/lane_gram_schmidt.sv"
  "$root/rtl/lane_rotate.sv"
  "$root/rtl/lane_output_queue.sv"
  "$root/rtl/vde_lane.sv"
)

#---- Lint
failures=0
for cycles in 1 2; do
  if verilator --lint-only -Wall -GLANE_CYCLES=$cycles --top-module vde_lane \
       "${sources[@]}" >"$build/lint_$cycles.log" 2>&1; then
    echo "PASS  lint  LANE_CYCLES=$cycles"
  else
    echo "FAIL  lint  LANE_CYCLES=$cycles  (see $build/lint_$cycles.log)"
    failures=$((failures + 1))
  fi
done

#---- Vectors from the model
# name  seed  levels  triangles  special share
vector_sets=(
  "mixed    11  0,1,2,3,4,5,6  48  0.3"
  "rate     12  3,4,5,6        24  0.0"
  "small    13  0,1,2          80  0.3"
)
for entry in "${vector_sets[@]}"; do
  read -r name seed levels triangles special <<<"$entry"
  python3 "$root/tests/lane/gen_vectors.py" --seed "$seed" --levels "$levels" \
    --triangles "$triangles" --special "$special" --out "$build/vectors/$name" >/dev/null
done

#---- Runs
# name  vectors  options
runs=(
  "mixed       mixed  +gap=20 +hold=2 +stall=30 +burst=200"
  "small       small  +gap=10 +hold=1 +stall=10"
  "rate        rate   +rate=1"
  "backpressure mixed +stall=70 +burst=400"
  "reset       mixed  +gap=10 +hold=1 +stall=20 +reset_after=700"
)
for cycles in 1 2; do
  model=$build/lane_$cycles
  if ! verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -j "$threads" \
         -Mdir "$model" --top-module tb_vde_lane -GLANE_CYCLES=$cycles \
         "${sources[@]}" "$root/tests/lane/tb_vde_lane.sv" >"$build/build_$cycles.log" 2>&1; then
    echo "FAIL  build  LANE_CYCLES=$cycles  (see $build/build_$cycles.log)"
    failures=$((failures + 1))
    continue
  fi
  for entry in "${runs[@]}"; do
    read -r name vectors options <<<"$entry"
    log=$build/${name}_$cycles.log
    # shellcheck disable=SC2086
    if "$model/Vtb_vde_lane" +vectors="$build/vectors/$vectors" +seed=$cycles $options >"$log" 2>&1 &&
       grep -q '^PASS' "$log"; then
      echo "PASS  $name  LANE_CYCLES=$cycles  $(grep -h 'records checked' "$log") $(grep -h FIGURE "$log" || true)"
    else
      echo "FAIL  $name  LANE_CYCLES=$cycles  (see $log)"
      failures=$((failures + 1))
    fi
  done
done

#---- Four-state runs through the tool include
# The file list carries the parameter and plusargs, so this script names no
# simulator of its own.
if [[ -f $root/tools/tools.mk ]]; then
  four_state=(
    "small_reset  1  small  +gap=10 +hold=2 +stall=20 +reset_after=300"
    "small_reset  2  small  +gap=10 +hold=2 +stall=20 +reset_after=300"
    "mixed        2  mixed  +gap=20 +hold=2 +stall=30 +burst=200"
  )
  for entry in "${four_state[@]}"; do
    read -r name cycles vectors options <<<"$entry"
    list=$build/four_state_${name}_$cycles.f
    log=$build/four_state_${name}_$cycles.log
    {
      printf '%s\n' "${sources[@]:1}" "$root/tests/lane/tb_vde_lane.sv"
      echo "--timescale 1ps/1ps"
      echo "-G LANE_CYCLES=$cycles"
      echo "+vectors=$build/vectors/$vectors"
      # shellcheck disable=SC2086
      printf '%s\n' $options
    } >"$list"
    if make -s -C "$root" -f tools/tools.mk sim-four-state SIM_FILELIST="$list" SIM_TOP=tb_vde_lane \
         SIM_BUILD="$build/four_state_$cycles" >"$log" 2>&1 && grep -q '^PASS' "$log"; then
      echo "PASS  four-state $name  LANE_CYCLES=$cycles  $(grep -h 'records checked' "$log")"
    else
      echo "FAIL  four-state $name  LANE_CYCLES=$cycles  (see $log)"
      failures=$((failures + 1))
    fi
  done
else
  echo "FAIL  four-state runs: no tool include"
  failures=$((failures + 1))
fi

echo "$failures failed"
[[ $failures -eq 0 ]]
