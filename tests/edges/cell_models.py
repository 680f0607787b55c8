#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_models.py  Models of the cells that the netlists use
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(;#]", re.M)
INSTANCE = re.compile(r"^\s+(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def module_texts(path):
    """Each module of a file with its source text."""
    text = Path(path).read_text()
    starts = list(MODULE.finditer(text))
    texts = {}
    for match in starts:
        end = text.find("endmodule", match.start())
        if end < 0:
            raise ValueError(f"{path}: module {match.group(1)} has no endmodule")
        texts[match.group(1)] = text[match.start():end + len("endmodule")].strip() + "\n"
    return texts


def main():
    parser = argparse.ArgumentParser(description="Select the cell models that netlists use.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True, help="models written from the Liberty")
    parser.add_argument("--models", action="append", default=[],
                        help="hand-written models, which take precedence over --cells")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    defined = set()
    used = set()
    for path in args.netlists:
        text = Path(path).read_text()
        defined.update(match.group(1) for match in MODULE.finditer(text))
        used.update(master for master in INSTANCE.findall(text) if master not in KEYWORDS)
    for path in args.models:
        defined.update(module_texts(path))

    generated = module_texts(args.cells)
    needed = sorted(used - defined)
    missing = [cell for cell in needed if cell not in generated]
    if missing:
        print(f"cell models failed: no model for {' '.join(missing)}")
        return 1

    with open(args.out, "w") as out:
        out.write("// Written by tests/edges/cell_models.py from the kit's Liberty\n")
        for cell in needed:
            out.write("\n" + generated[cell])
    print(f"{len(needed)} cell models for {len(used)} masters in {len(args.netlists)} netlists")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"cell models failed: {error}")
        sys.exit(1)
