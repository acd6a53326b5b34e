"""Differences between two timing models of vpc_top"""

import argparse
import sys

from liberty import Model

parser = argparse.ArgumentParser(description="Compare every table of two timing models of one corner")
parser.add_argument("old", help="Liberty file of the earlier release")
parser.add_argument("new", help="Liberty file of the later release")
parser.add_argument("--load", type=float, default=4.0, help="output load in fF at which tables are read")
parser.add_argument("--threshold-ps", type=float, default=1.0, help="a table that moves by more is counted")
parser.add_argument("--list", type=int, default=5, help="largest moves to print")
arguments = parser.parse_args()

# Read both models at zero slew and the given load
reference = {
    "input_net_transition": 0.0,
    "related_pin_transition": 0.0,
    "constrained_pin_transition": 0.0,
    "total_output_net_capacitance": arguments.load,
}
models = []
for path in (arguments.old, arguments.new):
    print(f"reading {path}")
    model = Model(path, reference)
    if model.cell is None:
        sys.exit(f"compare_models: no cell read from {path}")
    models.append(model)
old, new = models

# Compare pins and arcs
print(f"pins {len(old.pins)} and {len(new.pins)}, {'the same' if old.pins == new.pins else 'different'}")
only = sorted(set(old.arcs) ^ set(new.arcs))
print(f"arcs {len(old.arcs)} and {len(new.arcs)}, {len(only)} in one model only")
for key in only[:arguments.list]:
    print(f"  only in {'the old' if key in old.arcs else 'the new'} model: {key}")

# Compare each table that both models hold
moves = []
for key in sorted(set(old.arcs) & set(new.arcs)):
    for table in sorted(set(old.arcs[key]) & set(new.arcs[key])):
        before = old.value(old.arcs[key][table])
        after = new.value(new.arcs[key][table])
        if before is None or after is None:
            sys.exit(f"compare_models: table {table} of {key} has no value")
        moves.append((abs(after - before), before, after, key, table))
moves.sort(reverse=True)
over = [move for move in moves if move[0] > arguments.threshold_ps]
functional = [move for move in over if not move[3][0].startswith("scan_")]
print(f"tables {len(moves)}, {len(over)} moved by more than {arguments.threshold_ps} ps, {len(functional)} of them on functional pins")
for move in moves[:arguments.list]:
    pin, related, kind, side = move[3]
    print(f"  {move[2] - move[1]:+.2f} ps ({move[1]:.1f} to {move[2]:.1f}): {pin} from {related}, {kind}, {side}, {move[4]}")
if functional:
    pin, related, kind, side = functional[0][3]
    print(f"  largest on a functional pin: {functional[0][2] - functional[0][1]:+.2f} ps: {pin} from {related}, {kind}, {functional[0][4]}")
