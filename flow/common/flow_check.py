#!/usr/bin/env python3
#------------------------------------------------------------------------------
# flow_check.py  Holds a routed level to the flow's own bars
#------------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys
import tomllib


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def unread_inputs(path, seen=None):
    """Unread inputs that a configuration allows, its included files with it.
    Include paths count from the project's root, as the sign-off reads them."""
    names = set()
    if path:
        seen = set() if seen is None else seen
        if path in seen:
            return names
        seen.add(path)
        config = tomllib.loads(pathlib.Path(path).read_text())
        for entry in config.get("allow", []):
            if entry.get("what") == "unread_input":
                names.update(entry.get("names", []))
        included = config.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            names.update(unread_inputs(name, seen))
    return names


# The router's timer takes an input port that nothing reads as a path end of
# its own. Such a block of check_setup is accepted only when it lists exactly
# the unread inputs that the level's sign-off configuration names.
def unchecked_lines(path, unread):
    lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()]
    left = []
    index = 0
    while index < len(lines):
        match = re.match(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$", lines[index])
        if match:
            count = int(match.group(1))
            names = [line.strip() for line in lines[index + 1:index + 1 + count]]
            if len(names) == count and all(line.startswith("  ") for line in lines[index + 1:index + 1 + count]) \
                    and set(names) <= unread:
                index += 1 + count
                continue
        left.append(lines[index].strip())
        index += 1
    return left


def read_summary(path):
    summary = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        summary[name] = float(value)
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, help="the level's report folder")
    parser.add_argument("--runs", nargs="+", required=True,
                        help="timing runs, each with RUN_summary.txt and RUN_check_setup.txt")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--config", help="the level's sign-off configuration, for its unread inputs")
    options = parser.parse_args()

    reports = pathlib.Path(options.reports)
    summaries = {run: read_summary(reports / f"{run}_summary.txt") for run in options.runs}
    violations = len(re.findall(r"^violation type", pathlib.Path(options.drc).read_text(), re.M))

    # Worst figure over the runs, with the run that gave it
    def worst(name):
        run = min(summaries, key=lambda run: summaries[run][name])
        return summaries[run][name], run

    setup, setup_run = worst("setup_wns_ps")
    hold, hold_run = worst("hold_wns_ps")
    unrouted, _ = max((summary["unrouted_nets"], run) for run, summary in summaries.items())
    supplies, _ = max((summary["unconnected_supplies"], run) for run, summary in summaries.items())
    unread = unread_inputs(options.config)
    unchecked = []
    for run in options.runs:
        unchecked += [f"{run}: {line}" for line in unchecked_lines(reports / f"{run}_check_setup.txt", unread)]

    # Keys carry no colon: they are the project's own, not sign-off's checks.
    misses = {
        "drc": (violations > 0, f"{violations} router violations"),
        "setup": (setup < 0, f"setup WNS {setup} ps in {setup_run}"),
        "hold": (hold < 0, f"hold WNS {hold} ps in {hold_run}"),
        "unrouted": (unrouted > 0, f"{unrouted:.0f} unrouted nets"),
        "supply": (supplies > 0, "a supply net is not connected"),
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
