#!/usr/bin/env python3
#------------------------------------------------------------------------------
# eco_wires.py  Only the ECO's nets changed between two layouts' DEF files
#------------------------------------------------------------------------------
# Compares the NETS and SPECIALNETS sections of the base top's final DEF and
# the ECO top's final DEF, statement by statement (a net's pins and every
# wire and via). Every net that differs must be on the ECO's list of changed
# nets; any other net that differs, appears or disappears fails the check,
# clock nets first among them. The sign-off's frozen check compares cells and
# the clock tree's sinks, not wires, so this check stands for the rule that
# the ECO routes only its own nets.
import argparse
import re
import sys


def section_statements(path, name):
    statements = {}
    inside = False
    current, text = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if len(words) >= 2 and words[0] == name and words[-1] == ";":
                    inside = True
                continue
            if words[:2] == ["END", name]:
                break
            stripped = line.strip()
            if current is None and stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                text = []
            if current is not None:
                text.append(" ".join(words))
                if stripped.endswith(";"):
                    statements[current] = "\n".join(text)
                    current = None
    if not inside:
        sys.exit(f"eco_wires: {path} has no {name} section")
    return statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True, help="the ECO's changed nets, one a line")
    parser.add_argument("--map", required=True, help="the ECO map (Tcl), for the renamed flops")
    args = parser.parse_args()

    # A renamed spare flop changes the pin lists of its clock, scan and
    # enable nets, and nothing else: its old name is read as the new one.
    renames = []
    text = open(args.map).read()
    block = re.search(r"set ::eco_renames \{(.*?)\n\}", text, re.S)
    if not block:
        sys.exit(f"eco_wires: {args.map} has no renames")
    for old, new in re.findall(r"\{(\S+) \{([^}]*)\}\}", block.group(1)):
        renames.append((f"( {old} ", "( " + new.replace("[", "\\[").replace("]", "\\]") + " "))

    allowed = {n.strip() for n in open(args.nets) if n.strip()}
    if not allowed:
        sys.exit("eco_wires: the list of changed nets is empty")
    failures = []
    changed = 0
    for section in ("NETS", "SPECIALNETS"):
        base = section_statements(args.base, section)
        eco = section_statements(args.eco, section)
        for name, statement in base.items():
            for old, new in renames:
                if old in statement:
                    statement = statement.replace(old, new)
            base[name] = statement
        for name in sorted(set(base) | set(eco)):
            if base.get(name) == eco.get(name):
                continue
            if section == "NETS" and name in allowed:
                changed += 1
                continue
            what = "added" if name not in base else "removed" if name not in eco else "changed"
            clock = " (clock)" if re.match(r"(clk|clock|clknet)", name) else ""
            failures.append(f"{section} {name}{clock} {what}")
    base_nets = len(section_statements(args.base, "NETS"))
    print(f"eco_wires: {base_nets} nets in the base; {changed} of the ECO's {len(allowed)} "
          f"nets differ, as allowed; {len(failures)} other nets differ")
    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if len(failures) > 40:
        print(f"FAIL  ... and {len(failures) - 40} more")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
