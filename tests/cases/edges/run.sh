#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh  Edge bench on scratch RTL copies that must fail
#------------------------------------------------------------------------------
# Usage: tests/cases/edges/run.sh OUT_DIR NETLIST_LOG   (from the repository root)
# NETLIST_LOG is the edge bench's log of the final netlists. Each case's RTL
# run is compared with it, or with the old divider's run, and passes only
# when the comparison fails with the case's message.
set -u

cd "$(dirname "$0")/../../.."
if [ $# -ne 2 ]; then
  echo "usage: tests/cases/edges/run.sh OUT_DIR NETLIST_LOG"
  exit 2
fi
out=$1
netlist_log=$2
mkdir -p "$out"
out=$(cd "$out" && pwd)

failed=0
run_case() {
  local name=$1 reference=$2 labels=$3 expected=$4
  local folder=$out/$name

  if ! python3 tests/cases/edges/variants.py "$name" rtl "$folder/rtl" > "$folder.log" 2>&1 \
     || ! tests/edges/run.sh rtl "$folder/run" "$folder/rtl" >> "$folder.log" 2>&1; then
    printf '%-14s FAIL  the case did not run, see %s\n' "$name" "$folder.log"
    failed=1
    return
  fi
  if [ ! -s "$reference" ]; then
    printf '%-14s FAIL  no reference log %s\n' "$name" "$reference"
    failed=1
    return
  fi
  # shellcheck disable=SC2086
  python3 tests/edges/compare.py --labels $labels "$folder/run/sim.log" "$reference" > "$folder/compare.txt" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q -E "$expected" "$folder/compare.txt"; then
    printf '%-14s PASS  failed as expected: %s\n' "$name" "$(grep -m 1 -E "$expected" "$folder/compare.txt" | sed 's/^ *//')"
  else
    printf '%-14s FAIL  exit %d, no line matching "%s" in %s\n' "$name" $status "$expected" "$folder/compare.txt"
    failed=1
  fi
}

mkdir -p "$out/old-divider" "$out/present" "$out/late-hold-1" "$out/late-hold-3"
run_case old-divider "$netlist_log" "RTL netlist" \
  '^  miss +axi_reset_even\.first_read_status taken at C6'
run_case present "$out/old-divider/run/sim.log" "present old-divider" \
  '^  differs +axi_reset_even\.first_read_status'
run_case late-hold-1 "$netlist_log" "RTL netlist" \
  '^  miss +alarm_1\.lane_0_issue last issue 3 edges'
run_case late-hold-3 "$netlist_log" "RTL netlist" \
  '^FAIL alarm 1 lane 0: last issue 5 edges from E1 in the RTL run, above 4'

# The present RTL, whose clk_axi rises with clk, must meet every edge of the
# specification while the old divider's run differs from it
if ! grep -q '^Specification: 0 misses in the present run' "$out/present/compare.txt" 2>/dev/null; then
  echo "present        FAIL  its run missed the specification, see $out/present/compare.txt"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "edge cases passed"
else
  echo "edge cases failed"
fi
exit $failed
