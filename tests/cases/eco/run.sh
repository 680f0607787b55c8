#!/usr/bin/env bash
#----------------------------------------------------------------------
# run.sh  ECO map, splice and proof on broken inputs, which must fail
#----------------------------------------------------------------------
# Reads the ECO's build folder (make LEVEL=brent_vde eco-route first) and
# writes only into ECO_CASE_OUT.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
eco=${ECO_BUILD:-$root/build/brent_vde_eco}
out=${ECO_CASE_OUT:-$eco/case}
base_v=${ECO_BASE_V:?give ECO_BASE_V, the base netlist that the map read}
base_def=${ECO_BASE_DEF:?give ECO_BASE_DEF, the base DEF that the map read}
libs=${ECO_LIBS:?give ECO_LIBS, the Liberty files of the map}
rm -rf "$out"
mkdir -p "$out"
status=0

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local output code
  output=$("$@" 2>&1)
  code=$?
  echo "$output" | tail -n 3
  if [ "$code" -eq 0 ] || ! echo "$output" | grep -q -- "$pattern"; then
    echo "eco case $name: exit $code, expected a failure that says '$pattern'"
    status=1
  else
    echo "eco case $name: failed as expected"
  fi
}

#---- 1. The map refuses a base whose register file lacks a register it reads
sed 's/u_axi_regs\.write_ready_q\$/u_axi_regs.write_ready_gone$/' "$base_v" > "$out/no_register.v"
lib_words=()
for lib in $libs; do
  lib_words+=(--lib "$lib")
done
expect_fail missing_register "0 registers match" \
  python3 "$root/scripts/eco_map.py" --netlist "$out/no_register.v" --def "$base_def" "${lib_words[@]}" \
  --tcl "$out/map.tcl" --report "$out/map.txt"

#---- 2. The splice refuses a changed net that the router left unrouted
expect_fail unrouted_net "is not routed in the scratch DEF" \
  python3 "$root/scripts/def_splice.py" --edited "$eco/edited.def" --routed "$eco/edited.def" \
  --nets "$eco/eco_nets.txt" --output "$out/spliced.def"

#---- 3. The wire check refuses a moved clock wire
# A copy of the routed ECO DEF in which one clock net's first wire segment
# is shifted by one track: a net that is not the ECO's changed.
python3 - "$eco/routed.def" "$out/moved_clock.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"(- clknet\S+ [^;]*?ROUTED \S+ \( )(\d+)( )", text)
if not match:
    sys.exit("eco case: no routed clock net in the DEF")
moved = text[:match.start(2)] + str(int(match.group(2)) + 36) + text[match.end(2):]
open(sys.argv[2], "w").write(moved)
PYTHON
expect_fail moved_clock_wire "(clock) changed" \
  python3 "$root/scripts/eco_wires.py" --base "$eco/routed.def" --eco "$out/moved_clock.def" \
  --nets "$eco/eco_nets.txt" --map "$eco/eco_map.tcl"

#---- 4. The layout check refuses a renamed spare flop that is not there
# A copy of the map that names a register the ECO layout lacks.
if [ -n "${ECO_LAYOUT_ARGS:-}" ]; then
  sed 's/hold_sample_q\$_DFF_P_/hold_sample_gone$_DFF_P_/' "$eco/eco_map.tcl" > "$out/bad_map.tcl"
  # shellcheck disable=SC2086
  expect_fail renamed_flop_missing "renamed u_axi_regs.hold_sample_gone" \
    python3 "$root/scripts/check_layout.py" level $ECO_LAYOUT_ARGS --eco-map "$out/bad_map.tcl" --pending /dev/null
  # The ECO layout without its map: the spares it used are no longer tied.
  # shellcheck disable=SC2086
  expect_fail spares_without_map "is not tied by a spare tie cell" \
    python3 "$root/scripts/check_floorplan.py" $ECO_FLOORPLAN_ARGS --pending /dev/null
else
  echo "eco case renamed_flop_missing: no layout arguments given"
  status=1
fi

#---- 5. The proof fails when the map reads word 3 for word 2
# The read-data gate takes the decode of IRQ_STATUS (or its complement) on A1
# and that of IRQ_ENABLE on B1. Swapping them in the ECO netlist must make it differ from the patched RTL.
gate=$(awk '$1 == "g_words" {print $4}' "$eco/eco_map.txt")
word2=$(awk -v g="$gate/A1" '$1 == g {print $3}' "$eco/eco_map.txt")
word3=$(awk -v g="$gate/B1" '$1 == g {print $3}' "$eco/eco_map.txt")
if [ -z "$gate" ] || [ -z "$word2" ] || [ -z "$word3" ]; then
  echo "eco case swapped_words: the map report names no read-data gate"
  status=1
else
  python3 - "$eco/routed.v" "$out/swapped.v" "$gate" "$word2" "$word3" <<'PYTHON'
import re, sys
source, target, gate, word2, word3 = sys.argv[1:]
text = open(source).read()
start = text.index(f" {gate} (")
end = text.index(";", start)
cell = text[start:end]
swapped = cell.replace(f".A1({word2})", ".A1(@W3@)").replace(f".B1({word3})", ".B1(@W2@)")
swapped = swapped.replace("@W3@", word3).replace("@W2@", word2)
if swapped == cell:
    sys.exit(f"eco case: {gate} has no A1({word2}) and B1({word3})")
open(target, "w").write(text[:start] + swapped + text[end:])
PYTHON
  # The checker may end such a fault with no proof rather than a
  # counterexample, since no pairing of the registers holds; both fail.
  make -C "$root" --no-print-directory LEVEL=brent_vde eco-equiv ECO_EQUIV_NETLIST=case \
    ECO_EQUIV_CASE="$out/swapped.v" > "$out/swapped.log" 2>&1
  code=$?
  outcome=$(cat "$eco/equivalence_case/outcome.txt" 2> /dev/null)
  if [ "$code" -ne 0 ] && { [ "$outcome" = different ] || [ "$outcome" = undecided ]; }; then
    echo "eco case swapped_words: failed as expected (exit $code, $outcome)"
  else
    echo "eco case swapped_words: exit $code, outcome '${outcome:-none}', expected a failed proof"
    status=1
  fi
fi

exit $status
