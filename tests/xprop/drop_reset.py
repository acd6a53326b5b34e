#!/usr/bin/env python3
"""RTL copy with the reset of one register removed"""

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="folder for the copy")
    parser.add_argument("--file", required=True, help="the RTL file that holds the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("sources", nargs="+", help="every RTL file, copied unchanged but one")
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    for source in args.sources:
        shutil.copy(source, args.output)

    # Delete the one assignment of a constant to the register, which is its reset
    with open(args.file) as handle:
        lines = handle.readlines()
    constant = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*(1'b0|1'b1|'0|'1|\d+'[bdh][0-9a-fA-F_]+)\s*;\s*$")
    matches = [index for index, line in enumerate(lines) if constant.match(line)]
    if len(matches) != 1:
        sys.exit(f"drop_reset: {len(matches)} constant assignments to {args.register} in {args.file}, expected 1")
    print(f"drop_reset: removed line {matches[0] + 1} of {args.file}: {lines[matches[0]].strip()}")
    del lines[matches[0]]
    with open(os.path.join(args.output, os.path.basename(args.file)), "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
