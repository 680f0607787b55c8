#!/usr/bin/env bash
#-------------------------------------------------------------------------------
# vectors.sh  Regenerate the unit test vectors from the model
#-------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/unit
mkdir -p "$cases"

# operation  count  seed
while read -r operation count seed; do
  python3 "$root/model/fparith.py" vectors "$operation" "$count" "$seed" "$cases/$operation.hex"
done <<'LIST'
add32       22000  101
add16       22000  102
mul32       21000  103
mul16       21000  104
mulwide     21000  105
scale32     21000  106
scale16     21000  107
pow2_32     10000  108
pow2_16     10000  109
rsqrt16     65536  110
from_int16   2048  111
LIST
