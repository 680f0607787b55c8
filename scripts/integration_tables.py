#!/usr/bin/env python3
# ----------------------------------------------------------------------
# integration_tables.py  Integration-note tables from the final layouts
# ----------------------------------------------------------------------
"""Writes the pin, sensor, budget and IR tables of the integration notes."""

import argparse
import fnmatch
import os
import re
import sys
import textwrap
import tomllib

from check_layout import IR_SHARE_PARTITION, IR_SHARE_TOP, IR_TOTAL, PARTITIONS, TOP, InputError, read_drops

# ----------------------------------------------------------------------
# Interfaces of the top
# ----------------------------------------------------------------------
# A port takes the first group that names it exactly, else the first whose
# pattern matches. The edge is the requirements' (east halves from the
# Brent-VDE Interface), and a group with budgets gets rows in the budget
# table.
GROUPS = (
    ("descriptors", ("desc_*",), "west", True),
    ("L1 request", ("l1_req_*",), "west", True),
    ("L1 return", ("l1_rsp_*",), "west", True),
    ("output stream 0", ("out0_*",), "east north", True),
    ("output stream 1", ("out1_*",), "east south", True),
    ("AXI4-Lite", ("axi_*",), "south", True),
    ("divided clock phase", ("clk_axi_phase",), "south", True),
    ("clocks and resets", ("clk", "rst_n", "axi_rst_n"), "south", False),
    ("sensor reference", ("clk_ref", "ref_rst_n"), "south", False),
    ("scan and test", ("scan_*", "test_mode"), "south", True),
)
OTHERS = "others"
SUPPLIES = ("VDD", "VSS", "VDDA", "VSSA")
SENSOR_SUPPLIES = ("VDDA", "VSSA")
SENSOR_MASTER = "thermal_droop_sensor"

# Pins of one group further apart than this along the edge are listed as
# separate clusters (um).
CLUSTER_GAP = 5.0
# A cluster with more runs than this is shown by its first and last pin.
RUNS_SHOWN = 6
EDGE_TOLERANCE = 0.001

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

TABLES = ("pins", "sensor", "ports", "partitions", "ir")


def split_bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_of(name):
    for title, patterns, _, _ in GROUPS:
        if name in patterns:
            return title
    for title, patterns, _, _ in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return title
    return OTHERS


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}")


# ----------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------
def um(value):
    return f"{value:.3f}"


def ps(value):
    return f"{value:,.0f}" if abs(value - round(value)) < 1e-6 else f"{value:,.1f}"


def slack(value):
    return "none" if value is None else f"{value:+,.1f}"


def percent(value):
    return f"{value:.2f}%"


def literal(name):
    return f"``{name}``"


def join_words(items):
    items = list(items)
    if len(items) < 3:
        return " and ".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def bus_runs(names):
    """Names in order, with bits of one bus that follow each other as one run."""
    runs = []
    for name in names:
        bus, index = split_bus(name)
        last = runs[-1] if runs else None
        follows = last is not None and index is not None and last["index"] is not None and last["bus"] == bus
        step = index - last["index"] if follows else 0
        if follows and (step == last["step"] if last["count"] > 1 else abs(step) == 1):
            last["step"] = step
            last["index"] = index
            last["count"] += 1
        else:
            runs.append({"bus": bus, "first": index, "index": index, "step": 0, "count": 1, "name": name})
    return [run["name"] if run["count"] == 1 else f"{run['bus']}[{run['first']}:{run['index']}]"
            for run in runs]


def simple_table(columns, rows, spans=None):
    """A reStructuredText simple table. columns holds (title, wrap width or
    None) pairs, and a title may have two lines. spans holds (title, first,
    last) column groups for a spanned header row above the titles."""
    cells = []
    for row in rows:
        lines = []
        for (title, width), text in zip(columns, row):
            wrapped = textwrap.wrap(text, width, break_long_words=False, break_on_hyphens=False) if width else [text]
            lines.append(wrapped or [""])
        cells.append(lines)
    titles = [title.split("\n") for title, _ in columns]
    widths = []
    for number, title in enumerate(titles):
        longest = max(len(line) for line in title)
        for lines in cells:
            longest = max(longest, max(len(line) for line in lines[number]))
        widths.append(longest)
    if spans:
        for title, first, last in spans:
            room = sum(widths[first:last + 1]) + last - first
            if len(title) > room:
                widths[last] += len(title) - room

    def line(texts):
        return " ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip()

    border = " ".join("=" * width for width in widths)
    out = [border]
    if spans:
        starts = [sum(widths[:number]) + number for number in range(len(widths))]
        span_text = ""
        rule = ""
        for title, first, last in spans:
            end = starts[last] + widths[last]
            span_text = span_text.ljust(starts[first]) + title
            rule = rule.ljust(starts[first]) + "-" * (end - starts[first])
        out += [span_text.rstrip(), rule]
    depth = max(len(title) for title in titles)
    for number in range(depth):
        out.append(line([title[number] if number < len(title) else "" for title in titles]))
    out.append(border)
    for lines in cells:
        for number in range(max(len(column) for column in lines)):
            out.append(line([column[number] if number < len(column) else "" for column in lines]))
    out.append(border)
    return "\n".join(out)


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 78, break_on_hyphens=False)


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------
def read_rtl_ports(path):
    """Ports of the top module, bit by bit, with their directions."""
    text = read_text(path, "RTL")
    header = re.search(r"\bmodule\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise InputError(f"RTL {path}: no module header")
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             re.sub(r"//[^\n]*", "", header.group(1))):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{index}]"] = direction
    if not ports:
        raise InputError(f"RTL {path}: no ports in the module header")
    return ports


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                   r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path):
    """Die, block placements and pins of a DEF, read up to the end of its pins."""
    design = {"units": None, "die": None, "components": {}, "pins": {}, "path": path}
    section = None
    statement = ""
    seen_pins = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"DEF {path}: {error.strerror}")
    with handle:
        for text in handle:
            words = text.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    seen_pins = True
                    break
                section = None
                continue
            statement += text
            if not text.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                place = PLACE.search(statement)
                if match and match.group(2) == SENSOR_MASTER:
                    design["components"][match.group(1)] = {
                        "master": match.group(2),
                        "at": (int(place.group(1)), int(place.group(2))) if place else None,
                        "orient": place.group(3) if place else None}
            else:
                read_pin(statement, design)
            statement = ""
    if design["units"] is None or design["die"] is None:
        raise InputError(f"DEF {path}: no UNITS or DIEAREA before the pins")
    if not seen_pins:
        raise InputError(f"DEF {path}: no complete PINS section")
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    for pin in design["pins"].values():
        pin["shapes"] = [(layer, [value / scale for value in box]) for layer, box in pin["shapes"]]
    return design


def read_pin(statement, design):
    match = re.match(r"\s*-\s+(\S+)\s+\+\s*NET\s+\S+", statement)
    if not match:
        raise InputError(f"DEF {design['path']}: unread pin statement: {statement.strip()[:80]}")
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    shapes = []
    placed = True
    for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
        place = PLACE.search(port)
        if not place:
            placed = False
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for shape in SHAPE.finditer(port):
            corners = [transform(int(shape.group(2)), int(shape.group(3)), orient),
                       transform(int(shape.group(4)), int(shape.group(5)), orient)]
            shapes.append((shape.group(1), [x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                            x + max(c[0] for c in corners), y + max(c[1] for c in corners)]))
    design["pins"][match.group(1)] = {
        "direction": direction.group(1).lower() if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
        "placed": placed and bool(shapes)}


def read_lef_macro(path, name):
    """Size and pins of one LEF macro, pins in file order."""
    text = read_text(path, "LEF")
    macro = re.search(rf"^\s*MACRO\s+{re.escape(name)}\b(.*?)^\s*END\s+{re.escape(name)}\b", text, re.S | re.M)
    if not macro:
        raise InputError(f"LEF {path}: no macro {name}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        raise InputError(f"LEF {path}: macro {name} has no SIZE")
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        layer = re.search(r"\bLAYER\s+(\S+)\s*;", pin.group(2))
        rect = re.search(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if not (direction and layer and rect):
            raise InputError(f"LEF {path}: pin {pin.group(1)} of {name} lacks a direction, layer or rectangle")
        pins.append({"name": pin.group(1), "direction": direction.group(1).lower(),
                     "use": use.group(1).lower() if use else "signal", "layer": layer.group(1),
                     "box": [float(value) for value in rect.groups()]})
    if not pins:
        raise InputError(f"LEF {path}: macro {name} has no pins")
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")


def read_config(path):
    """Port budgets and clock periods of a sign-off configuration and its includes."""
    config = read_toml(path)
    includes = config.get("include", [])
    files = [includes] if isinstance(includes, str) else list(includes)
    entries = []
    clocks = []
    budget_files = []
    for source in files + [path]:
        data = config if source == path else read_toml(source)
        entries += data.get("timing", {}).get("port", [])
        clocks += data.get("timing", {}).get("clock", [])
        if data.get("timing", {}).get("port"):
            budget_files.append(source)
    periods = {}
    for clock in clocks:
        if clock.get("name") == "clk":
            for mode in clock.get("modes", []):
                periods[mode] = 1000 * clock["period_ns"]
    missing = [mode for mode in MODES if mode not in periods]
    if missing:
        raise InputError(f"{path}: no clk period for {', '.join(missing)}")
    return {"path": path, "files": budget_files, "ports": entries, "periods": periods}


def budget(config, name, direction, mode):
    """External delay of one port in ps, from the first entry that gives it."""
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in config["ports"]:
        if mode in entry.get("modes", []) and key in entry and fnmatch.fnmatchcase(name, entry["name"]):
            return 1000 * entry[key][1]
    return None


def read_slack(path):
    """Worst slack at each port and partition bus from one budget-slack session."""
    text = read_text(path, "budget-slack report")
    lines = text.splitlines()
    title = re.fullmatch(r"Budget slack, mode (\w+), corner (\w+)", lines[0].strip()) if lines else None
    if not title:
        raise InputError(f"budget-slack report {path} has no title line")
    session = {"path": path, "mode": title.group(1), "corner": title.group(2), "copies": {},
               "ports": {}, "boundary": [], "netlist": None}
    body = False
    ended = False

    def figure(word, number):
        try:
            return float(word)
        except ValueError:
            raise InputError(f"budget-slack report {path}, line {number}: {word} is no slack")

    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not body:
            if len(words) == 3 and words[0] == words[1] == TOP:
                session["netlist"] = words[2]
            if line.startswith("Slack in ps"):
                body = True
            continue
        if not words:
            continue
        if ended:
            raise InputError(f"budget-slack report {path}, line {number}: text after the end line")
        if words[0] == "copy" and len(words) == 3:
            session["copies"][words[1]] = words[2]
        elif words[0] == "port" and len(words) in (5, 7) and words[1] in ("setup", "hold"):
            value = None if words[4] == "none" else figure(words[4], number)
            if value is None and len(words) != 5:
                raise InputError(f"budget-slack report {path}, line {number}: unread line: {line}")
            session["ports"][(words[1], words[3])] = value
        elif words[0] == "boundary" and len(words) == 10 and words[1] in ("setup", "hold"):
            session["boundary"].append({"check": words[1], "instance": words[2], "bus": words[3],
                                        "direction": words[4], "from": words[5], "to": words[6],
                                        "slack": figure(words[7], number), "start": words[8], "end": words[9]})
        elif line.strip() == f"END budget slack {session['mode']} {session['corner']}":
            ended = True
        else:
            raise InputError(f"budget-slack report {path}, line {number}: unread line: {line}")
    if not ended:
        raise InputError(f"budget-slack report {path} has no end line, so its session did not finish")
    return session


# ----------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------
def pin_edges(box, die):
    edges = []
    if box[0] <= die[0] + EDGE_TOLERANCE:
        edges.append("west")
    if box[2] >= die[2] - EDGE_TOLERANCE:
        edges.append("east")
    if box[1] <= die[1] + EDGE_TOLERANCE:
        edges.append("south")
    if box[3] >= die[3] - EDGE_TOLERANCE:
        edges.append("north")
    return edges


def place_pins(design, ports, misses):
    """Edge, position along it and layer of every signal pin, by group."""
    die = design["die"]
    pins = design["pins"]
    for name in SUPPLIES:
        if name not in pins:
            misses.append(f"pins: supply pin {name} is missing")
    for name, direction in ports.items():
        if name not in pins:
            misses.append(f"pins: port {name} is missing")
        elif pins[name]["direction"] != direction:
            misses.append(f"pins: {name} is an {pins[name]['direction']} pin, the RTL declares an {direction}")
    groups = {}
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        if name not in ports:
            misses.append(f"pins: {name} is not a port of the RTL")
            continue
        if not pin["placed"]:
            misses.append(f"pins: {name} is not placed")
            continue
        box = [min(shape[1][0] for shape in pin["shapes"]), min(shape[1][1] for shape in pin["shapes"]),
               max(shape[1][2] for shape in pin["shapes"]), max(shape[1][3] for shape in pin["shapes"])]
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        edges = pin_edges(box, die)
        if not edges:
            misses.append(f"pins: {name} at ({um(center[0])}, {um(center[1])}) lies on no die edge")
            continue
        edge = edges[0]
        if len(edges) > 1:
            distance = {"west": center[0] - die[0], "east": die[2] - center[0],
                        "south": center[1] - die[1], "north": die[3] - center[1]}
            edge = min(edges, key=distance.get)
        position = center[1] if edge in ("west", "east") else center[0]
        groups.setdefault(group_of(name), []).append({
            "name": name, "edge": edge, "position": position, "center": center,
            "layers": sorted({shape[0] for shape in pin["shapes"]})})

    mid_height = (die[1] + die[3]) / 2
    for title, _, rule, _ in GROUPS:
        if rule is None:
            continue
        edge, _, half = rule.partition(" ")
        for pin in groups.get(title, []):
            where = f"{pin['name']} at ({um(pin['center'][0])}, {um(pin['center'][1])})"
            if pin["edge"] != edge:
                misses.append(f"pins: {where} is on the {pin['edge']} edge, the requirements place "
                              f"{title} on the {edge} edge")
            elif half == "north" and pin["center"][1] < mid_height:
                misses.append(f"pins: {where} is in the south half of the east edge, the interface places "
                              f"{title} in the north half")
            elif half == "south" and pin["center"][1] >= mid_height:
                misses.append(f"pins: {where} is in the north half of the east edge, the interface places "
                              f"{title} in the south half")
    return groups


def clusters(pins):
    ordered = sorted(pins, key=lambda pin: pin["position"])
    parts = [[ordered[0]]]
    for pin in ordered[1:]:
        if pin["position"] - parts[-1][-1]["position"] > CLUSTER_GAP:
            parts.append([])
        parts[-1].append(pin)
    return parts


def cluster_order(part):
    runs = bus_runs(pin["name"] for pin in part)
    if len(runs) <= RUNS_SHOWN:
        return ", ".join(runs)
    return f"{len(part)} pins mixed, {part[0]['name']} first and {part[-1]['name']} last"


def pin_table(design, ports, def_path, rtl_path, misses):
    groups = place_pins(design, ports, misses)
    die = design["die"]
    mid_height = (die[1] + die[3]) / 2
    rows = []
    titles = [group[0] for group in GROUPS] + [OTHERS]
    for title in titles:
        pins = groups.get(title)
        if not pins:
            continue
        edges = sorted({pin["edge"] for pin in pins})
        edge = ", ".join(edges)
        if edges == ["east"]:
            halves = {"north" if pin["center"][1] >= mid_height else "south" for pin in pins}
            if len(halves) == 1:
                edge += f" ({halves.pop()} half)"
        layers = ", ".join(sorted({layer for pin in pins for layer in pin["layers"]}))
        parts = clusters(pins) if len(edges) == 1 else [sorted(pins, key=lambda pin: (pin["edge"], pin["position"]))]
        if len(parts) == 1:
            order = cluster_order(parts[0])
        else:
            order = "; ".join(f"{um(part[0]['position'])}: {cluster_order(part)}"
                              if len(part) == 1 else
                              f"{um(part[0]['position'])} to {um(part[-1]['position'])}: {cluster_order(part)}"
                              for part in parts)
        positions = [pin["position"] for pin in pins]
        rows.append([title, f"{len(pins):,}", edge, layers, um(min(positions)), um(max(positions)), order])

    supply_shapes = {name: design["pins"][name]["shapes"] for name in SUPPLIES if name in design["pins"]}
    core = [name for name in ("VDD", "VSS") if name in supply_shapes]
    core_layers = sorted({shape[0] for name in core for shape in supply_shapes[name]})
    core_edges = sorted({edge for name in core for shape in supply_shapes[name] for edge in pin_edges(shape[1], die)})
    sensor_layers = sorted({shape[0] for name in SENSOR_SUPPLIES if name in supply_shapes
                            for shape in supply_shapes[name]})

    counts = sorted({len(supply_shapes[name]) for name in core})
    shape_counts = (f"{counts[0]:,} shapes each" if len(counts) == 1 else
                    f"{join_words(f'{len(supply_shapes[name]):,}' for name in core)} shapes")

    intro = paragraph(
        f"The top's ports are placed as below, as read from ``{def_path}`` and checked against the "
        f"port list of ``{rtl_path}``. Positions are pin centres in um from the die's lower-left "
        f"corner, counted from south to north on the west and east edges and from west to east on "
        f"the south and north edges, and the order of the pins runs the same way. A run of bits is written "
        f"[first:last], and pins of one interface more than {CLUSTER_GAP:.0f} um apart are given "
        f"as separate groups.")
    table = simple_table(
        [("Interface", None), ("Pins", None), ("Edge", None), ("Layer", None), ("From (um)", None),
         ("To (um)", None), ("Order along the edge", 44)], rows)
    supplies = paragraph(
        f"The supply pins are not listed. {join_words(literal(name) for name in core)} have "
        f"{shape_counts} on "
        f"{join_words(core_layers)} at the {join_words(core_edges)} edges, and "
        f"{join_words(literal(name) for name in SENSOR_SUPPLIES)} are {join_words(sensor_layers)} pins "
        f"inside the die at the sensor's bump pair.")
    return "\n\n".join([intro, table, supplies])


# ----------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------
def sensor_edge(box, size):
    width, height = size
    if box[3] >= height - EDGE_TOLERANCE:
        return "north"
    if box[1] <= EDGE_TOLERANCE:
        return "south"
    if box[0] <= EDGE_TOLERANCE:
        return "west"
    if box[2] >= width - EDGE_TOLERANCE:
        return "east"
    return "inside"


def sensor_rows(macro):
    """Pins in LEF order, with evenly spaced bits of one bus as one row."""
    entries = []
    for pin in macro["pins"]:
        box = pin["box"]
        edge = sensor_edge(box, macro["size"])
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        offset = center[1] if edge in ("west", "east") else center[0]
        bus, index = split_bus(pin["name"])
        entries.append({"name": pin["name"], "bus": bus, "index": index, "direction": pin["direction"],
                        "use": pin["use"], "layer": pin["layer"], "edge": edge, "offset": offset,
                        "center": center})
    runs = []
    for entry in entries:
        last = runs[-1][-1] if runs else None
        same = (last and entry["index"] is not None and last["index"] is not None
                and (entry["bus"], entry["direction"], entry["layer"], entry["edge"])
                == (last["bus"], last["direction"], last["layer"], last["edge"])
                and entry["index"] == last["index"] + 1)
        if same and len(runs[-1]) > 1:
            pitch = runs[-1][1]["offset"] - runs[-1][0]["offset"]
            same = abs(entry["offset"] - last["offset"] - pitch) < EDGE_TOLERANCE
        if same:
            runs[-1].append(entry)
        else:
            runs.append([entry])

    rows = []
    for run in runs:
        first, last = run[0], run[-1]
        direction = first["use"] if first["use"] in ("power", "ground") else first["direction"]
        if first["edge"] == "inside":
            offset = f"centre {um(first['center'][0])}, {um(first['center'][1])}"
        elif len(run) == 1:
            offset = um(first["offset"])
        else:
            offset = (f"{um(first['offset'])} to {um(last['offset'])}, "
                      f"pitch {um(run[1]['offset'] - first['offset'])}")
        name = first["name"] if len(run) == 1 else f"{first['bus']}[{first['index']}:{last['index']}]"
        rows.append([name, direction, first["layer"], first["edge"], offset])
    return rows


def sensor_tables(design, lef_path, built_path, committed_path, misses):
    macro = read_lef_macro(lef_path, SENSOR_MASTER)
    lef_pins = {pin["name"]: pin for pin in macro["pins"]}
    for name in SENSOR_SUPPLIES:
        if name not in lef_pins:
            misses.append(f"sensor: the LEF has no {name} pin")
    instances = design["components"]
    if len(instances) != 1:
        raise InputError(f"DEF {design['path']}: {len(instances)} instances of {SENSOR_MASTER}, not one")
    instance, place = next(iter(instances.items()))
    if place["at"] is None:
        raise InputError(f"DEF {design['path']}: {instance} is not placed")
    origin = [value / design["units"] for value in place["at"]]

    built = read_toml(built_path).get("power", {}).get("sources", {})
    committed = read_toml(committed_path).get("power", {}).get("sources", {})
    if built != committed:
        misses.append(f"sensor: the power sources of {built_path} and {committed_path} differ")

    pins_intro = paragraph(
        f"The sensor's pins are listed below from ``{lef_path}``. Offsets are pin centres in um "
        f"along the edge from the macro's lower-left corner, and bits of one bus that are evenly "
        f"spaced are given as one row, written [first:last].")
    pins = simple_table([("Pin", None), ("Direction", None), ("Layer", None), ("Edge", None),
                         ("Offset (um)", None)], sensor_rows(macro))

    width, height = macro["size"]
    rows = []
    for name in SENSOR_SUPPLIES:
        pin = design["pins"].get(name)
        points = built.get(name)
        if not pin or not pin["shapes"]:
            misses.append(f"sensor: the top has no {name} pin shape")
            continue
        if not points:
            misses.append(f"sensor: {built_path} has no feed points for {name}")
            continue
        if len(pin["shapes"]) != 1:
            misses.append(f"sensor: {name} has {len(pin['shapes'])} pin shapes in the top, not one")
            continue
        layer, box = pin["shapes"][0]
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        layers = sorted({point[0] for point in points})
        if len(xs) == 1:
            feed = f"{join_words(layers)} at x {um(xs[0])}, y {', '.join(um(y) for y in ys)}"
        else:
            feed = ", ".join(f"({um(point[1])}, {um(point[2])})" for point in points)
        sensor_pin = lef_pins.get(name)
        if sensor_pin:
            corners = [transform(sensor_pin["box"][0], sensor_pin["box"][1], place["orient"]),
                       transform(sensor_pin["box"][2], sensor_pin["box"][3], place["orient"])]
            # The instance's location is the lower-left corner of its placed outline.
            outline = [transform(0, 0, place["orient"]), transform(width, height, place["orient"])]
            shift = (min(c[0] for c in outline), min(c[1] for c in outline))
            x = origin[0] + sum(c[0] for c in corners) / 2 - shift[0]
            y = origin[1] + sum(c[1] for c in corners) / 2 - shift[1]
            reach = f"{sensor_pin['layer']} at {um(x)}, {um(y)}"
        else:
            reach = "none"
        rows.append([name, layer, f"{um((box[0] + box[2]) / 2)}, {um((box[1] + box[3]) / 2)}",
                     f"{um(box[2] - box[0])} x {um(box[3] - box[1])}", feed, reach])

    bumps_intro = paragraph(
        f"The sensor ({literal(instance)}) is placed in orientation {place['orient']} with its origin at "
        f"({um(origin[0])}, {um(origin[1])}) um in ``{design['path']}``. Its supplies come from the "
        f"bump pair below, with the top's pin of each net from the same DEF, and the points at "
        f"which IR analysis feeds each net from ``{built_path}``, which equals ``{committed_path}``. "
        f"Positions are in um from the die's lower-left corner.")
    bumps = simple_table([("Net", None), ("Pin layer", None), ("Centre (um)", None), ("Size (um)", None),
                          ("Feed points (um)", 30), ("Sensor pin (um)", None)], rows)
    return "\n\n".join([pins_intro, pins]), "\n\n".join([bumps_intro, bumps])


# ----------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------
def load_sessions(paths, def_path, misses):
    sessions = {}
    for path in paths:
        session = read_slack(path)
        key = (session["mode"], session["corner"])
        if key in sessions:
            raise InputError(f"two budget-slack reports for {key[0]} {key[1]}")
        final = os.path.dirname(os.path.normpath(def_path))
        if session["netlist"] is None or os.path.dirname(os.path.normpath(session["netlist"])) != final:
            misses.append(f"slack: {path} was made from {session['netlist']}, not from the layout in {final}")
        if os.path.getmtime(path) < os.path.getmtime(def_path):
            misses.append(f"slack: {path} is older than {def_path}")
        sessions[key] = session
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in sessions]
    if missing:
        raise InputError(f"no budget-slack report for {', '.join(missing)}")
    return sessions


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def port_budget_table(ports, config, sessions, misses):
    rows = []
    untimed = []
    for title, _, _, budgeted in GROUPS:
        if not budgeted:
            continue
        for direction in ("input", "output"):
            names = [name for name, way in ports.items() if way == direction and group_of(name) == title]
            names = [name for name in names if any(budget(config, name, direction, mode) is not None
                                                   for mode in MODES)]
            if not names:
                continue
            row = [title, "in" if direction == "input" else "out"]
            fields = []
            for name in names:
                bus, _ = split_bus(name)
                if bus not in fields:
                    fields.append(bus)
            row.append(", ".join(fields))
            for mode in MODES:
                budgets = {budget(config, name, direction, mode) for name in names}
                if len(budgets) != 1 or None in budgets:
                    misses.append(f"budgets: {title} {direction}s have the {mode} budgets "
                                  f"{sorted(str(value) for value in budgets)}, not one")
                    row += ["?", "", ""]
                    continue
                timed = [name for name in names
                         if sessions[(mode, "SS")]["ports"].get(("setup", name)) is not None]
                for name in names:
                    if name not in timed and name not in untimed:
                        untimed.append(name)
                setup = worst(sessions[(mode, "SS")]["ports"].get(("setup", name)) for name in names)
                hold = worst(sessions[(mode, corner)]["ports"].get(("hold", name))
                             for corner in CORNERS for name in names)
                for check, value in (("setup", setup), ("hold", hold)):
                    if value is None:
                        misses.append(f"budgets: no timed {check} path at the {title} {direction}s in {mode}")
                row += [ps(budgets.pop()), slack(setup), slack(hold)]
            rows.append(row)

    columns = [("Interface", None), ("Dir", None), ("Ports", 26)]
    for mode in MODES:
        columns += [("Budget", None), ("Setup SS", None), ("Hold", None)]
    spans = [(f"``{mode}`` (ps)", 3 + 3 * number, 5 + 3 * number) for number, mode in enumerate(MODES)]
    files = join_words(f"``{path}``" for path in config["files"])
    reports = join_words(f"``{os.path.basename(sessions[key]['path'])}``" for key in sorted(sessions))
    folder = os.path.dirname(sessions[("func", "SS")]["path"])
    intro = paragraph(
        f"The top's port budgets below are the external delays of its sign-off configuration "
        f"({files}), counted from the mean clock arrival at the registers. Each is given beside the "
        f"worst flat slack of the paths through its ports, timed on the final netlists and "
        f"parasitics of all levels in one session per mode and corner ({reports} in ``{folder}``). "
        f"Setup is timed at SS, and hold is the worse of SS and FF.")
    text = [intro, simple_table(columns, rows, spans)]
    if untimed:
        text.append(paragraph(
            f"No path is timed from {join_words(literal(run) for run in bus_runs(untimed))}, so these "
            f"ports are not counted."))
    return "\n\n".join(text)


def normal_bus(bus):
    return re.sub(r"(?<=[a-z])\d+(?=_)", "K", bus)


def partition_budget_table(top_config, partition_configs, sessions, misses):
    modules = {}
    for session in sessions.values():
        modules.update(session["copies"])
    for module in set(modules.values()):
        if module not in partition_configs:
            raise InputError(f"no sign-off configuration given for the partition {module}")

    def level(instance):
        return "top" if instance == TOP else modules.get(instance, instance)

    def share(module, bus, direction, mode):
        config = partition_configs[module]
        external = budget(config, bus, direction, mode)
        if external is None:
            misses.append(f"budgets: {module} has no {mode} budget for {bus}")
            return None
        return config["periods"][mode] - external

    rows = {}
    for (mode, corner), session in sessions.items():
        for entry in session["boundary"]:
            key = (level(entry["from"]), level(entry["to"]))
            row = rows.setdefault(key, {"buses": {}, "setup": {}, "hold": {}})
            module = level(entry["instance"])
            row["buses"].setdefault((module, normal_bus(entry["bus"]), entry["direction"]), entry["bus"])
            if entry["check"] == "setup" and corner == "SS":
                row["setup"][mode] = worst([row["setup"].get(mode), entry["slack"]])
            elif entry["check"] == "hold":
                row["hold"][mode] = worst([row["hold"].get(mode), entry["slack"]])
    if not rows:
        misses.append("budgets: no path crosses a partition boundary in the budget-slack reports")

    # Partitions in the order of the data flow, each with its outputs first
    def order(key):
        names = sorted(set(modules.values()), reverse=True)
        partition = key[1] if key[0] == "top" else key[0]
        return (names.index(partition) if partition in names else len(names), key[0] == "top", key)

    table = []
    for key in sorted(rows, key=order):
        launch, capture = key
        row = rows[key]
        ports = set()
        shares = {mode: {"launch": set(), "capture": set()} for mode in MODES}
        for (module, name, direction), bus in sorted(row["buses"].items()):
            side = "launch" if direction == "output" and module == launch else \
                   "capture" if direction == "input" and module == capture else None
            if side is None:
                continue
            ports.add(name)
            for mode in MODES:
                shares[mode][side].add(share(module, bus, direction, mode))

        for mode in MODES:
            for check in ("setup", "hold"):
                if row[check].get(mode) is None:
                    misses.append(f"budgets: no {check} figure for {launch} to {capture} in {mode}")
            for side, values in shares[mode].items():
                if len(values) > 1 or None in values:
                    misses.append(f"budgets: {launch} to {capture} has the {side} shares "
                                  f"{sorted(map(str, values))} in {mode}")
            first = next(iter(shares[mode]["launch"]), None) or 0.0
            last = next(iter(shares[mode]["capture"]), None) or 0.0
            table.append([f"{launch} to {capture}", f"``{mode}``",
                          ", ".join(sorted(ports)) if mode == MODES[0] else "",
                          ps(first) if launch != "top" else "none",
                          ps(top_config["periods"][mode] - first - last),
                          ps(last) if capture != "top" else "none",
                          slack(row["setup"].get(mode)), slack(row["hold"].get(mode))])

    columns = [("Path", None), ("Mode", None), ("Ports", 30), ("Launching\npartition", None), ("Top", None),
               ("Capturing\npartition", None), ("Setup SS", None), ("Hold", None)]
    spans = [("Budget (ps)", 3, 5), ("Slack (ps)", 6, 7)]
    files = join_words(f"``{config['path']}``" for config in partition_configs.values())
    intro = paragraph(
        f"A path between levels is shared between the launching partition, the top and the capturing "
        f"partition. A partition's share is the period less the external delay of its port in its "
        f"sign-off configuration ({files}), and the top takes the rest. The budgets are listed below "
        f"by the levels at the two ends of each path, with the ports it crosses (``K`` is the lane "
        f"number), and beside them the worst flat slack over all copies of the partition, from the "
        f"same sessions as the port budgets.")
    text = [intro, simple_table(columns, table, spans)]
    return "\n\n".join(text)


# ----------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------
def ir_table(reports, def_files):
    drops = {level: read_drops(level, reports[level], def_files[level]) for level in (TOP,) + PARTITIONS}
    misses = []
    rows = []
    for net, limit in IR_TOTAL.items():
        top = drops[TOP].get(net)
        if top is None:
            misses.append(f"ir: no drop figure for {net} at {TOP}")
            continue
        row = [net, percent(top[0])]
        if net in SENSOR_SUPPLIES:
            row += ["none"] * len(PARTITIONS) + [percent(top[0])]
        else:
            missing = [level for level in PARTITIONS if net not in drops[level]]
            if missing:
                misses.append(f"ir: no drop figure for {net} at {', '.join(missing)}")
                continue
            row += [percent(drops[level][net][0]) for level in PARTITIONS]
            row.append(percent(top[0] + max(drops[level][net][0] for level in PARTITIONS)))
        row.append(f"{limit:.0f}%")
        rows.append(row)
    columns = [("Supply", None), (f"``{TOP}``\nshare {IR_SHARE_TOP:.0f}%", None)]
    columns += [(f"``{level}``\nshare {IR_SHARE_PARTITION:.0f}%", None) for level in PARTITIONS]
    columns += [("Sum", None), ("Limit", None)]
    intro = paragraph(
        f"The static IR drop of each level is listed below beside its share of the limit, from the "
        f"sign-off reports {join_words(f'``{reports[level]}``' for level in (TOP,) + PARTITIONS)}. "
        f"Each report was checked to be made on the final DEF of its level. A partition's drop "
        f"applies to every copy, so the sum adds the top's drop and the larger partition's on each "
        f"net, as the design's layout check does. The sensor's supplies are in the top alone.")
    return "\n\n".join([intro, simple_table(columns, rows)]), misses


# ----------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------
BEGIN = ".. integration-table: {}"
END = ".. end of integration-table"


def blocks_of(text):
    found = {}
    for match in re.finditer(r"^\.\. integration-table: (\S+)\n(.*?)^\.\. end of integration-table$",
                             text, re.S | re.M):
        found[match.group(1)] = (match.start(), match.end(), match.group(2).strip("\n"))
    return found


def compare_document(path, blocks, update):
    text = read_text(path, "document")
    found = blocks_of(text)
    stale = []
    for name, body in blocks.items():
        if name not in found:
            raise InputError(f"{path} has no block {BEGIN.format(name)}")
        if found[name][2].strip() != body.strip():
            stale.append(name)
    if update and stale:
        for name in sorted(stale, key=lambda item: found[item][0], reverse=True):
            start, end, _ = found[name]
            text = text[:start] + f"{BEGIN.format(name)}\n\n{blocks[name]}\n\n{END}" + text[end:]
        with open(path, "w") as handle:
            handle.write(text)
        print(f"integration tables: {', '.join(stale)} written into {path}")
        return []
    return stale


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", default=",".join(TABLES), help=f"any of {', '.join(TABLES)}")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--rtl", help="the top's RTL, for its port list")
    parser.add_argument("--sensor-lef")
    parser.add_argument("--power-sources", help="the bump feed points that the layout was built with")
    parser.add_argument("--committed-power", help="the committed copy of the feed points")
    parser.add_argument("--config", help="the top's sign-off configuration")
    parser.add_argument("--partition-config", action="append", default=[], metavar="LEVEL=TOML")
    parser.add_argument("--slack", action="append", default=[], help="a budget-slack report")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT_JSON")
    parser.add_argument("--partition-def", action="append", default=[], metavar="LEVEL=DEF")
    parser.add_argument("--out", required=True, help="file for the tables")
    parser.add_argument("--document", help="integration notes whose copies of the tables are compared")
    parser.add_argument("--update", action="store_true", help="write changed tables into the document")
    options = parser.parse_args()

    wanted = [name for name in options.tables.split(",") if name]
    unknown = [name for name in wanted if name not in TABLES]
    if unknown:
        parser.error(f"unknown tables {', '.join(unknown)}")

    def need(*names):
        missing = [name for name in names if not getattr(options, name.replace("-", "_"))]
        if missing:
            raise InputError(f"tables {', '.join(wanted)} need --{', --'.join(missing)}")

    def pairs(entries, what):
        result = {}
        for entry in entries:
            level, _, path = entry.partition("=")
            if not path:
                raise InputError(f"{what} {entry} is not LEVEL=PATH")
            result[level] = path
        return result

    misses = []
    blocks = {}
    try:
        design = read_def(options.def_file)
        if "pins" in wanted or "ports" in wanted:
            need("rtl")
            ports = read_rtl_ports(options.rtl)
        if "pins" in wanted:
            blocks["pins"] = pin_table(design, ports, options.def_file, options.rtl, misses)
        if "sensor" in wanted:
            need("sensor-lef", "power-sources", "committed-power")
            blocks["sensor-pins"], blocks["sensor-bumps"] = sensor_tables(
                design, options.sensor_lef, options.power_sources, options.committed_power, misses)
        if "ports" in wanted or "partitions" in wanted:
            need("config", "slack")
            config = read_config(options.config)
            sessions = load_sessions(options.slack, options.def_file, misses)
        if "ports" in wanted:
            blocks["port-budgets"] = port_budget_table(ports, config, sessions, misses)
        if "partitions" in wanted:
            partition_configs = {level: read_config(path)
                                 for level, path in pairs(options.partition_config, "--partition-config").items()}
            blocks["partition-budgets"] = partition_budget_table(config, partition_configs, sessions, misses)
        if "ir" in wanted:
            reports = pairs(options.report, "--report")
            def_files = {TOP: options.def_file, **pairs(options.partition_def, "--partition-def")}
            missing = [level for level in (TOP,) + PARTITIONS if level not in reports or level not in def_files]
            if missing:
                raise InputError(f"the IR table needs --report and --partition-def of {', '.join(missing)}")
            blocks["ir-budget"], ir_misses = ir_table(reports, def_files)
            misses += ir_misses
    except InputError as error:
        print(f"integration tables: cannot write: {error}")
        print("integration tables: FAIL (could not run)")
        return 2

    for miss in misses:
        print(f"integration tables: {miss}")
    if misses:
        print(f"integration tables: FAIL ({len(misses)} misses), nothing written")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n\n".join(f"{BEGIN.format(name)}\n\n{body}\n\n{END}" for name, body in blocks.items()))
        handle.write("\n")
    print(f"integration tables: {', '.join(blocks)} written to {options.out}")

    if options.document:
        try:
            stale = compare_document(options.document, blocks, options.update)
        except InputError as error:
            print(f"integration tables: cannot compare: {error}")
            return 2
        if stale:
            print(f"integration tables: {options.document} differs in {', '.join(stale)}; "
                  f"copy them from {options.out} or rerun with INTEGRATION_UPDATE=yes")
            print("integration tables: FAIL (document out of date)")
            return 1
        print(f"integration tables: {options.document} carries the same tables")
    print("integration tables: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
