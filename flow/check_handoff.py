#!/usr/bin/env python3
"""Hand-off view check of vpc_top"""

import argparse
import os
import re
import sys
from collections import Counter

from liberty import Model

# Point at which the arcs are read: clock and data slew in ps, output load in fF
REFERENCE = {
    "input_net_transition": 20.0,
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "total_output_net_capacitance": 4.0,
}

# Arcs shown from each model: pin, related pin, timing type, tables
SHOWN_ARCS = [
    ("tri_valid", "clk", "rising_edge", ("cell_rise", "cell_fall")),
    ("vtx_data[0]", "clk", "setup_rising", ("rise_constraint", "fall_constraint")),
    ("vtx_data[0]", "clk", "hold_rising", ("rise_constraint", "fall_constraint")),
    ("pt_in_data[0]", "clk", "setup_rising", ("rise_constraint", "fall_constraint")),
    ("pt_out_data[0]", "clk", "rising_edge", ("cell_rise", "cell_fall")),
]

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


def listed(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# Read the die, the cells by master and the pins of a DEF
def read_def(path):
    die, units, masters, pins = None, None, Counter(), {}
    in_components, in_pins = False, False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                component = re.match(r"\s*- (\S+) (\S+)", line)
                if component:
                    masters[component.group(2)] += 1
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                entry = re.match(r"\s*- (\S+) \+ NET", line)
                if entry:
                    name = entry.group(1).replace("\\", "")
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if direction and name:
                    pins[name] = direction.group(1).lower()
    return die, units, masters, pins


# Read the size and the pins of a LEF abstract
def read_lef(path):
    size, origin, pins, uses = None, (0.0, 0.0), {}, {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                name = words[1].replace("\\", "")
                pins[name] = None
            elif words[0] == "DIRECTION" and name:
                pins[name] = words[1].lower()
            elif words[0] == "USE" and name:
                uses[name] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return size, origin, pins, uses


# Read the ports of the top module of a Verilog netlist
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        return None
    body = text[start.start():text.index("endmodule", start.start())]
    pins = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in [item.strip() for item in names.split(",") if item.strip()]:
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    pins[f"{name}[{bit}]"] = direction
            else:
                pins[name] = direction
    return pins


# Read the top cell of a GDS: its outline in um, its cells by name and its pin labels
def read_gds(path, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        return None
    box = cell.bbox()
    outline = [value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)]
    cells = Counter()
    for instance in cell.each_inst():
        cells[layout.cell(instance.cell_index).name] += instance.size()
    labels = set()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    return outline, cells, labels, [other.name for other in layout.top_cells()]


parser = argparse.ArgumentParser(description="Holds the hand-off views of vpc_top to the routed layout and to each other.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, final.def")
parser.add_argument("--gds", required=True, help="GDS of the hand-off")
parser.add_argument("--lef", required=True, help="abstract LEF of the hand-off")
parser.add_argument("--netlist", required=True, help="netlist of the hand-off")
parser.add_argument("--slow", required=True, help="timing model at SS")
parser.add_argument("--fast", required=True, help="timing model at FF")
parser.add_argument("--top", default="vpc_top")
arguments = parser.parse_args()

for path in (arguments.def_file, arguments.gds, arguments.lef, arguments.netlist, arguments.slow, arguments.fast):
    if not os.path.isfile(path):
        report(False, "views", f"{path} is missing")
if failures:
    print(f"check_handoff: {len(failures)} items failed")
    sys.exit(1)

# Compare the abstract with the routed layout
print(f"reading {arguments.def_file} and {arguments.lef}")
die, units, def_masters, def_pins = read_def(arguments.def_file)
size, origin, lef_pins, lef_uses = read_lef(arguments.lef)
if die is None or units is None or size is None:
    report(False, "LEF size", "no DIEAREA in the DEF or no SIZE in the LEF")
else:
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    same = abs(size[0] - width) < 0.5 / units and abs(size[1] - height) < 0.5 / units
    report(same and origin == (0.0, 0.0) and die[:2] == [0, 0], "LEF size",
           f"{size[0]:.3f} x {size[1]:.3f} um, DEF die {width:.3f} x {height:.3f} um from ({die[0]}, {die[1]})")

only_def = set(def_pins) - set(lef_pins)
only_lef = set(lef_pins) - set(def_pins)
turned = {name for name in set(def_pins) & set(lef_pins) if def_pins[name] != lef_pins[name]}
report(not (only_def or only_lef), "LEF pins",
       f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
       + (f", only in the DEF: {listed(only_def)}" if only_def else "")
       + (f", only in the LEF: {listed(only_lef)}" if only_lef else ""))
report(not turned, "LEF pin directions",
       f"{len(set(def_pins) & set(lef_pins)) - len(turned)} pins as in the DEF"
       + (f", other direction: {listed(turned)}" if turned else ""))

signal_pins = {name: direction for name, direction in lef_pins.items() if lef_uses.get(name) not in ("power", "ground")}
supply_pins = set(lef_pins) - set(signal_pins)
print(f"INFO  LEF: {len(signal_pins)} signal pins, supply pins {listed(supply_pins)}")


# Compare a list of pins and directions with the signal pins of the LEF
def compare_pins(item, pins):
    missing = set(signal_pins) - set(pins)
    extra = set(pins) - set(signal_pins)
    turned = {name for name in set(pins) & set(signal_pins) if pins[name] != signal_pins[name]}
    detail = f"{len(pins)} pins, {len(signal_pins)} signal pins in the LEF"
    if missing:
        detail += f", not in it: {listed(missing)}"
    if extra:
        detail += f", not in the LEF: {listed(extra)}"
    if turned:
        detail += f", other direction: {listed(turned)}"
    report(not (missing or extra or turned), item, detail)


# Compare the GDS with the routed layout
# Via cells are left out of the count, since the DEF holds vias in its wires.
print(f"reading {arguments.gds}")
found = read_gds(arguments.gds, arguments.top)
if found is None:
    report(False, "GDS top cell", f"no cell {arguments.top}")
else:
    outline, gds_cells, labels, tops = found
    report(tops == [arguments.top], "GDS top cell", ", ".join(tops))
    if die is not None and units is not None:
        expected = [value / units for value in die]
        report(all(abs(a - b) < 0.5 / units for a, b in zip(outline, expected)), "GDS outline",
               f"({outline[0]:.3f}, {outline[1]:.3f}) to ({outline[2]:.3f}, {outline[3]:.3f}) um, DEF die "
               f"({expected[0]:.3f}, {expected[1]:.3f}) to ({expected[2]:.3f}, {expected[3]:.3f}) um")
    placed = Counter({name: count for name, count in gds_cells.items() if not name.upper().startswith("VIA")})
    differ = {name for name in set(placed) | set(def_masters) if placed[name] != def_masters[name]}
    detail = f"{sum(placed.values())} cells of {len(placed)} masters, DEF {sum(def_masters.values())} of {len(def_masters)}"
    if differ:
        detail += ", other counts: " + listed(f"{name} {placed[name]} against {def_masters[name]}" for name in differ)
    report(not differ, "GDS cells", detail)
    missing = set(lef_pins) - labels
    extra = labels - set(lef_pins)
    report(not (missing or extra), "GDS pin labels",
           f"{len(labels)} labels, {len(lef_pins)} LEF pins"
           + (f", not labelled: {listed(missing)}" if missing else "")
           + (f", not in the LEF: {listed(extra)}" if extra else ""))

# Compare the netlist's ports with the LEF
print(f"reading {arguments.netlist}")
netlist_pins = read_netlist(arguments.netlist, arguments.top)
if netlist_pins is None:
    report(False, "netlist pins", f"no module {arguments.top}")
else:
    compare_pins("netlist pins", netlist_pins)

# Compare each timing model's pins with the LEF
models = {}
for corner, path in (("SS", arguments.slow), ("FF", arguments.fast)):
    print(f"reading {path}")
    model = Model(path, REFERENCE)
    if model.cell is None:
        report(False, f"{corner} model", "not a Liberty file with one cell")
        continue
    models[corner] = model
    library = model.library
    print(f"INFO  {corner} model: library {library.name}, cell {model.cell.name}, "
          f"{library.attributes.get('nom_voltage')} V, {library.attributes.get('nom_temperature')} C, "
          f"{len(model.arcs)} timing groups")
    report(model.cell.name == arguments.top, f"{corner} model cell", f"{model.cell.name}")
    compare_pins(f"{corner} model pins", model.pins)
    report(model.power_pins == supply_pins, f"{corner} model supply pins",
           f"{listed(model.power_pins)}, LEF {listed(supply_pins)}")

if len(models) == 2:
    slow, fast = models["SS"], models["FF"]

    # Check that each model was written at its own corner
    slow_voltage = float(slow.library.attributes.get("nom_voltage", "nan"))
    fast_voltage = float(fast.library.attributes.get("nom_voltage", "nan"))
    report(fast_voltage > slow_voltage, "model corners",
           f"SS model at {slow_voltage} V, FF model at {fast_voltage} V")

    # Compare the clock-to-output of every triangle-port output
    outputs = sorted(name for name, direction in signal_pins.items() if name.startswith("tri_") and direction == "output")
    slower, missing = [], []
    margins = []
    for name in outputs:
        for side in ("early", "late"):
            for table in ("cell_rise", "cell_fall"):
                slow_value = slow.arc(name, "clk", "rising_edge", side, table)
                fast_value = fast.arc(name, "clk", "rising_edge", side, table)
                if slow_value is None or fast_value is None:
                    missing.append(f"{name} {side} {table}")
                    continue
                margins.append(slow_value - fast_value)
                if fast_value >= slow_value:
                    slower.append(f"{name} {side} {table}")
    detail = f"{len(outputs)} triangle-port outputs, {len(margins)} tables"
    if margins:
        detail += f", FF faster by {min(margins):.1f} to {max(margins):.1f} ps"
    if missing:
        detail += f", no arc: {listed(missing, 3)}"
    if slower:
        detail += f", FF not faster: {listed(slower, 3)}"
    report(bool(outputs) and not missing and not slower, "FF clock-to-output", detail)

    # Show a few arcs from both models
    load = REFERENCE["total_output_net_capacitance"]
    slew = REFERENCE["input_net_transition"]
    print(f"INFO  arcs at {slew:.0f} ps of clock and data slew and {load:.0f} fF of load, in ps, "
          "early / late where the model gives both")
    print(f"INFO  {'pin':16s} {'arc':14s} {'table':16s} {'SS':>16s} {'FF':>16s}")
    for pin, related, kind, tables in SHOWN_ARCS:
        for table in tables:
            cells = []
            for model in (slow, fast):
                early = model.arc(pin, related, kind, "early", table)
                late = model.arc(pin, related, kind, "late", table)
                shown = [value for value in (early, late) if value is not None]
                cells.append(" / ".join(f"{value:.1f}" for value in shown) if shown else "none")
            print(f"INFO  {pin:16s} {kind:14s} {table:16s} {cells[0]:>16s} {cells[1]:>16s}")

if failures:
    print(f"check_handoff: {len(failures)} items failed")
    sys.exit(1)
print("check_handoff: all items passed")
