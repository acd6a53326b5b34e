#!/usr/bin/env python3
"""Timing model check of vpc_top"""

import argparse
import os
import sys
from collections import defaultdict

from liberty import ARCS, Model, model_arc, read_paths, within

GROUPS = {
    "setup": ("setup_rise", "setup_fall"),
    "hold": ("hold_rise", "hold_fall"),
    "clock-to-output, late": ("late_rise", "late_fall"),
    "clock-to-output, early": ("early_rise", "early_fall"),
    "insertion": ("insert_min", "insert_max"),
}

parser = argparse.ArgumentParser(description="Holds a timing model of vpc_top to the flat timing of the routed design.")
parser.add_argument("--model", required=True, help="Liberty model of one corner")
parser.add_argument("--paths", required=True, help="flat timing of the same corner, from flow/model_paths.tcl")
parser.add_argument("--corner", required=True, help="corner name for the report")
parser.add_argument("--load", type=float, default=4.0, help="output load of the flat timing, fF")
parser.add_argument("--tolerance-ps", type=float, default=1.0)
parser.add_argument("--tolerance-pct", type=float, default=1.5)
parser.add_argument("--cell", default="vpc_top")
arguments = parser.parse_args()

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


def finish():
    if failures:
        print(f"check_model: {len(failures)} items failed at {arguments.corner}")
        sys.exit(1)
    print(f"check_model: all items passed at {arguments.corner}")
    sys.exit(0)


for path in (arguments.model, arguments.paths):
    if not os.path.isfile(path):
        report(False, "inputs", f"{path} is missing")
if failures:
    finish()

# Read the model at zero slew and the load of the flat timing
print(f"reading {arguments.model}")
reference = {
    "input_net_transition": 0.0,
    "related_pin_transition": 0.0,
    "constrained_pin_transition": 0.0,
    "total_output_net_capacitance": arguments.load,
}
model = Model(arguments.model, reference)
if model.cell is None or model.cell.name != arguments.cell:
    report(False, "model cell", f"no cell {arguments.cell} in {arguments.model}")
    finish()
library = model.library
print(f"INFO  library {library.name}, {library.attributes.get('nom_voltage')} V, "
      f"{library.attributes.get('nom_temperature')} C, {len(model.pins)} pins, {len(model.arcs)} timing groups")

# Read the flat timing
print(f"reading {arguments.paths}")
flat, unread = read_paths(arguments.paths)
report(not unread and bool(flat), "flat timing", f"{len(flat)} values"
       + (f", unread lines {unread[:5]}" if unread else ""))

# Compare every measured value with the model's arc
tolerance = f"{arguments.tolerance_ps:g} ps or {arguments.tolerance_pct:g}%"
print(f"INFO  tables read at 0 ps of slew and {arguments.load:g} fF, tolerance {tolerance}, model minus flat")
differences = defaultdict(list)
missing = []
for (pin, clock, kind), value in sorted(flat.items()):
    modelled = model.arc(*model_arc(pin, clock, kind))
    if modelled is None:
        missing.append(f"{pin} {kind} {clock}")
        continue
    differences[kind].append((modelled - value, pin, clock, value, modelled))

# Find model arcs that no flat path backs
measured = {(pin, "" if kind.startswith("insert") else clock, kind) for pin, clock, kind in flat}
extra = []
for (pin, related, timing_type, side), tables in model.arcs.items():
    for kind, (arc_type, arc_side, table) in ARCS.items():
        if arc_type == timing_type and arc_side == side and table in tables and (pin, related, kind) not in measured:
            extra.append(f"{pin} {kind} {related}")

report(not missing, "model arcs", f"{len(flat) - len(missing)} of {len(flat)} flat values have an arc"
       + (f", none for {', '.join(missing[:5])}" + (f" and {len(missing) - 5} more" if len(missing) > 5 else "")
          if missing else ""))
report(not extra, "flat paths", "every arc of the model has a flat path"
       if not extra else f"no flat path for {', '.join(extra[:5])}" + (f" and {len(extra) - 5} more" if len(extra) > 5 else ""))

# Judge each group of arcs
for group, kinds in GROUPS.items():
    rows = [row for kind in kinds for row in differences[kind]]
    if not rows:
        report(False, group, "no arcs compared")
        continue
    outside = [row for row in rows if not within(row[0], row[3], arguments.tolerance_ps, arguments.tolerance_pct)]
    worst = max(rows, key=lambda row: abs(row[0]))
    detail = (f"{len(rows)} arcs, worst {worst[0]:+.2f} ps at {worst[1]} ({worst[2]}), "
              f"flat {worst[3]:.2f}, model {worst[4]:.2f}")
    if outside:
        detail += f", {len(outside)} outside {tolerance}"
    report(not outside, group, detail)
    for row in sorted(outside, key=lambda row: -abs(row[0]))[:10]:
        print(f"      {row[1]:22s} {row[2]:5s} flat {row[3]:9.2f}  model {row[4]:9.2f}  {row[0]:+7.2f} ps")

# Show the insertion that the model carries
for (pin, clock, kind), value in sorted(flat.items()):
    if kind == "insert_min":
        latest = flat.get((pin, clock, "insert_max"))
        print(f"INFO  {clock} insertion at {arguments.corner}, nominal: earliest {value:.1f} ps, latest "
              f"{latest:.1f} ps at the registers")

# List the pins that have no arc at all
bare = sorted(set(model.pins) - {pin for pin, related, timing_type, side in model.arcs})
print(f"INFO  pins without an arc: {', '.join(bare) if bare else 'none'}")

finish()
