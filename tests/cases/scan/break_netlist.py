#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_netlist.py  Broken netlist copies for the scan shift case
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scan"))
import scan_chains  # noqa: E402

FAULTS = ("open-link", "enable-low", "mixed-clock", "sync-end", "gate-closed")
FIRST_STAGE_NAME = "\\u_case_sync.stage1_q[0] "


def statements(text, cells):
    """Start and end offsets of every instance of the cells matched."""
    for match in re.finditer(r"^ *" + cells + r"\S+ .*?;", text, re.M | re.S):
        yield match.start(), match.end()


def last_flop(path, top):
    """Scan flop whose QN reaches scan_out through buffers only."""
    modules = scan_chains.read_modules(path)
    module = modules[top]
    library = {}
    for master in {master for master, _ in module.instances.values()}:
        cell = scan_chains.Module(master, "")
        if scan_chains.SCAN_FLOP.match(master):
            cell.ports = [("QN", "output"), ("SI", "input"), ("CLK", "input")]
        else:
            cell.ports = [("Y", "output"), ("A", "input")]
        library[master] = cell
    level = scan_chains.Level(module, library)
    net = "scan_out"
    for _ in range(64):
        driver = level.drivers.get(net)
        if driver is None or driver[0] == "port":
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        master = module.instances[instance][0]
        if scan_chains.SCAN_FLOP.match(master):
            return instance
        net = level.pin_net(instance, "A")
    raise SystemExit(f"{path}: no scan flop drives scan_out through buffers")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", required=True, choices=FAULTS)
    parser.add_argument("--flop", type=int, default=1000, help="scan flop to break, in file order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = list(statements(text, "SDFH"))
    if len(flops) < args.flop:
        raise SystemExit(f"{args.netlist}: only {len(flops)} scan flops")
    start, end = flops[args.flop - 1]
    gates = list(statements(text, "ICG"))
    if args.fault == "gate-closed":
        if not gates:
            raise SystemExit(f"{args.netlist}: no clock gate")
        start, end = gates[0]

    if args.fault == "sync-end":
        name = last_flop(args.netlist, args.top)
        pattern = re.compile(r"^( *SDFH\S+ )" + re.escape(name) + r"(\s)", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + FIRST_STAGE_NAME + m.group(2), text)
        changed = f"renamed {name} to {FIRST_STAGE_NAME.strip()}"
    else:
        pin, value = {"open-link": ("SI", ""), "enable-low": ("SE", "1'b0"),
                      "mixed-clock": ("CLK", "rst_n"), "gate-closed": ("SE", "1'b0")}[args.fault]
        statement, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", text[start:end])
        text = text[:start] + statement + text[end:]
        target = "the first clock gate" if args.fault == "gate-closed" else f"scan flop {args.flop}"
        changed = f"{pin} of {target} set to '{value}'"
    if count != 1:
        raise SystemExit(f"{args.netlist}: the {args.fault} edit matched {count} times")

    Path(args.out).write_text(text)
    print(f"{args.fault}: {changed}")


if __name__ == "__main__":
    main()
