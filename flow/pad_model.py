#!/usr/bin/env python3
"""Timing model padding of vpc_top"""

import argparse
import re
import sys

from liberty import Model, model_arc, read_paths, within

parser = argparse.ArgumentParser(description="Moves the arcs of a timing model that differ from flat timing by more "
                                 "than the tolerance onto the flat value, and writes the hand-off model.")
parser.add_argument("--model", required=True, help="Liberty model as the router wrote it")
parser.add_argument("--paths", required=True, help="flat timing of the same corner, from flow/model_paths.tcl")
parser.add_argument("--out", required=True, help="hand-off model")
parser.add_argument("--header", required=True, help="first line of the hand-off model, a comment")
parser.add_argument("--load", type=float, default=4.0, help="output load of the flat timing, fF")
parser.add_argument("--tolerance-ps", type=float, default=1.0)
parser.add_argument("--tolerance-pct", type=float, default=1.5)
arguments = parser.parse_args()

reference = {
    "input_net_transition": 0.0,
    "related_pin_transition": 0.0,
    "constrained_pin_transition": 0.0,
    "total_output_net_capacitance": arguments.load,
}
print(f"reading {arguments.model} and {arguments.paths}")
model = Model(arguments.model, reference)
flat, unread = read_paths(arguments.paths)
if model.cell is None or unread or not flat:
    print(f"pad_model: cannot read the model or the flat timing (unread lines {unread[:5]})")
    sys.exit(1)

# Find the arcs outside the tolerance and the shift of each
# A model is optimistic where its checks or late delays lie below flat timing,
# or its early delays above, and pessimistic the other way. Optimistic arcs
# came from the router on paths through an adder. A pessimistic one came
# with release 1.3 of the 1.2 GHz grade, the hold check of vtx_cfg, 3.85 ps
# above flat timing at SS.
shifts = {}
for (pin, clock, kind), value in sorted(flat.items()):
    arc = model_arc(pin, clock, kind)
    modelled = model.arc(*arc)
    if modelled is None or kind.startswith("insert"):
        continue
    if not within(value - modelled, value, arguments.tolerance_ps, arguments.tolerance_pct):
        shifts[arc] = value - modelled
        print(f"pad_model: {pin} {kind} on {clock}: model {modelled:.2f} ps, flat {value:.2f} ps, shifted by {value - modelled:+.2f} ps")


# Find the end of the group whose opening brace is at start
def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def shifted(values, shift):
    numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda match: f"{float(match.group(0)) + shift:.3f}", values)
    return numbers


# Shift every entry of the chosen tables, so that the table keeps its shape
with open(arguments.model) as handle:
    text = handle.read()
edits = []
for pin_match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
    pin = pin_match.group(1)
    if not any(arc[0] == pin for arc in shifts):
        continue
    pin_end = group_end(text, pin_match.end() - 1)
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin_match.end():pin_end]):
        start = pin_match.end() + timing.end() - 1
        body = text[start:group_end(text, start)]
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
        timing_type = re.search(r"timing_type\s*:\s*(\w+)", body)
        side = "early" if "sdf_cond" in body else "late"
        for table in re.finditer(r"\b(\w+)\s*\(\s*\w*\s*\)\s*\{[^{}]*?values\s*\(([^)]*)\)", body):
            arc = (pin, related.group(1) if related else "", timing_type.group(1) if timing_type else "", side, table.group(1))
            if arc in shifts:
                edits.append((start + table.start(2), start + table.end(2), shifted(table.group(2), shifts.pop(arc))))
if shifts:
    print(f"pad_model: tables not found for {sorted(shifts)[:5]}")
    sys.exit(1)

# Write the model with its header in place of the router's stamp
for begin, end, replacement in sorted(edits, reverse=True):
    text = text[:begin] + replacement + text[end:]
lines = text.split("\n")
if lines and lines[0].startswith("/*") and "generated-by" in lines[0]:
    lines = lines[1:]
with open(arguments.out, "w") as handle:
    handle.write(arguments.header + "\n" + "\n".join(lines))
print(f"pad_model: wrote {arguments.out}, {len(edits)} tables shifted")
