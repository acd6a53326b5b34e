"""Liberty reader for the timing models of vpc_top"""

import bisect
import re


class Group:
    def __init__(self, kind, name, parent):
        self.kind, self.name, self.parent = kind, name, parent
        self.attributes, self.groups = {}, []


# Read a Liberty file into nested groups
def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;?)')
    root = Group("root", "", None)
    group = root
    position = 0
    while True:
        match = token.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            child = Group(match.group(1), match.group(2).strip().strip('"'), group)
            group.groups.append(child)
            group = child
        elif match.group(3):
            group = group.parent
        elif match.group(4):
            group.attributes[match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(6):
            group.attributes[match.group(6)] = match.group(7).strip()
    if text[position:].strip():
        return None
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


class Model:
    def __init__(self, path, reference):
        self.reference = reference
        root = read_liberty(path)
        libraries = [group for group in root.groups if group.kind == "library"] if root else []
        self.library = libraries[0] if libraries else None
        self.cell = None
        self.pins, self.power_pins, self.arcs = {}, set(), {}
        if self.library is None:
            return
        self.templates = {group.name: group for group in self.library.groups if group.kind == "lu_table_template"}
        cells = [group for group in self.library.groups if group.kind == "cell"]
        self.cell = cells[0] if cells else None
        if self.cell is None:
            return
        for group in self.cell.groups:
            if group.kind == "pg_pin":
                self.power_pins.add(group.name)
            elif group.kind == "pin":
                self.add_pin(group, None)
            elif group.kind == "bus":
                for pin in group.groups:
                    if pin.kind == "pin":
                        self.add_pin(pin, group.attributes.get("direction"))

    def add_pin(self, pin, bus_direction):
        self.pins[pin.name] = pin.attributes.get("direction", bus_direction)
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            side = "early" if "sdf_cond" in timing.attributes else "late"
            key = (pin.name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""), side)
            self.arcs[key] = {table.kind: table for table in timing.groups}

    # Value of one table at the reference point, by linear interpolation
    def value(self, table):
        template = self.templates.get(table.name)
        values = numbers(table.attributes.get("values", ""))
        axes = []
        for index in ("1", "2"):
            variable = template.attributes.get(f"variable_{index}") if template else None
            points = table.attributes.get(f"index_{index}") or (template.attributes.get(f"index_{index}") if template else None)
            if variable and points:
                axes.append((variable, numbers(points)))
        if not axes:
            return values[0] if values else None

        def weights(points, at):
            if len(points) == 1:
                return [(0, 1.0)]
            upper = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
            share = (at - points[upper - 1]) / (points[upper] - points[upper - 1])
            return [(upper - 1, 1.0 - share), (upper, share)]

        first = weights(axes[0][1], self.reference[axes[0][0]])
        if len(axes) == 1:
            return sum(values[i] * w for i, w in first)
        second = weights(axes[1][1], self.reference[axes[1][0]])
        columns = len(axes[1][1])
        return sum(values[i * columns + j] * wi * wj for i, wi in first for j, wj in second)

    def arc(self, pin, related, kind, side, table):
        tables = self.arcs.get((pin, related, kind, side))
        if not tables or table not in tables:
            return None
        return self.value(tables[table])


# Model arc of each kind that flow/model_paths.tcl measures: timing type, early or late group, table
ARCS = {
    "setup_rise": ("setup_rising", "late", "rise_constraint"),
    "setup_fall": ("setup_rising", "late", "fall_constraint"),
    "hold_rise": ("hold_rising", "late", "rise_constraint"),
    "hold_fall": ("hold_rising", "late", "fall_constraint"),
    "late_rise": ("rising_edge", "late", "cell_rise"),
    "late_fall": ("rising_edge", "late", "cell_fall"),
    "early_rise": ("rising_edge", "early", "cell_rise"),
    "early_fall": ("rising_edge", "early", "cell_fall"),
    "insert_min": ("min_clock_tree_path", "late", "cell_rise"),
    "insert_max": ("max_clock_tree_path", "late", "cell_rise"),
}


# Read the flat timing that flow/model_paths.tcl writes: {(pin, clock, kind): ps} and the unread line numbers
def read_paths(path):
    flat, unread = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if len(words) != 4 or words[2] not in ARCS:
                    raise ValueError
                flat[(words[0], words[1], words[2])] = float(words[3])
            except ValueError:
                unread.append(number)
    return flat, unread


# Model arc of one flat value: pin, related pin, timing type, side, table
def model_arc(pin, clock, kind):
    timing_type, side, table = ARCS[kind]
    return pin, "" if kind.startswith("insert") else clock, timing_type, side, table


# Whether a model value lies within the tolerance of the flat one
def within(difference, value, tolerance_ps, tolerance_pct):
    return abs(difference) <= max(tolerance_ps, tolerance_pct / 100 * abs(value))
