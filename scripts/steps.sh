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

#---- Groups of steps in the background
# A group runs a function of steps in a subshell. Its lines are held in
# $STEP_LOGS/NAME.lines and its counts in NAME.counts until collect prints
# the lines and adds the counts, so groups that overlap never mix their
# output.
declare -A group_pids=()

group() {
  local name=$1
  shift
  rm -f "$STEP_LOGS/$name.lines" "$STEP_LOGS/$name.counts"
  (
    passed=0
    failed=0
    pending=0
    failures=()
    "$@"
    echo "$passed $failed $pending ${failures[*]}" > "$STEP_LOGS/$name.counts"
  ) > "$STEP_LOGS/$name.lines" 2>&1 &
  group_pids[$name]=$!
}

# A group that ends without its counts (killed, or a shell error) fails as a
# whole, since its later steps may not have run.
collect() {
  local name=$1
  local counts=()
  wait "${group_pids[$name]}"
  cat "$STEP_LOGS/$name.lines" 2> /dev/null
  if read -r -a counts 2> /dev/null < "$STEP_LOGS/$name.counts" && [ ${#counts[@]} -ge 3 ]; then
    passed=$((passed + counts[0]))
    failed=$((failed + counts[1]))
    pending=$((pending + counts[2]))
    failures+=("${counts[@]:3}")
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  group $name  (ended without its counts, lines in $STEP_LOGS/$name.lines)"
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
