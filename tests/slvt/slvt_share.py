#!/usr/bin/env python3
"""SLVT share of a placed vpc_top"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter

LIMIT_PERCENT = 25.0
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Logic and tie cells count, while macros, taps, fill and decaps (CORE SPACER) do not
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


# Read the LEF class of every cell and macro in the kit
def read_classes(platform):
    classes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                    macro = None
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print(f"slvt: FAIL, {args.def_file} does not exist")
        return 1
    classes = read_classes(args.platform)
    if not classes:
        print(f"slvt: FAIL, no LEF in {args.platform}/lef")
        return 1
    print(f"slvt: {len(classes)} masters in the kit's LEF, reading {args.def_file}")
    opener = gzip.open if args.def_file.endswith(".gz") else open
    with opener(args.def_file, "rt") as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print("slvt: FAIL, the DEF has no COMPONENTS section")
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        print(f"slvt: FAIL, {len(masters)} components read where the DEF declares {section.group(1)}")
        return 1

    # Count standard cells by threshold
    counts = Counter()
    left_out = Counter()
    unknown = set()
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
        elif kind not in COUNTED_CLASSES:
            left_out[kind] += 1
        else:
            suffix = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
            counts[THRESHOLDS[suffix.group(1)] if suffix else "other"] += 1
    if unknown:
        print(f"slvt: FAIL, {len(unknown)} masters are not in the kit, such as {sorted(unknown)[0]}")
        return 1

    total = sum(counts.values())
    if total == 0:
        print("slvt: FAIL, the DEF holds no standard cells")
        return 1
    for kind, count in sorted(left_out.items()):
        print(f"slvt: left out {count:6d}  {kind}")
    for flavor in ("RVT", "LVT", "SLVT", "SRAM", "other"):
        if counts[flavor]:
            print(f"slvt: {flavor:<5} {counts[flavor]:6d}  {100.0 * counts[flavor] / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt: {verdict}, SLVT share {share:.2f}% of {total} cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
