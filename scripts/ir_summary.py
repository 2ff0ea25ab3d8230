#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_summary.py  Tables of the grid analysis
# -----------------------------------------------------------------------------
# Reads the cases that scripts/ir_grid.tcl solved under one folder and prints
# the drop budget, the drop at the specification's SRAM power, the bump
# origin comparison and the hot spots of the logic. A case that is missing
# or unreadable fails the run.

import argparse
import csv
import math
import os
import re
import statistics
import sys

RAILS = ("VDD", "VSS")
SUPPLY = 0.7
RESULT = re.compile(r"^(VDD|VSS) ([\d.]+) mV ([\d.]+)% at (\S+) \(([-\d.]+), ([-\d.]+)\) "
                    r"power ([\d.]+) mW, macros ([\d.]+) mW")
CLOCK_CELL = re.compile(r"^(clkbuf|clk_root|clk_trunk|sram_clock)")
SURROUNDING_UM = 5.0
# The rows of hold buffers along the SRAMs' west face belong to the column.
SRAM_FACE_UM = 2.5


class AnalysisError(Exception):
    pass


def read_result(folder, rail):
    path = os.path.join(folder, f"{rail}.result.txt")
    if not os.path.isfile(path):
        raise AnalysisError(f"{path} is missing")
    with open(path) as stream:
        line = stream.readline().strip()
    match = RESULT.match(line)
    if not match:
        raise AnalysisError(f"{path}: unreadable result '{line}'")
    return {"mv": float(match.group(2)), "pct": float(match.group(3)), "at": match.group(4),
            "x": float(match.group(5)), "y": float(match.group(6)),
            "power": float(match.group(7)), "macros": float(match.group(8))}


def read_drops(folder, rail):
    """Worst drop in mV and place of each instance."""
    path = os.path.join(folder, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise AnalysisError(f"{path} is missing")
    drops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, ValueError):
                raise AnalysisError(f"{path}: unreadable row {row}")
            drop = 1e3 * (volts if rail == "VSS" else SUPPLY - volts)
            name = row["Instance"]
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, x, y)
    if not drops:
        raise AnalysisError(f"{path} holds no points")
    return drops


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


# =============================================================================
# Drop budget at the worst point of the grid as built
# =============================================================================
def budget(root, steps):
    rows = []
    for rail in RAILS:
        base = read_result(os.path.join(root, "base"), rail)
        previous = None
        parts = []
        for case, label in steps:
            drops = read_drops(os.path.join(root, case), rail)
            if base["at"] not in drops:
                raise AnalysisError(f"{case}: no drop at {base['at']}")
            drop = drops[base["at"]][0]
            if previous is not None:
                parts.append((label, previous - drop))
            previous = drop
        parts.append(("rails, followpins and cell pins", previous))
        for label, part in parts:
            rows.append((rail, label, f"{part:.1f}"))
        rows.append((rail, f"total at {base['at']}", f"{base['mv']:.1f}"))
    return table("Drop budget at each rail's worst point", ("rail", "part", "mV"), rows)


# =============================================================================
# Whole-grid figures of other cases
# =============================================================================
def cases(root, names, title):
    rows = []
    for case, label in names:
        figures = [read_result(os.path.join(root, case), rail) for rail in RAILS]
        rows.append((label, f"{figures[0]['power']:.1f}", f"{figures[0]['macros']:.1f}",
                     f"{figures[0]['pct']:.2f}% ({figures[0]['mv']:.1f} mV)",
                     f"{figures[1]['pct']:.2f}% ({figures[1]['mv']:.1f} mV)"))
    return table(title, ("case", "power mW", "SRAMs mW", "VDD drop", "VSS drop"), rows)


# =============================================================================
# Hot spots of the logic
# =============================================================================
def sram_west(def_path):
    """West face of the SRAM column in um, from the macros' places in the DEF."""
    units = None
    faces = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            match = re.search(r"fakeregfile_32x46 \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                faces.append(float(match.group(1)) / units)
            if words[:2] == ["END", "COMPONENTS"]:
                break
    if not faces:
        raise AnalysisError(f"{def_path}: no SRAM macros placed")
    return min(faces)


def hot_spots(folder, label, sram_x0):
    rows = []
    for rail in RAILS:
        drops = read_drops(folder, rail)
        cells = {name: value for name, value in drops.items()
                 if not name.endswith("u_macro") and not name.startswith(("FILLER", "TAP", "PHY_EDGE"))}
        grid = {}
        for name, (drop, x, y) in cells.items():
            grid.setdefault((int(x // SURROUNDING_UM), int(y // SURROUNDING_UM)), []).append(drop)

        medians = {}

        def surroundings(x, y):
            key = (int(x // SURROUNDING_UM), int(y // SURROUNDING_UM))
            if key not in medians:
                near = []
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        near += grid.get((key[0] + dx, key[1] + dy), [])
                medians[key] = statistics.median(near)
            return medians[key]

        groups = {
            "clock buffers": lambda name, x: CLOCK_CELL.match(name) is not None,
            "entry array and select": lambda name, x: x < sram_x0 - SRAM_FACE_UM and CLOCK_CELL.match(name) is None,
            "SRAM column, its faces and the issue channel":
                lambda name, x: x >= sram_x0 - SRAM_FACE_UM and CLOCK_CELL.match(name) is None,
        }
        for group, member in groups.items():
            found = [(drop, name, x, y) for name, (drop, x, y) in cells.items() if member(name, x)]
            if not found:
                raise AnalysisError(f"{label}: no {group} on {rail}")
            worst, name, x, y = max(found)
            excess, excess_name = max((drop - surroundings(cx, cy), cell) for drop, cell, cx, cy in found)
            rows.append((rail, group, name, f"({x:.1f}, {y:.1f})", f"{worst:.1f}",
                         f"{surroundings(x, y):.1f}", f"{excess:.1f} at {excess_name}"))
    return table(f"Hot spots of the logic, {label}",
                 ("rail", "group", "worst cell", "at um", "mV", "median near it", "largest excess over the median near it, mV"),
                 rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with one subfolder a case")
    parser.add_argument("--layout", required=True, help="the solved layout's DEF")
    parser.add_argument("--origins", nargs="+", default=[], metavar="CASE=LABEL")
    arguments = parser.parse_args()
    root = arguments.folder
    try:
        west = sram_west(arguments.layout)
        parts = [budget(root, [("base", "as built"),
                               ("mesh", "bump feed points, M8 and M9 mesh, V8"),
                               ("straps", "M5 to M7 straps, V5 to V7"),
                               ("stacks", "V2 to V4 stacks, M3, M4 and the SRAM pin vias")]),
                 cases(root, [("base", "as built"), ("spec", "each SRAM at 1.2 mW")],
                       "Drop at the sign-off's power and at the specification's SRAM power"),
                 cases(root, [tuple(item.split("=", 1)) for item in ["base=as built"] + arguments.origins],
                       "Bump array origins"),
                 hot_spots(os.path.join(root, "base"), "sign-off power", west),
                 hot_spots(os.path.join(root, "spec"), "each SRAM at 1.2 mW", west)]
    except AnalysisError as error:
        print(f"ir_summary: {error}", file=sys.stderr)
        return 1
    print("\n".join(parts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
