#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# burst_case.py  Cases of the testbench's L1 return run
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent))

from model import gen_cases

# Level-3 triangles at the end of each case, sent one at a time after the
# rate traffic has drained
LATE_TRIANGLES = 2


def finish(case):
    for _ in range(LATE_TRIANGLES):
        case.add(gen_cases.ordinary_descriptor(case.rng, 3, case.next_id()))
    return case


def burst():
    case = gen_cases.Case("burst", 107, 0x1_8000_0000)
    for _ in range(80):
        level = case.rng.choice((4, 5))
        case.add(gen_cases.ordinary_descriptor(case.rng, level, case.next_id()))
    return finish(case)


def burst_mixed():
    case = gen_cases.Case("burst_mixed", 108, 0x2_8000_0000)
    levels = [6] * 6 + [5] * 12 + [4] * 24 + [3] * 38
    case.rng.shuffle(levels)
    for level in levels:
        case.add(gen_cases.ordinary_descriptor(case.rng, level, case.next_id()))
    return finish(case)


def main():
    for build in (burst, burst_mixed):
        case = build()
        case.write(gen_cases.CASES_DIR)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
