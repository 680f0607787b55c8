#!/usr/bin/env bash
#----------------------------------------------------------------------
# run.sh  Flow check on a broken routed level, which must fail
#----------------------------------------------------------------------
set -u
here=$(dirname "$0")
root=$here/../../..

output=$(python3 "$root/flow/common/flow_check.py" --level vde_lane --reports "$here" \
  --runs repair_func_SS repair_func_FF --drc "$here/repair_drc.rpt" --pending /dev/null)
status=$?
echo "$output"

# Every bar but the supplies is broken in the case.
failed=$(echo "$output" | grep -c '^FAIL')
if [ "$status" -ne 1 ] || [ "$failed" -ne 5 ]; then
  echo "flow check case: exit $status with $failed failed bars, not 1 with 5"
  exit 1
fi
echo "flow check case: the broken level failed as expected"
