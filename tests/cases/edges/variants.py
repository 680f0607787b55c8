#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# variants.py  Scratch RTL copies for the edge bench's failing cases
# -----------------------------------------------------------------------------

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

# Divider of the commit at which the RTL was frozen, clk_axi from its toggle flop
OLD_DIVIDER_COMMIT = "c5167ee"


def replace(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        raise ValueError(f"{path.name}: '{old.strip()}' found {text.count(old)} times")
    path.write_text(text.replace(old, new))


def old_divider(rtl):
    text = subprocess.run(["git", "show", f"{OLD_DIVIDER_COMMIT}:rtl/clock_divider.sv"],
                          check=True, capture_output=True, text=True).stdout
    (rtl / "clock_divider.sv").write_text(text)


def present(rtl):
    # The RTL as it stands, whose clk_axi is a clock gate on clk
    pass


def late_hold(rtl, cycles):
    path = rtl / "lane_issue.sv"
    replace(path, "  assign issue = issue_ready & ~hold;\n",
            f"  logic [{cycles - 1}:0] hold_late_q;\n"
            "\n"
            "  always_ff @(posedge clk) begin\n"
            + ("    hold_late_q <= hold;\n" if cycles == 1 else
               f"    hold_late_q <= {{hold_late_q[{cycles - 2}:0], hold}};\n")
            + "  end\n"
            "\n"
            f"  assign issue = issue_ready & ~hold_late_q[{cycles - 1}];\n")


VARIANTS = {
    "old-divider": old_divider,
    "present": present,
    "late-hold-1": lambda rtl: late_hold(rtl, 1),
    "late-hold-3": lambda rtl: late_hold(rtl, 3),
}


def main():
    parser = argparse.ArgumentParser(description="Write a scratch RTL copy with one change.")
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("source", help="RTL folder to copy")
    parser.add_argument("out", help="folder of the copy, replaced if present")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.source, out)
    VARIANTS[args.variant](out)
    print(f"{args.variant}: {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"variant failed: {error}")
        sys.exit(1)
