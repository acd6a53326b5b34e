#!/usr/bin/env python3
# Delay cell trial netlist

import argparse

MASTERS = [
    "HB1xp67_ASAP7_75t_R",
    "HB2xp67_ASAP7_75t_R",
    "HB3xp67_ASAP7_75t_R",
    "HB4xp67_ASAP7_75t_R",
    "HB1xp67_ASAP7_75t_L",
    "HB2xp67_ASAP7_75t_L",
    "HB3xp67_ASAP7_75t_L",
    "HB4xp67_ASAP7_75t_L",
    "BUFx2_ASAP7_75t_R",
]


def prefix(master):
    name, flavor = master.split("_ASAP7_75t_")
    return f"{name.lower()}_{flavor.lower()}"


def chain_lengths(count, length):
    full, rest = divmod(count, length)
    return [length] * full + ([rest] if rest else [])


def group(master, count, length, fork):
    base = prefix(master)
    chains = chain_lengths(count, length)
    wires = []
    lines = []
    taps = 0
    for chain, cells in enumerate(chains):
        source = f"{base}_in[{chain}]"
        for cell in range(cells):

            # Drive the next cell, or the output port at the chain's end, and
            # from every fork-th cell short of the end a side port as well
            if cell == cells - 1:
                net = f"{base}_out[{chain}]"
            elif (cell + 1) % fork == 0:
                net = f"{base}_tap[{taps}]"
                taps += 1
            else:
                net = f"{base}_n{chain}_{cell}"
                wires.append(net)
            lines.append(f"  {master} {base}_c{chain}_{cell} (.A({source}), .Y({net}));")
            source = net

    ports = [("input", f"{base}_in", len(chains)), ("output", f"{base}_out", len(chains))]
    if taps:
        ports.append(("output", f"{base}_tap", taps))
    return ports, wires, lines


def main():
    parser = argparse.ArgumentParser(description="Write the delay cell trial netlist")
    parser.add_argument("--count", type=int, default=300, help="instances of each master")
    parser.add_argument("--chain", type=int, default=10, help="cells in a chain")
    parser.add_argument("--fork", type=int, default=5, help="every this many cells drive a side port too")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = []
    wires = []
    body = []
    for master in MASTERS:
        master_ports, master_wires, lines = group(master, args.count, args.chain, args.fork)
        ports += master_ports
        wires += master_wires
        body += lines

    # Write one flat module
    with open(args.out, "w") as netlist:
        netlist.write("module cell_trial (\n")
        netlist.write(",\n".join(f"  {name}" for _, name, _ in ports) + "\n);\n")
        for direction, name, width in ports:
            netlist.write(f"  {direction} [{width - 1}:0] {name};\n")
        for wire in wires:
            netlist.write(f"  wire {wire};\n")
        netlist.write("\n".join(body) + "\nendmodule\n")

    port_bits = sum(width for _, _, width in ports)
    print(f"cell_trial: {len(MASTERS)} masters, {args.count} cells each in chains of {args.chain}, "
          f"{port_bits} port bits, written to {args.out}")


if __name__ == "__main__":
    main()
