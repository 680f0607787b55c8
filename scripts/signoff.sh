#!/usr/bin/env bash
#------------------------------------------------------------------------------
# signoff.sh  Every level to GDS, then sign-off and own checks
#------------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/.."
STEP_LOGS=build/signoff_logs
mkdir -p "$STEP_LOGS"
. scripts/steps.sh
levels=(vde_lane vde_setup brent_vde)
# A partition's run takes up to 36 GB at six jobs or fewer; the top's DRC windows are
# most of its run and take eight side by side within the machine's memory.
jobs_for() {
  case $1 in
    brent_vde) echo "${SIGNOFF_JOBS:-8}" ;;
    *)         echo "${SIGNOFF_JOBS:-6}" ;;
  esac
}

#---- Layout of every level to GDS
# The top's synthesis brings the partitions' views up to date first.
for level in "${levels[@]}"; do
  step "layout_$level" make --no-print-directory LEVEL="$level" final
  step "equivalence_$level" make --no-print-directory LEVEL="$level" equiv EQUIV_NETLIST=repaired
done

#---- Sign-off command, one level at a time
# A whole run of a partition takes up to 36 GB, so the levels never overlap.
# The top's run reads the partitions' verdicts, so they go first.
for level in "${levels[@]}"; do
  start=$SECONDS
  signoff run "signoff/$level.toml" -j "$(jobs_for "$level")" > "$STEP_LOGS/signoff_$level.log" 2>&1
  status=$?
  verdict=$(grep -E '^SIGNOFF ' "$STEP_LOGS/signoff_$level.log" | tail -n 1)
  case "$status:$verdict" in
    "0:SIGNOFF PASS"*)
      passed=$((passed + 1))
      echo "PASS  signoff_$level  ($((SECONDS - start)) s)" ;;
    "0:SIGNOFF OPEN"*)
      pending=$((pending + 1))
      echo "OPEN  signoff_$level  ($((SECONDS - start)) s): every miss is listed in signoff/pending" ;;
    *)
      failed=$((failed + 1))
      failures+=("signoff_$level")
      echo "FAIL  signoff_$level  ($((SECONDS - start)) s, exit $status, ${verdict:-no verdict})" ;;
  esac
  grep -E '^(FAIL|ERROR|OPEN|PENDING) ' "$STEP_LOGS/signoff_$level.log" | sed 's/^/      /'
done

#---- Own checks of what sign-off does not measure
for level in "${levels[@]}"; do
  step "layout_checks_$level" make --no-print-directory LEVEL="$level" check-layout
  step "scan_shift_$level" make --no-print-directory LEVEL="$level" scan-shift
done
step layout_checks_design make --no-print-directory check-design
step scan_shift_design make --no-print-directory scan-shift-design
step flat_timing make --no-print-directory flat-timing
step clock_insertion make --no-print-directory clock-insertion
step four_state tb/check_x.sh
step edges make --no-print-directory edges
step alarm_paths make --no-print-directory alarm-paths

#---- Hand-off files and the integration notes' tables
step handoff make --no-print-directory handoff
step integration_tables make --no-print-directory integration-tables

summary
