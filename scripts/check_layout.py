#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_layout.py  Layout targets across the design's levels
# ----------------------------------------------------------------------
"""Holds the final layouts to the layout targets that sign-off does not measure."""

import argparse
import hashlib
import json
import os
import re
import sys

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
TOP = "brent_vde"
PARTITIONS = ("vde_lane", "vde_setup")

SLVT_LIMIT = 32.0
SLVT_MASTER = re.compile(r"_SL$")

# Spare cells are named by this prefix and kept out of every figure of the
# design's cells.
SPARE_PREFIX = "spare_"

START_UTILIZATION = {"vde_lane": 64.0, "vde_setup": 62.0}

SENSOR_MASTER = "thermal_droop_sensor"
SENSOR_KEEPOUT = 4.0
SENSOR_CLEAR_LAYERS = ("M1", "M2", "M3", "M4")
SENSOR_TRACK_LAYER = "M6"
SENSOR_TRACK_LIMIT = 80.0

IR_TOTAL = {"VDD": 3.0, "VSS": 3.0, "VDDA": 2.0, "VSSA": 2.0}
IR_SHARE_TOP = 2.0
IR_SHARE_PARTITION = 1.0

PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ANTENNACELL")
EPSILON = 1e-6


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}")


class Library:
    """Masters, routing-layer widths and via shapes of the LEF files."""

    def __init__(self, paths):
        self.masters = {}
        self.sites = {}
        self.widths = {}
        self.vias = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = read_text(path, "LEF")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?\s*;", body)
            if not size or not kind:
                raise InputError(f"LEF {path}: macro {match.group(1)} has no SIZE or CLASS")
            self.masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1),
                "subclass": kind.group(2) or "",
            }
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2))
            if size:
                self.sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            if re.search(r"\bTYPE\s+ROUTING\b", match.group(2)):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
                if not width:
                    raise InputError(f"LEF {path}: routing layer {match.group(1)} has no WIDTH")
                self.widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            shapes = []
            for layer, rects in re.findall(r"\bLAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", match.group(2)):
                for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                    shapes.append((layer, tuple(float(v) for v in rect.split())))
            self.vias[match.group(1)] = shapes

    def master(self, name, instance):
        if name not in self.masters:
            raise InputError(f"no LEF for {name} ({instance})")
        return self.masters[name]

    def is_cell(self, name, instance):
        """A standard cell with a function: fill, decap and taps are left out."""
        master = self.master(name, instance)
        return master["class"] == "CORE" and master["subclass"] not in PHYSICAL_CLASSES

    def is_row_cell(self, name, instance):
        return self.master(name, instance)["class"] == "CORE"


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
def statements(text, name, path, required=True):
    """The statements of one DEF section, split at their semicolons."""
    match = re.search(rf"^{name}\b[^;\n]*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise InputError(f"DEF {path}: no {name} section")
        return []
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def unescape(name):
    return name.replace("\\", "")


ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENT = re.compile(r"(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)$")
COMPONENT_KEYS = ("SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "PROPERTY", "REGION", "EEQMASTER",
                  "GENERATE", "MASKSHIFT", "UNPLACED")


class Layout:
    """The parts of one DEF that the checks read, in um."""

    def __init__(self, path):
        self.path = path
        self.text = read_text(path, "DEF")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", self.text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                        self.text, re.M)
        design = re.search(r"^DESIGN\s+(\S+)\s*;", self.text, re.M)
        if not units or not die or not design:
            raise InputError(f"DEF {path}: no DESIGN, UNITS or rectangular DIEAREA")
        self.design = design.group(1)
        self.scale = float(units.group(1))
        self.die = tuple(int(v) / self.scale for v in die.groups())
        self.components = self.read_components()

    def read_components(self):
        components = {}
        for entry in statements(self.text, "COMPONENTS", self.path):
            parts = re.split(r"\s\+\s*", entry)
            head = re.fullmatch(r"-\s+(\S+)\s+(\S+)", parts[0])
            if not head:
                raise InputError(f"DEF {self.path}: unparsed component '{entry[:80]}'")
            place = None
            for part in parts[1:]:
                found = PLACEMENT.fullmatch(part.strip())
                if found:
                    place = (int(found.group(2)) / self.scale, int(found.group(3)) / self.scale, found.group(4))
                elif part.split()[0] not in COMPONENT_KEYS:
                    raise InputError(f"DEF {self.path}: unparsed component '{entry[:80]}'")
            components[unescape(head.group(1))] = {"master": head.group(2), "place": place}
        return components

    def rows(self, library):
        """Row outlines in um."""
        found = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", self.text, re.M):
            site, orient = row.group(1), row.group(4)
            if site not in library.sites:
                raise InputError(f"no LEF for the site {site} of DEF {self.path}")
            if orient not in ("N", "S", "FN", "FS"):
                raise InputError(f"DEF {self.path}: row orientation {orient} is not handled")
            width, height = library.sites[site]
            x, y = int(row.group(2)) / self.scale, int(row.group(3)) / self.scale
            count_x, count_y = int(row.group(5)), int(row.group(6))
            step_x, step_y = (int(v or 0) / self.scale for v in row.group(7, 8))
            found.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        if not found:
            raise InputError(f"DEF {self.path}: no ROW statements")
        return found

    def tracks(self, layer, direction):
        """Coordinates of the tracks of a layer that run across the given axis."""
        found = []
        for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)([^;]*);", self.text, re.M):
            if match.group(1) == direction and layer in match.group(5).split():
                start, count, step = (int(v) for v in match.group(2, 3, 4))
                found.extend((start + i * step) / self.scale for i in range(count))
        return sorted(set(found))

    def def_vias(self):
        """Shapes of the vias defined in the DEF, by layer, in um."""
        vias = {}
        for entry in statements(self.text, "VIAS", self.path, required=False):
            name = re.match(r"-\s+(\S+)", entry)
            if not name:
                raise InputError(f"DEF {self.path}: unparsed via '{entry[:80]}'")
            rects = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", entry)
            shapes = []
            for layer, points in rects:
                values = [int(v) / self.scale for v in re.findall(r"-?\d+", points)]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            rule = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+).*?\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)"
                             r".*?\+\s+CUTSPACING\s+(\d+)\s+(\d+).*?\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)",
                             entry, re.S)
            if rule:
                rows_cols = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", entry)
                rows, cols = (int(v) for v in rows_cols.groups()) if rows_cols else (1, 1)
                cut_x, cut_y, space_x, space_y = (int(rule.group(i)) / self.scale for i in (1, 2, 5, 6))
                half_x = (cols * cut_x + (cols - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                enclosure = [int(rule.group(i)) / self.scale for i in (7, 8, 9, 10)]
                for layer, (ex, ey) in ((rule.group(3), enclosure[0:2]), (rule.group(4), enclosure[2:4])):
                    shapes.append((layer, (-half_x - ex, -half_y - ey, half_x + ex, half_y + ey)))
            if not shapes:
                raise InputError(f"DEF {self.path}: via {name.group(1)} has no shapes that the check reads")
            vias[name.group(1)] = shapes
        return vias

    def signal_shapes(self, library, layers, boxes):
        """Wire and via shapes of signal nets on the given layers that overlap any box.

        Gives (net, layer, shape box, kind) each, where kind is wire or via.
        Special nets are not read.
        """
        vias = dict(library.vias)
        vias.update(self.def_vias())
        self.found = []
        for entry in statements(self.text, "NETS", self.path):
            tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
            if len(tokens) < 2 or tokens[0] != "-":
                raise InputError(f"DEF {self.path}: unparsed net '{entry[:80]}'")
            net = unescape(tokens[1])
            index = 2
            while index < len(tokens):
                if tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+":
                    index = self.walk_route(net, tokens, index + 1, library, vias, layers, boxes)
                else:
                    index += 1
        return self.found

    def walk_route(self, net, tokens, index, library, vias, layers, boxes):
        """Reads one net's routing pieces from the token after ROUTED."""
        layer = None
        last = None
        piece_start = True
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1:index + 2] == ["SHAPE"]:
                index += 3
                continue
            if token == "+":
                return index
            if token == "NEW":
                piece_start = True
                index += 1
                continue
            if piece_start:
                if token not in library.widths:
                    raise InputError(f"DEF {self.path}: net {net}: unknown routing layer {token}")
                layer = token
                last = None
                piece_start = False
                index += 1
                continue
            if token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise InputError(f"DEF {self.path}: net {net}: unparsed point {' '.join(values)}")
                x = last[0] if values[0] == "*" else int(values[0]) / self.scale
                y = last[1] if values[1] == "*" else int(values[1]) / self.scale
                if last is not None:
                    self.add_segment(net, layer, last, (x, y), library, layers, boxes)
                last = (x, y)
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                values = [int(v) / self.scale for v in tokens[index + 2:end]]
                if len(values) != 4 or last is None:
                    raise InputError(f"DEF {self.path}: net {net}: unparsed RECT")
                box = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
                self.add_shape(net, layer, box, layers, boxes, "wire")
                index = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                last = (last[0] if values[0] == "*" else int(values[0]) / self.scale,
                        last[1] if values[1] == "*" else int(values[1]) / self.scale)
                index = end + 1
            elif token in vias:
                if last is None:
                    raise InputError(f"DEF {self.path}: net {net}: via {token} without a point")
                turn = tokens[index + 1] if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS else None
                for via_layer, rect in vias[token]:

                    # A turned via is taken as the square that holds it in every orientation
                    if turn:
                        reach = max(abs(v) for v in rect)
                        rect = (-reach, -reach, reach, reach)
                    box = (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3])
                    self.add_shape(net, via_layer, box, layers, boxes, "via")

                # The path goes on from a via on its other metal layer
                metals = {via_layer for via_layer, _ in vias[token] if via_layer in library.widths}
                if layer in metals and len(metals) == 2:
                    layer = (metals - {layer}).pop()
                index += 2 if turn else 1
            else:
                raise InputError(f"DEF {self.path}: net {net}: unparsed routing word {token}")
        return index

    def add_segment(self, net, layer, start, end, library, layers, boxes):
        if layer not in layers:
            return
        half = library.widths[layer] / 2
        box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
               max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        self.add_shape(net, layer, box, layers, boxes, "wire")

    def add_shape(self, net, layer, box, layers, boxes, kind):
        if layer in layers and any(overlap(box, other) for other in boxes):
            self.found.append((net, layer, box, kind))


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------
def overlap(box_a, box_b):
    return (box_a[0] < box_b[2] - EPSILON and box_b[0] < box_a[2] - EPSILON and
            box_a[1] < box_b[3] - EPSILON and box_b[1] < box_a[3] - EPSILON)


def gap(box_a, box_b):
    dx = max(0.0, box_a[0] - box_b[2], box_b[0] - box_a[2])
    dy = max(0.0, box_a[1] - box_b[3], box_b[1] - box_a[3])
    return dx, dy


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def union_area(boxes):
    """Area covered by a few rectangles, overlaps counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


class Placement:
    """Where a block's own coordinates land in its parent's."""

    def __init__(self, x, y, orient, width, height):
        if orient not in ("N", "S", "FN", "FS", "E", "W"):
            raise InputError(f"block orientation {orient} is not handled")
        self.x, self.y, self.orient, self.width, self.height = x, y, orient, width, height

    def point(self, px, py):
        x, y, w, h = self.x, self.y, self.width, self.height
        return {
            "N": (x + px, y + py),
            "S": (x + w - px, y + h - py),
            "FN": (x + w - px, y + py),
            "FS": (x + px, y + h - py),
            "W": (x + h - py, y + px),
            "E": (x + py, y + w - px),
        }[self.orient]

    def inverse(self, qx, qy):
        x, y, w, h = self.x, self.y, self.width, self.height
        return {
            "N": (qx - x, qy - y),
            "S": (x + w - qx, y + h - qy),
            "FN": (x + w - qx, qy - y),
            "FS": (qx - x, y + h - qy),
            "W": (qy - y, x + h - qx),
            "E": (y + w - qy, qx - x),
        }[self.orient]

    def box(self, box):
        corners = [self.point(box[0], box[1]), self.point(box[2], box[3])]
        return (min(c[0] for c in corners), min(c[1] for c in corners),
                max(c[0] for c in corners), max(c[1] for c in corners))

    def box_inverse(self, box):
        corners = [self.inverse(box[0], box[1]), self.inverse(box[2], box[3])]
        return (min(c[0] for c in corners), min(c[1] for c in corners),
                max(c[0] for c in corners), max(c[1] for c in corners))


def outline(component, library, name):
    width, height = library.master(component["master"], name)["size"]
    if component["place"] is None:
        raise InputError(f"{name} is not placed")
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------
# Checks of one level
# ----------------------------------------------------------------------
def cell_counts(layout, library):
    total = slvt = 0
    for name, component in layout.components.items():
        if name.startswith(SPARE_PREFIX):
            continue
        if library.is_cell(component["master"], name):
            total += 1
            if SLVT_MASTER.search(component["master"]):
                slvt += 1
    if total == 0:
        raise InputError(f"DEF {layout.path}: no standard cells")
    return slvt, total


def spare_cells(layout):
    return {name: c for name, c in layout.components.items() if name.startswith(SPARE_PREFIX)}


def check_slvt(level, layout, library, misses):
    slvt, total = cell_counts(layout, library)
    share = 100.0 * slvt / total
    print(f"  slvt         {share:6.2f} %   {slvt:7d} of {total:7d} cells  (limit {SLVT_LIMIT:.0f} %)")
    spares = spare_cells(layout)
    if spares:
        area = sum(library.master(c["master"], n)["size"][0] * library.master(c["master"], n)["size"][1]
                   for n, c in spares.items())
        print(f"  spares       {len(spares):7d} cells  {area:9.1f} um2, left out of every figure above and below")
    if share > SLVT_LIMIT:
        misses.append(f"slvt: {share:.2f}% of the cells are SLVT, above {SLVT_LIMIT:.0f}%")
    return slvt, total


def read_settings(path, folders):
    """Variables of a flow config.mk and the files that it includes."""
    settings = {}
    for line in read_text(path, "flow settings").splitlines():
        include = re.match(r"\s*-?include\s+(\S+)", line)
        if include:
            name = re.sub(r"\$\((\w+)\)", lambda m: folders.get(m.group(1), m.group(0)), include.group(1))
            if "$(" in name:
                raise InputError(f"flow settings {path}: cannot resolve {include.group(1)}")
            settings.update(read_settings(name, folders))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def check_utilization(level, layout, library, settings, misses):
    try:
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        raise InputError("the flow settings give no numeric MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y")
    rows = layout.rows(library)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    cell_area = 0.0
    halos = []
    for name, component in layout.components.items():
        master = library.master(component["master"], name)
        if master["class"] == "BLOCK":
            box = outline(component, library, name)
            box = (max(core[0], box[0] - halo_x), max(core[1], box[1] - halo_y),
                   min(core[2], box[2] + halo_x), min(core[3], box[3] + halo_y))
            if box[0] < box[2] and box[1] < box[3]:
                halos.append(box)
        elif library.is_cell(component["master"], name) and not name.startswith(SPARE_PREFIX):
            cell_area += master["size"][0] * master["size"][1]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(halos)
    if free <= 0:
        misses.append("utilization: the macros and their halos cover the whole core")
        return
    share = 100.0 * cell_area / free
    start = START_UTILIZATION.get(level)
    print(f"  utilization  {share:6.2f} %   {cell_area:9.1f} um2 of {free:9.1f} um2"
          + (f"  (start target {start:.0f} %)" if start else ""))
    if share > 100.0:
        misses.append(f"utilization: {share:.1f}%, so the cells overlap the macros' halos or each other")


def place_text(place):
    return "no place" if place is None else f"({place[0]:.3f}, {place[1]:.3f}) {place[2]}"


def check_spares(layout, reference, misses, renames=None):
    """Every spare keeps the master and place of the placed layout, and none is SLVT.
    A spare flop that an ECO renamed is found under its new name."""
    spares = spare_cells(layout)
    for old, new in (renames or {}).items():
        component = layout.components.get(new) or layout.components.get(
            new.replace("[", "\\[").replace("]", "\\]"))
        if component is None:
            misses.append(f"spares: {old}, renamed {new} by the ECO, is not in {layout.path}")
        else:
            spares[old] = component
    for name, component in sorted(spares.items()):
        if SLVT_MASTER.search(component["master"]):
            misses.append(f"spares: {name} is the SLVT cell {component['master']}")
    if reference is None:
        return
    placed = spare_cells(reference)
    print(f"  spares kept  {sum(1 for n in placed if spares.get(n) == placed[n]):7d} of {len(placed):7d} "
          f"with the master and place of {reference.path}")
    if not placed:
        misses.append(f"spares: {reference.path} has no instance named {SPARE_PREFIX}*")
    for name, component in sorted(placed.items()):
        now = spares.get(name)
        if now is None:
            misses.append(f"spares: {name} of {reference.path} is gone")
        elif now["master"] != component["master"]:
            misses.append(f"spares: {name} is {now['master']}, placed as {component['master']}")
        elif now["place"] != component["place"]:
            misses.append(f"spares: {name} moved from {place_text(component['place'])} to {place_text(now['place'])}")
    for name in sorted(set(spares) - set(placed)):
        misses.append(f"spares: {name} is not in {reference.path}")


# ----------------------------------------------------------------------
# Checks across levels
# ----------------------------------------------------------------------
def partition_places(top, library, partitions):
    """Each partition instance of the top with its placement."""
    places = []
    for name, component in sorted(top.components.items()):
        if component["master"] not in partitions:
            continue
        layout = partitions[component["master"]]
        width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
        master = library.masters.get(component["master"])
        if master and (abs(master["size"][0] - width) > 1e-3 or abs(master["size"][1] - height) > 1e-3):
            raise InputError(f"the {component['master']} view is {master['size'][0]} x {master['size'][1]} um "
                             f"but its DEF is {width:.3f} x {height:.3f} um")
        if component["place"] is None:
            raise InputError(f"{name} is not placed")
        x, y, orient = component["place"]
        places.append((name, layout, Placement(x, y, orient, width, height)))
    return places


def check_design_slvt(top, library, partitions, places, misses):
    slvt, total = cell_counts(top, library)
    counts = {TOP: (slvt, total, 1)}
    for master, layout in partitions.items():
        copies = sum(1 for _, placed, _ in places if placed is layout)
        counts[master] = cell_counts(layout, library) + (copies,)
    print("  slvt by level")
    for level, (slvt, total, copies) in counts.items():
        print(f"    {level:10s} x{copies}  {100.0 * slvt / total:6.2f} %   {slvt:7d} of {total:7d} cells")
    spares = spare_cells(top)
    if spares:
        print(f"    spares     {TOP}  {len(spares):7d} cells, left out of the shares")
    slvt = sum(s * n for s, _, n in counts.values())
    total = sum(t * n for _, t, n in counts.values())
    share = 100.0 * slvt / total
    print(f"  slvt design  {share:6.2f} %   {slvt:7d} of {total:7d} cells  (limit {SLVT_LIMIT:.0f} %)")
    if share > SLVT_LIMIT:
        misses.append(f"slvt: {share:.2f}% of the design's cells are SLVT, above {SLVT_LIMIT:.0f}%")
    for level, (slvt, total, copies) in counts.items():
        if 100.0 * slvt / total > SLVT_LIMIT:
            misses.append(f"slvt: {level} has {100.0 * slvt / total:.2f}% SLVT cells, above {SLVT_LIMIT:.0f}%")


def check_sensor(top, library, partitions, places, misses):
    sensors = [(n, c) for n, c in top.components.items() if c["master"] == SENSOR_MASTER]
    if len(sensors) != 1:
        raise InputError(f"the top has {len(sensors)} instances of {SENSOR_MASTER}, not 1")
    sensor_name, sensor = sensors[0]
    sensor_box = outline(sensor, library, sensor_name)
    keepout = grow(sensor_box, SENSOR_KEEPOUT)
    print(f"  sensor       {sensor_name} at ({sensor_box[0]:.3f}, {sensor_box[1]:.3f}) "
          f"to ({sensor_box[2]:.3f}, {sensor_box[3]:.3f})")

    # Cells of every level near the outline
    near = {}
    nearest = {}

    def judge_cell(owner, name, box):
        dx, dy = gap(box, sensor_box)
        if dx < SENSOR_KEEPOUT - EPSILON and dy < SENSOR_KEEPOUT - EPSILON:
            near.setdefault(owner, []).append((name, box))
        if max(dx, dy) < nearest.get(owner, (float("inf"),))[0]:
            nearest[owner] = (max(dx, dy), name)

    for name, component in top.components.items():
        if library.is_row_cell(component["master"], name):
            judge_cell(TOP, name, outline(component, library, name))
    for instance, layout, place in places:
        if not overlap(keepout, place.box((0, 0, place.width, place.height))):
            continue
        for name, component in layout.components.items():
            if library.is_row_cell(component["master"], name):
                box = outline(component, library, name)
                local = (box[0] - layout.die[0], box[1] - layout.die[1], box[2] - layout.die[0], box[3] - layout.die[1])
                judge_cell(instance, f"{instance}/{name}", place.box(local))
    for owner, cells in sorted(near.items()):
        name, box = cells[0]
        misses.append(f"sensor: {len(cells)} cells of {owner} within {SENSOR_KEEPOUT:.0f} um of the sensor, "
                      f"such as {name} at ({box[0]:.3f}, {box[1]:.3f})")
    print(f"  sensor cells {sum(len(c) for c in near.values()):7d} within {SENSOR_KEEPOUT:.0f} um; nearest by level:")
    for owner, (distance, name) in sorted(nearest.items()):
        print(f"    {owner:10s} {distance:7.3f} um  {name}")

    # Signal shapes over the outline, every level in the top's coordinates
    layers = set(SENSOR_CLEAR_LAYERS) | {SENSOR_TRACK_LAYER}
    shapes = top.signal_shapes(library, layers, [sensor_box])
    for instance, layout, place in places:
        local = place.box_inverse(sensor_box)
        local = (local[0] + layout.die[0], local[1] + layout.die[1], local[2] + layout.die[0], local[3] + layout.die[1])
        die = layout.die
        if not overlap(local, die):
            print(f"  sensor wires {instance} lies clear of the outline")
            continue
        for net, layer, box, kind in layout.signal_shapes(library, layers, [local]):
            moved = (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])
            shapes.append((f"{instance}/{net}", layer, place.box(moved), kind))

    low = [(net, layer, box) for net, layer, box, _ in shapes if layer in SENSOR_CLEAR_LAYERS]
    print(f"  sensor M1-M4 {len(low):7d} signal shapes over the outline")
    if low:
        net, layer, box = low[0]
        misses.append(f"sensor: {len(low)} signal shapes on M1 to M4 over the sensor, such as {net} on {layer} "
                      f"at ({box[0]:.3f}, {box[1]:.3f})")

    # Track booking on the layer that crosses the sensor
    tracks = [y for y in top.tracks(SENSOR_TRACK_LAYER, "Y") if sensor_box[1] <= y <= sensor_box[3]]
    if not tracks:
        raise InputError(f"the top's DEF gives no {SENSOR_TRACK_LAYER} tracks over the sensor")
    # A wire crosses the outline when it reaches past it; vias and wires that
    # stay inside close tracks too, which is shown but not counted.
    booked = set()
    closed = set()
    for net, layer, box, kind in shapes:
        if layer != SENSOR_TRACK_LAYER:
            continue
        crossing = kind == "wire" and not (box[0] >= sensor_box[0] and box[2] <= sensor_box[2] and
                                           box[1] >= sensor_box[1] and box[3] <= sensor_box[3])
        for y in tracks:
            if box[1] < y < box[3]:
                (booked if crossing else closed).add((net, y))
    # A track is booked when a crossing wire runs on it. Two nets that each
    # reach in from one side can share a track, so crossings may outnumber it.
    carried = {y for _, y in booked}
    share = 100.0 * len(carried) / len(tracks)
    print(f"  sensor {SENSOR_TRACK_LAYER}    {share:6.2f} %   {len(carried):7d} of {len(tracks)} tracks carry a crossing "
          f"(limit {SENSOR_TRACK_LIMIT:.0f} %)")
    print(f"  sensor {SENSOR_TRACK_LAYER}    {len(booked):7d} crossings by {len({net for net, _ in booked})} nets, "
          f"{len({y for _, y in booked | closed})} tracks hold a signal shape over the sensor, "
          f"{len({net for net, _ in closed})} nets have vias or wires inside it")
    if share > SENSOR_TRACK_LIMIT:
        misses.append(f"sensor_tracks: {len(carried)} of the {len(tracks)} {SENSOR_TRACK_LAYER} tracks over the "
                      f"sensor ({share:.1f}%) carry a crossing, above {SENSOR_TRACK_LIMIT:.0f}%")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_drops(level, path, def_file):
    """Static IR drop of each supply net of a level's sign-off report, in % of the supply."""
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise InputError(f"sign-off report {path}: {error}")
    if report.get("top") not in (level, None) or report.get("early"):
        raise InputError(f"sign-off report {path} is not a full run of {level}")
    # A run of a few checks leaves the partitions' power out of the top's
    # drop, so only a whole run's figures are taken.
    if "PARTIAL" in str(report.get("verdict", "")).upper():
        raise InputError(f"sign-off report {path} is from a partial run (verdict SIGNOFF PARTIAL), "
                         f"not a full run of {level}")
    inputs = report.get("inputs", {})
    # An ECO run lists the base's DEF too (its frozen start), under the same
    # file name, so the path decides where it is listed.
    listed = [key for key in inputs if os.path.normpath(key) == os.path.normpath(def_file)]
    listed = listed or [key for key in inputs if os.path.basename(key) == os.path.basename(def_file)]
    if listed and os.path.exists(def_file) and inputs[listed[0]] != file_hash(def_file):
        raise InputError(f"sign-off report {path} was made on another {os.path.basename(def_file)}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputError(f"sign-off report {path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        millivolts = re.search(r",\s*([\d.eE+-]+)\s*mV", item.get("text", ""))
        if name and value:
            drops[name.group(1)] = (float(value.group(1)), millivolts.group(1) if millivolts else "?")
    state = "matches the report" if listed else "not among the report's inputs"
    print(f"  ir {level:10s} {path} (verdict {report.get('verdict')}, ir {check.get('status')}, DEF {state})")
    return drops


def check_ir(reports, def_files, misses):
    drops = {}
    for level in (TOP,) + PARTITIONS:
        drops[level] = read_drops(level, reports[level], def_files[level])

    print("  ir by net       top     share   worst partition        share   total   limit")
    for net, limit in IR_TOTAL.items():
        top = drops[TOP].get(net)
        if top is None:
            print(f"    {net:8s} no figure")
            misses.append(f"ir: no drop figure for {net} at {TOP}")
            continue
        if net.endswith("A"):
            print(f"    {net:8s} {top[0]:6.3f} %  {limit:4.1f} %  {'none':22s}         {top[0]:6.3f} %  {limit:.1f} %")
            if top[0] > limit:
                misses.append(f"ir: {net} drops {top[0]:.3f}%, above {limit:.1f}%")
            continue
        missing = [level for level in PARTITIONS if net not in drops[level]]
        if missing:
            print(f"    {net:8s} no figure")
            misses.append(f"ir: no drop figure for {net} at {', '.join(missing)}")
            continue
        worst = max(PARTITIONS, key=lambda level: drops[level][net][0])
        part = drops[worst][net][0]
        total = top[0] + part
        over = [f"{level} over its share" for level, value, share in
                ((TOP, top[0], IR_SHARE_TOP), (worst, part, IR_SHARE_PARTITION)) if value > share + EPSILON]
        print(f"    {net:8s} {top[0]:6.3f} %  {IR_SHARE_TOP:4.1f} %  {worst:10s} {part:6.3f} %  "
              f"{IR_SHARE_PARTITION:4.1f} %  {total:6.3f} %  {limit:.1f} %  {', '.join(over)}")
        if total > limit + EPSILON:
            misses.append(f"ir: {net} drops {top[0]:.3f}% in the top and {part:.3f}% in {worst}, "
                          f"{total:.3f}% in all, above {limit:.1f}%")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def read_pending(path):
    try:
        with open(path) as handle:
            return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        return set()


def conclude(scope, misses, pending_path):
    """A miss that signoff/pending lists (key layout-SCOPE-CHECK) is shown but does not fail."""
    pending = read_pending(pending_path)
    failing = []
    for miss in misses:
        key = f"layout-{scope}-{miss.split(':')[0]}"
        if key in pending:
            print(f"check_layout: {scope}: pending ({key}): {miss}")
        else:
            print(f"check_layout: {scope}: {miss}")
            failing.append(miss)
    if failing:
        print(f"check_layout: {scope}: FAIL ({len(failing)} misses)")
        return 1
    print(f"check_layout: {scope}: PASS" + (" with pending misses" if misses else ""))
    return 0


def run_level(options):
    library = Library(options.lef)
    layout = Layout(options.def_file)
    if layout.design != options.level:
        raise InputError(f"DEF {options.def_file} holds {layout.design}, not {options.level}")
    folders = {"PROJECT_ROOT": options.root, "LEVEL_BUILD": options.build or f"build/{options.level}"}
    settings = read_settings(options.config, folders)
    print(f"check_layout: {options.level} from {options.def_file}")
    reference = Layout(options.spare_reference) if options.spare_reference else None
    misses = []
    check_slvt(options.level, layout, library, misses)
    check_utilization(options.level, layout, library, settings, misses)
    renames = None
    if options.eco_map:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import eco_map
        renames, used = eco_map.read_map(options.eco_map)
        print(f"  ECO          {len(used):7d} spares used, {len(renames)} flops renamed as registers "
              f"({options.eco_map})")
    if reference is not None or spare_cells(layout):
        check_spares(layout, reference, misses, renames)
    return conclude(options.level, misses, options.pending)


def run_design(options):
    library = Library(options.lef)
    top = Layout(options.top)
    if top.design != TOP:
        raise InputError(f"DEF {options.top} holds {top.design}, not {TOP}")
    partitions = {}
    def_files = {TOP: options.top}
    for entry in options.partition:
        level, _, path = entry.partition("=")
        if level not in PARTITIONS:
            raise InputError(f"--partition {entry}: the partitions are {', '.join(PARTITIONS)}")
        partitions[level] = Layout(path)
        def_files[level] = path
    missing = [level for level in PARTITIONS if level not in partitions]
    if missing:
        raise InputError(f"no DEF for {', '.join(missing)}")
    reports = {}
    for entry in options.report:
        level, _, path = entry.partition("=")
        reports[level] = path
    missing = [level for level in (TOP,) + PARTITIONS if level not in reports]
    if missing:
        raise InputError(f"no sign-off report for {', '.join(missing)}")

    # A partition without a view of its own is sized by its DEF.
    for level, layout in partitions.items():
        library.masters.setdefault(level, {"size": (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]),
                                           "class": "BLOCK", "subclass": ""})

    print(f"check_layout: design from {', '.join(def_files.values())}")
    places = partition_places(top, library, partitions)
    misses = []
    check_design_slvt(top, library, partitions, places, misses)
    check_sensor(top, library, partitions, places, misses)
    try:
        check_ir(reports, def_files, misses)
    except InputError as error:
        misses.append(f"ir: cannot be summed: {error}")
    return conclude("design", misses, options.pending)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("level", help="SLVT share and utilization of one level")
    level.add_argument("--level", required=True, choices=(TOP,) + PARTITIONS)
    level.add_argument("--def", dest="def_file", required=True)
    level.add_argument("--config", required=True, help="the level's flow config.mk")
    level.add_argument("--root", default=".", help="the project root, for $(PROJECT_ROOT)")
    level.add_argument("--build", help="the level's build folder, for $(LEVEL_BUILD)")
    level.add_argument("--spare-reference", help="the placed DEF whose spares the layout must keep")
    level.add_argument("--eco-map", help="an ECO's map, whose renamed spare flops keep their places")

    design = commands.add_parser("design", help="SLVT share, sensor and IR drop across the levels")
    design.add_argument("--top", required=True, help="the top's DEF")
    design.add_argument("--partition", action="append", default=[], metavar="LEVEL=DEF")
    design.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT_JSON")

    for command in (level, design):
        command.add_argument("--lef", action="append", required=True,
                             help="technology, cell and macro LEF files")
        command.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    try:
        return run_level(options) if options.command == "level" else run_design(options)
    except InputError as error:
        print(f"check_layout: cannot check: {error}")
        print("check_layout: FAIL (could not run)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
