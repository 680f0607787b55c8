#!/usr/bin/env bash
#----------------------------------------------------------------------
# run.sh  Layout checks on the broken case, each of which must fail
#----------------------------------------------------------------------
set -u
here=$(dirname "$0")
root=$here/../../..
lefs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
out=${LAYOUT_CASE_OUT:-$root/build/checks/layout/case}
mkdir -p "$out"

lef_args=(--lef "$lefs/asap7_tech_1x_201209.lef")
for vt in R L SL; do
  lef_args+=(--lef "$lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
lef_args+=(--lef "$root/macros/sensor/thermal_droop_sensor.lef" --lef "$here/blocks.lef")

python3 "$root/scripts/check_layout.py" level --level vde_lane --def "$here/bad_lane.def" \
  --config "$here/config.mk" "${lef_args[@]}" --pending /dev/null > "$out/level.log"
level_status=$?

python3 "$root/scripts/check_layout.py" design --top "$here/bad_top.def" \
  --partition vde_lane="$here/bad_lane.def" --partition vde_setup="$here/bad_setup.def" \
  --report brent_vde="$here/reports/brent_vde.json" --report vde_lane="$here/reports/vde_lane.json" \
  --report vde_setup="$here/reports/vde_setup.json" "${lef_args[@]}" --pending /dev/null > "$out/design.log"
design_status=$?

# The setup partition's report as a run of a few checks would leave it
python3 - "$here/reports/vde_setup.json" "$out/vde_setup_partial.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
report["verdict"] = "PARTIAL"
json.dump(report, open(sys.argv[2], "w"))
EOF
python3 "$root/scripts/check_layout.py" design --top "$here/bad_top.def" \
  --partition vde_lane="$here/bad_lane.def" --partition vde_setup="$here/bad_setup.def" \
  --report brent_vde="$here/reports/brent_vde.json" --report vde_lane="$here/reports/vde_lane.json" \
  --report vde_setup="$out/vde_setup_partial.json" "${lef_args[@]}" --pending /dev/null > "$out/partial.log"
partial_status=$?

python3 "$root/scripts/check_floorplan.py" --level brent_vde --def "$here/bad_top.def" --routed \
  --config "$here/config.mk" "${lef_args[@]}" --pending /dev/null > "$out/routed.log"
routed_status=$?

# A top whose spares break every spare rule, against its placed spares
python3 "$root/scripts/check_layout.py" level --level brent_vde --def "$here/bad_spares.def" \
  --config "$here/config.mk" "${lef_args[@]}" --spare-reference "$here/spares_placed.def" \
  --pending /dev/null > "$out/spares_level.log"
spares_level_status=$?

python3 "$root/scripts/check_floorplan.py" --level brent_vde --def "$here/bad_spares.def" \
  --config "$here/config.mk" "${lef_args[@]}" --pending /dev/null > "$out/spares_floorplan.log"
spares_floorplan_status=$?

# Every check must have failed, each with its own miss
status=0
expect() {
  local log=$1 code=$2 pattern=$3
  if [ "$code" -ne 1 ]; then
    echo "layout case: $(basename "$log" .log) gave exit $code, not the expected 1"
    status=1
  elif grep -qE "$pattern" "$out/$log"; then
    echo "layout case: failed as expected: $(grep -m1 -E "$pattern" "$out/$log")"
  else
    echo "layout case: $(basename "$log" .log) missed no '$pattern'"
    status=1
  fi
}

expect level.log $level_status "vde_lane: slvt: "
expect level.log $level_status "vde_lane: utilization: 140.0%"
expect design.log $design_status "design: slvt: .* design's cells"
expect design.log $design_status "design: slvt: vde_setup has 50"
expect design.log $design_status "sensor: 1 cells of brent_vde within 4 um"
for lane in 0 1 2 3; do
  expect design.log $design_status "sensor: 1 cells of u_lane$lane within 4 um .*u_lane$lane/corner_buffer"
done
expect design.log $design_status "sensor: 1 signal shapes on M1 to M4 .*across_m3 on M3"
expect design.log $design_status "sensor_tracks: 5 of the 6 M6 tracks over the sensor \(83.3%\) carry a crossing"
expect design.log $design_status "ir: VDD drops 2.100% in the top and 1.000% in vde_lane"
expect design.log $design_status "ir: no drop figure for VSS at vde_setup"
expect design.log $design_status "ir: VDDA drops 2.300%"
expect design.log $design_status "ir: no drop figure for VSSA at brent_vde"
expect partial.log $partial_status "ir: cannot be summed: sign-off report .*vde_setup_partial.json is from a partial run"
expect routed.log $routed_status "pins: desc_valid .* on the south edge"
expect routed.log $routed_status "macros: u_setup is S"
expect routed.log $routed_status "scan: port scan_in\[0\] drives nothing"

# Spares are left out of the share and the area, which with them would be
# 21.4% SLVT and pass
expect spares_level.log $spares_level_status "brent_vde: slvt: 40.00% of the cells"
expect spares_level.log $spares_level_status "brent_vde: utilization: 270.0%"
expect spares_level.log $spares_level_status "spares: spare_00_buf2_0 is the SLVT cell"
expect spares_level.log $spares_level_status "spares: spare_00_inv1_0 is INVx2_ASAP7_75t_R, placed as INVx1"
expect spares_level.log $spares_level_status "spares: spare_00_nand2_0 moved from \(1.648, 2.160\) N"
expect spares_level.log $spares_level_status "spares: spare_00_nor2_0 of .* is gone"
expect spares_level.log $spares_level_status "spares: spare_01_inv1_0 is not in"
expect spares_floorplan.log $spares_floorplan_status "brent_vde: utilization: 538.0%, outside 0 to 50%"
expect spares_floorplan.log $spares_floorplan_status "spares: spare_00_flop_0 is clocked through the clock gate u_gate"
expect spares_floorplan.log $spares_floorplan_status "spares: spare_00_flop_1 is on no scan chain"
expect spares_floorplan.log $spares_floorplan_status "spares: spare_00_flop_1/D is not tied"
expect spares_floorplan.log $spares_floorplan_status "spares: spare_00_tie_high ties u_logic"
expect spares_floorplan.log $spares_floorplan_status "spares: spare_00_xor2_0/Y drives u_buffer/A"
if grep -q "routing: \|utilization \|sensor: " "$out/routed.log"; then
  echo "layout case: the routed floorplan check judged layers, utilization or the sensor"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "layout case: FAIL (logs in $out)"
  exit 1
fi
echo "layout case: every layout check failed on the broken layout, as expected"
