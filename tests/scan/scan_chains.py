#!/usr/bin/env python3
"""Scan chain trace of a vpc_top netlist"""

import argparse
import glob
import os
import re
import sys
from collections import Counter

CHAINS = 16
CLOCKS = ("clk", "aclk")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
FIRST_STAGE = re.compile(r"(^|\.)stage1(\[[0-9]+\])?\$")

problems = []


def problem(text):
    print(f"scan trace: FAIL  {text}")
    problems.append(text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


# Read the pin directions of every cell and macro in the kit
def read_pin_directions(platform):
    outputs = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return outputs


# Read the cells of the flat netlist, with each pin's net
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = set()
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M):
        ports.add(bare(name))
    cells = {}
    aliases = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
    for master, name, body in statement.findall(text):
        if master in KEYWORDS:
            continue
        cells[bare(name)] = (master, {pin: bare(net) for pin, net in pin_pattern.findall(body) if net})
    for target, source in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^\s;]+)\s*;", text, re.M):
        aliases[bare(target)] = bare(source)
    return ports, cells, aliases


# Read the flow's record of the chains
def read_record(path):
    chains = []
    with open(path) as record:
        for line in record:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"port": int(words[1]), "clock": words[3], "length": int(words[5]), "flops": []})
            elif chains:
                chains[-1]["flops"].append((int(words[0]), words[1], words[2]))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's scan_chains.txt")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--plusargs", required=True, help="file of chain lengths for the testbench")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            problem(f"{path} does not exist")
            print("scan trace: FAIL")
            return 1
    print(f"scan trace: reading {args.netlist}")
    outputs = read_pin_directions(args.platform)
    if not outputs:
        problem(f"no LEF in {args.platform}/lef")
        print("scan trace: FAIL")
        return 1
    ports, cells, aliases = read_netlist(args.netlist)
    record = read_record(args.chains)
    print(f"scan trace: {len(cells)} cells, {len(record)} chains in {args.chains}")
    if sorted(chain["port"] for chain in record) != list(range(CHAINS)):
        problem(f"the record does not hold exactly chains 0 to {CHAINS - 1}")

    # Write the lengths of the record for the testbench first, so that the
    # simulation runs and gives its own verdict even when the trace fails
    with open(args.plusargs, "w") as plusargs:
        plusargs.write(f"+chains={len(record)}\n")
        for chain in record:
            plusargs.write(f"+length{chain['port']}={chain['length']}\n")

    # Find the driver of every net
    drivers = {}
    unknown = set()
    for name, (master, pins) in cells.items():
        if master not in outputs:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)

    if unknown:
        problem(f"{len(unknown)} masters are not in the kit, such as {sorted(unknown)[0]}")

    def source_of(net):
        while net in aliases:
            net = aliases[net]
        return net

    # Follow a clock pin back to its port through buffers, inverters and clock gates
    def clock_root(net):
        for _ in range(64):
            net = source_of(net)
            if net in ports:
                return net
            if net not in drivers:
                return f"undriven net {net}"
            name, pin = drivers[net]
            master, pins = cells[name]
            if master.startswith("ICG"):
                net = pins["CLK"]
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = pins["A"]
            else:
                return f"{name} ({master})"
        return "a loop"

    scan_flops = {name for name, (master, pins) in cells.items() if master.startswith("SDF")}
    plain_flops = sorted(name for name, (master, pins) in cells.items()
                         if re.match(r"(DFF|DHL|DLL)", master))
    if plain_flops:
        problem(f"{len(plain_flops)} registers have no scan flop, such as {plain_flops[0]}")

    # Trace each chain from scan_out back to scan_in
    on_chain = Counter()
    for port in range(CHAINS):
        start = f"scan_in[{port}]"
        net = f"scan_out[{port}]"
        path = []
        broken = None
        seen = set()
        while True:
            net = source_of(net)
            if net.startswith("scan_in["):
                break
            if net not in drivers:
                broken = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            if name in seen:
                broken = f"loops at {name}"
                break
            seen.add(name)
            master, pins = cells[name]
            if name in scan_flops and pin in ("Q", "QN"):
                path.append((name, pin == "QN"))
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB)", master):
                net = pins["A"]
            elif master.startswith("INV"):
                path.append((None, True))
                net = pins["A"]
            else:
                broken = f"net {net} is driven by {name} ({master}), not by a scan flop, buffer or inverter"
                break
        if broken:
            problem(f"chain {port} is broken: {broken}")
            continue
        if net != start:
            problem(f"scan_out[{port}] is fed from {net}")

        # Put the flops in shift order, with the polarity that each one holds
        members = []
        held = []
        inversions = 0
        for name, inverts in reversed(path):
            if name is not None:
                members.append(name)
                held.append(inversions % 2)
                on_chain[name] += 1
            inversions += inverts

        # Compare with the record
        clocks = Counter(clock_root(cells[name][1]["CLK"]) for name in members)
        clock_text = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
        entry = next((chain for chain in record if chain["port"] == port), None)
        ok = True
        if any(clock not in CLOCKS for clock in clocks):
            problem(f"chain {port} has flops clocked from neither clk nor aclk: {clock_text}")
            ok = False
        elif len(clocks) > 1:
            problem(f"chain {port} mixes clk and aclk: {clock_text}")
            ok = False
        if inversions % 2:
            problem(f"chain {port} gives scan_in inverted at scan_out")
            ok = False
        if members and FIRST_STAGE.search(members[-1]):
            problem(f"chain {port} ends on a synchronizer first stage, {members[-1]}")
            ok = False
        if entry is None:
            problem(f"chain {port} is not in the record")
            ok = False
        else:
            recorded = [name for position, polarity, name in entry["flops"]]
            polarities = [polarity for position, polarity, name in entry["flops"]]
            if len(members) != entry["length"] or recorded != members:
                differ = next((index for index, (a, b) in enumerate(zip(recorded, members)) if a != b),
                              min(len(recorded), len(members)))
                problem(f"chain {port} differs from the record from position {differ}: "
                        f"{len(members)} flops traced, {entry['length']} recorded")
                ok = False
            expected = ["inverted" if value else "true" for value in held]
            if ok and polarities != expected:
                problem(f"chain {port}: the polarities traced differ from the record")
                ok = False
            if clocks and entry["clock"] not in clocks:
                problem(f"chain {port} is recorded on {entry['clock']} and traced on {clock_text}")
                ok = False
        print(f"scan trace: chain {port:2d}  {len(members):5d} flops  {clock_text}  {'ok' if ok else 'FAIL'}")

    # Every scan flop sits on exactly one chain
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        problem(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    doubled = sorted(name for name, count in on_chain.items() if count > 1)
    if doubled:
        problem(f"{len(doubled)} scan flops are on two chains, such as {doubled[0]}")

    print(f"scan trace: {len(scan_flops)} scan flops, {sum(on_chain.values())} on chains")
    if problems:
        print(f"scan trace: FAIL, {len(problems)} problems")
        return 1
    print("scan trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
