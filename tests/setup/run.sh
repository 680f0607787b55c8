#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh  Build and run the vde_setup partition testbench
#------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/setup}
threads=${THREADS:-4}
mkdir -p "$build"
cd "$root"

# Level-3 rate case and expected frame records
python3 tests/setup/level_case.py 3 160 "$build" || exit 1
for name in small latency special workload level6 reset; do
  python3 tests/setup/frame_records.py tests/cases/${name}_desc.hex "$build/${name}_records.hex" || exit 1
done
python3 tests/setup/frame_records.py "$build/level3_desc.hex" "$build/level3_records.hex" || exit 1

# Sources
cat > "$build/files.f" <<FILES
rtl/fp_pkg.sv
rtl/setup_pkg.sv
rtl/fp_add.sv
rtl/fp_pow2.sv
rtl/clock_gate.sv
rtl/sram_64x256.sv
rtl/sram_256x64.sv
macros/sram/fakeram7_64x256.sv
macros/sram/fakeram_256x64.sv
tb/models/asap7_cells.sv
rtl/setup_desc_queue.sv
rtl/setup_delta.sv
rtl/setup_record_buffer.sv
rtl/setup_fetch.sv
rtl/setup_line_buffer.sv
rtl/setup_feed_issue.sv
rtl/vde_setup.sv
tests/setup/setup_tb.sv
FILES

# Runs: name and settings
runs=(
  "small     +case=small +seed=1"
  "special   +case=special +seed=2 +stray=20"
  "latency   +case=latency +seed=3 +latency_min=4 +latency_max=300 +request_ready=60 +stray=30 +desc_gap=40 +lane_stall=30"
  "workload  +case=workload +seed=4 +latency_min=20 +latency_max=80 +check_rate=1"
  "level6    +case=level6 +seed=5 +latency_min=20 +latency_max=120 +check_rate=1"
  "level3    +case=level3 +seed=7 +latency_min=20 +latency_max=80 +check_rate=1 +cases=$build"
  "reset     +case=reset +seed=6 +latency_min=30 +latency_max=60 +reset_after=6 +reset_length=3"
)
four_state_runs="small latency reset"

failures=0

# Verilator, two-state
log=$build/verilator.log
if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --top-module setup_tb -Mdir "$build/obj" -o setup_tb -f "$build/files.f" > "$log" 2>&1; then
  tail -30 "$log"
  echo "FAIL  build  verilator  (see $log)"
  exit 1
fi

for entry in "${runs[@]}"; do
  read -r name settings <<<"$entry"
  log=$build/$name.verilator.log
  if "$build/obj/setup_tb" +records="$build" $settings > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    echo "PASS  $name  verilator  $(grep -h '^FIGURE' "$log")"
  else
    grep -h "^ERROR" "$log" | head -5
    echo "FAIL  $name  verilator  (see $log)"
    failures=$((failures + 1))
  fi
done

# Four-state simulator, whose command comes from the tool include
four_state=""
if [[ -f $root/tools/tools.mk ]]; then
  four_state=$(make -s --no-print-directory -C "$root" -f tools/tools.mk \
    --eval 'print-%: ; @echo $($*)' print-SIM_FOUR_STATE 2>/dev/null || true)
fi
for entry in "${runs[@]}"; do
  read -r name settings <<<"$entry"
  [[ " $four_state_runs " == *" $name "* ]] || continue
  log=$build/$name.four_state.log
  if [[ -z $four_state ]]; then
    echo "FAIL  $name  four-state  (no SIM_FOUR_STATE in tools/tools.mk)"
    failures=$((failures + 1))
  elif $four_state -f "$build/files.f" --top setup_tb +records="$build" $settings > "$log" 2>&1 &&
       grep -q "^PASS" "$log"; then
    echo "PASS  $name  four-state"
  else
    grep -h "^ERROR" "$log" | head -5
    echo "FAIL  $name  four-state  (see $log)"
    failures=$((failures + 1))
  fi
done

echo "$failures failing runs"
[[ $failures -eq 0 ]]
