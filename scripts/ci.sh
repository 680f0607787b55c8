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

# Function checks of every level run beside the flow, four cores each
signoff_checks=${CI_SIGNOFF:-lock,design,bench,mutants}
for level in "${levels[@]}"; do
  ( signoff run "signoff/$level.toml" --only "$signoff_checks" -j 4 \
      --out "build/signoff/$level.function" > "build/ci/signoff_$level.log" 2>&1
    echo $? > "build/ci/signoff_$level.status" ) &
done

# Reference model and floating-point units
step model_selftest python3 -m model.selftest tests/cases/unit/*.hex
step unit_benches tests/unit/run.sh

# Layout of every level as far as it goes, its floorplan check and equivalence.
# The partitions route; the top stops at placement until the lane's abstract
# gives the router access to every lane pin.
for level in "${levels[@]}"; do
  if [ "$level" = brent_vde ]; then
    step "flow_$level" make --no-print-directory LEVEL="$level" place
    netlist=placed
  else
    step "flow_$level" make --no-print-directory LEVEL="$level" flow-check
    netlist=routed
  fi
  step "floorplan_$level" make --no-print-directory LEVEL="$level" check-floorplan
  step "equivalence_$level" make --no-print-directory LEVEL="$level" equiv EQUIV_NETLIST=$netlist
done
step floorplan_check_fails_on_bad_input make --no-print-directory check-floorplan-case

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
