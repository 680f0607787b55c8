#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# liberty_models.py  Verilog cell models from Liberty functions
# -----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
STATE = re.compile(r'\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{')
EXPRESSION = re.compile(r'[A-Za-z_]\w*|[01]|[!*&+|^()]|\s+')
BRACE = re.compile(r"[{}]")
ATTRIBUTE = re.compile(r'\b(direction|function|state_function|clocked_on|next_state|clear|preset|'
                       r'clear_preset_var1|enable|data_in|clock_gating_integrated_cell|'
                       r'clock_gate_\w+_pin)\s*:\s*("[^"]*"|[^;{}]*);')


class LibertyError(Exception):
    pass


def group_end(text, start):
    """Offset just past the brace that closes the group opened before start."""
    depth = 1
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise LibertyError("unbalanced braces")


def top_attributes(text):
    """Attributes of a group that models need, leaving out its inner groups."""
    attributes = {}
    for match in ATTRIBUTE.finditer(text):
        if text.count("{", 0, match.start()) == text.count("}", 0, match.start()):
            attributes[match.group(1)] = match.group(2).strip().strip('"')
    return attributes


def groups(pattern, text):
    """Matches of pattern that open a group directly inside text."""
    found = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = group_end(text, match.end())
        found.append((match, text[match.end():end - 1]))
        position = end


def verilog(expression, cell):
    """Liberty Boolean function in Verilog syntax."""
    tokens = EXPRESSION.findall(expression)
    if "".join(tokens) != expression:
        raise LibertyError(f"{cell}: unparsed function '{expression}'")
    words = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand = token not in "!*&+|^()"
        # Liberty also writes AND as a space between two operands
        if previous is not None and previous not in "!*&+|^(" and (operand or token in "!("):
            words.append("&")
        if token in ("0", "1"):
            words.append(f"1'b{token}")
        else:
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return " ".join(words).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def edge(expression, cell):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
    if not match:
        raise LibertyError(f"{cell}: clock '{expression}' is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(name, body):
    """One cell's module text, or None for a cell without a plain function."""
    gating = top_attributes(body).get("clock_gating_integrated_cell")
    if gating not in (None, "latch_posedge_precontrol"):
        return None
    ports = []
    assigns = []
    roles = {}
    for match, pin_body in groups(PIN, body):
        attributes = top_attributes(pin_body)
        direction = attributes.get("direction")
        if direction not in ("input", "output"):
            continue
        pin = match.group(1)
        ports.append((pin, direction))
        for key in attributes:
            if key.startswith("clock_gate_") and attributes[key] == "true":
                roles[key] = pin
        if direction == "output":
            function = attributes.get("function") or attributes.get("state_function")
            if function is None:
                return None
            assigns.append(f"  assign {pin} = {verilog(function, name)};")

    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    lines += [f"  {direction} {port};" for port, direction in ports]

    # Clock gate: a latch open while the clock is low holds enable or test
    if gating:
        clock = roles["clock_gate_clock_pin"]
        enables = [roles[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in roles]
        lines.append("  reg IQ;")
        lines.append(f"  always @* if (~{clock}) IQ = {' | '.join(enables)};")
    for match, state_body in groups(STATE, body):
        kind, state, inverse = match.groups()
        attributes = top_attributes(state_body)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if kind == "latch":
            enable = verilog(attributes["enable"], name)
            data = verilog(attributes["data_in"], name)
            lines.append(f"  always @* if ({enable}) {state} = {data};")
            continue
        clock = edge(attributes["clocked_on"], name)
        next_state = verilog(attributes["next_state"], name)
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if not clear and not preset:
            lines.append(f"  always @({clock}) {state} <= {next_state};")
            continue
        events = [clock]
        branches = []
        if clear and preset:
            both = "1'b1" if attributes.get("clear_preset_var1") == "H" else "1'b0"
            lines.append(f"  wire clear_active = {verilog(clear, name)};")
            lines.append(f"  wire preset_active = {verilog(preset, name)};")
            branches.append(f"if (clear_active && preset_active) {state} <= {both};")
        if clear:
            if not preset:
                lines.append(f"  wire clear_active = {verilog(clear, name)};")
            events.append("posedge clear_active")
            branches.append(f"if (clear_active) {state} <= 1'b0;")
        if preset:
            if not clear:
                lines.append(f"  wire preset_active = {verilog(preset, name)};")
            events.append("posedge preset_active")
            branches.append(f"if (preset_active) {state} <= 1'b1;")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches + [f"{state} <= {next_state};"]))
    lines += assigns
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write Verilog cell models from Liberty files.")
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    written = 0
    skipped = []
    with open(args.out, "w") as out:
        out.write("// Written by tests/scan/liberty_models.py from the kit's Liberty\n")
        for path in args.libraries:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as library:
                text = re.sub(r"/\*.*?\*/", "", library.read(), flags=re.S)
            text = text.replace("\\\n", " ")
            for match, body in groups(CELL, text):
                text_of_model = model(match.group(1), body)
                if text_of_model is None:
                    skipped.append(match.group(1))
                    continue
                out.write("\n" + text_of_model)
                written += 1
    print(f"{written} cell models written, {len(skipped)} without a plain function: "
          f"{' '.join(skipped)}")
    return 0 if written else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibertyError, OSError, KeyError) as error:
        print(f"cell models failed: {error}")
        sys.exit(1)
