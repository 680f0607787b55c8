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
# The release 1.1 top: the metal-only ECO on the base top's spares, with the
# patched copy of the sources
eco=(TOP_BUILD=build/brent_vde_eco TOP_RTL=build/eco/source/rtl)
# A partition's run takes up to 36 GB at six jobs or fewer; the top's DRC windows are
# most of its run and take eight side by side within the machine's memory.
jobs_for() {
  case $1 in
    brent_vde*) echo "${SIGNOFF_JOBS:-8}" ;;
    *)         echo "${SIGNOFF_JOBS:-6}" ;;
  esac
}

#---- Layout of every level to GDS
# The top's synthesis brings the partitions' views up to date first.
for level in "${levels[@]}"; do
  step "layout_$level" make --no-print-directory LEVEL="$level" final
  step "equivalence_$level" make --no-print-directory LEVEL="$level" equiv EQUIV_NETLIST=repaired
done

#---- The ECO on the base top, its proof against the patched RTL, and its wires
step layout_brent_vde_eco make --no-print-directory LEVEL=brent_vde eco
step equivalence_brent_vde_eco make --no-print-directory LEVEL=brent_vde eco-equiv
step wires_brent_vde_eco make --no-print-directory eco-wires

#---- Sign-off command, one level at a time
# A whole run of a partition takes up to 36 GB, so the levels never overlap.
# The top's run reads the partitions' verdicts, so they go first.
for level in "${levels[@]}" brent_vde_eco; do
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

#---- Own checks of what sign-off does not measure, on the base top and on
# the ECO top
for level in "${levels[@]}"; do
  step "layout_checks_$level" make --no-print-directory LEVEL="$level" check-layout
  step "scan_shift_$level" make --no-print-directory LEVEL="$level" scan-shift
done
step layout_checks_brent_vde_eco make --no-print-directory LEVEL=brent_vde check-layout "${eco[@]}"
step scan_shift_brent_vde_eco make --no-print-directory LEVEL=brent_vde scan-shift "${eco[@]}"
for top in base eco; do
  if [ "$top" = eco ]; then vars=("${eco[@]}"); suffix=_brent_vde_eco; else vars=(); suffix=; fi
  step "layout_checks_design$suffix" make --no-print-directory check-design "${vars[@]}"
  step "scan_shift_design$suffix" make --no-print-directory scan-shift-design "${vars[@]}"
  step "flat_timing$suffix" make --no-print-directory flat-timing "${vars[@]}"
  step "clock_insertion$suffix" make --no-print-directory clock-insertion "${vars[@]}"
  step "four_state$suffix" make --no-print-directory four-state "${vars[@]}"
  step "edges$suffix" make --no-print-directory edges "${vars[@]}"
  step "alarm_paths$suffix" make --no-print-directory alarm-paths "${vars[@]}"
done

#---- Hand-off files and the integration notes' tables, of the ECO top
step handoff make --no-print-directory handoff "${eco[@]}"
step integration_tables make --no-print-directory integration-tables "${eco[@]}"

summary
