#!/usr/bin/env bash
#------------------------------------------------------------------------------
# ci.sh  Continuous-integration steps and their summary
#------------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/.."
STEP_LOGS=build/ci
. scripts/steps.sh

# Some groups wait on another group's log, so an earlier run's logs go first.
mkdir -p "$STEP_LOGS"
rm -f "$STEP_LOGS"/*

#==============================================================================
# Groups of steps
#==============================================================================
make_step() {
  local name=$1
  shift
  step "$name" make --no-print-directory "$@"
}

#---- Sign-off function checks
# A level's function checks take up to 22 GB while they build their benches,
# which is over when the bench check ends. The levels therefore start in turn,
# each once the one before has ended its bench check and 24 GB are free, or
# has ended. Above eight jobs, sign-off compiles a third bench at once.
signoff_checks=${CI_SIGNOFF:-lock,design,bench,mutants,coverage}
# The release 1.1 runs of the top bench on the patched RTL
ECO_CI_TESTS=${ECO_CI_TESTS:-"release"}

function_checks() {
  local level=$1
  local previous=${2:-}
  local free_gb
  while [ -n "$previous" ] && kill -0 "${group_pids[functions_$previous]}" 2> /dev/null; do
    free_gb=$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo)
    if grep -qE '^[A-Z]+ +bench ' "$STEP_LOGS/function_$previous.log" 2> /dev/null && [ "$free_gb" -ge 24 ]; then
      break
    fi
    sleep 10
  done
  step "function_$level" signoff run "signoff/$level.toml" --only "$signoff_checks" -j 8 \
    --out "build/signoff/$level.function"
  grep -E '^(PASS|FAIL|ERROR|OPEN|PENDING) |^SIGNOFF|figures:' "$STEP_LOGS/function_$level.log" | sed 's/^/      /'
}

#---- Reference model, unit benches and four-state check
benches() {
  step model_selftest python3 -m model.selftest tests/cases/unit/*.hex
  step unit_benches tests/unit/run.sh
  step four_state tb/check_x.sh
}

#---- Flow and checks of one level
level_checks() {
  local level=$1
  make_step "floorplan_$level" LEVEL="$level" check-floorplan
  make_step "layout_checks_$level" LEVEL="$level" check-layout
  make_step "scan_shift_$level" LEVEL="$level" scan-shift
  make_step "equivalence_$level" LEVEL="$level" equiv EQUIV_NETLIST=repaired
}

lane_level() {
  make_step flow_vde_lane LEVEL=vde_lane flow-check
  level_checks vde_lane
}

# The setup partition's outline is derived from the lane's, and its make
# builds the lane's floorplan itself when the lane's outline is missing. Its
# flow therefore starts once the lane's make has gone on to placement, or
# has ended, so that two makes never work in the lane's folder at once.
setup_level() {
  while ! grep -q 'stamps/place\.stamp' "$STEP_LOGS/flow_vde_lane.log" 2> /dev/null &&
        kill -0 "${group_pids[lane]}" 2> /dev/null; do
    sleep 5
  done
  make_step flow_vde_setup LEVEL=vde_setup flow-check
  level_checks vde_setup
}

top_level() {
  make_step flow_brent_vde LEVEL=brent_vde flow-check
  level_checks brent_vde
  make_step early_brent_vde LEVEL=brent_vde early
  eco_checks
}

#---- Release 1.1 ECO on the routed top, its proof and its broken cases
# The ECO is applied to the top's routed database (before the final stage),
# and its netlist is proved equal to the patched RTL. The patched RTL's own
# top bench runs the new interrupt cases.
eco_checks() {
  make_step eco_brent_vde LEVEL=brent_vde eco-route ECO_BASE_STAGE=repaired
  make_step eco_equivalence LEVEL=brent_vde eco-equiv ECO_EQUIV_NETLIST=routed
  make_step eco_fails_on_bad_input LEVEL=brent_vde eco-case ECO_BASE_STAGE=repaired
  make_step eco_bench eco-bench ECO_TESTS="$ECO_CI_TESTS"
}

#---- Broken cases, which must fail
broken_cases() {
  make_step floorplan_check_fails_on_bad_input check-floorplan-case
  make_step layout_checks_fail_on_bad_input check-layout-case
  make_step scan_shift_fails_on_bad_input scan-shift-case
  make_step flat_checks_fail_on_bad_input flat-timing-case
  step flow_check_fails_on_bad_input tests/cases/flow_check/run.sh
  make_step integration_tables_fail_on_bad_input integration-tables-case
}

#---- Clock-domain edges and alarm stop at issue, on the routed netlists
edge_checks() {
  local netlists="build/brent_vde/repaired.v build/vde_setup/repaired.v build/vde_lane/repaired.v"
  make_step edges edges EDGES_NETLISTS="$netlists"
  make_step edges_fail_on_bad_input edges-case EDGES_NETLISTS="$netlists"
}

#==============================================================================
# Schedule
#==============================================================================
#---- Function checks, top first
group functions_brent_vde function_checks brent_vde
group functions_vde_setup function_checks vde_setup brent_vde
group functions_vde_lane function_checks vde_lane vde_setup

#---- Benches
group benches benches

#---- Partitions
group lane lane_level
group setup setup_level
collect benches
collect lane
collect setup

#---- Top level and broken cases
# The top's flow and checks bring the partitions' views up to date with a
# make of each partition, so no partition step runs beside them. The scan
# case copies the setup partition's netlist.
group top top_level
group broken_cases broken_cases
collect broken_cases
collect top

#---- Early sign-off of the partitions, scan shift of the design
group lane_early make_step early_vde_lane LEVEL=vde_lane early
group setup_early make_step early_vde_setup LEVEL=vde_setup early
group design make_step scan_shift_design scan-shift-design
group edges edge_checks
collect lane_early
collect setup_early
collect design
collect edges

#---- Function checks
collect functions_vde_lane
collect functions_vde_setup
collect functions_brent_vde

summary
