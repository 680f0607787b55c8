#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py  Design description of the patched sources
# ----------------------------------------------------------------------
"""Writes the design description of the patched copy, its paths pointing into the copy."""

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "tests/", "doc/", "macros/", "model/")


def moved(value, source):
    if isinstance(value, str) and value.startswith(COPIED):
        return f"{source}/{value}"
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    path = Path(options.source) / "design.json"
    try:
        design = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        print(f"eco: cannot read {path}: {error}")
        return 2
    Path(options.out).write_text(json.dumps(moved(design, options.source.rstrip("/")), indent=2) + "\n")
    missing = [name for name in moved(design, options.source.rstrip("/"))["files"] if not Path(name).is_file()]
    if missing:
        print(f"eco: {options.out} names files that the copy lacks: {', '.join(missing[:5])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
