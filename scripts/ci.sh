#!/usr/bin/env bash
#------------------------------------------------------------------------------
# ci.sh  Continuous-integration steps and their summary
#------------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/.."
mkdir -p build/ci
levels=(vde_lane vde_setup brent_vde)
STEP_LOGS=build/ci
. scripts/steps.sh

# Function checks run beside the flow, one level at a time, since the
# coverage and mutant builds of three levels at once can exhaust memory.
signoff_checks=${CI_SIGNOFF:-lock,design,bench,mutants,coverage}
(
  for level in "${levels[@]}"; do
    signoff run "signoff/$level.toml" --only "$signoff_checks" -j 5 \
      --out "build/signoff/$level.function" > "build/ci/signoff_$level.log" 2>&1
    echo $? > "build/ci/signoff_$level.status"
  done
) &

# Reference model and floating-point units
step model_selftest python3 -m model.selftest tests/cases/unit/*.hex
step unit_benches tests/unit/run.sh

# Layout of every level through detailed routing with its router and slack
# check, its floorplan, layout and scan checks, and the equivalence of its
# routed netlist. The partitions go first, since the top is built with their
# views.
for level in "${levels[@]}"; do
  step "flow_$level" make --no-print-directory LEVEL="$level" flow-check
  step "floorplan_$level" make --no-print-directory LEVEL="$level" check-floorplan
  step "layout_checks_$level" make --no-print-directory LEVEL="$level" check-layout
  step "scan_shift_$level" make --no-print-directory LEVEL="$level" scan-shift
  step "equivalence_$level" make --no-print-directory LEVEL="$level" equiv EQUIV_NETLIST=repaired
done
step scan_shift_design make --no-print-directory scan-shift-design

# Each of the project's own checks fails on its broken case
step floorplan_check_fails_on_bad_input make --no-print-directory check-floorplan-case
step layout_checks_fail_on_bad_input make --no-print-directory check-layout-case
step scan_shift_fails_on_bad_input make --no-print-directory scan-shift-case
step flat_checks_fail_on_bad_input make --no-print-directory flat-timing-case

# Constraints and taps on each placed level
for level in "${levels[@]}"; do
  step "early_$level" make --no-print-directory LEVEL="$level" early
done

# Four-state check of the control outputs after reset
step four_state tb/check_x.sh

# Function checks
wait
for level in "${levels[@]}"; do
  step "function_$level" test "$(cat "build/ci/signoff_$level.status" 2>/dev/null)" = 0
  grep -E '^(PASS|FAIL|ERROR|OPEN|PENDING) |^SIGNOFF|figures:' "build/ci/signoff_$level.log" | sed 's/^/      /'
done

summary
