#!/usr/bin/env bash
#-------------------------------------------------------------------------------
# run.sh  Build and run the floating-point unit testbenches
#-------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
threads=${THREADS:-4}
cases=$root/tests/cases/unit
mkdir -p "$build"

# name  testbench  unit  vectors  parameters
runs=(
  "add32       tb_fp_add        fp_add        add32      -GEXP_BITS=8 -GMAN_BITS=23"
  "add16       tb_fp_add        fp_add        add16      -GEXP_BITS=5 -GMAN_BITS=10"
  "mul32       tb_fp_mul        fp_mul        mul32      -GEXP_BITS=8 -GMAN_BITS=23"
  "mul16       tb_fp_mul        fp_mul        mul16      -GEXP_BITS=5 -GMAN_BITS=10"
  "scale32     tb_fp_scale_int  fp_scale_int  scale32    -GEXP_BITS=8 -GMAN_BITS=23"
  "scale16     tb_fp_scale_int  fp_scale_int  scale16    -GEXP_BITS=5 -GMAN_BITS=10"
  "pow2_32     tb_fp_pow2       fp_pow2       pow2_32    -GEXP_BITS=8 -GMAN_BITS=23"
  "pow2_16     tb_fp_pow2       fp_pow2       pow2_16    -GEXP_BITS=5 -GMAN_BITS=10"
  "mul_wide    tb_fp_mul_wide   fp_mul_wide   mulwide"
  "rsqrt16     tb_fp_rsqrt16    fp_rsqrt16    rsqrt16"
  "from_int16  tb_fp16_from_int fp16_from_int from_int16"
)

# The second simulator's command comes from UNIT_SIM or from the tool include
second_simulator=${UNIT_SIM:-}
if [[ -z $second_simulator && -f $root/tools/tools.mk ]]; then
  second_simulator=$(make -s --no-print-directory -C "$root" -f tools/tools.mk print-SIM_CMD 2>/dev/null || true)
fi

failures=0

for entry in "${runs[@]}"; do
  read -r name testbench unit vectors parameters <<<"$entry"
  sources=("$root/rtl/fp_pkg.sv" "$root/rtl/clock_gate.sv" "$root/tb/models/asap7_cells.sv"
           "$root/rtl/$unit.sv" "$root/tests/unit/unit_checker.sv" "$root/tests/unit/$testbench.sv")

  # Verilator
  log=$build/$name.verilator.log
  if verilator --binary --timing -j "$threads" -Mdir "$build/$name" --top-module "$testbench" \
       $parameters "${sources[@]}" >"$log" 2>&1 &&
     "$build/$name/V$testbench" +vectors="$cases/$vectors.hex" >>"$log" 2>&1; then
    echo "PASS  $name  verilator  $(grep -h 'passed,' "$log" | tail -1)"
  else
    echo "FAIL  $name  verilator  (see $log)"
    failures=$((failures + 1))
  fi

  # Second simulator
  if [[ -z $second_simulator ]]; then
    echo "NOT RUN  $name  second simulator (no SIM_CMD in tools/tools.mk)"
    continue
  fi
  log=$build/$name.second.log
  if (cd "$build" && $second_simulator --top "$testbench" $parameters "${sources[@]}" \
        +vectors="$cases/$vectors.hex") >"$log" 2>&1 &&
     grep -q ' 0 failed' "$log"; then
    echo "PASS  $name  second     $(grep -h 'passed,' "$log" | tail -1)"
  else
    echo "FAIL  $name  second     (see $log)"
    failures=$((failures + 1))
  fi
done

echo "$failures failing runs"
[[ $failures -eq 0 ]]
