#!/usr/bin/env bash
#----------------------------------------------------------------------
# run.sh  Integration tables on the good case and broken copies
#----------------------------------------------------------------------
# The good pins must pass. Each broken copy, made here from top.def or from
# the layout case's reports, must fail with its own message, so a run that
# fails for another reason fails the case.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
work=${CASE_DIR:-$(mktemp -d)}
mkdir -p "$work"

status=0

# expect NAME EXIT PHRASE DEF
expect() {
  local name=$1 want=$2 phrase=$3 def=$4
  python3 "$root/scripts/integration_tables.py" --tables pins --def "$def" --rtl "$here/ports.sv" \
    --out "$work/$name.rst" > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ] && grep -qF -- "$phrase" "$work/$name.log"; then
    echo "integration case $name: exit $got with '$phrase', as expected"
  else
    echo "integration case $name: exit $got, expected $want with '$phrase' (see $work/$name.log)"
    status=1
  fi
}

#---- Good pins pass
expect good 0 "integration tables: PASS" "$here/top.def"

#---- A descriptor pin on the east edge
sed 's/PLACED ( 42 30000 ) N/PLACED ( 59958 30000 ) N/' "$here/top.def" > "$work/east_descriptor.def"
expect east_descriptor 1 \
  "desc_valid at (59.958, 30.000) is on the east edge, the requirements place descriptors on the west edge" \
  "$work/east_descriptor.def"

#---- Output stream 0 in the south half of the east edge
sed 's/PLACED ( 59958 40000 ) N/PLACED ( 59958 20000 ) N/' "$here/top.def" > "$work/south_stream.def"
expect south_stream 1 "out0_valid at (59.958, 20.000) is in the south half of the east edge" \
  "$work/south_stream.def"

#---- A port bit without a pin
sed '/- desc_data\[1\] /,/;$/d' "$here/top.def" > "$work/missing_port.def"
expect missing_port 1 "port desc_data[1] is missing" "$work/missing_port.def"

#---- The sensor's ground pin without a pin
sed '/- VSSA /,/;$/d' "$here/top.def" > "$work/missing_supply.def"
expect missing_supply 1 "supply pin VSSA is missing" "$work/missing_supply.def"

#---- A pin that is no port of the RTL
sed 's/- scan_in + NET scan_in/- scan_enable + NET scan_enable/' "$here/top.def" > "$work/extra_pin.def"
expect extra_pin 1 "scan_enable is not a port of the RTL" "$work/extra_pin.def"

#---- A pin off the die edge
sed 's/PLACED ( 31000 42 ) N/PLACED ( 31000 4000 ) N/' "$here/top.def" > "$work/inside_pin.def"
expect inside_pin 1 "axi_awvalid at (31.000, 4.000) lies on no die edge" "$work/inside_pin.def"

#---- A DEF cut short in its pins
sed '/^END PINS/,$d' "$here/top.def" > "$work/cut_short.def"
expect cut_short 2 "no complete PINS section" "$work/cut_short.def"

#---- A sign-off report from a run of a few checks
layout=$here/../layout
python3 - "$layout/reports/vde_setup.json" "$work/vde_setup_partial.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
report["verdict"] = "PARTIAL"
json.dump(report, open(sys.argv[2], "w"))
EOF
python3 "$root/scripts/integration_tables.py" --tables ir --def "$layout/bad_top.def" \
  --partition-def vde_lane="$layout/bad_lane.def" --partition-def vde_setup="$layout/bad_setup.def" \
  --report brent_vde="$layout/reports/brent_vde.json" --report vde_lane="$layout/reports/vde_lane.json" \
  --report vde_setup="$work/vde_setup_partial.json" --out "$work/partial.rst" > "$work/partial.log" 2>&1
got=$?
phrase="sign-off report $work/vde_setup_partial.json is from a partial run"
if [ "$got" -eq 2 ] && grep -qF -- "$phrase" "$work/partial.log"; then
  echo "integration case partial: exit $got with '$phrase', as expected"
else
  echo "integration case partial: exit $got, expected 2 with '$phrase' (see $work/partial.log)"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "integration case: FAIL (logs in $work)"
  exit 1
fi
echo "integration case: the good pins passed and every broken copy failed, as expected"
