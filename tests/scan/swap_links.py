#!/usr/bin/env python3
"""Netlist copy with scan links swapped"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's scan_chains.txt")
    parser.add_argument("--output", required=True)
    parser.add_argument("pairs", nargs="+", help="CHAIN:POSITION,CHAIN:POSITION, two flops whose SI nets swap")
    args = parser.parse_args()

    # Find the flop at each chain position of the record
    flops = {}
    chain = None
    with open(args.chains) as record:
        for line in record:
            words = line.split()
            if words and words[0] == "chain":
                chain = int(words[1])
            elif words:
                flops[(chain, int(words[0]))] = words[2]

    with open(args.netlist) as handle:
        text = handle.read()

    # Locate the SI connection of a flop by its instance name
    def si_span(name):
        statement = re.search(r"^\s*SDF\S+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
        if not statement:
            sys.exit(f"swap_links: {name} is not a scan flop of the netlist")
        pin = re.search(r"\.SI\s*\(\s*(\\\S+ |[^\s()]+)\s*\)", statement.group(1))
        if not pin:
            sys.exit(f"swap_links: {name} has no SI connection")
        start = statement.start(1) + pin.start(1)
        return start, start + len(pin.group(1)), pin.group(1)

    # Swap the SI nets of each pair, last position in the file first
    edits = []
    for pair in args.pairs:
        first, second = ([int(value) for value in item.split(":")] for item in pair.split(","))
        names = [flops.get(tuple(first)), flops.get(tuple(second))]
        if None in names:
            sys.exit(f"swap_links: {pair} names a position that the record does not have")
        spans = [si_span(name) for name in names]
        edits.append((spans[0][0], spans[0][1], spans[1][2]))
        edits.append((spans[1][0], spans[1][1], spans[0][2]))
        print(f"swap_links: SI of {names[0]} and of {names[1]} swapped ({spans[0][2].strip()}, {spans[1][2].strip()})")
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
