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

# An unconstrained endpoint beside the listed unread input still fails.
output=$(python3 "$root/flow/common/flow_check.py" --level brent_vde --reports "$here/unread" \
  --runs repair_func_SS --drc "$here/unread/repair_drc.rpt" --config "$here/unread/sign-off.toml" \
  --pending /dev/null)
status=$?
echo "$output"
if [ "$status" -ne 1 ] || ! echo "$output" | grep -q '^FAIL .*flow.brent_vde.constraints'; then
  echo "flow check case: an endpoint that is not an unread input passed"
  exit 1
fi
echo "flow check case: the unlisted endpoint failed as expected"
