#!/usr/bin/env python3
"""Floorplan, pin and scan check of vpc_top"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

# Floorplan and scan targets
# The starting utilization must lie in its band, and each side of the file
# region within its tolerance of the target. The compact derivative has
# targets of its own.
TARGETS = {
    "released": {"utilization": (47.0, 49.0), "file_side": 50.0, "file_side_tolerance": 0.25},
    "compact": {"utilization": (60.0, 61.0), "file_side": 49.7, "file_side_tolerance": 0.05},
}
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
ROW_HALO = 1.0
PIN_CHANNEL = 7.9
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
POWER_ONLY_LAYERS = {"M8", "M9"}
CHAINS = 16
CHAINS_BY_CLOCK = {"clk": 14, "aclk": 2}

# Edge of each port, by name
EDGES = [
    (r"^(vtx_|idx_|clk$|rst_n$)", "north"),
    (r"^(tri_|stat_|scan_)", "south"),
    (r"^(axi_|aclk$|aresetn$|pt_out_)", "east"),
    (r"^pt_in_", "west"),
]

# Pin order along each edge, as the GPU top takes it
# A name ending in [*] stands for the bits of a bus, lowest first. Each run of
# names must stand in this order in the direction given. Runs on one edge may
# interleave, and scan_en has no place of its own.
PIN_ORDER = [
    ("north", "", "west to east",
     ["vtx_valid", "vtx_ready", "vtx_cfg", "vtx_last", "vtx_data[*]",
      "idx_valid", "idx_ready", "idx_last", "idx_data[*]", "clk", "rst_n"]),
    ("south", ", triangle and status", "west to east",
     ["tri_valid", "tri_ready", "tri_data[*]", "stat_idle", "stat_flush_done", "stat_error[*]"]),
    ("south", ", scan", "west to east",
     [name for chain in range(16) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]),
    ("west", "", "south to north",
     ["pt_in_data[*]", "pt_in_valid"]),
    ("east", ", pass-through", "south to north",
     ["pt_out_data[*]", "pt_out_valid"]),
    ("east", ", AXI", "north to south",
     ["aclk", "aresetn", "axi_awvalid", "axi_awready", "axi_awaddr[*]", "axi_awlen[*]",
      "axi_wvalid", "axi_wready", "axi_wlast", "axi_wstrb[*]", "axi_wdata[*]",
      "axi_bvalid", "axi_bready", "axi_bresp[*]"]),
]
PIN_ORDER_TOLERANCE = 0.01

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


# Read cell sizes from the kit's LEF files
def read_lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


# Read the metal layers of every via that the kit's LEF files define
def read_lef_vias(platform):
    vias = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = set()
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
                elif name and len(words) >= 2 and words[0] == "LAYER" and re.match(r"M\d+$", words[1]):
                    vias[name].add(words[1])
    return vias


# Read the sections of a DEF file that the checks need
class Def:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        self.path = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [(int(x), int(y), int(count), int(step))
                     for x, y, count, step in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        for body in self.statements(text, "COMPONENTS"):
            words = body.split()
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            placed = None
            if match:
                placed = (int(match.group(2)) / self.units, int(match.group(3)) / self.units, match.group(4))
            self.components[words[0]] = (words[1], placed)
        self.pins = {}
        for body in self.statements(text, "PINS"):
            name = body.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", body)
            where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
            net = re.search(r"\+ NET (\S+)", body)
            self.pins[name] = (
                layer.group(1) if layer else None,
                (int(where.group(1)) / self.units, int(where.group(2)) / self.units) if where else None,
                net.group(1) if net else name)
        self.vias = {}
        for body in self.statements(text, "VIAS"):
            self.vias[body.split()[0]] = set(re.findall(r"\b(M\d+)\b", body))
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.net_vias = defaultdict(set)
        for body in self.statements(text, "NETS"):
            name = body.split()[0]
            connection_text = body.split("+")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connection_text)
            for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (M\d+)", body):
                self.net_layers[name].add(layer)
            for via in re.findall(r"\) (?:MASK \d+ )?([A-Za-z]\w*)", body):
                if via not in ("NEW", "RECT", "VIRTUAL", "MASK"):
                    self.net_vias[name].add(via)
        self.special_layers = defaultdict(set)
        self.special_use = {}
        for body in self.statements(text, "SPECIALNETS"):
            name = body.split()[0]
            use = re.search(r"\+ USE (\S+)", body)
            self.special_use[name] = use.group(1) if use else None
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", body):
                self.special_layers[name].add(layer)
        self.regions = {}
        for body in self.statements(text, "REGIONS"):
            name = body.split()[0]
            box = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            kind = re.search(r"\+ TYPE (\S+)", body)
            self.regions[name] = (tuple(int(value) / self.units for value in box.groups()),
                                  kind.group(1) if kind else None)
        self.groups = {}
        for body in self.statements(text, "GROUPS"):
            words = body.split()
            region = re.search(r"\+ REGION (\S+)", body)
            members = [word for word in words[1:] if not word.startswith("+")]
            if region:
                members = members[:members.index(region.group(1))] if region.group(1) in members else members
            self.groups[words[0]] = (set(members), region.group(1) if region else words[0])
        self.blockages = []
        for body in self.statements(text, "BLOCKAGES"):
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            if box and "PLACEMENT" in body:
                self.blockages.append((tuple(int(value) / self.units for value in box.groups()),
                                       "SOFT" in body or "PARTIAL" in body))

    @staticmethod
    def statements(text, section):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            return []
        return [part.strip()[1:].strip() for part in match.group(1).split(";") if part.strip().startswith("-")]

    def core(self):
        x0 = min(x for x, y, count, step in self.rows) / self.units
        y0 = min(y for x, y, count, step in self.rows) / self.units
        x1 = max(x + count * step for x, y, count, step in self.rows) / self.units
        y1 = max(y for x, y, count, step in self.rows) / self.units
        return x0, y0, x1, y1

    def utilization(self, sizes, row_height):
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 + row_height - y0)
        area = sum(sizes[master][0] * sizes[master][1] for master, placed in self.components.values())
        return 100.0 * area / core_area


def box_of(component, sizes):
    master, placed = component
    x, y, orient = placed
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def inside(box, outer, slack=1e-6):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser(description="Holds a placed or routed vpc_top to its floorplan and scan targets.")
parser.add_argument("--platform", required=True, help="ASAP7 platform folder (LEF files)")
parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan, before taps and scan")
parser.add_argument("--settings", required=True, help="folder of the flow scripts")
parser.add_argument("--stages", nargs="*", default=[], help="DEFs of later stages, for their utilization")
parser.add_argument("--layout", "--placed", dest="layout", required=True, help="DEF of the placed or routed design")
parser.add_argument("--pin-order", help="pin order written at the floorplan, to compare with the layout")
parser.add_argument("--derivative", choices=sorted(TARGETS), default="released", help="layout whose targets apply")
arguments = parser.parse_args()
UTILIZATION = TARGETS[arguments.derivative]["utilization"]
FILE_SIDE = TARGETS[arguments.derivative]["file_side"]
FILE_SIDE_TOLERANCE = TARGETS[arguments.derivative]["file_side_tolerance"]

sizes = read_lef_sizes(arguments.platform)
lef_vias = read_lef_vias(arguments.platform)
row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
print(f"reading {arguments.floorplan} and {arguments.layout}")
floorplan = Def(arguments.floorplan)
placed = Def(arguments.layout)
routed = any(placed.net_layers.values())
print(f"INFO  {arguments.layout}: {len(placed.components)} components, {len(placed.pins)} pins, "
      f"{len(placed.nets)} nets, {'routed' if routed else 'not routed'}")

# Utilization at the floorplan, from the synthesized netlist
start = floorplan.utilization(sizes, row_height)
report(UTILIZATION[0] <= start <= UTILIZATION[1], "starting utilization",
       f"{start:.2f}% at the floorplan, target {UTILIZATION[0]}% to {UTILIZATION[1]}%")
for path in arguments.stages + [arguments.layout]:
    stage = placed if path == arguments.layout else Def(path)
    filled = any(master.startswith(("FILLER", "DECAP")) for master, where in stage.components.values())
    print(f"INFO  utilization {os.path.basename(path)}: {stage.utilization(sizes, row_height):.2f}%"
          + (", fill and decaps included" if filled else ""))

# Outline
x0, y0, x1, y1 = placed.die
width, height = x1 - x0, y1 - y0
report(width > height and abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "outline",
       f"{width:.3f} x {height:.3f} um, ratio {width / height:.3f}, target {ASPECT} long east to west")

# SRAM orientation and pin side
# R0 (N) puts the pins on the west edge and MY (FN) on the east edge.
macros = {name: component for name, component in placed.components.items()
          if component[0].startswith("fakeram")}
report(len(macros) == 6, "SRAM count", f"{len(macros)} placed, 6 expected")
for name, component in sorted(macros.items()):
    orient = component[1][2] if component[1] else None
    names = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
    report(orient in ("N", "FN"), f"SRAM orientation {plain(name)}", f"{names.get(orient, orient)}, R0 or MY allowed")

# Keep-outs around the SRAMs
die_box = placed.die
macro_boxes = {name: box_of(component, sizes) for name, component in macros.items() if component[1]}
for name, box in sorted(macro_boxes.items()):
    orient = macros[name][1][2]
    report(inside(box, die_box), f"SRAM inside the die {plain(name)}", f"{box}")
    others = [other for other_name, other in macro_boxes.items() if other_name != name]
    if orient == "N":
        channel = (box[0] - PIN_CHANNEL, box[1], box[0], box[3])
    else:
        channel = (box[2], box[1], box[2] + PIN_CHANNEL, box[3])
    clear = not any(overlap(channel, other) for other in others) and inside(channel, die_box)
    covered = any(soft and overlap(channel, blockage) for blockage, soft in placed.blockages)
    report(clear and covered, f"pin channel {plain(name)}",
           f"{PIN_CHANNEL} um on the pin side {'free of SRAMs' if clear else 'blocked'}, "
           f"{'with' if covered else 'without'} a soft placement keep-out")
    halo = (box[0] - ROW_HALO, box[1] - ROW_HALO, box[2] + ROW_HALO, box[3] + ROW_HALO)
    intruders = [cell for cell, component in placed.components.items()
                 if cell not in macros and component[1] and overlap(box_of(component, sizes), halo)]
    report(not intruders, f"row halo {plain(name)}",
           f"{len(intruders)} cells within {ROW_HALO} um" + (f", such as {plain(intruders[0])}" if intruders else ""))

# File region
region = placed.regions.get("file_region")
if region is None:
    report(False, "file region", "no region named file_region")
else:
    box, kind = region
    side_x, side_y = box[2] - box[0], box[3] - box[1]
    macro_west = min(box[0] for box in macro_boxes.values()) - PIN_CHANNEL
    core = placed.core()
    logic_third = (macro_west - core[0]) / 3
    die_third = height / 3
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    report(kind == "FENCE", "file region kind", f"{kind}, a fence expected")
    report(abs(side_x - FILE_SIDE) <= FILE_SIDE * FILE_SIDE_TOLERANCE
           and abs(side_y - FILE_SIDE) <= FILE_SIDE * FILE_SIDE_TOLERANCE,
           "file region bounds", f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), "
           f"{side_x:.1f} x {side_y:.1f} um, target {FILE_SIDE} +- {100 * FILE_SIDE_TOLERANCE:.0f}%")
    report(core[0] + logic_third <= centre[0] <= core[0] + 2 * logic_third
           and y0 + die_third <= centre[1] <= y0 + 2 * die_third,
           "file region centre", f"({centre[0]:.1f}, {centre[1]:.1f}), in the middle third of the logic west "
           f"of the SRAM channels ({core[0]:.1f} to {macro_west:.1f}) and of the height")
    members = placed.groups.get("file_region", (set(), None))[0]
    file_cells = [name for name in placed.components if name.startswith("u_vrf.")]
    outside = [name for name in file_cells
               if name not in members or not inside(box_of(placed.components[name], sizes), box)]
    report(file_cells and not outside, "file cells in the region",
           f"{len(file_cells) - len(outside)} of {len(file_cells)} u_vrf cells"
           + (f", {plain(outside[0])} outside" if outside else ""))

    # Cull operand registers abutting the south side
    operand = placed.regions.get("operand_region")
    operand_cells = [name for name in placed.components if re.match(r"u_cull\.operand[012]", name)]
    if operand is None or not operand_cells:
        report(False, "operand registers", "no operand_region or no u_cull.operand0..2 registers")
    else:
        below = operand[0]
        abutting = abs(below[3] - box[1]) < 1e-3 and below[0] >= box[0] - 1e-3 and below[2] <= box[2] + 1e-3
        stray = [name for name in operand_cells if not inside(box_of(placed.components[name], sizes), below)]
        report(abutting and not stray, "operand registers",
               f"{len(operand_cells)} registers in a strip {below[3] - below[1]:.2f} um tall "
               f"{'abutting' if abutting else 'not abutting'} the file region's south side"
               + (f", {plain(stray[0])} outside it" if stray else ""))

# Pin sides and layers
wrong_side = []
wrong_layer = []
for name, (layer, where, net) in sorted(placed.pins.items()):
    if where is None:
        wrong_side.append(f"{name} unplaced")
        continue
    if name in ("VDD", "VSS"):
        continue
    bare = plain(name)
    expected = next((edge for pattern, edge in EDGES if re.match(pattern, bare)), None)
    x, y = where
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(distances, key=distances.get)
    if edge != expected:
        wrong_side.append(f"{bare} on {edge}, {expected} expected")
    if layer not in SIGNAL_LAYERS or (bare.startswith("pt_") and layer != "M6"):
        wrong_layer.append(f"{bare} on {layer}")
report(not wrong_side, "pin sides", f"{len(placed.pins)} pins" + (f", {wrong_side[0]}" if wrong_side else ""))
report(not wrong_layer, "pin layers", "signal pins on M2 to M7, the pass-through on M6"
       + (f", {wrong_layer[0]}" if wrong_layer else ""))

# Pin order along each edge
def offset_along(edge, where):
    return where[0] if edge in ("north", "south") else where[1]


def expand(names, pins):
    expanded = []
    for name in names:
        if name.endswith("[*]"):
            stem = name[:-3]
            bits = sorted(int(match.group(1)) for pin in pins
                          for match in [re.fullmatch(re.escape(stem) + r"\[(\d+)\]", pin)] if match)
            expanded += [f"{stem}[{bit}]" for bit in bits] or [name]
        else:
            expanded.append(name)
    return expanded


placed_pins = {plain(name): where for name, (layer, where, net) in placed.pins.items() if where}
ordered = set()
for edge, label, direction, names in PIN_ORDER:
    sequence = expand(names, placed_pins)
    ordered.update(sequence)
    sign = -1 if direction in ("north to south", "east to west") else 1
    missing = [name for name in sequence if name not in placed_pins]
    present = [name for name in sequence if name in placed_pins]
    out_of_order = [(first, second) for first, second in zip(present, present[1:])
                    if sign * (offset_along(edge, placed_pins[second]) - offset_along(edge, placed_pins[first])) <= 0]
    detail = f"{len(present)} pins {direction}, {sequence[0]} to {sequence[-1]}"
    if missing:
        detail += f", {len(missing)} missing such as {missing[0]}"
    if out_of_order:
        first, second = out_of_order[0]
        detail += f", {second} at {offset_along(edge, placed_pins[second]):.3f} does not follow {first} " \
                  f"at {offset_along(edge, placed_pins[first]):.3f} ({len(out_of_order)} such pairs)"
    report(not missing and not out_of_order, f"pin order {edge}{label}", detail)
unordered = sorted(set(placed_pins) - ordered - {"VDD", "VSS", "scan_en"})
report(not unordered, "pin order coverage", f"every signal pin but scan_en has its place"
       + (f", {len(unordered)} pins without, such as {unordered[0]}" if unordered else ""))

# Pin order file of the hand-off against the layout
if arguments.pin_order:
    listed = {}
    with open(arguments.pin_order) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4:
                listed[words[3]] = (words[0], words[1], float(words[2]))
    differences = []
    for name, (layer, where, net) in sorted(placed.pins.items()):
        bare = plain(name)
        if bare in ("VDD", "VSS"):
            continue
        if bare not in listed:
            differences.append(f"{bare} not listed")
            continue
        edge, listed_layer, offset = listed.pop(bare)
        if where is None or layer != listed_layer or abs(offset_along(edge, where) - offset) > PIN_ORDER_TOLERANCE:
            differences.append(f"{bare} listed on {edge} {listed_layer} at {offset:.3f}")
    differences += [f"{name} listed but not in the layout" for name in sorted(listed)]
    report(not differences, "pin order file", f"{arguments.pin_order} against the layout, within "
           f"{PIN_ORDER_TOLERANCE} um" + (f", {len(differences)} differ, such as {differences[0]}" if differences else ""))

# Routing layers of the design and of the flow's settings
supply_pins = {name for name, (layer, where, net) in placed.pins.items() if name in ("VDD", "VSS")}
supply_pin_layers = {placed.pins[name][0] for name in supply_pins}
report(supply_pin_layers == {"M9"}, "supply pins", f"on {sorted(supply_pin_layers)}, M9 expected")

# Take in the metal of each via, since a via from M7 up puts metal on M8
via_layers = {**lef_vias, **placed.vias}
unknown_vias = sorted({via for vias in placed.net_vias.values() for via in vias if via not in via_layers})
high_signal = []
for name in set(placed.net_layers) | set(placed.net_vias):
    layers = set(placed.net_layers.get(name, set()))
    for via in placed.net_vias.get(name, set()):
        layers |= via_layers.get(via, set())
    if layers - SIGNAL_LAYERS - {"M1"}:
        high_signal.append(f"{plain(name)} on {', '.join(sorted(layers - SIGNAL_LAYERS - {'M1'}))}")
report(not high_signal and not unknown_vias, "signal wires",
       f"{sum(1 for layers in placed.net_layers.values() if layers)} routed nets, at most M7"
       + (f", {sorted(high_signal)[0]}" if high_signal else "") + (f", via {unknown_vias[0]} unknown" if unknown_vias else ""))
power_nets = {name for name, use in placed.special_use.items() if use in ("POWER", "GROUND")}
other_high = [name for name, layers in placed.special_layers.items() if layers & POWER_ONLY_LAYERS and name not in power_nets]
power_high = any(placed.special_layers[name] & POWER_ONLY_LAYERS for name in power_nets)
report(power_high and not other_high, "M8 and M9", "power straps only" + (f", {other_high[0]} there" if other_high else ""))
settings = " ".join(open(path).read() for path in glob.glob(os.path.join(arguments.settings, "*.tcl")))
ranges = re.findall(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)(?:\s+-clock\s+(M\d+)-(M\d+))?", settings)
top_layers = [int(layer[1:]) for found in ranges for layer in (found[1], found[3]) if layer]
report(bool(ranges) and max(top_layers) <= 7, "routing layer setting",
       f"set_routing_layers tops {['M' + str(top) for top in top_layers]}, at most M7")

# Scan chains, traced through the netlist
driver_of = {}
loads_of = defaultdict(list)
for net, connections in placed.nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            continue
        master = placed.components.get(instance, ("", None))[0]
        if pin in ("QN", "Y", "GCLK", "L", "H") or (pin == "Q" and not master.startswith("SDF")):
            driver_of[net] = (instance, pin)
        else:
            loads_of[net].append((instance, pin))
net_of = {}
for net, connections in placed.nets.items():
    for instance, pin in connections:
        net_of[(instance, pin)] = net
port_net = {name: net for name, (layer, where, net) in placed.pins.items()}


def clock_root(net):
    for _ in range(1000):
        if net in port_net.values():
            return next(name for name, port in port_net.items() if port == net)
        if net not in driver_of:
            return None
        instance, pin = driver_of[net]
        master = placed.components[instance][0]
        if master.startswith("ICG"):
            net = net_of.get((instance, "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = net_of.get((instance, "A"))
        else:
            return None
    return None


def next_hops(net):
    """SI pins and scan outputs reached from a net through buffers and inverters, with the inversions"""
    hops = []
    start = net
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        if net != start:
            hops += [("port", name, inversions) for name, port in port_net.items()
                     if port == net and name.startswith("scan_out")]
        for instance, pin in loads_of.get(net, []):
            master = placed.components[instance][0]
            if pin == "SI":
                hops.append(("flop", instance, inversions))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                pending.append((net_of.get((instance, "Y")), inversions + master.startswith("INV")))
    return hops


scan_flops = {name for name, (master, where) in placed.components.items() if master.startswith("SDF")}
seen = set()
chains = []
for index in range(CHAINS):
    order = []
    inversions = 0
    ending = None
    hops = next_hops(port_net.get(f"scan_in[{index}]"))
    while len(hops) == 1:
        kind, target, count = hops[0]
        inversions += count
        if kind == "port":
            ending = target
            break
        if target in seen:
            break
        seen.add(target)
        order.append(target)
        inversions += 1
        hops = next_hops(net_of.get((target, "QN")))
    chains.append((index, order, ending, inversions))

chain_faults = []
lengths = defaultdict(list)
for index, order, ending, inversions in chains:
    if not order or ending != f"scan_out[{index}]":
        chain_faults.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        continue
    clocks = {clock_root(net_of.get((instance, "CLK"))) for instance in order}
    if len(clocks) != 1:
        chain_faults.append(f"chain {index} mixes clocks {sorted(str(clock) for clock in clocks)}")
        continue
    clock = clocks.pop()
    lengths[clock].append(len(order))
    if re.search(r"(^|\.)stage1(\\\[\d+\\\])?\$", order[-1]):
        chain_faults.append(f"chain {index} ends on the synchronizer stage {plain(order[-1])}")
    if inversions % 2:
        chain_faults.append(f"chain {index} inverts from scan_in to scan_out")
    print(f"INFO  chain {index:2d}: {clock}, {len(order)} flops, {inversions} inversions, ends on {plain(order[-1])}")
unchained = scan_flops - seen
report(not chain_faults and not unchained, "scan chains",
       f"{len(chains)} chains, {len(seen)} of {len(scan_flops)} scan flops"
       + (f", {chain_faults[0]}" if chain_faults else "") + (f", {len(unchained)} flops in no chain" if unchained else ""))
counts = {clock: len(found) for clock, found in lengths.items()}
balanced = all(max(found) - min(found) <= 1 for found in lengths.values())
report(counts == CHAINS_BY_CLOCK and balanced, "chains by clock",
       ", ".join(f"{clock}: {len(found)} chains of {min(found)} to {max(found)}" for clock, found in sorted(lengths.items()))
       + ", target " + ", ".join(f"{clock}: {count}" for clock, count in CHAINS_BY_CLOCK.items())
       + ", balanced within one flop")

if failures:
    print(f"check_floorplan: {len(failures)} items failed")
    sys.exit(1)
print("check_floorplan: all items passed")
