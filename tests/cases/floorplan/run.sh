#!/usr/bin/env bash
#----------------------------------------------------------------------
# run.sh  Floorplan check on the broken case, which must fail
#----------------------------------------------------------------------
set -u
here=$(dirname "$0")
root=$here/../../..

python3 "$root/scripts/check_floorplan.py" --level brent_vde --def "$here/bad_top.def" \
  --config "$here/config.mk" --lef "$here/blocks.lef" --pending /dev/null
status=$?

if [ "$status" -ne 1 ]; then
  echo "floorplan case: the broken floorplan gave exit $status, not the expected 1"
  exit 1
fi
echo "floorplan case: the broken floorplan failed as expected"
