#!/usr/bin/env python3
# Released cases with small cleared

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

CASES_DIR = Path(__file__).resolve().parents[2] / "tests" / "cases"
LINE_PATTERN = re.compile(r"[0-9a-fA-F]{25}")
CFG_BIT = 97
OPCODE_SHIFT = 92
OP_RASTER = 2
SMALL_BIT = 3


class CaseError(ValueError):
    pass


def clear_vertex_file(path):
    lines = path.read_text().splitlines()
    out = []
    packets = 0
    cleared = 0
    for number, line in enumerate(lines, start=1):
        if not LINE_PATTERN.fullmatch(line):
            raise CaseError(f"{path}: line {number} is not 25 hexadecimal digits: {line!r}")
        beat = int(line, 16)
        if beat >> (CFG_BIT + 1):
            raise CaseError(f"{path}: line {number} sets bits above bit {CFG_BIT}")

        # Clear bit 3 of RASTER packets alone and keep every other line as written
        if beat >> CFG_BIT & 1 and (beat >> OPCODE_SHIFT) & 0xF == OP_RASTER:
            packets += 1
            if beat >> SMALL_BIT & 1:
                cleared += 1
                line = f"{beat & ~(1 << SMALL_BIT):025x}"
        out.append(line)
    return out, packets, cleared


def beat_count(folder):
    sizes = folder / "sizes.hex"
    if not sizes.is_file():
        raise CaseError(f"{folder}: vtx.hex without sizes.hex")
    first = sizes.read_text().split()[:1]
    if not first or not re.fullmatch(r"[0-9a-fA-F]{8}", first[0]):
        raise CaseError(f"{sizes}: no beat count on line 1")
    return int(first[0], 16)


def copy_case(folder, target):
    shutil.copytree(folder, target)
    vertex_file = folder / "vtx.hex"
    if not vertex_file.exists():
        return None
    lines, packets, cleared = clear_vertex_file(vertex_file)
    if len(lines) != beat_count(folder):
        raise CaseError(f"{vertex_file}: {len(lines)} lines, sizes.hex gives {beat_count(folder)}")
    (target / "vtx.hex").write_text("".join(line + "\n" for line in lines))
    return packets, cleared


def main():
    parser = argparse.ArgumentParser(description="Copy the released cases with bit 3 of every RASTER packet cleared.")
    parser.add_argument("--source", type=Path, default=CASES_DIR, help="released cases folder (tests/cases)")
    parser.add_argument("out", type=Path, help="new cases folder, absent or empty")
    arguments = parser.parse_args()

    if not arguments.source.is_dir():
        print(f"clear_small: no cases folder {arguments.source}", file=sys.stderr)
        return 1
    if arguments.out.exists() and any(arguments.out.iterdir()):
        print(f"clear_small: {arguments.out} is not empty", file=sys.stderr)
        return 1

    # Build the copy beside the output and move it in only when every case has been read
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    staging = Path(tempfile.mkdtemp(prefix=".clear_small.", dir=arguments.out.parent))
    total = 0
    try:
        for entry in sorted(arguments.source.iterdir()):
            if not entry.is_dir():
                shutil.copy2(entry, staging / entry.name)
                continue
            counts = copy_case(entry, staging / entry.name)
            if counts is None:
                print(f"clear_small: {entry.name}: no vtx.hex, copied unchanged")
                continue
            packets, cleared = counts
            total += cleared
            print(f"clear_small: {entry.name}: {cleared} of {packets} RASTER packets cleared")
    except (CaseError, OSError, UnicodeDecodeError) as error:
        shutil.rmtree(staging)
        print(f"clear_small: {error}", file=sys.stderr)
        return 1
    if arguments.out.exists():
        arguments.out.rmdir()
    staging.rename(arguments.out)
    print(f"clear_small: {total} packets cleared in all, cases written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
