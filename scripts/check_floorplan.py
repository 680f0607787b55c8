#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py  Placed layout held to floorplan and scan targets
# ----------------------------------------------------------------------
"""Checks one level's placed DEF and flow settings against the plan."""

import argparse
import fnmatch
import os
import re
import sys

# ----------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------
SENSOR_KEEPOUT = 4.0
CORNER_BLOCKAGE = (5.4, 4.32)
SRAM_CHANNEL = 8.0
SRAM_MASTERS = ("fakeram7_64x256", "fakeram_256x64")
SPARE_PREFIX = "spare_"
SPARE_CLOCKS = ("clk", "clk_axi", "clk_ref")
REGISTER_MASTER = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")

TARGETS = {
    "brent_vde": {
        "max_layer": 7,
        "utilization": (0.0, 0.50),
        "pins": [
            ("desc_*", "west"),
            ("l1_*", "west"),
            ("out0_*", "east_north"),
            ("out1_*", "east_south"),
            ("*", "south"),
        ],
        "orientations": {
            "u_setup": "N",
            "u_lane0": "FN",
            "u_lane1": "N",
            "u_lane2": "S",
            "u_lane3": "FS",
            "u_sensor": "N",
        },
        "sensor": "thermal_droop_sensor",
        "chains": {"scan_in[0]": "clk", "scan_in[1]": "clk_axi", "scan_in[2]": "clk_ref"},
        "chain_outputs": {"scan_in[0]": "scan_out[0]", "scan_in[1]": "scan_out[1]",
                          "scan_in[2]": "scan_out[2]"},
        "passed_chains": {
            "scan_in[3]": ("u_setup", "scan_out[3]"),
            "scan_in[4]": ("u_lane0", "scan_out[4]"),
            "scan_in[5]": ("u_lane1", "scan_out[5]"),
            "scan_in[6]": ("u_lane2", "scan_out[6]"),
            "scan_in[7]": ("u_lane3", "scan_out[7]"),
        },
        "unscanned": ["u_clock_divider.*", "*_sync.stage1_q*", "*reset_sync.*", "*catch_q*"],
        "spares": True,
    },
    "vde_lane": {
        "max_layer": 6,
        "utilization": (0.58, 0.76),
        "pins": [
            ("feed_*", "south_corner"),
            ("credit_valid", "south_corner"),
            ("record_done", "south_corner"),
            ("rst_n", "south_corner"),
            ("scan_*", "south_corner"),
            ("hold", "west_corner"),
            ("clk", "west_corner"),
            ("vtx_*", "north"),
        ],
        "orientations": {},
        "corner_blockage": True,
        "chains": {"scan_in": "clk"},
        "chain_outputs": {"scan_in": "scan_out"},
        "unscanned": [],
    },
    "vde_setup": {
        "max_layer": 6,
        "utilization": (0.56, 0.74),
        "pins": [
            ("desc_*", "west"),
            ("l1_*", "west"),
            ("*", "east_channel"),
        ],
        "orientations": {},
        "chains": {"scan_in": "clk"},
        "chain_outputs": {"scan_in": "scan_out"},
        "unscanned": [],
    },
}

# Pins next to a lane's inner corner lie within these distances of it (um).
CORNER_REACH_BOTTOM = 40.0
CORNER_REACH_LEFT = 20.0
# vde_setup's east pins lie within this distance of channel C (um).
CHANNEL_REACH = 40.0


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------
def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}")


def read_lefs(paths):
    """Sizes, classes and pin directions of every LEF macro."""
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            pins = {}
            for pin in re.finditer(r"\bPIN\s+(\S+)\s(.*?)\bEND\s+\1\b", body, re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": (kind.group(1), kind.group(2) or "") if kind else ("", ""),
                "pins": pins,
            }
    return macros


def read_config(path):
    """Variables of a flow config.mk (export NAME = VALUE)."""
    settings = {}
    for line in read_text(path, "flow settings").splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF {path}: no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError(f"DEF {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [], "components": {},
              "pins": {}, "blockages": [], "nets": {}, "wires": []}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        layout["rows"].append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale,
                               (y + count_y * max(step_y, 1)) / scale))

    for entry in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        layout["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    for entry in section(text, "PINS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", match.group(2)):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match.group(2))
        layout["pins"][unescape(match.group(1))] = {
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "layer": layer.group(1) if layer else None,
        }

    blockages = re.search(r"^BLOCKAGES\b.*?;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" not in entry or "SOFT" in entry or "PARTIAL" in entry:
                continue
            numbers = [int(v) / scale for v in re.findall(r"-?\d+", entry.split("RECT", 1)[-1])]
            if len(numbers) >= 4:
                layout["blockages"].append(tuple(numbers[:4]))

    for entry in section(text, "NETS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        head, _, routing = body.partition("+ ROUTED")
        connections = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layout["nets"][unescape(match.group(1))] = connections
        if routing:
            for piece in re.split(r"\bNEW\b", routing):
                read_wire(piece, scale, layout["wires"])
    return layout


def read_wire(piece, scale, wires):
    layer = re.match(r"\s*(\w+)", piece)
    if not layer:
        return
    name = layer.group(1)
    points = []
    last = None
    for token in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|\b(VIA\w*|via\w*)\b", piece):
        if token.group(3):
            if last is not None:
                wires.append((token.group(3), last, last))
            continue
        x = last[0] if token.group(1) == "*" else int(token.group(1)) / scale
        y = last[1] if token.group(2) == "*" else int(token.group(2)) / scale
        last = (x, y)
        points.append(last)
    for start, end in zip(points, points[1:]):
        wires.append((name, start, end))


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------
def layer_number(name):
    match = re.match(r"[Mm](\d+)$", name or "")
    return int(match.group(1)) if match else None


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def gap(box_a, box_b):
    dx = max(0.0, box_a[0] - box_b[2], box_b[0] - box_a[2])
    dy = max(0.0, box_a[1] - box_b[3], box_b[1] - box_a[3])
    return dx, dy


def overlap(box_a, box_b):
    return box_a[0] < box_b[2] and box_b[0] < box_a[2] and box_a[1] < box_b[3] and box_b[1] < box_a[3]


def pin_side(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
def check_settings(level, target, settings, misses):
    top = settings.get("MAX_ROUTING_LAYER")
    if top is None:
        raise InputError("flow settings have no MAX_ROUTING_LAYER")
    if layer_number(top) is None or layer_number(top) > target["max_layer"]:
        misses.append(f"routing: MAX_ROUTING_LAYER is {top}, the plan allows M{target['max_layer']}")


def check_layers(target, layout, misses):
    limit = target["max_layer"]
    high = sorted({name for name, _, _ in layout["wires"]
                   if layer_number(name) is not None and layer_number(name) > limit})
    if high:
        misses.append(f"routing: signal wires on {', '.join(high)}, above M{limit}")
    for name, pin in layout["pins"].items():
        number = layer_number(pin["layer"])
        if number is not None and number > limit:
            misses.append(f"routing: pin {name} on {pin['layer']}, above M{limit}")


def check_utilization(target, layout, macros, settings, misses):
    rows = layout["rows"]
    if not rows:
        raise InputError("DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0)
    cell_area = 0.0
    spare_area = 0.0
    spares = 0
    macro_area = 0.0
    for name, component in layout["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise InputError(f"no LEF for {component['master']} ({name})")
        if component["at"] is None:
            misses.append(f"placement: {name} is not placed")
            continue
        width, height = master["size"]
        if master["class"][0] == "BLOCK":
            box = box_of(component, macros)
            grown = (max(core[0], box[0] - halo_x), max(core[1], box[1] - halo_y),
                     min(core[2], box[2] + halo_x), min(core[3], box[3] + halo_y))
            macro_area += max(0.0, grown[2] - grown[0]) * max(0.0, grown[3] - grown[1])
        elif master["class"][1] not in ("WELLTAP", "SPACER") and not re.match(r"(FILLER|DECAP|TAPCELL)", component["master"]):
            if name.startswith(SPARE_PREFIX):
                spare_area += width * height
                spares += 1
            else:
                cell_area += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    if free <= 0:
        misses.append("utilization: no free core area")
        return
    share = cell_area / free
    low, high = target["utilization"]
    print(f"  utilization {100 * share:.1f}% (cells {cell_area:.0f} um2 over {free:.0f} um2)")
    if spares:
        print(f"  spares      {spares} cells, {spare_area:.1f} um2, left out of the utilization")
    if not low <= share <= high:
        misses.append(f"utilization: {100 * share:.1f}%, outside {100 * low:.0f} to {100 * high:.0f}%")


def check_pins(target, layout, misses):
    die = layout["die"]
    mid_y = (die[1] + die[3]) / 2
    for name, pin in sorted(layout["pins"].items()):
        if pin["at"] is None:
            misses.append(f"pins: {name} is not placed")
            continue
        rule = next((side for pattern, side in target["pins"] if fnmatch.fnmatchcase(name, pattern)), None)
        if rule is None:
            continue
        side = pin_side(pin["at"], die)
        x, y = pin["at"]
        wanted = rule.split("_")[0]
        good = side == wanted
        if rule == "east_north":
            good = good and y >= mid_y
        elif rule == "east_south":
            good = good and y < mid_y
        elif rule == "south_corner":
            good = good and x - die[0] <= CORNER_REACH_BOTTOM
        elif rule == "west_corner":
            good = good and y - die[1] <= CORNER_REACH_LEFT
        elif rule == "east_channel":
            good = good and abs(y - mid_y) <= CHANNEL_REACH
        if not good:
            misses.append(f"pins: {name} at ({x:.2f}, {y:.2f}) on the {side} edge, wanted {rule.replace('_', ' ')}")


def check_macros(target, layout, macros, misses):
    die = layout["die"]
    blocks = {name: c for name, c in layout["components"].items()
              if macros[c["master"]]["class"][0] == "BLOCK" and c["at"] is not None}
    for name, orient in target["orientations"].items():
        if name not in blocks:
            misses.append(f"macros: {name} is missing or not placed")
        elif blocks[name]["orient"] != orient:
            misses.append(f"macros: {name} is {blocks[name]['orient']}, the plan places it {orient}")

    # SRAM pins are on the macro's west edge as drawn; the channel in front
    # of that edge must be free of other blocks and inside the die.
    for name, component in blocks.items():
        if component["master"] not in SRAM_MASTERS:
            continue
        box = box_of(component, macros)
        faces_west = component["orient"] in ("N", "FS")
        if faces_west:
            channel = (box[0] - SRAM_CHANNEL, box[1], box[0], box[3])
        else:
            channel = (box[2], box[1], box[2] + SRAM_CHANNEL, box[3])
        inside = channel[0] >= die[0] - 1e-6 and channel[2] <= die[2] + 1e-6
        blocked = [other for other, c in blocks.items() if other != name and overlap(channel, box_of(c, macros))]
        if not inside or blocked:
            misses.append(f"macros: {name} ({component['orient']}) has no {SRAM_CHANNEL:.0f} um channel "
                          f"in front of its pins" + (f", blocked by {blocked[0]}" if blocked else ""))


def check_sensor(target, layout, macros, misses):
    sensors = [(n, c) for n, c in layout["components"].items() if c["master"] == target["sensor"]]
    if len(sensors) != 1:
        misses.append(f"sensor: {len(sensors)} instances of {target['sensor']}, wanted 1")
        return
    name, sensor = sensors[0]
    sensor_box = box_of(sensor, macros)
    near = []
    for other, component in layout["components"].items():
        if other == name or component["at"] is None or macros[component["master"]]["class"][0] == "BLOCK":
            continue
        dx, dy = gap(box_of(component, macros), sensor_box)
        if dx < SENSOR_KEEPOUT - 1e-6 and dy < SENSOR_KEEPOUT - 1e-6:
            near.append(other)
    if near:
        misses.append(f"sensor: {len(near)} cells within {SENSOR_KEEPOUT:.0f} um of {name}, such as {near[0]}")

    shapes = 0
    for layer, start, end in layout["wires"]:
        numbers = [int(d) for d in re.findall(r"\d", layer[:6])] if layer.upper().startswith("VIA") else [layer_number(layer)]
        if not numbers or min(n for n in numbers if n is not None) > 4:
            continue
        box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]) + 1e-3, max(start[1], end[1]) + 1e-3)
        if overlap(box, sensor_box):
            shapes += 1
    if shapes:
        misses.append(f"sensor: {shapes} signal shapes on M1 to M4 over {name}")
    if not layout["wires"]:
        print("  sensor: the layout has no signal wires yet, so only cells are checked over the sensor")


def check_corner(layout, macros, misses):
    die = layout["die"]
    corner = (die[0], die[1], die[0] + CORNER_BLOCKAGE[0], die[1] + CORNER_BLOCKAGE[1])
    covered = any(b[0] <= corner[0] + 1e-3 and b[1] <= corner[1] + 1e-3 and
                  b[2] >= corner[2] - 1e-3 and b[3] >= corner[3] - 1e-3 for b in layout["blockages"])
    if not covered:
        misses.append(f"corner: no hard blockage of {CORNER_BLOCKAGE[0]} x {CORNER_BLOCKAGE[1]} um at the inner corner")
    if any(overlap(row, corner) for row in layout["rows"]):
        misses.append("corner: rows reach into the inner-corner blockage")
    inside = [n for n, c in layout["components"].items()
              if c["at"] is not None and macros[c["master"]]["class"][0] != "BLOCK" and overlap(box_of(c, macros), corner)]
    if inside:
        misses.append(f"corner: {len(inside)} cells in the inner-corner blockage, such as {inside[0]}")


class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.net_of = {}
        for net, connections in layout["nets"].items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net

    def direction(self, owner, pin):
        if owner == "PIN":
            return "PORT"
        master = self.layout["components"].get(owner, {}).get("master")
        return self.macros.get(master, {}).get("pins", {}).get(pin, "INPUT")

    def master(self, owner):
        return self.layout["components"].get(owner, {}).get("master", "")

    def loads(self, net):
        return [(o, p) for o, p in self.layout["nets"].get(net, []) if self.direction(o, p) == "INPUT"]

    def driver(self, net):
        for owner, pin in self.layout["nets"].get(net, []):
            if self.direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def ports(self, net):
        return [p for o, p in self.layout["nets"].get(net, []) if o == "PIN"]

    def clock_root(self, flop):
        net = self.net_of.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [p for p in self.ports(net) if p in ("clk", "clk_ref")]
            if ports:
                return ports[0]
            driver = self.driver(net)
            if driver is None:
                return None
            owner, _pin = driver
            if re.search(r"u_clock_divider.u_clock_buffer$", owner):
                return "clk_axi"
            master = self.master(owner)
            if master.startswith("ICG"):
                net = self.net_of.get((owner, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = self.net_of.get((owner, "A"))
            else:
                return None
        return None

    def clock_gates(self, flop):
        """Clock gates between a flop's clock pin and its clock's root."""
        gates = []
        net = self.net_of.get((flop, "CLK"))
        for _ in range(32):
            driver = self.driver(net) if net is not None else None
            if driver is None:
                break
            owner, _pin = driver
            master = self.master(owner)
            if master.startswith("ICG"):
                gates.append(owner)
                net = self.net_of.get((owner, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master) and not re.search(r"u_clock_divider.u_clock_buffer$", owner):
                net = self.net_of.get((owner, "A"))
            else:
                break
        return gates

    def spread(self, net):
        """Nets reached from a net through buffers and inverters, nearest first."""
        seen = [net]
        for current in seen:
            if len(seen) > 20000:
                break
            for owner, pin in self.loads(current):
                if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", self.master(owner)):
                    following = self.net_of.get((owner, "Y"))
                    if following is not None and following not in seen:
                        seen.append(following)
        return seen

    def next_flop(self, net):
        """The chain's next flop after a net, or None and the nets reached."""
        nets = self.spread(net)
        for current in nets:
            flops = [o for o, p in self.loads(current) if p == "SI"]
            if flops:
                return flops[0], nets
        return None, nets


def check_chains(target, layout, macros, misses):
    netlist = Netlist(layout, macros)
    chained = set()
    for scan_in, clock in target["chains"].items():
        net = netlist.net_of.get(("PIN", scan_in))
        if net is None:
            misses.append(f"scan: port {scan_in} drives nothing")
            continue
        flops = []
        reached = []
        for _ in range(200000):
            flop, reached = netlist.next_flop(net)
            if flop is None:
                break
            if flop in chained:
                misses.append(f"scan: {flop} is on two chains or the chain {scan_in} loops")
                break
            chained.add(flop)
            flops.append(flop)
            net = netlist.net_of.get((flop, "QN"))
            if net is None:
                break
        wanted_out = target["chain_outputs"][scan_in]
        if not flops:
            misses.append(f"scan: no chain is stitched from {scan_in}")
            continue
        if not any(wanted_out in netlist.ports(n) for n in reached):
            misses.append(f"scan: the chain from {scan_in} does not end at {wanted_out}")
        roots = {netlist.clock_root(flop) for flop in flops}
        if roots != {clock}:
            misses.append(f"scan: the chain from {scan_in} has flops on {sorted(map(str, roots))}, wanted {clock} only")
        print(f"  scan chain {scan_in}: {len(flops)} flops on {', '.join(sorted(map(str, roots)))}")

    for scan_in, (instance, scan_out) in target.get("passed_chains", {}).items():
        start = netlist.net_of.get(("PIN", scan_in))
        nets = netlist.spread(start) if start is not None else []
        if not any((instance, "scan_in") in layout["nets"].get(n, []) for n in nets):
            misses.append(f"scan: {scan_in} does not reach {instance}/scan_in")
        start = netlist.net_of.get((instance, "scan_out"))
        nets = netlist.spread(start) if start is not None else []
        if not any(scan_out in netlist.ports(n) for n in nets):
            misses.append(f"scan: {instance}/scan_out does not reach {scan_out}")

    for flop in chained:
        for pattern in target["unscanned"]:
            if fnmatch.fnmatchcase(flop, pattern):
                misses.append(f"scan: {flop} must stay off the chains")
    return chained


def check_spares(layout, macros, chained, misses, used=()):
    """Spare flops on a free clock and a chain, spare inputs tied, outputs idle.
    Spares that an ECO has used are logic now, and only counted."""
    netlist = Netlist(layout, macros)
    spares = {name: c for name, c in layout["components"].items() if name.startswith(SPARE_PREFIX)}
    if not spares:
        misses.append(f"spares: no instance named {SPARE_PREFIX}*")
        return

    def tied(net):
        driver = netlist.driver(net) if net is not None else None
        return driver is not None and driver[0].startswith(SPARE_PREFIX) and netlist.master(driver[0]).startswith("TIE")

    clocks = {}
    in_use = sorted(name for name in spares if name in set(used))
    if used:
        print(f"  spares      {len(in_use)} used by the ECO, exempt from the tie and idle rules")
    for name, component in sorted(spares.items()):
        master = component["master"]
        if name in in_use:
            continue
        pins = macros[master]["pins"]
        if master.startswith("TIE"):
            loads = [owner for net in {netlist.net_of.get((name, p)) for p in pins} if net
                     for owner, _ in netlist.loads(net) if not owner.startswith(SPARE_PREFIX)]
            if loads:
                misses.append(f"spares: {name} ties {loads[0]}, which is no spare")
            continue
        if REGISTER_MASTER.match(master):
            root = netlist.clock_root(name)
            gates = netlist.clock_gates(name)
            if root not in SPARE_CLOCKS:
                misses.append(f"spares: {name} has no clock of {', '.join(SPARE_CLOCKS)}")
            elif gates:
                misses.append(f"spares: {name} is clocked through the clock gate {gates[0]}")
            clocks[root] = clocks.get(root, 0) + 1
            if name not in chained:
                misses.append(f"spares: {name} is on no scan chain")
            if not tied(netlist.net_of.get((name, "D"))):
                misses.append(f"spares: {name}/D is not tied by a spare tie cell")
            reached = netlist.spread(netlist.net_of.get((name, "QN"))) if netlist.net_of.get((name, "QN")) else []
            others = [(o, p) for net in reached for o, p in netlist.loads(net)
                      if p != "SI" and not (p == "A" and re.match(r"(BUF|INV|CKINV|HB)", netlist.master(o)))]
            if others:
                misses.append(f"spares: {name}/QN drives {others[0][0]}/{others[0][1]} beside the scan path")
            continue
        for pin, direction in sorted(pins.items()):
            net = netlist.net_of.get((name, pin))
            if direction == "INPUT" and not tied(net):
                misses.append(f"spares: {name}/{pin} is not tied by a spare tie cell")
            elif direction == "OUTPUT" and net is not None and (netlist.loads(net) or netlist.ports(net)):
                load = (netlist.loads(net) or [("PIN", netlist.ports(net)[0])])[0]
                misses.append(f"spares: {name}/{pin} drives {load[0]}/{load[1]}")

    # Reach of the groups, from the mean place of each group's cells
    centres = {}
    for name, component in spares.items():
        if component["at"] is None:
            continue
        group = "_".join(name.split("_")[:2])
        centres.setdefault(group, []).append(component["at"])
    centres = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for places in centres.values()]
    registers = [c["at"] for name, c in layout["components"].items()
                 if not name.startswith(SPARE_PREFIX) and REGISTER_MASTER.match(c["master"]) and c["at"]]
    worst = max((min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres) for x, y in registers),
                default=0.0) if centres else 0.0
    flops = ", ".join(f"{clocks[c]} on {c}" for c in sorted(clocks, key=str))
    print(f"  spares      {len(spares)} cells in {len(centres)} groups, flops {flops or 'none'}, "
          f"every register within {worst:.1f} um of a group")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def read_pending(path):
    """Keys of signoff/pending; a missing file lists nothing."""
    try:
        with open(path) as handle:
            return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        return set()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--eco-map", help="an ECO's map: the spares it uses are exempt from the tie rules")
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout: leave out layers, utilization and the sensor")
    options = parser.parse_args()
    target = TARGETS[options.level]

    misses = []
    try:
        macros = read_lefs(options.lef)
        settings = read_config(options.config)
        layout = read_def(options.def_file)
        for name, component in layout["components"].items():
            if component["master"] not in macros:
                raise InputError(f"no LEF for {component['master']} ({name})")
        print(f"check_floorplan: {options.level} from {options.def_file}")
        check_settings(options.level, target, settings, misses)

        # After routing, sign-off's routing check holds the layers, and
        # check_layout.py measures utilization and the sensor at every level.
        if not options.routed:
            check_layers(target, layout, misses)
            check_utilization(target, layout, macros, settings, misses)
        check_pins(target, layout, misses)
        check_macros(target, layout, macros, misses)
        if "sensor" in target and not options.routed:
            check_sensor(target, layout, macros, misses)
        if target.get("corner_blockage"):
            check_corner(layout, macros, misses)
        chained = check_chains(target, layout, macros, misses)
        if target.get("spares"):
            used = ()
            if options.eco_map:
                sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
                import eco_map
                used = eco_map.read_map(options.eco_map)[1]
            check_spares(layout, macros, chained, misses, used)
    except InputError as error:
        print(f"check_floorplan: {options.level}: cannot check: {error}")
        return 2

    # A miss that signoff/pending lists (key floorplan-LEVEL-CHECK) is shown
    # but does not fail the check.
    pending = read_pending(options.pending)
    failing = []
    for miss in misses:
        key = f"floorplan-{options.level}-{miss.split(':')[0]}"
        if key in pending:
            print(f"check_floorplan: {options.level}: pending ({key}): {miss}")
        else:
            print(f"check_floorplan: {options.level}: {miss}")
            failing.append(miss)
    if failing:
        print(f"check_floorplan: {options.level}: FAIL ({len(failing)} misses)")
        return 1
    print(f"check_floorplan: {options.level}: PASS" + (" with pending misses" if misses else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
