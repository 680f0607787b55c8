#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# probes.py  Register probes of the edge bench, in RTL or netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Bench wire and the register's RTL path below the design instance
PROBES = [
    ("probe_axi_logic", "u_reset.axi_q"),
    ("probe_core_logic", "u_reset.core_q"),
    ("probe_ref_logic", "u_reset.ref_q"),
    ("probe_alarm_synced", "u_alarm.u_alarm_sync.stage2_q"),
    ("probe_irq_alarm", "u_axi_regs.irq_status_q[0]"),
    ("probe_issue[0]", "u_lane0.u_issue.slot_valid"),
    ("probe_issue[1]", "u_lane1.u_issue.slot_valid"),
    ("probe_issue[2]", "u_lane2.u_issue.slot_valid"),
    ("probe_issue[3]", "u_lane3.u_issue.slot_valid"),
]

MODULE = re.compile(r"^module\s+(\S+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
OUTPUT_PIN = re.compile(r"\.(QN?)\s*\(")


class ProbeError(Exception):
    pass


def read_netlists(paths):
    """Instances of every module: name -> (master, text of the connections)."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [match for match in MODULE.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            instances = {}
            for instance in INSTANCE.finditer(body):
                master, name = instance.groups()
                if master in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                close = body.find(");", instance.end())
                instances[name.lstrip("\\")] = (master, body[instance.end():close])
            modules[match.group(1)] = instances
    return modules


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def flop(instances, name):
    """The one flop whose instance name is the register name plus the synthesis suffix."""
    found = [key for key in instances if key == name or key.startswith(name + "$")]
    if len(found) != 1:
        raise ProbeError(f"register {name}: {len(found)} flops match ({' '.join(found[:4])})")
    return found[0]


def netlist_reference(modules, top, path):
    """Hierarchical reference to the register's true value in the linked netlists."""
    module = top
    prefix = ["dut"]
    remainder = path
    while True:
        instances = modules[module]
        head, _, tail = remainder.partition(".")
        if tail and head in instances and instances[head][0] in modules:
            prefix.append(head)
            module = instances[head][0]
            remainder = tail
            continue
        name = flop(instances, remainder)
        master, connections = instances[name]
        pins = OUTPUT_PIN.findall(connections)
        if not pins:
            raise ProbeError(f"register {path}: flop {name} ({master}) has no Q or QN pin")

        # ASAP7 scan flops have only QN, so the value is its inverse
        pin = "Q" if "Q" in pins else "QN"
        reference = ".".join(prefix) + "." + escaped(name) + "." + pin
        return ("~" if pin == "QN" else "") + reference, f"{master} {name}"


def main():
    parser = argparse.ArgumentParser(description="Write the edge bench's probe assignments.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="brent_vde")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist; without any, the probes name RTL registers")
    args = parser.parse_args()

    lines = ["// Written by tests/edges/probes.py"]
    if not args.netlist:
        for wire, path in PROBES:
            lines.append(f"assign {wire} = dut.{path};")
    else:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise ProbeError(f"no module {args.top} in the netlists")
        for wire, path in PROBES:
            reference, cell = netlist_reference(modules, args.top, path)
            lines.append(f"assign {wire} = {reference};")
            print(f"{path:36s} {cell}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ProbeError, OSError) as error:
        print(f"probes failed: {error}")
        sys.exit(1)
