#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_sdc.py  Hand-off constraints and their port-slack check
# ----------------------------------------------------------------------
"""Writes a level's hand-off SDC from its resolved constraints, and compares port slacks."""

import argparse
import fnmatch
import hashlib
import re
import subprocess
import sys
from pathlib import Path

# Commands whose reason is copied from the project's constraints
REASONED = ("create_generated_clock", "set_case_analysis", "set_false_path", "set_max_delay",
            "set_min_delay", "set_multicycle_path", "set_disable_timing", "set_clock_groups")
PATH_OPTIONS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                "-rise_through", "-fall_through")
VALUED_OPTIONS = PATH_OPTIONS + ("-name", "-source", "-edges", "-divide_by", "-multiply_by",
                                 "-master_clock", "-edge_shift", "-group")
RULED = re.compile(r"#\s*[-=#]{8,}\s*$")
TITLES = {"Timing Constraints": "Clocks, port delays and exceptions", "Environment": "Mode, derates, drivers and loads",
          "Design Rules": "Design rules"}


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}")


# ----------------------------------------------------------------------
# Tcl statements
# ----------------------------------------------------------------------
def complete(text):
    depth = {"[": 0, "{": 0}
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "[{":
            depth[char] += 1
        elif char == "]":
            depth["["] -= 1
        elif char == "}":
            depth["{"] -= 1
    return depth["["] <= 0 and depth["{"] <= 0


def words(statement):
    """Top-level words of one Tcl command."""
    found, current, depth = [], "", 0
    for char in statement:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if current:
        found.append(current)
    return found


def statements(text):
    """(reason, command) of each command; the reason is the last comment block above it in its section."""
    found, block, buffer, fresh, gap = [], [], "", True, False
    for line in text.splitlines():
        stripped = line.strip()
        if not buffer:
            if RULED.match(stripped):
                block, fresh, gap = [], True, False
                continue
            if stripped.startswith("#"):
                if not fresh or gap:
                    block, fresh = [], True
                block.append(stripped)
                gap = False
                continue
            if not stripped:
                gap = bool(block)
                continue
        gap = False
        continued = stripped.endswith("\\")
        buffer = f"{buffer} {stripped.rstrip(chr(92)).strip()}".strip()
        if continued or not complete(buffer):
            continue
        found.append((list(block), buffer))
        buffer, fresh = "", False
    if buffer:
        raise InputError(f"unfinished command at the end: {buffer[:80]}")
    return found


# ----------------------------------------------------------------------
# Matching a written command with the project's
# ----------------------------------------------------------------------
def objects(word, variables):
    """{kind: names} of an object word: [get_ports {a b}], [list ...] or $name."""
    if word.startswith("$"):
        return variables.get(word[1:].strip("{}"), {})
    found = {}
    for kind, names in re.findall(r"\[\s*(get_\w+|all_\w+)((?:\s+-\w+)*\s+(?:\{[^}]*\}|[^\]\s]+))?\s*\]", word):
        names = re.sub(r"^(\s+-\w+)*", "", names or "").strip().strip("{}")
        found.setdefault(kind, set()).update(names.split())
    return found


def number(word, variables):
    word = word.strip("{}")
    if word.startswith("$"):
        value = variables.get(word[1:])
        return value if isinstance(value, float) else None
    try:
        return float(word)
    except ValueError:
        return None


def key_of(command, variables):
    parts = words(command)
    name, flags, paths, values, rest = parts[0], set(), [], [], []
    index = 1
    while index < len(parts):
        word = parts[index]
        if word in VALUED_OPTIONS and index + 1 < len(parts):
            value = parts[index + 1]
            if word in PATH_OPTIONS:
                paths.append((word, objects(value, variables)))
            elif word == "-name":
                flags.add(f"-name {value.strip('{}')}")
            index += 2
            continue
        if word.startswith("-") and number(word, variables) is None:
            flags.add(word)
        elif number(word, variables) is not None:
            values.append(round(number(word, variables), 3))
        else:
            rest.append(objects(word, variables))
        index += 1
    return name, flags, paths, values, rest


def names_match(written, project):
    """True when every written object lies in the project's objects of the same kind."""
    for kind, names in written.items():
        kind_project = {"get_clocks": ("get_clocks", "all_clocks")}.get(kind, (kind,))
        patterns = set().union(*(project.get(other, set()) for other in kind_project))
        if not patterns and any(other in project for other in kind_project):
            continue
        if not patterns:
            return False
        for name in names:
            if not any(fnmatch.fnmatchcase(name, pattern) or
                       fnmatch.fnmatchcase(name, pattern.replace(".", "?")) for pattern in patterns):
                return False
    return True


def same(written, project):
    w_name, w_flags, w_paths, w_values, w_rest = written
    p_name, p_flags, p_paths, p_values, p_rest = project
    if w_name != p_name or w_flags - {"-add", "-add_delay"} != p_flags - {"-add", "-add_delay"}:
        return False
    if w_values != p_values or [option for option, _ in w_paths] != [option for option, _ in p_paths]:
        return False
    if not all(names_match(w, p) for (_, w), (_, p) in zip(w_paths, p_paths)):
        return False
    if len(w_rest) != len(p_rest):
        return False
    return all(names_match(w, p) for w, p in zip(w_rest, p_rest))


def reasons_for(command, reasoned):
    """(reason, command) pieces of a written command. The writer joins exceptions of one kind and
    value into one command, so such a command is split again by the project statement of each object."""
    key = key_of(command, {})
    matches = {tuple(why) for why, project_key in reasoned if same(key, project_key)}
    if len(matches) == 1 and next(iter(matches)):
        return [(list(next(iter(matches))), command)]
    parts = words(command)
    index = next((at for at, word in enumerate(parts) if word in PATH_OPTIONS), None)
    if index is None or index + 1 >= len(parts):
        return None
    pieces = re.findall(r"\[get_\w+ \{[^}]*\}\]", parts[index + 1])
    if len(pieces) < 2:
        return None
    groups = {}
    for piece in pieces:
        single = " ".join(parts[:index + 1] + [piece] + parts[index + 2:])
        found = {tuple(why) for why, project_key in reasoned if same(key_of(single, {}), project_key)}
        if len(found) != 1 or not next(iter(found)):
            return None
        groups.setdefault(next(iter(found)), []).append(piece)
    result = []
    for why, found in groups.items():
        word = found[0] if len(found) == 1 else f"[list {' '.join(found)}]"
        result.append((list(why), " ".join(parts[:index + 1] + [word] + parts[index + 2:])))
    return result


def project_variables(found):
    """Values of the project's 'set NAME ...' lines: numbers, and object lists by kind."""
    variables = {}
    for _, command in found:
        parts = words(command)
        if parts[0] != "set" or len(parts) != 3:
            continue
        value = parts[2]
        if number(value, variables) is not None:
            variables[parts[1]] = number(value, variables)
            continue
        match = re.fullmatch(r"\[expr \{(.*)\}\]", value)
        if match:
            expression = re.sub(r"\$(\w+)", lambda m: repr(variables.get(m.group(1))), match.group(1))
            try:
                variables[parts[1]] = float(eval(expression, {"__builtins__": {}}))
            except Exception:
                pass
            continue
        objects_found = objects(value, variables)
        if objects_found:
            variables[parts[1]] = objects_found
    return variables


# ----------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise InputError("the commit cannot be read from git")
    return head + (" with local changes" if dirty else "")


def write(options):
    project = statements(read_text(options.project, "project SDC"))
    variables = project_variables(project)
    reasoned = [(reason, key_of(command, variables)) for reason, command in project
                if words(command)[0] in REASONED]
    arrivals = [line.split() for line in read_text(options.arrivals, "arrival file").splitlines() if line.strip()]
    if not arrivals or any(len(fields) != 2 for fields in arrivals):
        raise InputError(f"arrival file {options.arrivals} holds no 'clock time' lines")

    corner = options.corner.upper()
    header = [
        "#" + "-" * 78,
        f"# {Path(options.out).name}  {options.level} constraints, {options.mode} mode, {corner} corner",
        "#" + "-" * 78,
        "# Generated by make handoff (scripts/handoff_sdc_write.tcl and handoff_sdc.py).",
        f"# Read from {options.project} on the netlist and wires of the final",
        f"# database {options.database} (sha256 {sha256(options.database)[:16]}),",
        f"# {Path(options.netlist).name} and {Path(options.spef).name}, with the {corner} libraries,",
        f"# at commit {commit()}.",
        "# Times in ps, capacitance in fF.",
        "#",
        "# Each port delay counts from the clock's arrival at the register named by",
        "# its -reference_pin, the register nearest the clock's mean arrival at the",
        "# block's registers at this corner. The mean arrivals at this corner:",
    ]
    header += [f"#   {clock:8s} {float(time):7.1f} ps" for clock, time in arrivals]
    body, previous, misses, buffer, count = [], None, [], "", 0
    for line in read_text(options.raw, "written SDC").splitlines():
        stripped = line.strip()
        if not buffer:
            if stripped.startswith("#"):
                title = stripped[1:].strip()
                if title in TITLES:
                    body += ["", "#" + "=" * 78, f"# {TITLES[title]}", "#" + "=" * 78]
                    previous = None
                continue
            if not stripped:
                continue
        buffer = f"{buffer} {stripped.rstrip(chr(92)).strip()}".strip()
        if stripped.endswith("\\") or not complete(buffer):
            continue
        command, buffer = buffer, ""
        count += 1
        # Library names carry the corner, so cells are found in any library.
        command = re.sub(r"\[get_lib_cells \{[^}/]+/([^}]+)\}\]", r"[get_lib_cells {*/\1}]", command)
        if words(command)[0] in REASONED:
            pieces = reasons_for(command, reasoned)
            if not pieces:
                misses.append(f"no single reason in {options.project} for: {command[:160]}")
                continue
            for why, piece in pieces:
                if why != previous:
                    body += [""] + why
                    previous = why
                body.append(piece)
            continue
        if previous is not None:
            body.append("")
            previous = None
        body.append(command)
    if buffer:
        misses.append(f"unfinished command at the end of {options.raw}")
    if misses:
        raise InputError("; ".join(misses))
    Path(options.out).write_text("\n".join(header + body) + "\n")
    print(f"hand-off SDC: {options.out} written ({count} commands)")


# ----------------------------------------------------------------------
# Comparing port slacks
# ----------------------------------------------------------------------
def read_slacks(path):
    lines = read_text(path, "slack report").splitlines()
    failed = [line for line in lines if line.startswith("FAIL ")]
    if failed:
        raise InputError(failed[0][5:])
    if not lines or not re.fullmatch(r"END \d+ groups", lines[-1]):
        raise InputError(f"slack report {path} has no END line")
    groups = {}
    for line in lines[:-1]:
        match = re.fullmatch(r"(in|out) (\S+) setup (\S+) hold (\S+)", line)
        if not match:
            raise InputError(f"slack report {path}: unparsed line '{line}'")
        groups[f"{match.group(1)} {match.group(2)}"] = (match.group(3), match.group(4))
    return groups


def compare(options):
    failed, worst_gap, count, rows = 0, 0.0, 0, []
    Path(options.work, "summary.tsv").unlink(missing_ok=True)
    for level in options.levels.split():
        for mode in options.modes.split():
            for corner in options.corners.split():
                run = f"{level}_{mode}_{corner}"
                try:
                    project = read_slacks(Path(options.work) / f"{run}_project.txt")
                    handoff = read_slacks(Path(options.work) / f"{run}_handoff.txt")
                except InputError as error:
                    print(f"FAIL sdc {run}: {error}")
                    failed += 1
                    continue
                misses = []
                if set(project) != set(handoff):
                    misses.append(f"port groups differ: {sorted(set(project) ^ set(handoff))}")
                worst = {"setup": None, "hold": None}
                gap_run = 0.0
                for group in sorted(set(project) & set(handoff)):
                    for side, own, theirs in zip(("setup", "hold"), project[group], handoff[group]):
                        if (own == "none") != (theirs == "none"):
                            misses.append(f"{group} {side}: {own} with the project's constraints, {theirs} handed off")
                            continue
                        if own == "none":
                            continue
                        gap = abs(float(own) - float(theirs))
                        gap_run = max(gap_run, gap)
                        if gap > options.tolerance:
                            misses.append(f"{group} {side}: {own} ps with the project's constraints, "
                                          f"{theirs} ps handed off")
                        if worst[side] is None or float(theirs) < worst[side][0]:
                            worst[side] = (float(theirs), group)
                count += 1
                worst_gap = max(worst_gap, gap_run)
                summary = ", ".join(f"{side} {worst[side][0]:+.2f} ps ({worst[side][1]})"
                                    for side in ("setup", "hold") if worst[side]) or "no constrained port"
                if misses:
                    failed += 1
                    for miss in misses:
                        print(f"FAIL sdc {run}: {miss}")
                else:
                    print(f"PASS sdc {run}: {len(project)} port groups within {gap_run:.2f} ps; worst {summary}")
                    rows.append([level, mode, corner, str(len(project)), f"{gap_run:.2f}"] +
                                [f"{worst[side][0]:+.2f} ({worst[side][1]})" if worst[side] else "none"
                                 for side in ("setup", "hold")])
    if failed or not count:
        print(f"FAIL sdc: {failed} of {count or 'no'} sessions")
        return 1
    print(f"PASS sdc: {count} sessions, port slacks within {worst_gap:.2f} ps of the project's constraints")
    Path(options.work, "summary.tsv").write_text("".join("\t".join(row) + "\n" for row in rows))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="hand-off SDC from a written SDC and the project's")
    for name in ("raw", "project", "arrivals", "level", "mode", "corner", "database", "netlist", "spef", "out"):
        writer.add_argument(f"--{name}", required=True)
    checker = commands.add_parser("compare", help="port slacks of the hand-off SDC against the project's")
    checker.add_argument("--work", required=True)
    checker.add_argument("--levels", required=True)
    checker.add_argument("--modes", required=True)
    checker.add_argument("--corners", required=True)
    checker.add_argument("--tolerance", type=float, default=0.5)
    options = parser.parse_args()
    try:
        if options.command == "write":
            write(options)
            return 0
        return compare(options)
    except InputError as error:
        print(f"FAIL sdc: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
