#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# level_case.py  Single-level rate case for the partition testbench
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent))

from model import gen_cases

SEED = 300


def main(argv):
    if len(argv) != 4:
        sys.stderr.write("usage: level_case.py LEVEL TRIANGLES OUT_DIR\n")
        return 2
    level = int(argv[1])
    case = gen_cases.Case(f"level{level}", SEED + level, 0x0_4000_0000)
    for _ in range(int(argv[2])):
        case.add(gen_cases.ordinary_descriptor(case.rng, level, case.next_id()))
    case.write(Path(argv[3]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
