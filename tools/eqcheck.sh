#!/usr/bin/env bash
#------------------------------------------------------------------------------
# eqcheck.sh  Equivalence of a level's netlist against its RTL
#------------------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below.
set -euo pipefail

#---- Words (key=value)
for word in "$@"; do
  declare "${word%%=*}=${word#*=}"
done
threads=${THREADS:-4}
clocks=${clocks:-clk}
wall=${EQUIV_WALL_S:-1800}
synth_exe=${SYNTH_EXE:-gatesyn}
equiv_exe=${EQUIV_EXE:-eqcheck}

folder=$(realpath -m "$folder")
rm -rf "$folder"
mkdir -p "$folder/in"

#---- Reference from the RTL, without the scan output
boxes=()
for module in ${blackbox:-}; do
  boxes+=(--blackbox "$module")
done
lib_words=()
for lib in $libs; do
  lib_words+=(--lib "$lib")
done
$synth_exe ref --top "$top" "${lib_words[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $rtl

#---- Netlist copy without the scan output
python3 - "$netlist" "$folder/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;\s*$", r"  wire \1scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON
cp -r "$stages" "$folder/in/stages"

#---- Job
# With several clocks the checker's control rule is dropped, so glitches and
# crossings between them are left to the crossing check.
lib_list=$(printf "'%s', " $libs)
clock_list=$(printf "'%s', " $clocks)
control_rule=""
if [ $(wc -w <<< "$clocks") -gt 1 ]; then
  control_rule="control_rule: off"
fi
write_job() {
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $1
coarse_cells: true
clock: [${clock_list%, }]
$control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
}

#---- Check
# The reference's x must first be matched as any value (golden_x free). Where
# the RTL leaves a value open (x, undriven, full_case, parallel_case) and that
# fails, the x is taken as a don't-care, as the synthesis may fill it freely.
cd "$folder"
write_job free
status=0
$equiv_exe --config job.yaml || status=$?
if [ $status -ne 0 ] && grep -Eq '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  echo "eqcheck.sh: the RTL leaves values open; checking again with golden_x dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) |this read of' in/findings.txt || true
  write_job dont_care
  status=0
  $equiv_exe --config job.yaml || status=$?
fi

#---- Outcome in the project's terms, for scripts that must not read the
# checker's own messages: equal, different, undecided or error.
python3 - "$folder/report.json" "$folder/outcome.txt" <<'PYTHON'
import json, sys
try:
    verdict = str(json.load(open(sys.argv[1])).get("verdict", "")).upper()
except (OSError, ValueError):
    verdict = ""
if verdict == "EQUIVALENT":
    outcome = "equal"
elif "NOT" in verdict or "NON" in verdict:
    outcome = "different"
elif verdict == "INCONCLUSIVE":
    outcome = "undecided"
else:
    outcome = "error"
open(sys.argv[2], "w").write(outcome + "\n")
PYTHON
exit $status
