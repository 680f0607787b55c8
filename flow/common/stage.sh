#!/usr/bin/env bash
#------------------------------------------------------------------------------
# stage.sh  Run a flow stage when its inputs' content changed
#------------------------------------------------------------------------------
# The stamp holds a hash of the inputs' content and of the command line, so a
# stage is redone when either changes and never because of a file date alone.
set -euo pipefail

#---- Stamp, inputs, then the command after --
stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

#---- Hash of inputs and command
hash=$(
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      if [ -d "$input" ]; then
        find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
      else
        sha256sum "$input"
      fi
    done
  } | sha256sum | cut -c1-64
)

name=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

#---- Run
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
end=$(date +%s)
echo "$hash" > "$stamp"
printf '%-12s %6d s  %s\n' "$name" $((end - start)) "$(date -u +%FT%TZ)" >> "$(dirname "$stamp")/times.txt"
