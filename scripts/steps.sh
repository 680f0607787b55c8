#------------------------------------------------------------------------------
# steps.sh  Step runner and summary for ci.sh and signoff.sh
#------------------------------------------------------------------------------
# Each step runs with its log in $STEP_LOGS. A step whose name
# signoff/pending lists is a known miss, shown but not failed.

passed=0
failed=0
pending=0
failures=()

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

step() {
  local name=$1
  shift
  local log=$STEP_LOGS/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  elif listed "$name"; then
    pending=$((pending + 1))
    echo "PENDING  $name  ($((SECONDS - start)) s, log $log)"
    tail -n 5 "$log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s, log $log)"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

summary() {
  echo
  if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  if [ $pending -gt 0 ]; then
    echo "$pending steps failed as signoff/pending lists them"
  fi
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}
