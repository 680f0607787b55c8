#!/usr/bin/env bash
#------------------------------------------------------------------------------
# check_x.sh  Four-state check of control outputs after reset
#------------------------------------------------------------------------------
# Usage: tb/check_x.sh [RTL_FOLDER]   (from the repository root; default rtl)
set -u

cd "$(dirname "$0")/.."
rtl=${1:-rtl}
build=${CHECK_X_BUILD:-build/check_x}
mkdir -p "$build"
build=$(cd "$build" && pwd)

#---- File list: packages first
filelist="$build/files.f"
{
  echo "--timescale 1ns/1ps"
  echo "$PWD/tb/sensor_stimulus_pkg.sv"
  for file in "$rtl"/*_pkg.sv; do
    [ -e "$file" ] && readlink -f "$file"
  done
  for file in "$rtl"/*.sv macros/sram/*.sv macros/sensor/*.sv tb/models/*.sv; do
    case "$file" in
      *_pkg.sv) ;;
      *) readlink -f "$file" ;;
    esac
  done
  echo "$PWD/tb/brent_vde_x_tb.sv"
  tb/kit_models.sh "$rtl"
} > "$filelist"

#---- Four-state run through the tool layer
make --no-print-directory -f tools/tools.mk sim-four-state \
  SIM_FILELIST="$filelist" SIM_TOP=brent_vde_x_tb SIM_BUILD="$build/cache" > "$build/run.log" 2>&1
status=$?
grep -E 'unknown control|X CHECK' "$build/run.log"
if [ $status -ne 0 ] || ! grep -q '^X CHECK PASS' "$build/run.log"; then
  echo "four-state check failed (exit $status), see $build/run.log"
  exit 1
fi
echo "four-state check passed"
