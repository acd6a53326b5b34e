# Reference model tests

import math
import random
import struct
import sys
import unittest
from collections import defaultdict
from fractions import Fraction
from pathlib import Path

import gen_cases
import gen_limit
from blocks import (BLOCK_VERTICES, MAX_WORDS, SLOT_BYTES, BlockFormatError, block_widths, compress_block,
                    decompress_block, header_fields, word_count)
from cull import (CULL_BACK, CULL_BOTH, CULL_FRONT, CULL_NONE, DEFAULT_RASTER, Raster, Scissor, cull_reason,
                  holds_center, holds_pixel_center, signed_area, tile_range, unpack_tiler_record)
from model import (ERROR_INDEX, ERROR_OVERLONG, ERROR_PACKET, ProtocolError, VpcModel, flush_packet,
                   idx_base_packet, index_data, packet, pos_base_packet, raster_packet, run_case,
                   scissor_packet, vertex_data)
from quantize import (XY_MAX, XY_MIN, Z_MAX, float_bits, pack_vertex, quantize_beat, quantize_xy, quantize_z,
                      unpack_vertex)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def reference_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def reference_xy(bits):
    value = reference_value(bits)
    if math.isnan(value):
        return 0
    if math.isinf(value):
        return XY_MAX if value > 0 else XY_MIN
    return min(max(round(Fraction(value) * 256), XY_MIN), XY_MAX)


def reference_z(bits):
    value = reference_value(bits)
    if math.isnan(value):
        return 0
    if math.isinf(value):
        return Z_MAX if value > 0 else 0
    return min(max(round(Fraction(value) * ((1 << 24) - 1)), 0), Z_MAX)


def quantizer_inputs():
    rng = random.Random(0x9A47)
    inputs = set(gen_cases.xy_edge_values()) | set(gen_cases.z_edge_values(random.Random(1)))
    inputs.update(rng.getrandbits(32) for _ in range(40000))

    # Bias exponents to where rounding and clamping happen
    for _ in range(60000):
        exponent = rng.randrange(100, 160)
        inputs.add(rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23))

    # Add every tie of x and y near the ends of the range
    for steps in list(range(0, 64)) + list(range((1 << 23) - 64, 1 << 23)):
        for sign in (0, 1):
            tie = float_bits((2 * steps + 1) / 512.0) | sign << 31
            inputs.update({tie, (tie + 1) & 0xFFFFFFFF, (tie - 1) & 0xFFFFFFFF})
    return sorted(inputs)


def reference_holds_center(low, high):
    # Search the pixels from one left of low to one right of high for a center inside
    return any(low <= 256 * i + 128 <= high for i in range(low // 256 - 1, high // 256 + 2))


def box_points(left, right, top, bottom):
    return [(left, top), (right, top), (left, bottom)]


def replay_small(vertex_beats, index_beats):
    # Follow the small bit from the beats alone and give each triangle's box and its batch's bit
    small = 0
    batches = []
    open_batch = None
    for cfg, last, data in vertex_beats:
        if cfg:
            if (data >> 92) & 0xF == 2:
                small = (data >> 3) & 1
                if open_batch is not None:
                    open_batch["changed"] = open_batch["changed"] or small != open_batch["small"]
            continue
        if open_batch is None:
            open_batch = {"small": small, "points": [], "changed": False}
        x, y, _ = unpack_vertex(quantize_beat(data))
        open_batch["points"].append((x, y))
        if last:
            batches.append(open_batch)
            open_batch = None
    triangles = []
    batch = 0
    for last, data in index_beats:
        points = [batches[batch]["points"][(data >> (6 * k)) & 0x3F] for k in range(3)]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        triangles.append({"small": batches[batch]["small"], "changed": batches[batch]["changed"],
                          "box": (min(xs), max(xs), min(ys), max(ys))})
        batch += last
    return triangles


def centers_in(low, high):
    return sum(1 for i in range(low // 256 - 1, high // 256 + 2) if low <= 256 * i + 128 <= high)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(name):
    folder = CASES_DIR / name
    case = {file.stem: read_hex(file) for file in folder.glob("*.hex")}
    case["lines"] = {value >> 144: ((value >> 128) & 0xFFFF, value & ((1 << 128) - 1)) for value in case["mem"]}
    case["quantized"] = [(value >> 92, (value >> 72) & 0xFFFFF, value & ((1 << 72) - 1)) for value in case["qvtx"]]
    return case


def position_faults(lines, quantized):
    faults = []
    used = set()
    expected = defaultdict(dict)
    for base, number, vertex in quantized:
        expected[(base, number // BLOCK_VERTICES)][number % BLOCK_VERTICES] = vertex

    for (base, block), vertices in sorted(expected.items()):
        slot = base + SLOT_BYTES * block
        words = []
        for k in range(MAX_WORDS):
            mask, data = lines.get(slot + 16 * k, (0, 0))
            if mask != 0xFFFF:
                break
            words.append(data)

        # Decode the block and compare every vertex
        try:
            decoded, total = decompress_block(words)
        except BlockFormatError as error:
            faults.append(f"block {block} at {slot:#x}: {error}")
            continue
        if sorted(vertices) != list(range(len(vertices))) or len(decoded) != len(vertices):
            faults.append(f"block {block} at {slot:#x}: {len(decoded)} vertices decoded, {len(vertices)} sent")
            continue
        for k, vertex in enumerate(decoded):
            if vertex != vertices[k]:
                faults.append(f"block {block} at {slot:#x}: vertex {k} is {vertex:018x}, not {vertices[k]:018x}")

        # Require the rest of the slot to stay unwritten
        for k in range(MAX_WORDS):
            if k < total:
                used.add(slot + 16 * k)
            elif slot + 16 * k in lines:
                faults.append(f"block {block} at {slot:#x}: word {k} written past the block")
    return faults, used


def index_faults(lines, used, records, quantized):
    faults = []
    addresses = set()
    for line, (mask, data) in lines.items():
        if line in used:
            continue
        if mask not in (0x00FF, 0xFF00, 0xFFFF):
            faults.append(f"line {line:#x}: mask {mask:#06x} is no set of index records")
        for half in (0, 1):
            if mask >> (8 * half) & 0xFF:
                addresses.add(line + 8 * half)
                if (data >> (64 * half + 61)) & 0x7:
                    faults.append(f"record {line + 8 * half:#x}: bits 63:61 set")

    # Match the records with the tiler records and their depth bounds
    depths = defaultdict(dict)
    for base, number, vertex in quantized:
        depths[base][number] = unpack_vertex(vertex)[2]
    tiler_addresses = set()
    for record in records:
        fields = unpack_tiler_record(record)
        address = fields["record_address"]
        tiler_addresses.add(address)
        mask, data = lines.get(address & ~15, (0, 0))
        word = (data >> (8 * (address & 8))) & ((1 << 64) - 1)
        numbers = [(word >> (20 * k)) & 0xFFFFF for k in range(3)]
        bounds = [(min(z), max(z)) for z in
                  ([stream[n] for n in numbers] for stream in depths.values() if all(n in stream for n in numbers))]
        if (fields["z_min"], fields["z_max"]) not in bounds:
            faults.append(f"record {address:#x}: depth bounds match no stream")
    if tiler_addresses != addresses:
        faults.append(f"{len(addresses ^ tiler_addresses)} index records differ from the tiler records")
    return faults


def case_faults(case):
    faults, used = position_faults(case["lines"], case["quantized"])
    return faults + index_faults(case["lines"], used, case["tri"], case["quantized"])


class QuantizerTest(unittest.TestCase):

    def test_rounding_is_half_even(self):
        self.assertEqual([round(Fraction(n, 2)) for n in (1, 3, 5, -1, -3)], [0, 2, 2, 0, -2])

    def test_against_exact_arithmetic(self):
        inputs = quantizer_inputs()
        print(f"\nquantizer: {len(inputs)} inputs against exact arithmetic", file=sys.stderr)
        for bits in inputs:
            self.assertEqual(quantize_xy(bits), reference_xy(bits), f"x/y of {bits:#010x}")
            self.assertEqual(quantize_z(bits), reference_z(bits), f"z of {bits:#010x}")

    def test_special_inputs(self):
        table = [(0x7FC00000, 0, 0), (0xFFC00000, 0, 0), (0x7F800001, 0, 0), (0x7F800000, XY_MAX, Z_MAX),
                 (0xFF800000, XY_MIN, 0), (0x00000000, 0, 0), (0x80000000, 0, 0), (0x00000001, 0, 0),
                 (0x807FFFFF, 0, 0)]
        for bits, xy, z in table:
            self.assertEqual((quantize_xy(bits), quantize_z(bits)), (xy, z), f"{bits:#010x}")

    def test_hand_values(self):
        self.assertEqual(quantize_xy(float_bits(1.5 / 256)), 2)
        self.assertEqual(quantize_xy(float_bits(2.5 / 256)), 2)
        self.assertEqual(quantize_xy(float_bits(-1.5 / 256)), -2)
        self.assertEqual(quantize_xy(float_bits(32767.99609375)), XY_MAX)
        self.assertEqual(quantize_xy(float_bits(32768.0)), XY_MAX)
        self.assertEqual(quantize_xy(float_bits(-32767.998046875)), XY_MIN)
        self.assertEqual(quantize_xy(float_bits(-32768.00390625)), XY_MIN)
        self.assertEqual(quantize_z(float_bits(0.5)), 1 << 23)
        self.assertEqual(quantize_z(float_bits(1.0)), Z_MAX)
        self.assertEqual(quantize_z(float_bits(-0.25)), 0)
        self.assertEqual(quantize_z(float_bits(2.0 ** -25)), 0)
        self.assertEqual(quantize_z(float_bits(1.5 * 2.0 ** -25)), 1)

    def test_case_vertices(self):
        # Recompute every stored vertex from the vertex beats, except the case that drops some
        for name in gen_cases.CASES:
            if name == "errors":
                continue
            case = read_case(name)
            expected = []
            for beat in case["vtx"]:
                if not beat >> 97 & 1:
                    x = reference_xy(beat & 0xFFFFFFFF)
                    y = reference_xy((beat >> 32) & 0xFFFFFFFF)
                    z = reference_z((beat >> 64) & 0xFFFFFFFF)
                    expected.append(pack_vertex(x, y, z))
            self.assertEqual([vertex for _, _, vertex in case["quantized"]], expected, name)


class BlockTest(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(0xB10C)
        for trial in range(3000):
            count = rng.randint(1, BLOCK_VERTICES)
            spread = [rng.choice([0, 1, 2, 100, 1 << 12, 1 << 23, 1 << 24]) for _ in range(3)]
            first = [rng.getrandbits(24) for _ in range(3)]
            vertices = []
            for _ in range(count):
                lanes = [(first[k] + rng.randint(-spread[k], spread[k])) & 0xFFFFFF for k in range(3)]
                vertices.append(lanes[2] << 48 | lanes[1] << 24 | lanes[0])
            words = compress_block(vertices)
            decoded, total = decompress_block(words)
            self.assertEqual(decoded, vertices)
            self.assertEqual(total, len(words))
            self.assertLessEqual(len(words), MAX_WORDS)
            self.assertEqual(header_fields(words[0]), (count, block_widths(vertices)))

    def test_widths_are_smallest(self):
        first = pack_vertex(0, 0, 0)
        cases = [([0], 0), ([-1], 1), ([1], 2), ([-2], 2), ([2], 3), ([127], 8), ([-128], 8), ([128], 9),
                 ([(1 << 23) - 1], 24), ([-(1 << 23)], 24), ([3, -5, 0], 4)]
        for deltas, width in cases:
            vertices = [first] + [pack_vertex(d, 0, 0) for d in deltas]
            self.assertEqual(block_widths(vertices)[0], width, deltas)

    def test_word_count(self):
        self.assertEqual(word_count(1, (24, 24, 24)), 1)
        self.assertEqual(word_count(16, (24, 24, 24)), 10)
        self.assertEqual(word_count(16, (12, 12, 10)), 5)
        self.assertEqual(word_count(16, (12, 12, 11)), 6)

    def test_every_case_decodes(self):
        print(file=sys.stderr)
        for name in gen_cases.CASES:
            case = read_case(name)
            self.assertEqual(case_faults(case), [], name)
            print(f"{name}: {len(case['quantized'])} vertices decoded from {len(case['mem'])} memory lines",
                  file=sys.stderr)

    def test_corrupted_word_is_detected(self):
        case = read_case("workload")
        base, number, _ = case["quantized"][100]
        slot = base + SLOT_BYTES * (number // BLOCK_VERTICES)

        # Flip one delta bit
        lines = dict(case["lines"])
        mask, data = lines[slot + 16]
        lines[slot + 16] = (mask, data ^ (1 << 37))
        faults, _ = position_faults(lines, case["quantized"])
        self.assertTrue(faults)

        # Change the vertex count in a header
        lines = dict(case["lines"])
        mask, data = lines[slot]
        lines[slot] = (mask, data ^ (1 << 72))
        faults, _ = position_faults(lines, case["quantized"])
        self.assertTrue(faults)

        # Move a tiler record to another index record
        records = list(case["tri"])
        records[5] ^= 1 << 41
        _, used = position_faults(case["lines"], case["quantized"])
        self.assertEqual(index_faults(case["lines"], used, case["tri"], case["quantized"]), [])
        self.assertTrue(index_faults(case["lines"], used, records, case["quantized"]))


class CullTest(unittest.TestCase):

    def test_area_and_facing(self):
        points = [(25600, 25600), (30720, 25600), (25600, 33280)]
        self.assertEqual(signed_area(points), 5120 * 7680)
        self.assertEqual(cull_reason(points, Raster(CULL_BACK, 1), Scissor(0, 0, 32768, 32768)), (None, True))
        self.assertEqual(cull_reason(points, Raster(CULL_BACK, 0), Scissor(0, 0, 32768, 32768)),
                         ("facing", False))
        self.assertEqual(cull_reason(points[::-1], Raster(CULL_FRONT, 0), Scissor(0, 0, 32768, 32768)),
                         ("facing", True))
        self.assertEqual(cull_reason([(0, 0), (10, 10), (20, 20)], Raster(CULL_NONE, 1),
                                     Scissor(0, 0, 32768, 32768))[0], "zero")

    def test_scissor_edges(self):
        scissor = Scissor(100, 50, 200, 120)
        raster = Raster(CULL_NONE, 1)
        touching = [(25600 - 2000, 20000), (25600, 21000), (25600 - 1000, 24000)]
        missing = [(x - 1, y) for x, y in touching]
        self.assertIsNone(cull_reason(touching, raster, scissor)[0])
        self.assertEqual(cull_reason(missing, raster, scissor)[0], "scissor")
        self.assertEqual(tile_range(touching, scissor), (3, 2, 3, 2))
        inside_right = [(51199, 20000), (54200, 21000), (52200, 24000)]
        self.assertIsNone(cull_reason(inside_right, raster, scissor)[0])
        self.assertEqual(cull_reason([(x + 1, y) for x, y in inside_right], raster, scissor)[0], "scissor")
        self.assertEqual(cull_reason(touching, raster, Scissor(10, 10, 10, 20))[0], "scissor")

    def test_tile_range(self):
        points = [(25600, 12800), (76800, 12800), (25600, 102400)]
        self.assertEqual(tile_range(points, Scissor(128, 0, 256, 1024)), (4, 1, 7, 12))
        limit = (1 << 23) - 1
        guard = [(-(1 << 23), -(1 << 23)), (limit, -(1 << 23)), (-(1 << 23), limit)]
        self.assertEqual(tile_range(guard, Scissor(0, 0, 32768, 32768)), (0, 0, 1023, 1023))
        self.assertEqual(tile_range(guard, Scissor(0, 0, 65535, 65535)), (0, 0, 1023, 1023))

    def test_mode_matrix(self):
        vertices = [(100.0, 100.0), (120.0, 100.0), (100.0, 130.0), (110.0, 115.0)]
        triangles = [(0, 1, 2), (0, 2, 1), (1, 3, 2), (0, 0, 1)]
        expected = {(CULL_NONE, 1): [(0, True), (1, False)], (CULL_FRONT, 1): [(1, False)],
                    (CULL_BACK, 1): [(0, True)], (CULL_BOTH, 1): [],
                    (CULL_NONE, 0): [(0, False), (1, True)], (CULL_FRONT, 0): [(0, False)],
                    (CULL_BACK, 0): [(1, True)], (CULL_BOTH, 0): []}
        for (mode, ccw), survivors in expected.items():
            vertex_beats = [(1, 0, pos_base_packet(0x1000)), (1, 0, idx_base_packet(0x8000)),
                            (1, 0, raster_packet(mode, ccw))]
            for k, (x, y) in enumerate(vertices):
                vertex_beats.append((0, int(k == 3), vertex_data(float_bits(x), float_bits(y), float_bits(0.5))))
            vertex_beats.append((1, 0, flush_packet()))
            index_beats = [(int(k == 3), index_data(*t)) for k, t in enumerate(triangles)]
            result = run_case(vertex_beats, index_beats)
            self.assertEqual([ordinal for _, ordinal in result.tiler_records], [k for k, _ in survivors])
            for number, (_, front) in enumerate(survivors):
                mask, data = result.memory.lines[0x8000]
                record = (data >> (64 * number)) & ((1 << 64) - 1)
                self.assertEqual(record >> 60, int(front))


class SmallCullTest(unittest.TestCase):

    def test_against_search_near_zero(self):
        checked = 0
        for low in range(-800, 800):
            for width in range(0, 530):
                self.assertEqual(holds_center(low, low + width), reference_holds_center(low, low + width),
                                 f"[{low}, {low + width}]")
                checked += 1
        print(f"\nsmall: {checked} boxes near zero against a search", file=sys.stderr)

    def test_against_search_at_guard_band_ends(self):
        for width in range(0, 530):
            for low in range(XY_MIN, XY_MIN + 530):
                self.assertEqual(holds_center(low, low + width), reference_holds_center(low, low + width),
                                 f"[{low}, {low + width}]")
            for high in range(XY_MAX - 530, XY_MAX + 1):
                self.assertEqual(holds_center(high - width, high), reference_holds_center(high - width, high),
                                 f"[{high - width}, {high}]")

    def test_against_search_at_random(self):
        rng = random.Random(0x5A11)
        for _ in range(50000):
            low = rng.randint(XY_MIN, XY_MAX)
            width = rng.choice([rng.randint(0, 3), rng.randint(0, 300), rng.randint(0, 1 << rng.randint(9, 24))])
            high = min(low + width, XY_MAX)
            self.assertEqual(holds_center(low, high), reference_holds_center(low, high), f"[{low}, {high}]")

    def test_hand_values(self):
        table = [((128, 128), True), ((127, 127), False), ((129, 383), False), ((128, 383), True),
                 ((129, 384), True), ((0, 127), False), ((0, 128), True), ((-127, 127), False),
                 ((-128, -128), True), ((-129, -1), True), ((-127, -1), False), ((-383, -129), False),
                 ((-384, -129), True), ((XY_MIN, XY_MIN), False), ((XY_MIN, XY_MIN + 127), False),
                 ((XY_MIN, XY_MIN + 128), True), ((XY_MIN + 129, XY_MIN + 383), False), ((XY_MAX, XY_MAX), False),
                 ((XY_MAX - 126, XY_MAX), False), ((XY_MAX - 127, XY_MAX), True),
                 ((XY_MAX - 382, XY_MAX - 128), False), ((XY_MIN, XY_MAX), True)]
        for (low, high), expected in table:
            self.assertEqual(holds_center(low, high), expected, f"[{low}, {high}]")

    def test_rule_needs_a_center_on_both_axes(self):
        small = Raster(CULL_NONE, 1, 1)
        scissor = Scissor(0, 0, 65535, 65535)
        wide = (2000, 3000)
        cases = [
            (box_points(25728, 25800, *wide), None),
            (box_points(25729, 25800, *wide), "small"),
            (box_points(25600, 25728, *wide), None),
            (box_points(25600, 25727, *wide), "small"),
            (box_points(*wide, 25728, 25800), None),
            (box_points(*wide, 25729, 25800), "small"),
            (box_points(*wide, 25600, 25728), None),
            (box_points(*wide, 25600, 25727), "small"),
            (box_points(25729, 25983, 25729, 25983), "small"),
            (box_points(25729, 25983, -60000, 60000), "small"),
            (box_points(-127, 127, *wide), "small"),
            (box_points(*wide, -127, 127), "small"),
            (box_points(-128, 0, -1, 128), None),
            (box_points(XY_MIN, XY_MAX, 1923, 2120), "small"),
            (box_points(XY_MAX - 126, XY_MAX, *wide), "small"),
            (box_points(XY_MAX - 127, XY_MAX, *wide), None),
        ]
        for points, expected in cases:
            self.assertEqual(cull_reason(points, small, scissor)[0], expected, points)
            self.assertIsNone(cull_reason(points, Raster(CULL_NONE, 1, 0), scissor)[0], points)
            self.assertEqual(expected is None, holds_pixel_center(points), points)

        # Report the earlier rules first, and keep a box whose only center lies outside the scissor
        self.assertEqual(cull_reason([(25729, 2000), (25729, 2000), (25800, 3000)], small, scissor)[0], "zero")
        self.assertEqual(cull_reason(box_points(25729, 25800, *wide), Raster(CULL_FRONT, 1, 1), scissor)[0],
                         "facing")
        self.assertEqual(cull_reason(box_points(25729, 25800, -384, -129), small, scissor)[0], "scissor")
        self.assertIsNone(cull_reason(box_points(25400, 25650, 25700, 26000), small, Scissor(100, 100, 200, 200))[0])

    def test_state_follows_batches(self):
        self.assertEqual(DEFAULT_RASTER.small, 0)
        self.assertEqual(raster_packet(CULL_NONE, 1, small=1) >> 3 & 1, 1)
        self.assertEqual(raster_packet(CULL_NONE, 1, junk=0x8) >> 3 & 1, 1)
        sliver = [(x / 256, y / 256) for x, y in box_points(25729, 25800, 2000, 3000)]

        def vertices(last=True):
            return [(0, int(last and k == 2), vertex_data(float_bits(x), float_bits(y), float_bits(0.5)))
                    for k, (x, y) in enumerate(sliver)]

        # Pass at reset, keep the batch's state across a packet inside it, then cull, then keep small inside
        beats = [(1, 0, pos_base_packet(0x10000)), (1, 0, idx_base_packet(0x80000))]
        beats += vertices()
        first = vertices()
        beats += first[:1] + [(1, 0, raster_packet(CULL_NONE, 1, small=1))] + first[1:]
        beats += vertices()
        first = vertices()
        beats += first[:1] + [(1, 0, raster_packet(CULL_NONE, 1, junk=0x7 << 4))] + first[1:]
        beats += vertices()
        beats.append((1, 0, flush_packet()))
        result = run_case(beats, [(1, index_data(0, 1, 2))] * 5)
        self.assertEqual([ordinal for _, ordinal in result.tiler_records], [0, 1, 4])
        self.assertEqual(result.cull_counts["small"], 2)
        self.assertEqual(result.errors, 0)


class ModelTest(unittest.TestCase):

    def test_single_triangle(self):
        vertex_beats = [(1, 0, pos_base_packet(0x1000)), (1, 0, idx_base_packet(0x2008)),
                        (0, 0, vertex_data(float_bits(1.0), float_bits(2.0), float_bits(0.5))),
                        (0, 0, vertex_data(float_bits(11.0), float_bits(2.0), float_bits(0.25))),
                        (0, 1, vertex_data(float_bits(1.0), float_bits(12.0), float_bits(1.0))),
                        (1, 0, flush_packet())]
        result = run_case(vertex_beats, [(1, index_data(0, 1, 2))])

        # Compare with the hand-packed block, record and tiler record
        first = 8388608 << 48 | 512 << 24 | 256
        header = first | 3 << 72 | 13 << 77 | 13 << 82 | 24 << 87
        deltas = 2560 | 0xC00000 << 26 | 2560 << 63 | 0x7FFFFF << 76
        record = 0 | 1 << 20 | 2 << 40 | 1 << 60
        self.assertEqual(result.memory.sorted_lines(),
                         [(0x1000, 0xFFFF, header), (0x1010, 0xFFFF, deltas), (0x2000, 0xFF00, record << 64)])
        tiler = 0x2008 >> 3 << 40 | 4194304 << 77 | 16777215 << 101
        self.assertEqual(result.tiler_records, [(tiler, 0)])
        self.assertEqual((result.errors, result.flushes), (0, 1))

    def test_numbering_after_flush_and_pos_base(self):
        beats = [(1, 0, pos_base_packet(0x10000)), (1, 0, idx_base_packet(0x80000))]
        plain = vertex_data(float_bits(1.0), float_bits(1.0), float_bits(0.5))
        for k in range(40):
            beats.append((0, int(k % 8 == 7), plain))
        beats.append((1, 0, flush_packet()))
        beats.append((0, 1, plain))
        beats.append((1, 0, pos_base_packet(0x20003)))
        beats.append((0, 1, plain))
        beats.append((1, 0, flush_packet()))
        index_beats = [(1, index_data(0, 0, 0))] * 7
        result = run_case(beats, index_beats)
        self.assertEqual([(base, number) for base, number, _ in result.quantized[38:]],
                         [(0x10000, 38), (0x10000, 39), (0x10000, 48), (0x20000, 0)])
        self.assertEqual([(base, block, len(vertices)) for base, block, _, vertices in result.blocks],
                         [(0x10000, 0, 16), (0x10000, 1, 16), (0x10000, 2, 8), (0x10000, 3, 1), (0x20000, 0, 1)])

    def test_number_limit(self):
        model = VpcModel()
        model.vertex_beat(1, 0, pos_base_packet(0x100000))
        model.vertex_beat(1, 0, idx_base_packet(0x900000))

        # Start near the limit directly, because reaching it by beats takes 65536 FLUSH packets
        model.next_number = (1 << 20) - 16
        plain = [vertex_data(float_bits(x), float_bits(y), float_bits(0.5)) for x, y in
                 [(0.0, 0.0), (9.0, 0.0), (0.0, 9.0), (9.0, 9.0)] * 5]
        for k in range(20):
            model.vertex_beat(0, int(k in (11, 19)), plain[k])
        model.vertex_beat(1, 0, flush_packet())
        model.index_beat(1, index_data(9, 10, 11))
        model.index_beat(0, index_data(0, 1, 2))
        model.index_beat(1, index_data(2, 3, 4))
        result = model.finish()
        self.assertEqual([ordinal for _, ordinal in result.tiler_records], [0, 1])
        self.assertEqual(result.errors, ERROR_PACKET)
        self.assertEqual(result.quantized[-1][1], (1 << 20) + 3)

    def test_overlong_batch(self):
        beats = [(1, 0, pos_base_packet(0x10000)), (1, 0, idx_base_packet(0x80000))]
        for k in range(33):
            beats.append((0, int(k == 32), vertex_data(float_bits(float(k)), float_bits(float(k * k % 7)),
                                                       float_bits(0.5))))
        beats.append((0, 1, vertex_data(float_bits(3.0), float_bits(4.0), float_bits(0.5))))
        beats.append((1, 0, flush_packet()))
        index_beats = [(0, index_data(29, 30, 31)), (1, index_data(30, 31, 32)), (1, index_data(0, 0, 0))]
        result = run_case(beats, index_beats, depth=32)
        self.assertEqual(result.errors, ERROR_OVERLONG | ERROR_INDEX)
        self.assertEqual([number for _, number, _ in result.quantized], list(range(33)))
        self.assertEqual([ordinal for _, ordinal in result.tiler_records], [0])

    def test_index_error_and_unknown_opcode(self):
        beats = [(1, 0, pos_base_packet(0x10000)), (1, 0, idx_base_packet(0x80000)), (1, 0, packet(9))]
        for k, (x, y) in enumerate([(0.0, 0.0), (9.0, 0.0), (0.0, 9.0)]):
            beats.append((0, int(k == 2), vertex_data(float_bits(x), float_bits(y), float_bits(0.5))))
        beats.append((1, 0, flush_packet()))
        result = run_case(beats, [(0, index_data(0, 1, 3)), (1, index_data(0, 1, 2))])
        self.assertEqual(result.errors, ERROR_INDEX | ERROR_PACKET)
        self.assertEqual([ordinal for _, ordinal in result.tiler_records], [1])

    def test_packet_inside_batch_is_refused(self):
        model = VpcModel()
        model.vertex_beat(0, 0, 0)
        with self.assertRaises(ProtocolError):
            model.vertex_beat(1, 0, flush_packet())

    def test_scissor_inside_batch_waits(self):
        beats = [(1, 0, pos_base_packet(0x10000)), (1, 0, idx_base_packet(0x80000))]
        points = [(0.0, 0.0), (9.0, 0.0), (0.0, 9.0)]
        beats.append((0, 0, vertex_data(float_bits(0.0), float_bits(0.0), float_bits(0.5))))
        beats.append((1, 0, scissor_packet(0, 0, 0, 0)))
        for k, (x, y) in enumerate(points[1:]):
            beats.append((0, int(k == 1), vertex_data(float_bits(x), float_bits(y), float_bits(0.5))))
        for k, (x, y) in enumerate(points):
            beats.append((0, int(k == 2), vertex_data(float_bits(x), float_bits(y), float_bits(0.5))))
        beats.append((1, 0, flush_packet()))
        result = run_case(beats, [(1, index_data(0, 1, 2)), (1, index_data(0, 1, 2))])
        self.assertEqual([ordinal for _, ordinal in result.tiler_records], [0])


class CaseTest(unittest.TestCase):

    def test_files_are_current(self):
        for name in gen_cases.CASES:
            _, _, files = gen_cases.generate(name)
            for file_name, lines in files.items():
                on_disk = (CASES_DIR / name / file_name).read_text().split()
                self.assertEqual(on_disk, lines, f"{name}/{file_name} differs from the generator")

    def test_limit_files_are_current(self):
        vertices = gen_limit.vertex_beats()
        indices = gen_limit.index_beats()
        result = run_case(vertices, indices)
        files = gen_limit.limit_files(vertices, indices, result)
        for file_name, lines in files.items():
            on_disk = (CASES_DIR / "limit" / file_name).read_text().split()
            self.assertEqual(on_disk, lines, f"limit/{file_name} differs from the generator")

        # Pass four of the seven triangles around the limit and cull those that name 2^20 or more
        self.assertEqual(len(result.tiler_records), 144)
        self.assertEqual(result.errors, ERROR_PACKET)
        self.assertEqual(result.cull_counts["number"], 5)
        self.assertEqual(len(result.memory.lines), 65957 + 73)

    def test_sizes(self):
        for name in gen_cases.CASES:
            case = read_case(name)
            sizes = case["sizes"]
            self.assertEqual(sizes[:5], [len(case["vtx"]), len(case["idx"]), len(case["tri"]),
                                         len(case["mem"]), len(case["qvtx"])], name)
            self.assertEqual(sizes[6], sum(1 for beat in case["vtx"] if beat >> 97 & 1
                                           and (beat >> 92) & 0xF == 5), name)
            self.assertEqual(case["mem"], sorted(case["mem"]), name)

    def test_workload_rates(self):
        case = read_case("workload")
        _, used = position_faults(case["lines"], case["quantized"])
        blocks = len({(base, number // BLOCK_VERTICES) for base, number, _ in case["quantized"]})
        words = len(used)
        bits_per_vertex = 128 * words / blocks / 16
        share = len(case["tri"]) / len(case["idx"])
        print(f"\nworkload: {blocks} blocks, {words / blocks:.2f} words a block, P {bits_per_vertex:.1f}, "
              f"s {share:.3f}, drain {bits_per_vertex / 128 + share:.2f}, "
              f"W channel {(bits_per_vertex + 64 * share) / 96:.2f}", file=sys.stderr)
        self.assertGreaterEqual(len(case["quantized"]), 6000)
        self.assertGreaterEqual(len(case["idx"]), 6000)
        self.assertLess(bits_per_vertex / 128 + share, 1.0)

    def test_ring_batches(self):
        case = read_case("ring")
        depth = case["sizes"][7]
        self.assertEqual(depth, 32)

        # Every batch holds half the file, and its first triangle names vertex 11
        sizes = []
        count = 0
        for beat in case["vtx"]:
            if beat >> 97 & 1:
                continue
            count += 1
            if beat >> 96 & 1:
                sizes.append(count)
                count = 0
        firsts = [case["idx"][0]] + [beat for previous, beat in zip(case["idx"], case["idx"][1:])
                                     if previous >> 18 & 1]
        self.assertEqual(set(sizes), {depth // 2})
        self.assertEqual({max(beat & 0x3F, beat >> 6 & 0x3F, beat >> 12 & 0x3F) for beat in firsts}, {11})
        self.assertEqual(len(case["idx"]), sum(sizes))


class CoverageTest(unittest.TestCase):

    def test_area_bits_and_booth_digits(self):
        case = read_case("area")
        points = [unpack_vertex(vertex)[:2] for _, _, vertex in case["quantized"]]
        areas = set()
        digits = [set() for _ in range(4)]
        for start in range(0, len(points), 3):
            triangle = points[start:start + 3]
            area = signed_area(triangle)
            areas.add(area)
            if area in (-1, 0, 1):
                (x0, y0), (x1, y1), (x2, y2) = triangle
                for role, difference in enumerate((x1 - x0, y1 - y0, x2 - x0, y2 - y0)):
                    digits[role].update((digit, gen_cases.booth_digit(difference, digit))
                                        for digit in range(gen_cases.BOOTH_DIGITS))

        # Every bit alone in both signs, and the largest areas of the guard band
        for bit in range(48):
            self.assertIn(1 << bit, areas)
            self.assertIn(-(1 << bit), areas)
        self.assertIn(((1 << 24) - 1) ** 2, areas)
        self.assertIn(-((1 << 24) - 1) ** 2, areas)

        # Every digit pattern that a 25-bit difference can have, in each of the four differences
        possible = {(digit, gen_cases.booth_digit(value, digit)) for value in
                    [random.Random(seed).randint(-(1 << 24) + 1, (1 << 24) - 1) for seed in range(3000)]
                    + [0, 1, -1, (1 << 24) - 1, -(1 << 24) + 1] for digit in range(gen_cases.BOOTH_DIGITS)}
        for role in range(4):
            self.assertEqual(possible - digits[role], set(), f"difference {role}")

    def test_reserve_fills_both_banks_before_short_draws(self):
        builder = gen_cases.build_reserve()
        result = run_case(builder.vertex_beats, builder.index_beats)
        words = defaultdict(int)
        for base, _, block_words, _ in result.blocks:
            words[base] += len(block_words)
        long_streams = [total for total in words.values() if total >= 2 * 512 - 3 * MAX_WORDS]
        self.assertEqual(len(long_streams), len(gen_cases.RESERVE_BLOCKS))

        # Three draws of three vertices and one of 17, each ended by POS_BASE
        sizes = []
        count = batch = 0
        for cfg, last, data in builder.vertex_beats:
            if cfg and (data >> 92) & 0xF == 3:
                sizes.append(batch)
            elif not cfg:
                count += 1
                if last:
                    batch = count
                    count = 0
        self.assertEqual(sizes.count(3), 3 * len(gen_cases.RESERVE_BLOCKS))
        self.assertEqual(sizes.count(17), len(gen_cases.RESERVE_BLOCKS))

    def test_reset_cases(self):
        first = gen_cases.build_reset(0xA, 0x0A_0000_0000, flush_share=0.2, base_share=0.15)
        flushes = sum(1 for cfg, _, data in first.vertex_beats if cfg and (data >> 92) & 0xF == 5)
        self.assertGreaterEqual(flushes, 4)

        # The second case starts on the reset state, with its positions at address 0
        second = read_case("reset_b")
        opcodes = []
        for beat in second["vtx"]:
            if not beat >> 97 & 1:
                break
            opcodes.append((beat >> 92) & 0xF)
        self.assertEqual(opcodes, [4])
        self.assertTrue(any(base == 0 for base, _, _ in second["quantized"]))

    def test_error_opcodes_and_long_batch(self):
        builder = gen_cases.build_errors()
        opcodes = {(data >> 92) & 0xF for cfg, _, data in builder.vertex_beats if cfg}
        self.assertTrue({0} | set(range(6, 16)) <= opcodes)
        batch = longest = 0
        for cfg, last, _ in builder.vertex_beats:
            if not cfg:
                batch += 1
                longest = max(longest, batch)
                batch = 0 if last else batch
        self.assertGreaterEqual(longest, builder.depth + 24)

    def test_small_case_covers_the_rule(self):
        builder = gen_cases.build_small()
        triangles = replay_small(builder.vertex_beats, builder.index_beats)
        result = run_case(builder.vertex_beats, builder.index_beats)
        survivors = {ordinal for _, ordinal in result.tiler_records}
        culled = [t for k, t in enumerate(triangles) if k not in survivors]
        passed = [t for k, t in enumerate(triangles) if k in survivors]
        ruled = [t for t in triangles if t["small"]]
        kept = [t for t in ruled if t in passed]

        # Each edge alone on a center, kept, and one step off it, culled
        for edge in range(4):
            axis = edge // 2
            on_edge = [t for t in kept if t["box"][edge] % 256 == 128
                       and centers_in(t["box"][2 * axis], t["box"][2 * axis + 1]) == 1]
            off_edge = [t for t in ruled if t in culled and t["box"][edge] % 256 == (129 if edge % 2 == 0 else 127)]
            self.assertTrue(on_edge and off_edge, f"edge {edge}")

        # One center on both axes, slivers in x, in y and in both, negative and clamped coordinates
        self.assertTrue(any(centers_in(*t["box"][:2]) == 1 and centers_in(*t["box"][2:]) == 1 for t in kept))
        holds = [(holds_center(*t["box"][:2]), holds_center(*t["box"][2:])) for t in ruled]
        for pattern in [(False, True), (True, False), (False, False)]:
            self.assertIn(pattern, holds)
        for axis in range(2):
            for group in (kept, [t for t in ruled if t in culled]):
                self.assertTrue(any(t["box"][2 * axis] < 0 <= t["box"][2 * axis + 1] for t in group), axis)
            self.assertTrue(any(t["box"][2 * axis] == XY_MIN for t in ruled), axis)
            self.assertTrue(any(t["box"][2 * axis + 1] == XY_MAX for t in kept), axis)
            self.assertTrue(any(t["box"][2 * axis + 1] == XY_MAX for t in ruled if t in culled), axis)

        # Batches that change small inside, both ways
        changed = {t["small"] for t in triangles if t["changed"]}
        self.assertEqual(changed, {0, 1})
        self.assertGreater(len([t for t in triangles if not t["small"] and not all(
            (holds_center(*t["box"][:2]), holds_center(*t["box"][2:])))]), 10)

    def test_small_in_sustained_and_reset_runs(self):
        def first_raster(name):
            builder = gen_cases.CASES[name]()
            return next(data for cfg, _, data in builder.vertex_beats if cfg and (data >> 92) & 0xF == 2)

        self.assertEqual(first_raster("workload") >> 3 & 1, 1)
        self.assertEqual(first_raster("ring") >> 3 & 1, 0)
        self.assertEqual(first_raster("reset_a") >> 3 & 1, 1)

        # The case after each reset opens with triangles that only small = 0 passes
        builder = gen_cases.CASES["reset_b"]()
        triangles = replay_small(builder.vertex_beats, builder.index_beats)
        self.assertEqual(first_raster("reset_b") >> 3 & 1, 1)
        for triangle in triangles[:2]:
            self.assertEqual(triangle["small"], 0)
            self.assertFalse(holds_center(*triangle["box"][:2]) and holds_center(*triangle["box"][2:]))
        records = read_case("reset_b")["trimap"]
        self.assertEqual(records[:2], [0, 1])

    def test_cull_uses_reset_index_base(self):
        case = read_case("cull")
        self.assertEqual(unpack_tiler_record(case["tri"][0])["record_address"], 0)


if __name__ == "__main__":
    unittest.main()
