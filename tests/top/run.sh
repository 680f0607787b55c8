#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh  Build and run the checks of the top's own logic
#------------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/../.."
build=${TOP_CHECK_BUILD:-build/top_check}

#---- Sources
# The partitions are replaced by behavioural models, so that the top's
# scheduler, merges, registers, resets and alarm can be driven directly.
sources=(
  tb/sensor_stimulus_pkg.sv
  tests/top/top_check_pkg.sv
  tests/top/vde_setup_model.sv
  tests/top/vde_lane_model.sv
  tb/models/asap7_cells.sv
  macros/sensor/thermal_droop_sensor.sv
  rtl/clock_gate.sv
  rtl/synchronizer.sv
  rtl/reset_synchronizer.sv
  rtl/clock_divider.sv
  rtl/top_*.sv
  rtl/brent_vde.sv
  tests/top/top_check_tb.sv
)

# Kit cell models that tb/models does not hold yet
buffer_cell=BUFx4_ASAP7_75t_R
if ! grep -q "module $buffer_cell" tb/models/*.sv; then
  sources+=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
fi

#---- Build
# Functions are kept whole because a fork split across two output files
# fails to compile.
mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
    --output-split-cfuncs 0 -j 4 --top-module top_check_tb --Mdir "$build/obj" -o top_check \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

#---- Run
log="$build/run.log"
"$build/obj/top_check" +verilator+seed+1 > "$log" 2>&1
status=$?
grep -E '^(test|  |FAIL|FIGURE|BENCH)' "$log"
if [ "$status" -ne 0 ] || [ "$(grep -v -E "^(- |$)" "$log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "top checks FAILED, see $log"
  exit 1
fi
echo "top checks passed"
