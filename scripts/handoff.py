#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff.py  Hand-off file list, GDS check and manifest
# ----------------------------------------------------------------------
"""Checks the hand-off folder against its file list and writes its manifest."""

import argparse
import datetime
import hashlib
import subprocess
import sys
import textwrap
from pathlib import Path

TOP = "brent_vde"
PARTITIONS = ("vde_setup", "vde_lane")
LEVELS = PARTITIONS + (TOP,)
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SENSOR = "thermal_droop_sensor"
MANIFEST = "MANIFEST.rst"
WORK = "work"

# ----------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------
# Section 4 of the manifest, in this order
NOTES = (
    ("sram", "SRAM paths", (
        "Paths that touch an SRAM are estimates. The platform's SRAM views "
        "(fakeram7_64x256 and fakeram_256x64) are typical only and serve every "
        "corner, and the constraints derate them by 10% early and late.")),
    ("sensor", "Sensor views", (
        "The sensor's abstract, Liberty views and model were written from the "
        "power-management team's data sheet. Its timing was not characterized "
        "by corner and is an estimate, and the constraints derate it by 10%. "
        "The model must be compiled with sensor_stimulus_pkg.sv, from which it "
        "takes its alarm.")),
    ("spef", "Parasitics", (
        "The kit has one set of extraction rules, so the three SPEF files of a "
        "level hold the same extraction.")),
    ("gds", "Layout", (
        "The SRAM cells are empty in every GDS, and the sensor's cell in the "
        "top's, because the platform's SRAMs have no layout and the sensor's "
        "layout comes from its owners. The top's GDS holds both partitions' "
        "layouts, checked equal to their own GDS.")),
    ("top", "Top views", (
        "The top's views were written with the partitions' and the sensor's "
        "Liberty views read in, one corner a session, from brent_vde_func.sdc "
        "without its set_driving_cell line. The timing model leaves out the "
        "exceptions given with -to or -through, which are the clock-domain "
        "crossings and the sensor's alarm, and no port path uses them.")),
    ("netlist", "Netlists", (
        "LEVEL.v is the final netlist without supplies and without tap, filler "
        "and decap cells. LEVEL_power.v holds every cell with its supply "
        "connections, for LVS.")),
    ("sdc", "Constraints", (
        "LEVEL_MODE_CORNER.sdc holds the level's constraints in one mode for one "
        "corner, written from its final database. Each port delay counts from the "
        "clock's arrival at the register named by its -reference_pin, the register "
        "nearest the clock's mean arrival at that corner, and the file's header "
        "gives the mean. The files source nothing and read in any SDC timer; "
        "make handoff checks that each gives the port slacks of the project's own "
        "constraints at SS and FF.")),
)
NOTE_KEYS = tuple(key for key, _, _ in NOTES)


def note(*keys):
    return ", ".join(f"4.{NOTE_KEYS.index(key) + 1}" for key in keys)


# ----------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------
def file_list():
    """(file in the hand-off, where it was taken from, notes) of every file."""
    files = []
    for level in LEVELS:
        database = f"build/{level}/final.odb"
        final = f"build/{level}/final"

        # The top's views are written from its database for the hand-off.
        def view(name):
            return database if level == TOP else f"build/{level}/views/{name}"

        top_notes = ("top",) if level == TOP else ()
        files.append((f"{level}/{level}.gds", f"{final}/{level}.gds", note("gds")))
        files.append((f"{level}/{level}.v", f"{final}/{level}.v", note("netlist")))
        files.append((f"{level}/{level}_power.v", database, note("netlist")))
        files.append((f"{level}/{level}.lef", view(f"{level}.lef"), note(*top_notes)))
        for corner in CORNERS:
            files.append((f"{level}/{level}_{corner}.lib", view(f"{level}_{corner}.lib"),
                          note("sram", *top_notes)))
        for corner in CORNERS:
            files.append((f"{level}/{level}_{corner}.spef", f"{final}/{level}_{corner}.spef",
                          note("spef")))
        for mode in MODES:
            for corner in CORNERS:
                files.append((f"{level}/{level}_{mode}_{corner}.sdc",
                              f"constraints/{level}_{mode}.sdc on {database}", note("sdc")))
    files.append((f"{TOP}/power_sources.toml", f"build/{TOP}/power_sources.toml", ""))
    sensor_files = [f"{SENSOR}.lef"] + [f"{SENSOR}_{corner}.lib" for corner in CORNERS] \
        + [f"{SENSOR}.sv", "pin_order.rst"]
    for name in sensor_files:
        files.append((f"{SENSOR}/{name}", f"macros/sensor/{name}",
                      "" if name == "pin_order.rst" else note("sensor")))
    files.append((f"{SENSOR}/sensor_stimulus_pkg.sv", "tb/sensor_stimulus_pkg.sv", note("sensor")))
    return files


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
def check_files(folder, misses):
    listed = {name for name, _, _ in file_list()}
    for name in sorted(listed):
        path = folder / name
        if not path.is_file():
            misses.append(f"files: {name} is missing")
        elif path.stat().st_size == 0:
            misses.append(f"files: {name} is empty")
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if path.is_dir() or name == MANIFEST or name.startswith(WORK + "/"):
            continue
        if name not in listed:
            misses.append(f"files: {name} is not in the file list")
    return f"{len(listed)} files present, none empty"


def gds_cells(path, black_boxes, misses):
    """Shape and instance counts of each partition cell, after the checks of one GDS."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    level = path.stem
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [level]:
        misses.append(f"gds: {path.name} has the top cells {', '.join(tops)}, not {level} alone")
    for cell in layout.each_cell():
        if cell.name in black_boxes:
            continue
        if cell.is_ghost_cell():
            misses.append(f"gds: {path.name} references {cell.name}, which it does not define")
        elif cell.is_empty():
            misses.append(f"gds: {path.name} references {cell.name}, which is empty")
    counts = {}
    for name in PARTITIONS:
        cell = layout.cell(name)
        if cell is not None and not cell.is_ghost_cell():
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            counts[name] = (shapes, cell.child_instances())
    return counts


def check_gds(folder, black_boxes, misses):
    counts = {}
    for level in LEVELS:
        path = folder / level / f"{level}.gds"
        if path.is_file() and path.stat().st_size > 0:
            counts[level] = gds_cells(path, black_boxes, misses)
    for partition in PARTITIONS:
        if TOP not in counts or partition not in counts:
            continue
        own = counts[partition].get(partition)
        merged = counts[TOP].get(partition)
        if merged is None:
            misses.append(f"gds: {TOP}.gds does not hold {partition}")
        elif merged != own:
            misses.append(f"gds: {partition} in {TOP}.gds has {merged[0]} shapes and {merged[1]} "
                          f"instances, its own GDS {own[0]} and {own[1]}")
    return f"every referenced cell defined but {', '.join(sorted(black_boxes))}, partitions merged"


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    return result.stdout


# Porcelain lines start with two status columns and a space, so the output
# must not be stripped before the names are cut out.
def local_changes():
    return [line[3:] for line in git("status", "--porcelain").splitlines()]


def check_source(allow, misses):
    changes = local_changes()
    commit = git("rev-parse", "--short", "HEAD").strip()
    if changes and not allow:
        misses.append(f"source: the working tree differs from commit {commit} in "
                      f"{len(changes)} files ({', '.join(changes[:5])})")
    if changes:
        return f"commit {commit}, {len(changes)} local changes allowed"
    return f"commit {commit}, no local changes"


# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def wrap(text):
    return textwrap.wrap(text, width=76, break_on_hyphens=False)


def title(text, mark):
    return [text, mark * len(text), ""]


def write_manifest(folder):
    commit = git("rev-parse", "HEAD").strip()
    subject = git("log", "-1", "--format=%s").strip()
    changes = local_changes()
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    lines = ["=" * 29, "Brent-VDE Hand-off Manifest", "=" * 29, ""]
    lines += title("1. Source", "=")
    lines += wrap(f"The files were gathered by ``make handoff`` at {written}, from commit "
                  f"``{commit}``, whose subject is \"{subject}\".") + [""]
    if changes:
        lines += ["The working tree differed from that commit in the files below, and",
                  "the check was told to allow it.", ""]
        lines += [f"- ``{change}``" for change in changes] + [""]
    else:
        lines += ["The working tree matched that commit.", ""]
    lines += ["Each level's stages were brought up to date with the working tree before",
              "its files were taken, so every file of a level comes from the final",
              "database below. The final-stage key is the hash of that stage's",
              "inputs and command, as kept in the level's stamp.", ""]
    rows = []
    for level in LEVELS:
        database = Path(f"build/{level}/final.odb")
        stamp = Path(f"build/{level}/stamps/final.stamp")
        key = stamp.read_text().strip()[:16] if stamp.is_file() else "none"
        rows.append((level, f"``{database}``", f"{database.stat().st_size:,}", sha256(database), key))
    lines += table(("Level", "Database", "Bytes", "SHA-256", "Final-stage key"), rows) + [""]

    lines += title("2. Files", "=")
    lines += ["Every file of the hand-off is listed below with its size, its SHA-256",
              "checksum and where it was taken from. A database as the origin means",
              "that the file was written from it for the hand-off. Notes refer to",
              "section 4. The folder ``work`` holds the logs of the sessions that",
              "wrote and checked the files and the SDC that the top's views were",
              "written from, and is not part of the hand-off.", ""]
    rows = []
    for name, source, notes in file_list():
        path = folder / name
        rows.append((f"``{name}``", f"{path.stat().st_size:,}", sha256(path), f"``{source}``", notes))
    lines += table(("File", "Bytes", "SHA-256", "Taken from", "Notes"), rows) + [""]

    lines += title("3. Constraint check", "=")
    lines += wrap("Each hand-off SDC was read in an OpenSTA session that could source no "
                  "file, on the level's hand-off netlist, SPEF and Liberty, and the "
                  "project's own SDC in a session of its own on the same files. The worst "
                  "slack of every port group (a port or a bus, inputs and outputs apart) "
                  "had to agree within 0.5 ps. The table gives the largest difference and "
                  "the worst port slacks under the hand-off SDC, in ps.") + [""]
    summary = folder / WORK / "sdc" / "summary.tsv"
    if not summary.is_file():
        raise SystemExit(f"manifest: {summary} is missing, so the constraint check did not pass")
    rows = [tuple(line.split("\t")) for line in summary.read_text().splitlines() if line]
    lines += table(("Level", "Mode", "Corner", "Groups", "Difference", "Worst setup", "Worst hold"), rows) + [""]

    lines += title("4. Estimates and limits", "=")
    for number, (_, heading, text) in enumerate(NOTES, start=1):
        lines += title(f"4.{number} {heading}", "-")
        lines += wrap(text) + [""]
    (folder / MANIFEST).write_text("\n".join(lines))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("check", "manifest"))
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--black-box", action="append", default=[],
                        help="a cell that may stay empty in every GDS")
    parser.add_argument("--local-changes", choices=("refuse", "allow"), default="refuse")
    options = parser.parse_args()

    if options.action == "manifest":
        write_manifest(options.folder)
        print(f"manifest: {options.folder / MANIFEST}")
        return 0

    misses = []
    verdicts = {}
    verdicts["files"] = check_files(options.folder, misses)
    verdicts["gds"] = check_gds(options.folder, set(options.black_box), misses)
    verdicts["source"] = check_source(options.local_changes == "allow", misses)
    for miss in misses:
        print(f"FAIL {miss}")
    for check, verdict in verdicts.items():
        if not any(miss.startswith(check + ":") for miss in misses):
            print(f"PASS {check}: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
