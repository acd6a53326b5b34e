#!/usr/bin/env python3
"""Clock tree check of vpc_top"""

import argparse
import os
import re
import sys

# Clock tree targets, in ps
PERIODS = {"clk": 938.0, "aclk": 1250.0}
PLANNED_INSERTION = {"clk": 300.0}
INSERTION_TOLERANCE = 94.0
PORT_SHARE = 0.05
INSERTION_CORNER = "SS"

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


# Read one clock report of the layout flow
def read_report(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = re.match(r"clock arrival at the register clock pins, (\S+), corner (\S+), in ps", lines[0] if lines else "")
    if not header:
        return None
    clocks = {}
    number = r"(-?\d+(?:\.\d+)?)"
    for line in lines[1:]:
        row = re.match(rf"(\w+)\s+(\d+)\s+" + r"\s+".join([number] * 7) + r"\s*$", line)
        if row:
            values = [float(value) for value in row.groups()[2:]]
            clocks[row.group(1)] = dict(zip(("mean", "min", "max", "skew", "port_min", "port_max", "slew"), values),
                                        pins=int(row.group(2)), port_pins=None, srams=0)
            continue
        ports = re.match(r"(\w+)\s+(\d+) port registers", line)
        if ports and ports.group(1) in clocks:
            clocks[ports.group(1)]["port_pins"] = int(ports.group(2))
        sram = re.match(r"(\w+)\s+SRAM ", line)
        if sram and sram.group(1) in clocks:
            clocks[sram.group(1)]["srams"] += 1
    return header.group(1), header.group(2), clocks


parser = argparse.ArgumentParser(description="Holds the clock trees of vpc_top to their insertion, skew and port targets.")
parser.add_argument("reports", nargs="+", help="clock reports of the layout flow, such as reports/clock_eco.SS.rpt")
parser.add_argument("--stage", default="eco", help="stage that every report must come from")
parser.add_argument("--clk-period", type=float, default=PERIODS["clk"], help="clk period of the grade in ps")
arguments = parser.parse_args()
PERIODS["clk"] = arguments.clk_period

corners = set()
for path in arguments.reports:

    # Read the report and say what it holds
    found = read_report(path) if os.path.isfile(path) else None
    if found is None:
        report(False, f"clock report {path}", "missing or not a clock report of the layout flow")
        continue
    stage, corner, clocks = found
    corners.add(corner)
    print(f"reading {path}: stage {stage}, corner {corner}, "
          + ", ".join(f"{name} {clock['pins']} register clock pins" for name, clock in sorted(clocks.items())))
    report(stage == arguments.stage, f"stage {corner}", f"{stage}, {arguments.stage} expected")

    for name, period in PERIODS.items():
        clock = clocks.get(name)
        if clock is None or clock["pins"] == 0:
            report(False, f"{name} at {corner}", "no arrivals in the report")
            continue
        band = PORT_SHARE * period
        print(f"INFO  {name} at {corner}: mean {clock['mean']:.1f}, min {clock['min']:.1f}, max {clock['max']:.1f}, "
              f"slew up to {clock['slew']:.1f}, {clock['srams']} SRAM clock pins reported apart")

        # Judge the insertion against the plan at the slow corner
        if corner == INSERTION_CORNER and name in PLANNED_INSERTION:
            planned = PLANNED_INSERTION[name]
            report(abs(clock["mean"] - planned) <= INSERTION_TOLERANCE, f"{name} insertion at {corner}",
                   f"{clock['mean']:.1f} ps mean arrival, plan {planned:.0f} +- {INSERTION_TOLERANCE:.0f} ps")

        # Judge the skew over every register against the width of the port band
        report(clock["skew"] <= 2 * band and abs(clock["max"] - clock["min"] - clock["skew"]) < 0.2,
               f"{name} skew at {corner}",
               f"{clock['skew']:.1f} ps from {clock['min']:.1f} to {clock['max']:.1f}, at most {2 * band:.1f} ps")

        # Judge the port registers' distance from the mean
        distance = max(-clock["port_min"], clock["port_max"])
        counted = clock["port_pins"] is not None and clock["port_pins"] > 0
        report(counted and distance <= band, f"{name} port registers at {corner}",
               f"{clock['port_pins'] or 0} registers from {clock['port_min']:+.1f} to {clock['port_max']:+.1f} ps "
               f"of the mean, at most {band:.1f} ps (5% of {period:.0f} ps)")

if INSERTION_CORNER not in corners:
    report(False, "clk insertion", f"no report of corner {INSERTION_CORNER} was read")

if failures:
    print(f"check_clock: {len(failures)} items failed")
    sys.exit(1)
print("check_clock: all items passed")
