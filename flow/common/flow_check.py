#!/usr/bin/env python3
#------------------------------------------------------------------------------
# flow_check.py  Holds a routed level to the flow's own bars
#------------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, help="the level's report folder")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    reports = pathlib.Path(options.reports)
    summary = {}
    for line in (reports / "route_summary.txt").read_text().splitlines():
        name, value = line.split()
        summary[name] = float(value)
    violations = len(re.findall(r"^violation type", pathlib.Path(options.drc).read_text(), re.M))
    unchecked = [line for line in (reports / "route_check_setup.txt").read_text().splitlines()
                 if line.strip()]

    # Keys carry no colon: they are the project's own, not sign-off's checks.
    misses = {
        "drc": (violations > 0, f"{violations} router violations"),
        "setup": (summary["setup_wns_ps"] < 0, f"setup WNS {summary['setup_wns_ps']} ps at SS"),
        "hold": (summary["hold_wns_ps"] < 0, f"hold WNS {summary['hold_wns_ps']} ps at SS"),
        "unrouted": (summary["unrouted_nets"] > 0, f"{summary['unrouted_nets']:.0f} unrouted nets"),
        "supply": (summary["unconnected_supplies"] > 0, "a supply net is not connected"),
        "constraints": (bool(unchecked), f"check_setup: {unchecked[0] if unchecked else ''}"),
    }
    pending = pending_keys(pathlib.Path(options.pending))
    failed = 0
    for check, (missed, figure) in misses.items():
        key = f"flow.{options.level}.{check}"
        if not missed:
            print(f"PASS     {key}")
        elif key in pending:
            print(f"PENDING  {key}: {figure}")
        else:
            print(f"FAIL     {key}: {figure}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
