#!/usr/bin/env python3
"""Abstract of the 1.2 GHz grade against the released one"""

import argparse
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_PINS = ("VDD", "VSS")
SUPPLY_LAYER = "M9"

failures = []
listed = {}


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


# Report one difference of a group, printing no more than the list allows
def differs(group, item, detail):
    listed[group] = listed.get(group, 0) + 1
    if arguments.list == 0 or listed[group] <= arguments.list:
        report(False, item, detail)
    else:
        failures.append(item)


def unlisted(group):
    hidden = listed.get(group, 0) - arguments.list
    if arguments.list and hidden > 0:
        print(f"INFO  {group}: {hidden} more differences not listed (--list 0 lists every one)")


def names(found, count=5):
    return ", ".join(found[:count]) + (f" and {len(found) - count} more" if len(found) > count else "") if found else "none"


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.pins = {}
        self.order = []
        self.obstructions = []
        self.size = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.ports = []


# Split the file into tokens, keeping the comment lines apart
def tokenize(path):
    comments, tokens = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text, hash_mark, _ = line.partition("#")
            if hash_mark:
                comments.append(line.rstrip("\n"))
            for word in text.replace(";", " ; ").split():
                tokens.append((word, number))
    return comments, tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.place = 0

    def next(self):
        if self.place >= len(self.tokens):
            raise LefError("the file ends inside a statement")
        word, _ = self.tokens[self.place]
        self.place += 1
        return word

    def peek(self):
        return self.tokens[self.place][0] if self.place < len(self.tokens) else None

    def line(self):
        return self.tokens[min(self.place, len(self.tokens) - 1)][1]

    # Read the words of a statement up to its semicolon
    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def end(self, name):
        found = self.next()
        if found != name:
            raise LefError(f"END {found} where END {name} was expected, line {self.line()}")


def number(word, line):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{word} is not a number, line {line}") from None


# Read the shapes of a PORT or OBS, each as layer, kind and exact coordinates
def read_shapes(reader):
    shapes, layer = [], None
    while (word := reader.next()) != "END":
        line = reader.line()
        words = reader.statement()
        if word == "LAYER":
            layer = " ".join(words)
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{word} ahead of any LAYER, line {line}")
            mask = tuple(words[:2]) if words[:1] == ["MASK"] else ()
            coordinates = tuple(number(value, line) for value in words[len(mask):])
            if word == "RECT" and len(coordinates) != 4 or len(coordinates) % 2:
                raise LefError(f"{word} with {len(coordinates)} coordinates, line {line}")
            shapes.append((layer, word, mask, coordinates))
        elif word == "VIA":
            shapes.append((layer, word, (), tuple(words)))
        elif word == "CLASS":
            shapes.append(("", "CLASS", (), tuple(words)))
        else:
            raise LefError(f"{word} is not read inside PORT or OBS, line {line}")
    return shapes


def read_pin(reader, name):
    pin = Pin(name)
    while True:
        word = reader.next()
        if word == "END":
            reader.end(name)
            return pin
        if word == "PORT":
            if reader.peek() == ";":
                reader.next()
            pin.ports.append(read_shapes(reader))
            continue
        words = reader.statement()
        if word in pin.statements:
            raise LefError(f"pin {name} gives {word} twice, line {reader.line()}")
        pin.statements[word] = " ".join(words)


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        word = reader.next()
        if word == "END":
            reader.end(name)
            return macro
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro.pins:
                raise LefError(f"pin {pin_name} is given twice, line {reader.line()}")
            macro.pins[pin_name] = read_pin(reader, pin_name)
            macro.order.append(pin_name)
        elif word == "OBS":
            macro.obstructions.extend(read_shapes(reader))
        else:
            words = reader.statement()
            if word in macro.statements:
                raise LefError(f"macro {name} gives {word} twice, line {reader.line()}")
            macro.statements[word] = " ".join(words)


# Read the library statements and the one macro of an abstract
def read_lef(path):
    comments, tokens = tokenize(path)
    reader = Reader(tokens)
    library, macros = {}, []
    while reader.peek() is not None:
        word = reader.next()
        if word == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif word == "UNITS":
            while (unit := reader.next()) != "END":
                library[f"UNITS {unit}"] = " ".join(reader.statement())
            reader.end("UNITS")
        elif word == "END":
            reader.end("LIBRARY")
            if reader.peek() is not None:
                raise LefError(f"{reader.peek()} after END LIBRARY, line {reader.line()}")
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
            raise LefError(f"{word} is not read in an abstract, line {reader.line()}")
        else:
            library[word] = " ".join(reader.statement())
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, one expected")
    size = macros[0].statements.get("SIZE", "").split()
    if len(size) != 3 or size[1] != "BY":
        raise LefError(f"macro {macros[0].name} has no SIZE of the form W BY H")
    macros[0].size = (number(size[0], 0), number(size[2], 0))
    return comments, library, macros[0]


def shown(shape):
    layer, kind, mask, coordinates = shape
    values = (format(value.normalize(), "f") if isinstance(value, Decimal) else value for value in coordinates)
    return " ".join([layer, kind, *mask, *values])


def sorted_ports(ports):
    return sorted((sorted(port, key=shown) for port in ports), key=lambda port: [shown(shape) for shape in port])


# Order the signal pins along each edge by the shapes that touch it
def edge_order(macro):
    width, height = macro.size
    edges, inside = {"north": [], "south": [], "east": [], "west": []}, []
    for name in macro.order:
        pin = macro.pins[name]
        if pin.statements.get("USE") in ("POWER", "GROUND"):
            continue
        found = None
        for shape in (shape for port in pin.ports for shape in port if shape[1] == "RECT"):
            left, bottom, right, top = shape[3]
            for edge, touches, along in (("west", left == 0, bottom), ("east", right == width, bottom),
                                         ("south", bottom == 0, left), ("north", top == height, left)):
                if touches and found is None:
                    found = (edge, along, shape[0])
        if found is None:
            inside.append(name)
        else:
            edges[found[0]].append((found[1], found[2], name))
    return {edge: [name for _, _, name in sorted(pins)] for edge, pins in edges.items()}, inside


parser = argparse.ArgumentParser(description="Compares the outline, pins, pin shapes and pin order of two abstracts of vpc_top")
parser.add_argument("released", help="LEF abstract of the released design, such as views/vpc_top.lef")
parser.add_argument("grade", help="LEF abstract of the 1.2 GHz grade")
parser.add_argument("--list", type=int, default=20, help="differences to print in each group, 0 for all")
arguments = parser.parse_args()

# Read both abstracts
read = []
for path, role in ((arguments.released, "released"), (arguments.grade, "grade's")):
    try:
        comments, library, macro = read_lef(path)
    except (OSError, LefError) as error:
        report(False, f"{role} abstract", f"{path} cannot be read: {error}")
        continue
    shapes = sum(len(port) for pin in macro.pins.values() for port in pin.ports)
    print(f"compare_lef: {path}: macro {macro.name}, {len(macro.pins)} pins with {shapes} shapes, "
          f"{len(macro.obstructions)} obstruction shapes")
    for comment in comments:
        print(f"INFO  {role} comment, not compared: {comment}")
    read.append((library, macro))
if len(read) != 2:
    print(f"compare_lef: FAIL, {' and '.join(failures)} not read")
    sys.exit(1)
(old_library, old), (new_library, new) = read

# Compare the library statements and the macro's own
keys = list(old_library) + [key for key in new_library if key not in old_library]
differ = [key for key in keys if old_library.get(key) != new_library.get(key)]
for key in differ:
    report(False, f"library {key}", f"released {old_library.get(key)}, grade {new_library.get(key)}")
report(not differ, "library statements", f"{len(keys)} compared, {len(differ)} differ")

old.statements.setdefault("ORIGIN", "0 0")
new.statements.setdefault("ORIGIN", "0 0")
keys = list(old.statements) + [key for key in new.statements if key not in old.statements]
differ = [key for key in keys if old.statements.get(key) != new.statements.get(key)]
for key in differ:
    report(False, f"macro {key}", f"released {old.statements.get(key)}, grade {new.statements.get(key)}")
report(old.name == new.name, "macro name", f"released {old.name}, grade {new.name}")
for key in ("SIZE", "ORIGIN", "CLASS"):
    if key not in old.statements:
        report(False, f"macro {key}", "not in the released abstract")
report(not differ, "macro statements", f"{len(keys)} compared ({', '.join(keys)}), {len(differ)} differ, "
       f"SIZE {new.statements.get('SIZE')}, ORIGIN {new.statements.get('ORIGIN')}, CLASS {new.statements.get('CLASS')}")

# Compare the pins, their direction and use, and their shapes
missing = [name for name in old.order if name not in new.pins]
added = [name for name in new.order if name not in old.pins]
for name in missing:
    differs("pins", f"pin {name}", "not in the grade's abstract")
for name in added:
    differs("pins", f"pin {name}", "not in the released abstract")
unlisted("pins")
report(not (missing or added), "pins", f"{len(old.pins)} released, {len(new.pins)} grade's, "
       f"{len(missing)} missing, {len(added)} added")

common = [name for name in old.order if name in new.pins]
differ = 0
for name in common:
    before, after = old.pins[name].statements, new.pins[name].statements
    for key in ("DIRECTION", "USE"):
        if key not in before:
            report(False, f"pin {name} {key}", "not in the released abstract")
    for key in list(before) + [key for key in after if key not in before]:
        if before.get(key) != after.get(key):
            differ += 1
            differs("pin statements", f"pin {name} {key}", f"released {before.get(key, 'absent')}, grade {after.get(key, 'absent')}")
unlisted("pin statements")
statements = sum(len(old.pins[name].statements) for name in common)
report(not differ, "pin statements", f"{statements} released statements of {len(common)} pins compared "
       f"(DIRECTION, USE and any other), {differ} differ")

compared = differ = 0
for name in common:
    before, after = sorted_ports(old.pins[name].ports), sorted_ports(new.pins[name].ports)
    compared += sum(map(len, before))
    if before != after:
        differ += 1
        differs("pin shapes", f"pin {name} shapes", f"released {'; '.join(shown(shape) for port in before for shape in port)}, "
               f"grade {'; '.join(shown(shape) for port in after for shape in port)}")
unlisted("pin shapes")
report(not differ and compared > 0, "pin shapes", f"{compared} released shapes of {len(common)} pins compared, "
       f"pins with other shapes: {differ}")

# Compare the order of the pins in the file and along each edge
moved = [position for position, (one, other) in enumerate(zip(old.order, new.order)) if one != other]
if moved:
    first = moved[0]
    report(False, "pin order in the file", f"{len(moved)} of {min(len(old.order), len(new.order))} positions differ, "
           f"the first at {first + 1}: released {old.order[first]}, grade {new.order[first]}")
else:
    report(len(old.order) == len(new.order), "pin order in the file", f"{len(old.order)} positions compared, 0 differ")
old_edges, old_inside = edge_order(old)
new_edges, new_inside = edge_order(new)
for edge in old_edges:
    same = old_edges[edge] == new_edges[edge]
    detail = f"{len(old_edges[edge])} released pins, {len(new_edges[edge])} grade's"
    if not same:
        first = next((index for index, (one, other) in enumerate(zip(old_edges[edge], new_edges[edge])) if one != other),
                     min(len(old_edges[edge]), len(new_edges[edge])))
        detail += f", first difference at position {first + 1}: released " \
                  f"{(old_edges[edge] + ['none'])[first]}, grade {(new_edges[edge] + ['none'])[first]}"
    report(same, f"pin order {edge}", detail)
report(old_inside == new_inside, "signal pins off the edges", f"released {names(old_inside)}, grade {names(new_inside)}")

# Compare the supply pins on the top layer
for name in SUPPLY_PINS:
    before = sorted((shape for port in old.pins[name].ports for shape in port if shape[0] == SUPPLY_LAYER), key=shown) \
        if name in old.pins else []
    after = sorted((shape for port in new.pins[name].ports for shape in port if shape[0] == SUPPLY_LAYER), key=shown) \
        if name in new.pins else []
    report(before == after and len(before) > 0, f"supply pin {name} on {SUPPLY_LAYER}",
           f"{len(before)} released shapes, {len(after)} grade's, "
           f"{'equal' if before == after else 'different'}")

# Show whether the obstructions differ, without judging them, since they follow the layout
before, after = sorted(old.obstructions, key=shown), sorted(new.obstructions, key=shown)
layers = sorted({shape[0] for shape in before + after})
print(f"INFO  obstructions, not judged: {'equal' if before == after else 'different'}, "
      f"{len(before)} released shapes and {len(after)} grade's on {len(layers)} layers")
if before != after:
    for shape in [shape for shape in before if shape not in after][:10]:
        print(f"INFO  obstruction only in the released abstract: {shown(shape)}")
    for shape in [shape for shape in after if shape not in before][:10]:
        print(f"INFO  obstruction only in the grade's abstract: {shown(shape)}")

if failures:
    print(f"compare_lef: FAIL, {len(failures)} items failed: {', '.join(failures[:5])}"
          + (f" and {len(failures) - 5} more" if len(failures) > 5 else ""))
    sys.exit(1)
print(f"compare_lef: PASS, outline, {len(common)} pins, their shapes and order and the supply pins on "
      f"{SUPPLY_LAYER} equal")
