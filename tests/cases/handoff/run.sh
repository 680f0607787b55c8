#!/usr/bin/env bash
#----------------------------------------------------------------------
# run.sh  Hand-off check on a broken copy, which must fail
#----------------------------------------------------------------------
# Arguments: the built hand-off folder and a folder for the broken copy.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
source=$(cd "${1:?hand-off folder}" && pwd)
work=${2:?case folder}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
broken=$work/handoff

#---- Links to the good files
for folder in brent_vde vde_setup vde_lane thermal_droop_sensor; do
  if [ ! -d "$source/$folder" ]; then
    echo "handoff case: $source/$folder is missing, run make handoff first"
    exit 1
  fi
  mkdir -p "$broken/$folder"
  ln -s "$source/$folder"/* "$broken/$folder/"
done

#---- Faults
rm "$broken/brent_vde/brent_vde_ss.spef"

rm "$broken/vde_lane/vde_lane_tt.lib"
head -c 200000 "$source/vde_lane/vde_lane_tt.lib" > "$broken/vde_lane/vde_lane_tt.lib"

rm "$broken/vde_setup/vde_setup.lef"
: > "$broken/vde_setup/vde_setup.lef"

# A constraint file that still sources the sign-off installation's procedures
rm "$broken/vde_lane/vde_lane_func_ss.sdc"
cp "$root/constraints/vde_lane_func.sdc" "$broken/vde_lane/vde_lane_func_ss.sdc"

# A top whose lane cell is defined empty and whose setup cell is left out
rm "$broken/brent_vde/brent_vde.gds"
python3 - "$broken/brent_vde/brent_vde.gds" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("brent_vde")
lane = layout.create_cell("vde_lane")
top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 4000, 4000))
top.insert(db.CellInstArray(lane.cell_index(), db.Trans()))
layout.write(sys.argv[1])
EOF

#---- Check
"${MAKE:-make}" --no-print-directory -C "$root" handoff-check HANDOFF="$broken" \
  HANDOFF_LOCAL_CHANGES=allow > "$work/check.log" 2>&1
check_status=$?

status=0
expect() {
  local pattern=$1
  if grep -qE "$pattern" "$work/check.log"; then
    echo "handoff case: failed as expected: $(grep -m1 -E "$pattern" "$work/check.log")"
  else
    echo "handoff case: no line '$pattern' in $work/check.log"
    status=1
  fi
}

if [ $check_status -eq 0 ]; then
  echo "handoff case: the check passed a broken hand-off"
  status=1
fi
expect "^FAIL files: brent_vde/brent_vde_ss.spef is missing"
expect "^FAIL files: vde_setup/vde_setup.lef is empty"
expect "^FAIL read: vde_lane/vde_lane_tt.lib: does not read"
expect "^FAIL read: vde_setup/vde_setup.lef: no macro vde_setup"
expect "^FAIL gds: brent_vde.gds references vde_lane, which is empty"
expect "^FAIL gds: brent_vde.gds does not hold vde_setup"
expect "^FAIL sdc vde_lane_func_ss: .*sources /opt/signoff/sdc.tcl, which is not handed off"
expect "^handoff: FAIL"
if [ -e "$broken/MANIFEST.rst" ]; then
  echo "handoff case: a manifest was written for the broken hand-off"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "handoff case: FAIL (log in $work/check.log)"
  exit 1
fi
echo "handoff case: the check failed on every fault of the broken hand-off, as expected"
