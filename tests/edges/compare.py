#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare.py  Edge bench results of the RTL and netlist runs
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# The requirement: the droop alarm stops lane issue within 4 core cycles
LIMIT_EDGES = 4

END = re.compile(r"^EDGES END edges (\d+) misses (\d+) errors (\d+)")
ISSUE = re.compile(r"^ISSUE alarm (\d+) lane (\d+) offset (\d+) width (\d+) hold_off (\d+) e1 (\d+) "
                   r"before (\d+) last (\d+) edges (\d+)$")
PULSE = re.compile(r"^alarm_(\d+)\.pulse$")


def read_run(path, label):
    """Events, issue rows, specification misses and the end line of one run."""
    run = {"events": {}, "issues": {}, "misses": [], "end": None, "pulses": set(), "path": path,
           "label": label}
    if not Path(path).is_file():
        return run
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("EVENT "):
            fields = line.split(None, 2)
            name = fields[1]
            text = " ".join(fields[2].split()) if len(fields) > 2 else ""
            run["events"][name] = text
            pulse = PULSE.match(name)
            if pulse:
                run["pulses"].add(int(pulse.group(1)))
        elif line.startswith("ISSUE "):
            match = ISSUE.match(line.strip())
            if match:
                values = [int(value) for value in match.groups()]
                run["issues"][(values[0], values[1])] = dict(zip(
                    ("alarm", "lane", "offset", "width", "hold_off", "first", "before", "last", "edges"), values))
        elif line.startswith("SPEC MISS"):
            run["misses"].append(" ".join(line.split()[2:]))
        elif END.match(line):
            run["end"] = [int(value) for value in END.match(line).groups()]
    return run


def event_differences(first, second):
    differences = []
    for name, text in first["events"].items():
        if name not in second["events"]:
            differences.append(f"{name}: missing in the {second['label']} run")
        elif second["events"][name] != text:
            differences.append(f"{name}: {first['label']} '{text}', {second['label']} '{second['events'][name]}'")
    for name in second["events"]:
        if name not in first["events"]:
            differences.append(f"{name}: missing in the {first['label']} run")
    for key in sorted(set(first["issues"]) | set(second["issues"])):
        label = f"alarm {key[0]} lane {key[1]} issue"
        if key not in first["issues"] or key not in second["issues"]:
            missing = first if key not in first["issues"] else second
            differences.append(f"{label}: missing in the {missing['label']} run")
        elif first["issues"][key] != second["issues"][key]:
            differences.append(f"{label}: {first['label']} last {first['issues'][key]['last']}, "
                               f"{second['label']} last {second['issues'][key]['last']}")
    return differences


def issue_table(first, second):
    """The table of stop figures, and the faults it shows."""
    faults = []
    pulses = sorted(first["pulses"] | second["pulses"])
    if not pulses:
        faults.append("no alarm was run")
    print(f"Droop alarm at lane issue: clk edges from E1 to the last issue (E1 counts as 1), "
          f"{first['label']} / {second['label']}")
    print()
    print(f"{'Alarm':<6} {'Offset':>7} {'Width':>7} {'HOLD_OFF':>8} {'E1':>6}  "
          + "  ".join(f"{'Lane ' + str(lane):>7}" for lane in range(4)))
    largest = 0
    missing = {}
    for alarm in pulses:
        cells = []
        row = None
        for lane in range(4):
            figures = []
            for run in (first, second):
                name = run["label"]
                issue = run["issues"].get((alarm, lane))
                if issue is None:
                    missing[name] = missing.get(name, 0) + 1
                    figures.append("-")
                    continue
                row = row or issue
                figures.append(str(issue["edges"]))
                largest = max(largest, issue["edges"])
                if issue["edges"] > LIMIT_EDGES:
                    faults.append(f"alarm {alarm} lane {lane}: last issue {issue['edges']} edges from E1 "
                                  f"in the {name} run, above {LIMIT_EDGES}")
                if issue["before"] == 0:
                    faults.append(f"alarm {alarm} lane {lane}: no issue before the alarm in the {name} run")
            cells.append(" / ".join(figures))
        if row is None:
            continue
        width = f"{row['width']} ps" if row["width"] else "long"
        print(f"{alarm:<6} {str(row['offset']) + ' ps':>7} {width:>7} {row['hold_off']:>8} {row['first']:>6}  "
              + "  ".join(f"{cell:>7}" for cell in cells))
    print()
    print(f"Largest figure {largest} edges, limit {LIMIT_EDGES}")
    for name, count in missing.items():
        faults.append(f"{count} alarm figures missing in the {name} run")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the edge bench's RTL and netlist runs.")
    parser.add_argument("first_log", help="log of the RTL run")
    parser.add_argument("second_log", help="log of the netlist run")
    parser.add_argument("--labels", nargs=2, default=["RTL", "netlist"], metavar=("FIRST", "SECOND"),
                        help="names of the two runs in the report")
    args = parser.parse_args()

    first = read_run(args.first_log, args.labels[0])
    second = read_run(args.second_log, args.labels[1])
    faults = []
    for run in (first, second):
        name = run["label"]
        if run["end"] is None:
            faults.append(f"the {name} run did not finish ({run['path']})")
        elif run["end"][2] != 0:
            faults.append(f"the {name} run's bench counted {run['end'][2]} errors")

    differences = event_differences(first, second)
    print(f"Clock-domain edges: {len(first['events'])} events in the {first['label']} run, "
          f"{len(second['events'])} in the {second['label']} run, {len(differences)} differences")
    for difference in differences:
        print(f"  differs  {difference}")
    if differences:
        faults.append(f"{len(differences)} events differ between the {first['label']} and {second['label']} runs")

    for run in (first, second):
        name = run["label"]
        print(f"Specification: {len(run['misses'])} misses in the {name} run")
        for miss in run["misses"]:
            print(f"  miss     {miss}")
        if run["misses"]:
            faults.append(f"{len(run['misses'])} specification misses in the {name} run")
    print()

    faults += issue_table(first, second)
    print()
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("EDGES FAIL")
        return 1
    print("EDGES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
