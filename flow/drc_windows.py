#!/usr/bin/env python3
# DRC windows judged by sign-off draws

import argparse
import json
import math
import pathlib
import re
import sys
from collections import Counter

import klayout.db as db

# Sign-off splits the die into equal windows of about this size
WINDOW_UM = 10.0

# Clipped layouts keep every shape that comes within 0.6 um of their window,
# so a shape is counted for each window that it reaches within this margin.
MARGIN_UM = 0.6

# Stray tap cells from outside the window are kept too, so a window is placed
# when most of its shapes, not all of them, reach one grid window.
PLACED_SHARE = 0.75


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--draws", required=True, nargs="+", type=pathlib.Path)
parser.add_argument("--shapes", type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

# Read the die area
units = None
die = None
with open(args.def_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(fields[3])
        elif fields[:1] == ["DIEAREA"]:
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            if units is None or len(numbers) != 4:
                fail(f"{args.def_file}: cannot read DIEAREA")
            die = [value / units for value in numbers]
            break
if die is None:
    fail(f"{args.def_file}: no DIEAREA")
die_width = die[2] - die[0]
die_height = die[3] - die[1]

# Set up the window grid
columns = math.ceil(die_width / WINDOW_UM - 1e-9)
rows = math.ceil(die_height / WINDOW_UM - 1e-9)
pitch_x = die_width / columns
pitch_y = die_height / rows
print(f"die {die_width:.3f} x {die_height:.3f} um: {columns} x {rows} = "
      f"{columns * rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um")


def window_box(column, row):
    x = die[0] + column * pitch_x
    y = die[1] + row * pitch_y
    return x, y, x + pitch_x, y + pitch_y


def place(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path}: cannot read ({str(error).splitlines()[0]})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    top = tops[0]
    layout.flatten(top.cell_index(), -1, True)

    # Count shapes by the span of windows that they reach
    dbu = layout.dbu
    margin = MARGIN_UM / dbu
    step_x = pitch_x / dbu
    step_y = pitch_y / dbu
    origin_x = die[0] / dbu
    origin_y = die[1] / dbu
    spans = Counter()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            spans[(int((box.left - margin - origin_x) // step_x),
                   int((box.right + margin - origin_x) // step_x),
                   int((box.bottom - margin - origin_y) // step_y),
                   int((box.top + margin - origin_y) // step_y))] += 1
    total = sum(spans.values())
    if total == 0:
        fail(f"{path}: no shapes")

    # Pick the window that most shapes reach
    reached = Counter()
    for (left, right, bottom, top_row), count in spans.items():
        for column in range(max(left, 0), min(right, columns - 1) + 1):
            for row in range(max(bottom, 0), min(top_row, rows - 1) + 1):
                reached[(column, row)] += count
    ranking = reached.most_common(2) + [(None, 0)]
    (window, best), (_, second) = ranking[0], ranking[1]
    if window is None or best == second or best < PLACED_SHARE * total:
        fail(f"{path}: cannot place on the grid "
             f"(best window reached by {best} of {total} shapes)")
    return window, best / total


def draw_name(folder):
    report = folder / "report.json"
    if report.is_file():
        try:
            data = json.loads(report.read_text())
        except ValueError:
            fail(f"{report}: not JSON")
        if "seed" in data:
            return f"seed {data['seed']}", data

        # Name a default output folder, which carries the design's name, by its build
        if folder.name == data.get("name"):
            return "/".join(folder.parts[-3:]), data
        return folder.name, data
    return folder.name, {}


# Read the draws in the order given
lines = [f"Grid: {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um "
         f"on the {die_width:.3f} x {die_height:.3f} um die",
         "Columns and rows count from 0 at the lower left corner.",
         "", f"{'Draw':<24} {'Windows':>7} {'Covered':>7}"]
judged = {}
lowest_share = 1.0
for number, folder in enumerate(args.draws, 1):
    name, report = draw_name(folder)
    paths = sorted((folder / "drc").glob("window*.gds"),
                   key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
    if not paths:
        fail(f"{folder}: no window layouts in drc/")

    # Hold the grid to the count that the report gives
    for note in report.get("checks", {}).get("drc", {}).get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match and int(match.group(2)) != columns * rows:
            fail(f"{folder}: report has {match.group(2)} windows, grid has {columns * rows}")
        if match and int(match.group(1)) != len(paths):
            fail(f"{folder}: report has {match.group(1)} windows, drc/ has {len(paths)}")

    print(f"draw {number}/{len(args.draws)} {name}: reading {len(paths)} window layouts", flush=True)
    windows = {}
    for path in paths:
        window, share = place(path)
        if window in windows:
            fail(f"{path}: placed on window {window}, as is {windows[window].name}")
        windows[window] = path
        lowest_share = min(lowest_share, share)
    for window in windows:
        judged.setdefault(window, []).append(name)
    lines.append(f"{name:<24} {len(windows):>7} {len(judged):>7}")
    print(lines[-1], flush=True)

lines += ["", f"Covered: {len(judged)} of {columns * rows} windows by {len(args.draws)} draws",
          f"Lowest share of a layout's shapes that reach its window: {lowest_share:.3f}"]

# List the windows that no draw judged, row by row
lines += ["", f"Never judged: {columns * rows - len(judged)} windows, by row (columns)"]
for row in range(rows):
    missed = [str(column) for column in range(columns) if (column, row) not in judged]
    if missed:
        lines.append(f"{row:>4}  {', '.join(missed)}")

# Find the windows that hold a new shape
if args.shapes:
    held = set()
    with open(args.shapes) as handle:
        # Skip the generator's comment lines ahead of the header
        header_number = 1
        header_line = handle.readline()
        while header_line.startswith("#"):
            header_number += 1
            header_line = handle.readline()
        header = header_line.rstrip("\n").split("\t")
        if header != ["layer", "xmin", "ymin", "xmax", "ymax"]:
            fail(f"{args.shapes}:{header_number}: header is not layer, xmin, ymin, xmax, ymax")
        count = 0
        for line_number, line in enumerate(handle, header_number + 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 5 or not re.fullmatch(r"[A-Za-z]\w*", fields[0]):
                    raise ValueError
                xmin, ymin, xmax, ymax = (float(value) for value in fields[1:])
            except ValueError:
                fail(f"{args.shapes}:{line_number}: cannot parse '{line.strip()}'")
            if xmin > xmax or ymin > ymax:
                fail(f"{args.shapes}:{line_number}: box is inverted")
            if xmin < die[0] or ymin < die[1] or xmax > die[2] or ymax > die[3]:
                fail(f"{args.shapes}:{line_number}: {fields[0]} box lies outside the die")
            count += 1

            # Take every window that the box overlaps, or the upper one on a grid line
            first_column = min(int((xmin - die[0]) // pitch_x), columns - 1)
            last_column = max(math.ceil((xmax - die[0]) / pitch_x) - 1, first_column)
            first_row = min(int((ymin - die[1]) // pitch_y), rows - 1)
            last_row = max(math.ceil((ymax - die[1]) / pitch_y) - 1, first_row)
            for column in range(first_column, min(last_column, columns - 1) + 1):
                for row in range(first_row, min(last_row, rows - 1) + 1):
                    held.add((column, row))
    if count == 0:
        fail(f"{args.shapes}: no shapes")

    # List them with the draws that judged them
    never = [window for window in held if window not in judged]
    lines += ["", f"New shapes: {count} in {len(held)} windows, "
              f"{len(held) - len(never)} judged, {len(never)} never judged",
              "", f"{'Column':>6} {'Row':>4}  {'Window (um)':<36} Judged by"]
    for column, row in sorted(held):
        box = " ".join(f"{value:8.3f}" for value in window_box(column, row))
        draws = ", ".join(judged.get((column, row), ["never"]))
        lines.append(f"{column:>6} {row:>4}  {box:<36} {draws}")

args.out.write_text("\n".join(lines) + "\n")
print()
print("\n".join(lines))
