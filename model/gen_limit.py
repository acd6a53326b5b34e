#!/usr/bin/env python3
# Reference of the 2^20 limit run

import argparse
import sys
import time
from pathlib import Path

from model import flush_packet, idx_base_packet, index_data, pos_base_packet, run_case, vertex_data
from quantize import float_bits

NUMBER_LIMIT = 1 << 20
FIRST_VERTICES = NUMBER_LIMIT + 24
SECOND_VERTICES = 32
BULK_BATCHES = (NUMBER_LIMIT - 32) // 16
SAMPLE_EVERY = 1024
SECOND_OFFSET = 777
FIRST_BASE = 0x0F_FF80_0010
SECOND_BASE = 0x07_0000_0000
INDEX_BASE = 0x05_0000_0FF8
TAIL_LAST = (NUMBER_LIMIT - 21, NUMBER_LIMIT - 9, NUMBER_LIMIT + 7, NUMBER_LIMIT + 23)

# Triangles of the four batches around the limit and of the second stream, by batch after the bulk
TAIL_TRIANGLES = [
    [(0, 1, 2), (3, 11, 7), (10, 9, 8)],
    [(0, 1, 2), (11, 4, 6), (5, 6, 7)],
    [(0, 1, 2), (7, 5, 6), (6, 7, 8), (3, 4, 5), (8, 9, 10), (15, 0, 1), (5, 7, 6)],
    [(0, 1, 2), (15, 14, 13)],
    [(0, 1, 2), (3, 2, 1), (15, 8, 0), (4, 5, 6)],
    [(0, 1, 2), (15, 14, 13)],
]

FNV_OFFSET = 0xCBF2_9CE4_8422_2325
FNV_PRIME = 0x100_0000_01B3
WORD_MASK = (1 << 64) - 1

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def position(second, number):
    # Give x and y in 1/256 pixel and z in sixteenths. Only sample blocks, the tail and the second stream vary.
    block, place = divmod(number, 16)
    varied = second or block >= BULK_BATCHES or block % SAMPLE_EVERY == SAMPLE_EVERY // 2
    if second:
        block += SECOND_OFFSET
    x = 256 * (block % 16384)
    y = 256 * ((3 * block) % 16384)
    sixteenths = block % 9
    if varied:
        x += 256 * place
        y += 32 * place * place
        sixteenths += place % 8
    return x, y, sixteenths


def vertex_beat(second, number, last):
    x, y, sixteenths = position(second, number)
    data = vertex_data(float_bits(x / 256.0), float_bits(y / 256.0), float_bits(sixteenths / 16.0))
    return 0, int(last), data


def vertex_beats():
    beats = [(1, 0, pos_base_packet(FIRST_BASE)), (1, 0, idx_base_packet(INDEX_BASE))]
    for number in range(FIRST_VERTICES):
        if number < NUMBER_LIMIT - 32:
            last = number % 16 == 15
        else:
            last = number in TAIL_LAST
        beats.append(vertex_beat(False, number, last))
    beats.append((1, 0, pos_base_packet(SECOND_BASE)))
    for number in range(SECOND_VERTICES):
        beats.append(vertex_beat(True, number, number % 16 == 15))
    beats.append((1, 0, flush_packet()))
    return beats


def index_beats():
    beats = []
    for batch in range(BULK_BATCHES):
        if batch % SAMPLE_EVERY == SAMPLE_EVERY // 2:
            beats.append((0, index_data(0, 5, 15)))
            beats.append((1, index_data(9, 4, 2)))
        else:
            beats.append((1, index_data(0, 0, 0)))
    for triangles in TAIL_TRIANGLES:
        for k, indices in enumerate(triangles):
            beats.append((int(k == len(triangles) - 1), index_data(*indices)))
    return beats


def fold(digest, word):
    return ((digest ^ word) * FNV_PRIME) & WORD_MASK


def beat_digest(values, words):
    digest = FNV_OFFSET
    for value in values:
        for k in range(words):
            digest = fold(digest, (value >> (64 * k)) & WORD_MASK)
    return digest


def image_digest(lines):
    # Sum the digests of the lines, so that the order in which they are read does not matter
    total = 0
    for address, mask, data in lines:
        digest = FNV_OFFSET
        for word in (address, mask, data & WORD_MASK, data >> 64):
            digest = fold(digest, word)
        total = (total + digest) & WORD_MASK
    return total


def limit_files(vertices, indices, result):
    lines = result.memory.sorted_lines()
    files = {}
    files["tri.hex"] = [f"{record:032x}" for record, _ in result.tiler_records]
    files["trimap.hex"] = [f"{ordinal:08x}" for _, ordinal in result.tiler_records]
    summary = [len(vertices), len(indices),
               beat_digest((cfg << 97 | last << 96 | data for cfg, last, data in vertices), 2),
               beat_digest((last << 18 | data for last, data in indices), 1),
               len(lines), image_digest(lines), result.errors]
    files["digest.hex"] = [f"{value:016x}" for value in summary]
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the expected results of the 2^20 limit run from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR / "limit", help="folder of the results")
    arguments = parser.parse_args()

    start = time.monotonic()
    vertices = vertex_beats()
    indices = index_beats()
    print(f"limit: {len(vertices)} vertex beats and {len(indices)} index beats built", flush=True)
    result = run_case(vertices, indices)
    print(f"limit: model run in {time.monotonic() - start:.1f} s: {len(result.tiler_records)} records, "
          f"{len(result.memory.lines)} memory lines, errors {result.errors:#x}", flush=True)

    files = limit_files(vertices, indices, result)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for file_name, lines in files.items():
        (arguments.out / file_name).write_text("".join(line + "\n" for line in lines))
    print(f"limit: written to {arguments.out} in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
