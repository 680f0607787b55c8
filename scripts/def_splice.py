#!/usr/bin/env python3
#------------------------------------------------------------------------------
# def_splice.py  Put the routed nets of a scratch DEF into a layout's DEF
#------------------------------------------------------------------------------
# The ECO's router session holds every other wire as special shapes, so only
# the listed nets are taken from its DEF: each one's statement in the NETS
# section replaces the same net's statement in the edited DEF, which has the
# net's pins and no wires. Vias that the router defined are added to the VIAS
# section. Everything else is the edited DEF's, byte for byte. A listed net
# that is missing from either DEF, or that the scratch DEF left unrouted while
# it has two pins or more, stops the splice.
import argparse
import re
import sys


def sections(lines):
    """(start, end) line indices of each section by keyword, end exclusive."""
    found = {}
    start = None
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") \
                and len(words) >= 2 and words[-1] == ";":
            name, start = words[0], index
        elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
            found[name] = (start, index + 1)
            name = None
    return found


def statements(lines, start, end):
    """Statements of a section: name -> (first line, last line + 1)."""
    result = {}
    current = None
    first = None
    for index in range(start + 1, end - 1):
        line = lines[index]
        stripped = line.strip()
        if current is None and stripped.startswith("- "):
            current = stripped.split()[1]
            first = index
        if current is not None and stripped.endswith(";"):
            result[current] = (first, index + 1)
            current = None
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [n.strip() for n in open(args.nets) if n.strip()]

    edited_sections = sections(edited)
    routed_sections = sections(routed)
    for name, found in (("edited", edited_sections), ("routed", routed_sections)):
        if "NETS" not in found:
            sys.exit(f"def_splice: the {name} DEF has no NETS section")
    edited_nets = statements(edited, *edited_sections["NETS"])
    routed_nets = statements(routed, *routed_sections["NETS"])

    problems = []
    replace = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
        found_edit = edited_nets.get(name) or edited_nets.get(key)
        found_route = routed_nets.get(name) or routed_nets.get(key)
        if not found_edit or not found_route:
            problems.append(f"net {name} missing from the {'edited' if not found_edit else 'routed'} DEF")
            continue
        text = "".join(routed[found_route[0]:found_route[1]])
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
        if pins >= 2 and "ROUTED" not in text:
            problems.append(f"net {name} is not routed in the scratch DEF")
        replace[found_edit[0]] = (found_edit[1], text)
    if problems:
        sys.exit("def_splice: " + "; ".join(problems))

    # Vias the router defined
    new_vias = []
    if "VIAS" in routed_sections:
        routed_vias = statements(routed, *routed_sections["VIAS"])
        edited_vias = statements(edited, *edited_sections["VIAS"]) if "VIAS" in edited_sections else {}
        for name, (first, last) in routed_vias.items():
            if name not in edited_vias:
                used = any(re.search(rf"\b{re.escape(name)}\b", replace[k][1]) for k in replace)
                if used:
                    new_vias.append("".join(routed[first:last]))
    if new_vias and "VIAS" not in edited_sections:
        sys.exit("def_splice: the router defined vias, and the edited DEF has no VIAS section")

    out = []
    index = 0
    via_start, via_end = edited_sections.get("VIAS", (None, None))
    while index < len(edited):
        if index in replace:
            end, text = replace[index]
            out.append(text)
            index = end
            continue
        if via_start is not None and index == via_start:
            count = int(edited[index].split()[1]) + len(new_vias)
            out.append(f"VIAS {count} ;\n")
            index += 1
            continue
        if via_end is not None and index == via_end - 1 and new_vias:
            out.extend(new_vias)
        out.append(edited[index])
        index += 1
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"def_splice: {len(replace)} nets and {len(new_vias)} vias taken from {args.routed}")


if __name__ == "__main__":
    main()
