#!/usr/bin/env bash
#----------------------------------------------------------------------
# run.sh  Flat checks on the small case, good and broken inputs
#----------------------------------------------------------------------
# PNR_CMD and LIB_FILES come from make flat-timing-case. Each broken input
# must fail with its own reason, and the good one must pass.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
work=${CASE_DIR:-$(mktemp -d)}
mkdir -p "$work"

export TOP=case_top
export TOP_NETLIST=$here/top.v
export TOP_SPEF=$here/top.spef
export BLOCKS="case_block 2 $here/block.v $here/block.spef"
export CORNER=SS
export SDC_FILE=$here/case.sdc
export MODE=func
export CHECKS="setup hold"
export LATENCY_LIMITS="clk 640"
export SKEW_LIMIT=120

status=0

# expect NAME EXIT PHRASE SCRIPT [VARIABLE=VALUE ...]
expect() {
  local name=$1 want=$2 phrase=$3 script=$4
  shift 4
  env "$@" REPORT="$work/$name.txt" $PNR_CMD "$root/scripts/$script" > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ] && grep -q -- "$phrase" "$work/$name.log"; then
    echo "timing case $name: exit $got with '$phrase', as expected"
  else
    echo "timing case $name: exit $got, expected $want with '$phrase' (see $work/$name.log)"
    status=1
  fi
}

#---- Good inputs pass
expect good_timing 0 "PASS flat timing" flat_timing.tcl
expect good_clock 0 "PASS clock insertion" clock_insertion.tcl

#---- A clock that the partitions cannot meet
expect tight_period 1 "setup WNS" flat_timing.tcl CASE_PERIOD=60

#---- The net between the copies without parasitics
sed '/^\*D_NET link /,/^\*END/d' "$here/top.spef" > "$work/top_without_link.spef"
expect missing_net 1 "1 nets without parasitics" flat_timing.tcl TOP_SPEF="$work/top_without_link.spef"

#---- One copy more expected than the netlist holds
expect missing_copy 1 "3 copies of case_block expected, 2 found" flat_timing.tcl \
  BLOCKS="case_block 3 $here/block.v $here/block.spef"

#---- A partition cut off from the clock
expect broken_clock 1 "sinks reached by no rising clock" clock_insertion.tcl \
  TOP_NETLIST="$here/top_broken_clock.v"

#---- A cell with no timing view on a signal net
sed 's/^ TAPCELL_ASAP7_75t_R u_tap ();/ SPARE_ASAP7_75t_R u_spare (.A(n_out));/' "$here/top.v" > "$work/top_unknown_cell.v"
expect unknown_cell 1 "1 cells in no Liberty file" flat_timing.tcl TOP_NETLIST="$work/top_unknown_cell.v"

#---- Parasitics of a corner that was not extracted
expect missing_corner 1 "top parasitics not found" flat_timing.tcl TOP_SPEF="$work/none/FF.spef"

#---- A latency limit below the tree
expect tight_latency 1 "clk latency" clock_insertion.tcl LATENCY_LIMITS="clk 20"

exit $status
