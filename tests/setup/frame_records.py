#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frame_records.py  Expected frame records of a descriptor case
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent))

from model import vde


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: frame_records.py DESC_HEX OUT_HEX\n")
        return 2
    beats = read_hex(argv[1])
    lines = [f"// tests/setup/frame_records.py from {argv[1]}"]
    for first in range(0, len(beats), 3):
        descriptor = vde.unpack_descriptor(beats[first:first + 3])
        record = vde.pack_record(vde.setup(descriptor))
        lines.append(f"{record:0192x}")
    Path(argv[2]).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
