#!/usr/bin/env python3
#------------------------------------------------------------------------------
# outline.py  Block outline from synthesized cell area
#------------------------------------------------------------------------------
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    counts = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# Scan flops replace the plain ones after the floorplan, so they are counted
# at the size of their scan twin.
def scan_twin(master):
    match = re.match(r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, help="height over width")
    parser.add_argument("--height", type=float, help="fixed height in um")
    parser.add_argument("--min-height", type=float, default=0.0, help="least height in um")
    parser.add_argument("--min-width", type=float, default=0.0, help="least width in um")
    parser.add_argument("--halo", type=float, default=1.08, help="row halo around macros, um")
    parser.add_argument("--blocked", type=float, default=0.0, help="other blocked area, um2")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    sizes = lef_sizes(options.lef)
    cell_area = 0.0
    macro_area = 0.0
    unknown = []
    for master, count in netlist_masters(options.netlist).items():
        size = sizes.get(scan_twin(master))
        if size is None:
            unknown.append(master)
            continue
        width, height = size
        if height > 4 * ROW_HEIGHT:
            # Halo on three sides: macros stand against one core edge
            macro_area += count * (width + options.halo) * (height + 2 * options.halo)
        else:
            cell_area += count * width * height
    if unknown:
        sys.exit(f"outline.py: no LEF size for {', '.join(sorted(unknown))}")

    core_area = cell_area / options.utilization + macro_area + options.blocked
    if options.height:
        # A given height comes from the top's floorplan and is kept exactly
        height = round(options.height, 3)
        width = snap(max(core_area / height, options.min_width), 4 * SITE_WIDTH)
    else:
        width = math.sqrt(core_area / options.aspect)
        if width * options.aspect < options.min_height:
            width = options.min_height / options.aspect
        width = snap(width, 4 * SITE_WIDTH)
        height = snap(width * options.aspect, 2 * ROW_HEIGHT)

    utilization = cell_area / (width * height - macro_area - options.blocked)
    with open(options.output, "w") as out:
        out.write(f"# cells {cell_area:.1f} um2, macros with halos {macro_area:.1f} um2, "
                  f"utilization {100 * utilization:.1f}%\n")
        out.write(f"export DIE_AREA  = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")
    print(f"outline {width:.3f} x {height:.3f} um, cell area {cell_area:.1f} um2, "
          f"utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
