#!/usr/bin/env python3
"""Limits of the 1.2 GHz grade against the released ones"""

import argparse
import sys
import tomllib

# Grade's clock targets
GRADE_PERIOD_NS = 0.833
GRADE_UNCERTAINTY_NS = [0.008, 0.025]
GRADE_MAX_DELAY_NS = 0.833
GRADE_DROP_GOAL_PCT = 2.0

CLOCK = "timing.clock[clk func]"
SHARED_PORTS = ("timing.port[pt_* func]", "timing.port[* func]")
DROP_GOAL = "goal[ir_drop_pct]"

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


# Name an entry of an array of tables by what the command matches it on
def entry_name(entry, index):
    if "figure" in entry:
        return str(entry["figure"])
    if "name" in entry:
        modes = entry.get("modes", ["*"])
        return f"{entry['name']} {','.join(modes) if isinstance(modes, list) else modes}"
    return str(index)


# Flatten a limits file to one value for each path, and keep the order of its entries
def flatten(table, prefix, values, orders):
    for key, value in table.items():
        path = f"{prefix}{key}"
        if isinstance(value, dict):
            flatten(value, f"{path}.", values, orders)
        elif isinstance(value, list) and value and all(isinstance(entry, dict) for entry in value):
            names = [entry_name(entry, index) for index, entry in enumerate(value)]
            orders[path] = names
            for name, entry in zip(names, value):
                flatten(entry, f"{path}[{name}].", values, orders)
        else:
            values[path] = value


def read(path, role):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        report(False, f"{role} limits", f"{path} cannot be read: {error}")
        return None, None
    values, orders = {}, {}
    flatten(table, "", values, orders)
    for path_name, names in orders.items():
        twice = sorted({name for name in names if names.count(name) > 1})
        if twice:
            report(False, f"{role} entries of {path_name}", f"named more than once: {', '.join(twice)}")
    print(f"compare_limits: {path}, {len(values)} settings in {len(orders)} arrays of tables")
    return values, orders


def same(one, other):
    if isinstance(one, list) and isinstance(other, list):
        return len(one) == len(other) and all(same(a, b) for a, b in zip(one, other))
    if isinstance(one, (int, float)) and isinstance(other, (int, float)) and not isinstance(one, bool):
        return abs(one - other) < 1e-9
    return one == other


def shown(value):
    return "absent" if value is None else repr(value) if isinstance(value, str) else str(value)


parser = argparse.ArgumentParser(description="Lists every setting in which the grade's limits differ from the released ones")
parser.add_argument("released", help="locked limits of the released design, such as signoff/vpc_top.limits.toml")
parser.add_argument("grade", help="limits of the 1.2 GHz grade")
arguments = parser.parse_args()

print(f"compare_limits: reading {arguments.released} and {arguments.grade}")
released, released_orders = read(arguments.released, "released")
grade, grade_orders = read(arguments.grade, "grade's")
if released is None or grade is None:
    print(f"compare_limits: FAIL, {' and '.join(failures)} not read")
    sys.exit(1)

# Work out each allowed change from the released file
released_period = released.get(f"{CLOCK}.period_ns")
if not isinstance(released_period, (int, float)):
    report(False, "released clk period", f"{CLOCK}.period_ns is {shown(released_period)}")
    released_period = None
expected = {
    f"{CLOCK}.period_ns": GRADE_PERIOD_NS,
    f"{CLOCK}.uncertainty_ns": GRADE_UNCERTAINTY_NS,
    "timing.max_delay_ns": GRADE_MAX_DELAY_NS,
    f"{DROP_GOAL}.figure": "ir_drop_pct",
    f"{DROP_GOAL}.max": GRADE_DROP_GOAL_PCT,
}
for entry in SHARED_PORTS:
    for way in ("input", "output"):
        budget = released.get(f"{entry}.{way}_ns")
        if not isinstance(budget, list) or len(budget) != 2 or released_period is None:
            report(False, f"released {entry}.{way}_ns", f"{shown(budget)}, two numbers expected")
            continue
        expected[f"{entry}.{way}_ns"] = None
        expected[f"{entry}.{way}_pct"] = [round(100.0 * value / released_period, 1) for value in budget]
        print(f"compare_limits: {entry}.{way}_ns {budget} of {released_period} ns is "
              f"{expected[f'{entry}.{way}_pct']}% of the period")

# List every setting that differs
paths = list(released) + [path for path in grade if path not in released]
differing = 0
for path in paths:
    before, after = released.get(path), grade.get(path)
    if path in released and path in grade and same(before, after):
        continue
    differing += 1
    allowed = path in expected and same(after, expected[path])
    reason = "an allowed change" if allowed else (
        f"{shown(expected[path])} expected" if path in expected else "not an allowed change")
    report(allowed, path, f"released {shown(before)}, grade {shown(after)} ({reason})")

# Require every requested change
for path, value in expected.items():
    if path not in paths or path in released and path in grade and same(released[path], grade[path]):
        report(same(grade.get(path), value), path, f"grade {shown(grade.get(path))}, {shown(value)} expected")

# Keep the order of entries, since the first entry that matches binds
for path in list(released_orders) + [path for path in grade_orders if path not in released_orders]:
    before = released_orders.get(path, [])
    after = [name for name in grade_orders.get(path, []) if f"{path}[{name}]" != DROP_GOAL]
    report(before == after, f"order of {path}", f"{len(after)} entries, " + (
        "in the released order" if before == after else f"released {before}, grade {after}"))

# Show the budgets that the shares give at the grade's period
for entry in SHARED_PORTS:
    for way in ("input", "output"):
        shares = grade.get(f"{entry}.{way}_pct")
        if isinstance(shares, list) and all(isinstance(share, (int, float)) for share in shares):
            budgets = ", ".join(f"{share * GRADE_PERIOD_NS / 100:.4f}" for share in shares)
            print(f"INFO  {entry}.{way}_pct {shares} is [{budgets}] ns of {GRADE_PERIOD_NS} ns")

if failures:
    print(f"compare_limits: FAIL, {differing} settings differ, {len(failures)} failed: {', '.join(failures)}")
    sys.exit(1)
print(f"compare_limits: PASS, {differing} settings differ, each an allowed change, "
      f"clk {GRADE_PERIOD_NS} ns with uncertainty {GRADE_UNCERTAINTY_NS}, max_delay_ns {GRADE_MAX_DELAY_NS}")
