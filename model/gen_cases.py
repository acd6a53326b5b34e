#!/usr/bin/env python3
# Test case generator

import argparse
import math
import random
import sys
from pathlib import Path

from blocks import WORD_BITS
from cull import CULL_BACK, CULL_BOTH, CULL_FRONT, CULL_NONE
from model import (flush_packet, idx_base_packet, index_data, packet, pos_base_packet,
                   raster_packet, run_case, scissor_packet, vertex_data)
from quantize import float_bits

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
ANY_DEPTH = 0
CHECK_DEPTHS = (24, 32, 40)
NUMBER_LIMIT = 1 << 20
GUARD_LIMIT = 1 << 23
DIFFERENCE_LIMIT = (1 << 24) - 1
BOOTH_DIGITS = 13
RESERVE_BLOCKS = (100, 101, 102, 103)


def pixel(value):
    return float_bits(value)


def fixed(steps):
    return float_bits(steps / 256.0)


class CaseBuilder:
    def __init__(self, depth=ANY_DEPTH):
        self.depth = depth
        self.vertex_beats = []
        self.index_beats = []

    def packet(self, data, last=0):
        self.vertex_beats.append((1, last, data))

    def vertex(self, x_bits, y_bits, z_bits, last=False):
        self.vertex_beats.append((0, int(last), vertex_data(x_bits, y_bits, z_bits)))

    def triangle(self, i0, i1, i2, last=False):
        self.index_beats.append((int(last), index_data(i0, i1, i2)))

    def batch(self, vertices, triangles):
        for k, (x, y, z) in enumerate(vertices):
            self.vertex(x, y, z, last=k == len(vertices) - 1)
        for k, (i0, i1, i2) in enumerate(triangles):
            self.triangle(i0, i1, i2, last=k == len(triangles) - 1)


def polygon(rng, count, center_x, center_y, radius, depth):
    # Spread the angles so that no three vertices are collinear
    angles = sorted(rng.uniform(0.0, 2.0 * math.pi) for _ in range(count))
    vertices = []
    for angle in angles:
        x = center_x + radius * math.cos(angle)
        y = center_y + radius * math.sin(angle)
        z = depth + rng.uniform(-0.01, 0.01)
        vertices.append((pixel(x), pixel(y), pixel(z)))
    return vertices


def distinct_triangles(rng, count, vertex_count):
    if vertex_count < 3:
        return [(0, vertex_count - 1, 0)] * count
    return [tuple(rng.sample(range(vertex_count), 3)) for _ in range(count)]


def torus_bands(builder, tori, segments, first_segment=0):
    # Lay out tori of 24 bands, one band of two rings a batch
    major_radius = 17.0
    minor_radius = 2.5
    depth_radius = 0.000012
    bands = 24
    for torus in range(tori):
        center_x = 300.0 + 60.0 * (torus % 7)
        center_y = 200.0 + 60.0 * (torus // 7)
        center_z = 0.3 + 0.02 * torus
        rings = []
        for band in range(bands):
            major = 2.0 * math.pi * band / bands
            ring = []
            for segment in range(segments):
                minor = math.radians(15.0 + 360.0 * segment / segments)
                radius = major_radius + minor_radius * math.cos(minor)
                ring.append((pixel(center_x + radius * math.cos(major)),
                             pixel(center_y + radius * math.sin(major)),
                             pixel(center_z + depth_radius * math.sin(minor))))
            rings.append(ring)
        for band in range(bands):
            vertices = rings[band] + rings[(band + 1) % bands]
            triangles = []
            for step in range(segments):
                segment = (first_segment + step) % segments
                following = (segment + 1) % segments
                triangles.append((segment, following, segments + following))
                triangles.append((segment, segments + following, segments + segment))
            builder.batch(vertices, triangles)


def build_workload():
    builder = CaseBuilder()
    builder.packet(raster_packet(CULL_BACK, 1, small=1))
    builder.packet(pos_base_packet(0x12_3400_0000))
    builder.packet(idx_base_packet(0x12_3800_0000))
    torus_bands(builder, 21, 6)
    builder.packet(flush_packet())
    return builder


def build_ring():
    builder = CaseBuilder(depth=32)
    builder.packet(raster_packet(CULL_BACK, 1))
    builder.packet(pos_base_packet(0x13_5600_0000))
    builder.packet(idx_base_packet(0x13_5a00_0000))

    # Send batches of half the file, so that two batches hold every entry of the ring
    # Each band's triangles start at its third segment, so that the first names vertex 11. The index port then
    # runs 12 cycles behind, and a batch retires just in time for the batch after next to take its entries.
    torus_bands(builder, 12, builder.depth // 4, first_segment=2)
    builder.packet(flush_packet())
    return builder


def random_coordinate(rng, center, spread):
    return center + rng.uniform(-spread, spread)


def special_value(rng):
    return rng.choice([0x7FC00000, 0xFFC00000, 0x7F800000, 0xFF800000, 0x80000000, 0x00000001,
                       0x807FFFFF, 0x7F7FFFFF, 0xFF7FFFFF])


def random_vertex(rng, center_x, center_y, spread):
    x = pixel(random_coordinate(rng, center_x, spread))
    y = pixel(random_coordinate(rng, center_y, spread))
    z = pixel(rng.uniform(0.0, 1.0) if rng.random() > 0.05 else rng.uniform(-0.5, 1.5))
    if rng.random() < 0.02:
        x = special_value(rng)
    if rng.random() < 0.02:
        y = special_value(rng)
    if rng.random() < 0.02:
        z = special_value(rng)
    return x, y, z


def junk(rng):
    return rng.getrandbits(92)


def random_traffic(builder, rng, vertex_target, region, scissors, packets=True, flush_share=0.0, base_share=0.0):
    position_base = region
    index_base = region + 0x8000_0000

    def next_position_base():
        nonlocal position_base
        position_base += 0x1_0000 + 16 * rng.randrange(256)
        return position_base

    def next_index_base():
        nonlocal index_base
        index_base += 0x1_0000 + 8 * rng.randrange(512)
        return index_base

    builder.packet(pos_base_packet(next_position_base() | rng.randrange(16)))
    builder.packet(idx_base_packet(next_index_base() | rng.randrange(8)))
    vertices_sent = 0
    while vertices_sent < vertex_target:

        # Send configuration between batches
        if packets:
            if rng.random() < 0.15:
                builder.packet(raster_packet(rng.randrange(4), rng.randrange(2), junk(rng)), rng.randrange(2))
            if rng.random() < 0.10:
                builder.packet(scissor_packet(*rng.choice(scissors), junk(rng)), rng.randrange(2))
            if rng.random() < 0.04:
                builder.packet(pos_base_packet(next_position_base() | rng.randrange(16), junk(rng)))
            if rng.random() < 0.04:
                builder.packet(idx_base_packet(next_index_base() | rng.randrange(8), junk(rng)))
            if rng.random() < 0.04:
                builder.packet(flush_packet(junk(rng)), rng.randrange(2))
        else:
            if flush_share and rng.random() < flush_share:
                builder.packet(flush_packet())
            if base_share and rng.random() < base_share:
                if rng.random() < 0.5:
                    builder.packet(pos_base_packet(next_position_base()))
                else:
                    builder.packet(idx_base_packet(next_index_base()))

        # Send a batch of random size and magnitude
        count = rng.randint(1, 16)
        spread = rng.choice([0.5, 4.0, 40.0, 600.0, 9000.0, 40000.0])
        center_x = rng.uniform(-1000.0, 33000.0)
        center_y = rng.uniform(-1000.0, 33000.0)
        vertices = [random_vertex(rng, center_x, center_y, spread) for _ in range(count)]
        triangles = []
        for _ in range(rng.randint(1, 24)):
            if count >= 3 and rng.random() < 0.9:
                triangles.append(tuple(rng.sample(range(count), 3)))
            else:
                triangles.append(tuple(rng.randrange(count) for _ in range(3)))
        for k, (x, y, z) in enumerate(vertices):
            builder.vertex(x, y, z, last=k == count - 1)

            # Change state inside the batch now and then
            if packets and k < count - 1 and rng.random() < 0.04:
                if rng.random() < 0.5:
                    builder.packet(raster_packet(rng.randrange(4), rng.randrange(2), junk(rng)))
                else:
                    builder.packet(scissor_packet(*rng.choice(scissors), junk(rng)))
        for k, (i0, i1, i2) in enumerate(triangles):
            builder.triangle(i0, i1, i2, last=k == len(triangles) - 1)
        vertices_sent += count

    builder.packet(flush_packet())


def build_mixed():
    rng = random.Random(0x5AB1E)
    builder = CaseBuilder()
    scissors = [(0, 0, 32768, 32768), (0, 0, 65535, 65535), (1000, 2000, 30000, 31000),
                (8000, 8000, 8320, 8200), (16384, 0, 32768, 16384), (123, 456, 789, 1011)]
    random_traffic(builder, rng, 1300, 0x21_0000_0000, scissors)
    return builder


def build_cull():
    builder = CaseBuilder()
    # Leave the index stream at its reset base of 0
    builder.packet(pos_base_packet(0x00_0004_0000))
    rng = random.Random(0xC011)
    depth = pixel(0.5)

    # Cover every mode and winding, with a zero area and a repeated index
    mode_vertices = [(pixel(100.0), pixel(100.0), pixel(0.25)),
                     (pixel(120.0), pixel(100.0), pixel(0.5)),
                     (pixel(100.0), pixel(130.0), pixel(0.75)),
                     (pixel(110.0), pixel(115.0), pixel(0.125))]
    mode_triangles = [(0, 1, 2), (0, 2, 1), (1, 3, 2), (0, 0, 1)]
    for ccw in (1, 0):
        for mode in (CULL_NONE, CULL_FRONT, CULL_BACK, CULL_BOTH):
            builder.packet(raster_packet(mode, ccw))
            builder.batch(mode_vertices, mode_triangles)

    # Keep the old raster state inside a batch
    builder.packet(raster_packet(CULL_NONE, 1))
    builder.vertex(*mode_vertices[0])
    builder.packet(raster_packet(CULL_BOTH, 1))
    for k, vertex in enumerate(mode_vertices[1:]):
        builder.vertex(*vertex, last=k == 2)
    for k, indices in enumerate(mode_triangles):
        builder.triangle(*indices, last=k == len(mode_triangles) - 1)
    builder.batch(mode_vertices, [(0, 1, 2), (0, 2, 1)])
    builder.packet(raster_packet(CULL_NONE, 1))

    # Collapse two vertices to one step and keep a one-step sliver
    builder.batch([(pixel(10.0), pixel(10.0), depth),
                   (pixel(50.0001), pixel(60.0), depth),
                   (pixel(50.0002), pixel(60.0), depth),
                   (pixel(0.0), pixel(0.0), depth),
                   (pixel(1000.0), pixel(0.0), depth),
                   (fixed(512000), fixed(1), depth)],
                  [(0, 1, 2), (3, 4, 5), (3, 5, 4)])

    # Touch and miss every scissor edge by one step
    builder.packet(scissor_packet(100, 50, 200, 120))
    left, top, right, bottom = 100 * 256, 50 * 256, 200 * 256, 120 * 256
    edge_shapes = [
        [(left - 2000, 20000), (left, 21000), (left - 1000, 24000)],
        [(left - 2001, 20000), (left - 1, 21000), (left - 1001, 24000)],
        [(right - 1, 20000), (right + 3000, 21000), (right + 1000, 24000)],
        [(right, 20000), (right + 3001, 21000), (right + 1001, 24000)],
        [(30000, top - 900), (31000, top), (32000, top - 2000)],
        [(30000, top - 901), (31000, top - 1), (32000, top - 2001)],
        [(30000, bottom - 1), (31000, bottom + 700), (32000, bottom + 50)],
        [(30000, bottom), (31000, bottom + 701), (32000, bottom + 51)],
        [(left - 500, top - 500), (left, top - 100), (left - 100, top)],
        [(left - 500, top - 500), (left - 1, top - 100), (left - 100, top)],
        [(right - 1, bottom - 1), (right + 400, bottom + 20), (right + 30, bottom + 400)],
        [(-100000, -100000), (400000, -50000), (-50000, 400000)],
        [(left + 100, top + 100), (left + 3000, top + 200), (left + 200, top + 4000)],
        [(left - 4000, top + 3000), (left + 1000, top - 4000), (left - 3900, top - 3900)],
    ]
    for shape in edge_shapes:
        vertices = [(fixed(x), fixed(y), pixel(rng.uniform(0.0, 1.0))) for x, y in shape]
        builder.batch(vertices, [(0, 1, 2)])

    # Keep the old scissor inside a batch
    builder.vertex(fixed(left + 100), fixed(top + 100), depth)
    builder.packet(scissor_packet(0, 0, 10, 10))
    builder.vertex(fixed(left + 3000), fixed(top + 200), depth)
    builder.vertex(fixed(left + 200), fixed(top + 4000), depth, last=True)
    builder.triangle(0, 1, 2, last=True)
    builder.batch([(fixed(left + 100), fixed(top + 100), depth),
                   (fixed(left + 3000), fixed(top + 200), depth),
                   (fixed(left + 200), fixed(top + 4000), depth)], [(0, 1, 2)])

    # Cull everything with empty scissors
    wide = [(pixel(-100.0), pixel(-100.0), depth), (pixel(5000.0), pixel(0.0), depth),
            (pixel(0.0), pixel(5000.0), depth)]
    for scissor in [(10, 10, 10, 20), (10, 10, 20, 10), (30, 10, 20, 20), (0, 0, 0, 0),
                    (65535, 65535, 0, 0)]:
        builder.packet(scissor_packet(*scissor))
        builder.batch(wide, [(0, 1, 2), (0, 2, 1)])

    # Reach tiles 0 and 1023 with full and default scissors
    limit = (1 << 23) - 1
    corner_shapes = [
        [(-(1 << 23), -(1 << 23)), (limit, -(1 << 23)), (-(1 << 23), limit)],
        [(0, 0), (8191, 0), (0, 8191)],
        [(8191, 8191), (8192, 8191), (8191, 8192)],
        [(limit - 8191, limit - 8191), (limit, limit - 8191), (limit, limit)],
        [(limit - 8192, limit - 8192), (limit, limit - 8000), (limit - 100, limit)],
        [(-5000, -5000), (2000, -3000), (-3000, 2000)],
    ]
    for scissor in [(0, 0, 65535, 65535), (0, 0, 32768, 32768), (32767, 32767, 32768, 32768)]:
        builder.packet(scissor_packet(*scissor))
        for shape in corner_shapes:
            vertices = [(fixed(x), fixed(y), pixel(rng.uniform(0.0, 1.0))) for x, y in shape]
            builder.batch(vertices, [(0, 1, 2)])
        builder.batch([(pixel(40000.0), pixel(40000.0), depth),
                       (pixel(float("inf")), pixel(-1.0e9), depth),
                       (pixel(-40000.0), pixel(float("inf")), depth)], [(0, 1, 2)])

    # Cull by facing with a scissor, then restore
    builder.packet(scissor_packet(100, 50, 200, 120))
    builder.packet(raster_packet(CULL_BACK, 0))
    shape = [(left + 100, top + 100), (left + 3000, top + 200), (left + 200, top + 4000)]
    vertices = [(fixed(x), fixed(y), depth) for x, y in shape]
    builder.batch(vertices, [(0, 1, 2), (0, 2, 1), (1, 2, 0), (2, 1, 0)])
    builder.packet(raster_packet(CULL_NONE, 1))
    builder.packet(scissor_packet(0, 0, 32768, 32768))
    builder.packet(flush_packet())
    return builder


def next_bits(bits, step):
    return (bits + step) & 0xFFFFFFFF


def xy_edge_values():
    values = [0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF, 0x00400000,
              0x00800000, 0x80800000, 0x7FC00000, 0x7F800001, 0xFFC00000, 0xFFFFFFFF, 0x7FFFFFFF,
              0x7F800000, 0xFF800000, 0x7F7FFFFF, 0xFF7FFFFF]

    # Add clamp limits and large exponents
    for value in [32767.99609375, 32767.998046875, 32768.0, -32768.0, -32768.00390625,
                  -32767.998046875, -32767.99609375, 8388608.0, 16777216.0, 1.0e10, -1.0e10,
                  2.0 ** 31, -(2.0 ** 31), 2.0 ** 100, -(2.0 ** 100), 1.0, -1.0, 255.0 / 256.0]:
        values.append(pixel(value))

    # Add ties and their neighbours
    for steps in [0, 1, 2, 3, 100, 101, 8191, 8192, (1 << 22) - 1, 1 << 22, (1 << 23) - 2]:
        for sign in (1.0, -1.0):
            tie = pixel(sign * (2 * steps + 1) / 512.0)
            values.extend([tie, next_bits(tie, 1), next_bits(tie, -1)])

    # Add the smallest steps
    for value in [2.0 ** -9, 2.0 ** -10, 3.0 * 2.0 ** -10, 2.0 ** -8, -(2.0 ** -8), 2.0 ** -126]:
        bits = pixel(value)
        values.extend([bits, next_bits(bits, 1)])
    return values


def z_near_ties(rng, count):
    candidates = []
    scale = (1 << 24) - 1
    for _ in range(20000):
        exponent = rng.randrange(110, 127)
        fraction = rng.getrandbits(23)
        product = (fraction | 1 << 23) * scale
        shift = 150 - exponent
        remainder = product & ((1 << shift) - 1)
        distance = abs(2 * remainder - (1 << shift)) / (1 << shift)
        candidates.append((distance, exponent << 23 | fraction))
    candidates.sort()
    return [bits for _, bits in candidates[:count]]


def z_edge_values(rng):
    values = [0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x80000001, 0x7FC00000, 0xFFC00000,
              0x7F800001, 0x7F800000, 0xFF800000, 0x7F7FFFFF, 0xFF7FFFFF]
    for value in [1.0, 2.0, 1.0e30, -1.0, -1.0e-30, 0.5, 2.0 ** -126, 2.0 ** -24, 2.0 ** -25,
                  1.5 * 2.0 ** -25, 1.0 / ((1 << 24) - 1), 0.25, 0.75]:
        values.append(pixel(value))
    for value in [1.0, 0.5, 2.0 ** -25]:
        bits = pixel(value)
        values.extend([next_bits(bits, 1), next_bits(bits, -1)])
    values.extend(z_near_ties(rng, 8))
    return values


def build_convert():
    rng = random.Random(0xC0417)
    builder = CaseBuilder()
    builder.packet(pos_base_packet(0x05_5555_0000))
    builder.packet(idx_base_packet(0x05_AAAA_0000))

    # Put each value in one lane of a triangle with two ordinary vertices
    plain_z = pixel(0.5)
    lanes = [(lane, bits) for lane in (0, 1) for bits in xy_edge_values()]
    lanes += [(2, bits) for bits in z_edge_values(rng)]
    vertices = []
    triangles = []
    for lane, bits in lanes:
        base_x = rng.uniform(100.0, 30000.0)
        base_y = rng.uniform(100.0, 30000.0)
        special = [pixel(base_x), pixel(base_y), plain_z]
        special[lane] = bits
        first = len(vertices)
        vertices.extend([tuple(special),
                         (pixel(base_x + 37.25), pixel(base_y + 3.5), pixel(0.25)),
                         (pixel(base_x + 5.125), pixel(base_y + 41.75), pixel(0.75))])
        triangles.append((first, first + 1, first + 2))
        if len(vertices) == 12:
            builder.batch(vertices, triangles)
            vertices = []
            triangles = []
    if vertices:
        builder.batch(vertices, triangles)
    builder.packet(flush_packet())
    return builder


def build_draws():
    rng = random.Random(0xD2A5)
    builder = CaseBuilder()

    def convex_batch(count, triangle_count, center_x=2000.0, center_y=1500.0, radius=30.0):
        vertices = polygon(rng, count, center_x, center_y, radius, 0.4)
        builder.batch(vertices, distinct_triangles(rng, triangle_count, count))

    def culled_batch(count):
        vertices = polygon(rng, count, -3000.0, -3000.0, 30.0, 0.4)
        builder.batch(vertices, distinct_triangles(rng, 3, count) + [(0, 0, 0)])

    # Flush partial blocks and continue the stream
    builder.packet(pos_base_packet(0x01_0000_0000))
    builder.packet(idx_base_packet(0x01_4000_0000))
    convex_batch(12, 5)
    convex_batch(12, 6)
    convex_batch(16, 4)
    builder.packet(flush_packet())
    convex_batch(10, 3)
    convex_batch(14, 4)
    builder.packet(flush_packet())
    convex_batch(3, 1)
    builder.packet(flush_packet())
    builder.packet(flush_packet())
    convex_batch(16, 2)

    # Change stream bases without FLUSH between short draws
    builder.packet(pos_base_packet(0x01_0001_0000))
    builder.packet(idx_base_packet(0x01_4001_0000))
    convex_batch(3, 1)
    builder.packet(pos_base_packet(0x01_0002_0000))
    convex_batch(16, 3)
    convex_batch(2, 1)
    builder.packet(pos_base_packet(0x01_0003_0000))
    builder.packet(pos_base_packet(0x01_0004_0000))
    builder.packet(idx_base_packet(0x01_4002_0008))
    convex_batch(1, 1)
    convex_batch(5, 3)
    builder.packet(pos_base_packet(0x01_0005_0000))
    builder.packet(idx_base_packet(0x01_4003_0000))
    convex_batch(7, 7)
    builder.packet(idx_base_packet(0x01_4004_0008))
    convex_batch(9, 5)

    # Put a wholly culled batch between IDX_BASE packets
    builder.packet(idx_base_packet(0x01_4005_0000))
    convex_batch(6, 3)
    builder.packet(idx_base_packet(0x01_4006_0000))
    culled_batch(6)
    convex_batch(6, 2)
    builder.packet(idx_base_packet(0x01_4007_0000))
    culled_batch(4)
    builder.packet(idx_base_packet(0x01_4008_0000))
    convex_batch(5, 3)

    # Carry odd survivor counts across FLUSH and IDX_BASE
    builder.packet(idx_base_packet(0x01_4009_0008))
    convex_batch(8, 5)
    builder.packet(flush_packet())
    convex_batch(8, 3)
    builder.packet(idx_base_packet(0x01_400A_0000))
    convex_batch(4, 1)
    builder.packet(flush_packet())
    convex_batch(4, 3)
    builder.packet(flush_packet())

    # Cross 4 KB boundaries with the index stream
    builder.packet(idx_base_packet(0x01_400B_1000 - 24))
    convex_batch(12, 10)
    builder.packet(idx_base_packet(0x01_400C_2000 - 32))
    convex_batch(12, 9)
    builder.packet(idx_base_packet(0x02_FFFF_FFE8))
    convex_batch(12, 7)

    # Cross 4 KB boundaries with position slots, using wide blocks
    builder.packet(idx_base_packet(0x01_400D_0000))
    builder.packet(pos_base_packet(0x01_0006_1000 - 160 - 48))
    for _ in range(4):
        vertices = [(pixel(rng.uniform(0.0, 32767.0)), pixel(rng.uniform(0.0, 32767.0)),
                     pixel(rng.uniform(0.0, 1.0))) for _ in range(12)]
        builder.batch(vertices, distinct_triangles(rng, 6, 12))
    builder.packet(pos_base_packet(0x01_FFFF_FFA0))
    for _ in range(3):
        vertices = [(pixel(rng.uniform(0.0, 32767.0)), pixel(rng.uniform(0.0, 32767.0)),
                     pixel(rng.uniform(0.0, 1.0))) for _ in range(11)]
        builder.batch(vertices, distinct_triangles(rng, 4, 11))
    builder.packet(flush_packet())

    # Run short draws back to back
    for draw, size in enumerate([18, 2, 16, 1, 3, 17, 5, 16, 9, 2, 32, 7]):
        builder.packet(pos_base_packet(0x01_0010_0000 + 0x1000 * draw))
        builder.packet(idx_base_packet(0x01_4010_0000 + 0x1000 * draw))
        while size:
            count = min(size, 12)
            convex_batch(count, rng.randint(1, 4))
            size -= count
    builder.packet(flush_packet())
    return builder


def build_instep():
    rng = random.Random(0x1257E9)
    builder = CaseBuilder()
    builder.packet(pos_base_packet(0x06_0000_0000))
    builder.packet(idx_base_packet(0x06_0001_0000))

    def strip(count):
        vertices = []
        for k in range(count):
            x = 500.0 + 7.0 * k + rng.uniform(-1.0, 1.0)
            y = 400.0 + (9.0 if k % 2 else 0.0) + rng.uniform(-1.0, 1.0)
            vertices.append((pixel(x), pixel(y), pixel(rng.uniform(0.2, 0.8))))
        triangles = [(k, k + 1, k + 2) if k % 2 == 0 else (k + 1, k, k + 2) for k in range(count - 2)]
        return vertices, triangles or [(0, 0, 0)]

    def fan(count):
        vertices = polygon(rng, count, 900.0, 700.0, 25.0, 0.6)
        triangles = [(0, k, k + 1) for k in range(1, count - 1)]
        return vertices, triangles or [(0, 0, 0)]

    # Send strip and fan batches at every size, then quads
    for mode in (CULL_NONE, CULL_BACK):
        builder.packet(raster_packet(mode, 1))
        for count in range(1, 17):
            builder.batch(*strip(count))
            builder.batch(*fan(count))
    builder.packet(raster_packet(CULL_NONE, 1))
    for _ in range(8):
        builder.batch(*fan(4))
    builder.packet(flush_packet())
    return builder


def build_nocull():
    rng = random.Random(0x40C011)
    builder = CaseBuilder()
    builder.packet(pos_base_packet(0x30_0000_0000))
    builder.packet(idx_base_packet(0x30_0010_0000))

    # Spread vertices over the whole range so that every width is 24
    for _ in range(100):
        vertices = [(pixel(rng.uniform(0.0, 32767.0)), pixel(rng.uniform(0.0, 32767.0)),
                     pixel(rng.uniform(0.0, 1.0))) for _ in range(12)]
        builder.batch(vertices, distinct_triangles(rng, 12, 12))
    builder.packet(flush_packet())
    base_storm(builder, rng, 60)
    return builder


def base_storm(builder, rng, patterns):
    # Close a two-word block's bank with POS_BASE and a one-word block's with FLUSH a few cycles apart, so that
    # the drain's walk of the first bank has ended when its header leaves the read pipeline. Then fill that bank
    # again with blocks of three words or more and close an index bank while they are read.
    pos_fresh = 0x31_0000_0000
    idx_fresh = 0x31_8000_0000

    def pad(most):
        for _ in range(rng.randint(0, most)):
            builder.packet(scissor_packet(0, 0, 65535, 65535))

    def batch(count, triangles):
        vertices = polygon(rng, count, 2000.0 + rng.uniform(-900.0, 900.0), 1500.0, rng.uniform(20.0, 200.0), 0.4)
        builder.batch(vertices, triangles)

    for _ in range(patterns):
        builder.packet(flush_packet())
        builder.packet(pos_base_packet(pos_fresh))
        pos_fresh += 0x1000
        builder.packet(idx_base_packet(idx_fresh))
        idx_fresh += 0x100
        pad(3)
        count = rng.randint(2, 4)
        batch(count, [(0, 1, 2)] if count > 2 and rng.random() < 0.5 else [(0, 0, 0)])
        builder.packet(pos_base_packet(pos_fresh))
        pos_fresh += 0x1000
        pad(1)
        builder.packet(idx_base_packet(idx_fresh))
        idx_fresh += 0x100
        pad(1)
        batch(1, [(0, 0, 0)])
        builder.packet(flush_packet())
        pad(6)

        # Refill the first bank from word 0 and close an index bank behind it
        first = rng.randint(8, 16)
        slot = pos_fresh
        builder.packet(pos_base_packet(slot))
        pos_fresh += 0x1000
        batch(first, [(0, 1, 2)])
        pad(2)
        builder.packet(pos_base_packet(slot + 160 * ((first + 15) // 16)))
        pad(2)
        records = idx_fresh
        idx_fresh += 0x100
        builder.packet(idx_base_packet(records))
        pad(2)
        batch(rng.randint(6, 16), [(0, 1, 2), (0, 2, 1)])
        pad(3)
        builder.packet(pos_base_packet(pos_fresh))
        pos_fresh += 0x1000
        pad(3)
        builder.packet(idx_base_packet(records + 16))
        batch(rng.randint(1, 3), [(0, 0, 0)])
    builder.packet(flush_packet())


def build_errors():
    rng = random.Random(0xE2202)
    builder = CaseBuilder(depth=32)
    builder.packet(pos_base_packet(0x40_0000_0000))
    builder.packet(idx_base_packet(0x40_0100_0000))

    def vertices_of(count):
        return polygon(rng, count, 3000.0, 2000.0, 40.0, 0.5)

    builder.batch(vertices_of(6), [(0, 1, 2), (3, 4, 5), (0, 2, 4), (1, 3, 5)])

    # Send an unknown opcode between batches
    builder.packet(packet(0, junk=junk(rng)))

    # Name indices past the end of a complete batch
    builder.batch(vertices_of(5), [(0, 1, 2), (0, 1, 5), (2, 3, 4), (63, 0, 1), (4, 3, 2)])

    # Send an unknown opcode inside a batch
    vertices = vertices_of(7)
    builder.vertex(*vertices[0])
    builder.packet(packet(6, junk=junk(rng)))
    for k, vertex in enumerate(vertices[1:]):
        builder.vertex(*vertex, last=k == 5)
    for k, indices in enumerate([(0, 1, 2), (4, 5, 6), (6, 0, 3)]):
        builder.triangle(*indices, last=k == 2)

    # Send one vertex more than the file holds
    builder.batch(vertices_of(builder.depth + 1),
                  [(29, 30, 31), (0, 1, 31), (30, 31, 32), (0, 2, 4), (31, 15, 7)])

    # Drop many vertices past the file's depth, whether the file has room or not
    builder.batch(vertices_of(builder.depth + 24),
                  [(0, 1, 31), (30, 31, 32), (5, 17, 29), (40, 2, 3), (31, 30, 29)])

    # Continue normally after the errors
    builder.batch(vertices_of(9), [(0, 1, 2), (2, 4, 8), (8, 7, 1)])
    builder.packet(packet(15, junk=junk(rng)))
    builder.batch(vertices_of(4), [(0, 1, 2), (0, 2, 3)])

    # Send the other unknown opcodes, between and inside batches
    for opcode in range(7, 15):
        builder.packet(packet(opcode, junk=junk(rng)))
        vertices = vertices_of(5)
        builder.vertex(*vertices[0])
        builder.packet(packet(opcode, junk=junk(rng)))
        for k, vertex in enumerate(vertices[1:]):
            builder.vertex(*vertex, last=k == 3)
        builder.triangle(0, 1, 2)
        builder.triangle(4, 3, 1, last=True)
    builder.packet(flush_packet())
    return builder


def booth_digit(value, digit):
    return ((value << 1) >> (2 * digit)) & 7


def extended_gcd(first, second):
    if second == 0:
        return (abs(first), 1 if first >= 0 else -1, 0)
    gcd, s, t = extended_gcd(second, first % second)
    return gcd, t, s - (first // second) * t


def digit_operand(rng, digit, pattern, limit=DIFFERENCE_LIMIT):
    # Set bits 2i+1, 2i and 2i-1 of a random difference, or give None where no 25-bit value has the pattern
    for _ in range(64):
        size = rng.choice([24, 24, 16, 2 * digit + 2])
        value = rng.randint(-(1 << size), 1 << size)
        extended = value << 1
        extended = (extended & ~(7 << (2 * digit))) | pattern << (2 * digit)
        value = extended >> 1
        if abs(value) <= limit and booth_digit(value, digit) == pattern and extended & 1 == 0:
            return value
    return None


def random_difference(rng, limit=DIFFERENCE_LIMIT):
    size = rng.choice([3, 8, 16, 22, 24, 24])
    return max(-limit, min(limit, rng.randint(-(1 << size), 1 << size)))


def place_axis(rng, first, second):
    # Pick vertex 0 so that all three lie in the guard band and one is at 0 or above
    low = max(-GUARD_LIMIT - min(0, first, second), -max(0, first, second))
    high = GUARD_LIMIT - 1 - max(0, first, second)
    if low > high:
        return None
    origin = rng.randint(low, high)
    return origin, origin + first, origin + second


def difference_triangle(rng, dx1, dy1, dx2, dy2):
    xs = place_axis(rng, dx1, dx2)
    ys = place_axis(rng, dy1, dy2)
    if xs is None or ys is None:
        return None
    return [(fixed(x), fixed(y), pixel(rng.uniform(0.0, 1.0))) for x, y in zip(xs, ys)]


def area_triangle(rng, area, dx1=None, dy1=None):
    # Solve dx1 * dy2 - dx2 * dy1 = area for the second edge
    for _ in range(2000):
        first_x = random_difference(rng) if dx1 is None else dx1
        first_y = random_difference(rng) if dy1 is None else dy1
        gcd, s, t = extended_gcd(first_x, first_y)
        if gcd == 0 or area % gcd:
            continue
        dy2, dx2 = s * (area // gcd), -t * (area // gcd)
        step_y, step_x = first_y // gcd, first_x // gcd
        if step_y:
            shift = round((random_difference(rng) - dy2) / step_y)
        elif step_x:
            shift = round((random_difference(rng) - dx2) / step_x)
        else:
            shift = 0
        dy2 += shift * step_y
        dx2 += shift * step_x
        if max(abs(dx2), abs(dy2)) > DIFFERENCE_LIMIT:
            continue
        vertices = difference_triangle(rng, first_x, first_y, dx2, dy2)
        if vertices is not None:
            return vertices
    raise ValueError(f"no triangle of area {area}")


def build_area():
    rng = random.Random(0xA4EA)
    builder = CaseBuilder()
    builder.packet(raster_packet(CULL_NONE, 1))
    builder.packet(scissor_packet(0, 0, 65535, 65535))
    builder.packet(pos_base_packet(0x07_0000_0000))
    builder.packet(idx_base_packet(0x07_8000_0000))
    triangles = []

    # Set each bit of the area alone, in both signs, and reach the largest areas at the guard band corners
    for bit in range(48):
        triangles.append(area_triangle(rng, 1 << bit))
        triangles.append(area_triangle(rng, -(1 << bit)))
        triangles.append(area_triangle(rng, (1 << bit) - 1 if bit else 1))
        triangles.append(area_triangle(rng, 1 - (1 << bit) if bit else -1))
    low, high = -GUARD_LIMIT, GUARD_LIMIT - 1
    for corner in [[(low, low), (high, low), (low, high)], [(low, low), (low, high), (high, low)],
                   [(high, high), (low, high), (high, low)], [(low, high), (high, high), (high, low)],
                   [(low, low), (high, low + 1), (low + 1, high)], [(low, low), (low + 1, high), (high, low + 1)]]:
        triangles.append([(fixed(x), fixed(y), pixel(rng.uniform(0.0, 1.0))) for x, y in corner])
    for pattern in (0x5555_5555_5555, 0xAAAA_AAAA_AAAA, 0x7FFF_0000_FFFF):
        triangles.append(area_triangle(rng, pattern))
        triangles.append(area_triangle(rng, -pattern))

    # Put every radix-4 digit pattern at every digit of each edge difference, with areas of 0, 1 and -1
    for digit in range(BOOTH_DIGITS):
        for pattern in range(8):
            value = digit_operand(rng, digit, pattern)
            if value is None:
                continue
            small = digit_operand(rng, digit, pattern, GUARD_LIMIT - 1)
            families = [lambda a, b: (a, b, a, b), lambda a, b: (b, a, b, a),
                        lambda a, b: (a, b, b, a), lambda a, b: (b, a, a, b)]
            if small is not None:
                families.append(lambda a, b: (small, b, -small, -b))
            for family in families:
                vertices = None
                while vertices is None:
                    vertices = difference_triangle(rng, *family(value, random_difference(rng)))
                triangles.append(vertices)
            triangles.append(area_triangle(rng, 1, dx1=value))
            triangles.append(area_triangle(rng, -1, dy1=value))

    # Send five triangles a batch, alternating the winding that counts as front
    for start in range(0, len(triangles), 5):
        group = triangles[start:start + 5]
        builder.packet(raster_packet(CULL_NONE, (start // 5) % 2))
        builder.batch([vertex for triangle in group for vertex in triangle],
                      [(3 * k, 3 * k + 1, 3 * k + 2) for k in range(len(group))])
    builder.packet(raster_packet(CULL_NONE, 1))
    builder.packet(scissor_packet(0, 0, 32768, 32768))
    builder.packet(flush_packet())

    # Follow with the boxes of the small-triangle rule, in the same run
    small = build_small()
    builder.vertex_beats += small.vertex_beats
    builder.index_beats += small.index_beats
    return builder


def build_reserve():
    rng = random.Random(0x2E5E)
    builder = CaseBuilder()
    builder.packet(raster_packet(CULL_NONE, 1))
    builder.packet(scissor_packet(0, 0, 32768, 32768))
    for segment, blocks in enumerate(RESERVE_BLOCKS):
        position_base = 0x09_0000_0000 + 0x10_0000 * segment
        builder.packet(pos_base_packet(position_base))
        builder.packet(idx_base_packet(0x09_8000_0000 + 0x10_0000 * segment))

        # Fill both position banks with one stream of 10-word blocks, keeping one triangle in twenty
        for batch in range(blocks):
            vertices = [(pixel(rng.uniform(0.0, 32767.0)), pixel(rng.uniform(0.0, 32767.0)),
                         pixel(rng.uniform(0.0, 1.0))) for _ in range(16)]
            builder.batch(vertices, [(0, 1, 2)] if batch % 20 == 19 else [(0, 0, 0)])

        # End three short draws and a 17-vertex batch with POS_BASE while the packer waits for a bank
        draw_base = position_base + 0x8_0000
        for draw in range(3):
            builder.batch(polygon(rng, 3, 800.0, 600.0, 20.0, 0.5), [(0, 1, 2)])
            builder.packet(pos_base_packet(draw_base + 0x1000 * draw))
        builder.batch(polygon(rng, 17, 900.0, 700.0, 30.0, 0.4), distinct_triangles(rng, 5, 17))
        builder.packet(pos_base_packet(draw_base + 0x3000))

        # Continue with ordinary traffic
        for _ in range(6):
            count = rng.randint(3, 16)
            builder.batch(polygon(rng, count, 1200.0, 900.0, 40.0, 0.6), distinct_triangles(rng, 4, count))
        builder.packet(flush_packet())
    return builder


def build_narrow():
    rng = random.Random(0x1B10C)
    builder = CaseBuilder()
    builder.packet(raster_packet(CULL_NONE, 1))
    builder.packet(scissor_packet(0, 0, 32768, 32768))

    # Repeat each vertex 16 times, so that every block is one word and the drain sends bursts of one beat
    for group in range(6):
        builder.packet(pos_base_packet(0x0C_0000_0000 + 0x1_0000 * group))
        builder.packet(idx_base_packet(0x0C_8000_0000 + 0x1_0000 * group))
        for block in range(24):
            vertex = (pixel(rng.uniform(0.0, 32000.0)), pixel(rng.uniform(0.0, 32000.0)), pixel(rng.uniform(0.0, 1.0)))
            builder.batch([vertex] * 16, [(0, 0, 0)])

        # Keep a few survivors, so that the index stream has short bursts too
        builder.batch(polygon(rng, 6, 700.0, 500.0, 20.0, 0.5), distinct_triangles(rng, 3, 6))
    builder.packet(flush_packet())
    return builder


def build_reset(seed, region, default_start=False, flush_share=0.0, base_share=0.0):
    rng = random.Random(seed)
    builder = CaseBuilder()

    # Rely on the reset state of the position base, raster and scissor
    if default_start:
        builder.packet(idx_base_packet(region + 0x4000_0000))
        # Open with two triangles that hold no pixel center, which only the reset value of small passes
        builder.batch([(fixed(x), fixed(y), pixel(0.5)) for x, y in
                       [(25626, 25700), (25700, 25750), (25650, 25880), (1300, 1000), (1500, 1110), (1350, 1150)]],
                      [(0, 1, 2), (3, 5, 4)])
        shapes = [[(100.0, 100.0), (300.0, 120.0), (150.0, 400.0)],
                  [(100.0, 100.0), (150.0, 400.0), (300.0, 120.0)],
                  [(20000.0, 31000.0), (20300.0, 31200.0), (20100.0, 32700.0)],
                  [(-400.0, 900.0), (-100.0, 950.0), (-300.0, 1200.0)],
                  [(-400.0, -900.0), (-100.0, -950.0), (-300.0, -1200.0)],
                  [(32000.0, 32000.0), (32767.0, 32000.0), (32000.0, 32767.0)]]
        for start in range(0, len(shapes), 2):
            vertices = [(pixel(x), pixel(y), pixel(rng.uniform(0.0, 1.0)))
                        for shape in shapes[start:start + 2] for x, y in shape]
            builder.batch(vertices, [(0, 1, 2), (3, 4, 5)])

    # Leave a raster and scissor state that differs from the reset state
    builder.packet(raster_packet(CULL_BACK, rng.randrange(2), small=1))
    if not default_start:
        builder.packet(scissor_packet(500, 500, 30000, 30000))
    scissors = [(0, 0, 32768, 32768), (500, 500, 30000, 30000)]
    random_traffic(builder, rng, 300, region, scissors, packets=False, flush_share=flush_share,
                   base_share=base_share)
    return builder


def center(column):
    return 256 * column + 128


def box_triangle(rng, left, right, top, bottom):
    # Keep three corners of the box in a random order, so that any vertex can hold each bound
    corners = [(left, top), (right, top), (right, bottom), (left, bottom)]
    del corners[rng.randrange(4)]
    rng.shuffle(corners)
    return corners


def box_batches(builder, rng, boxes, per_batch=4):
    depth = pixel(0.5)
    for start in range(0, len(boxes), per_batch):
        group = boxes[start:start + per_batch]
        vertices = [(fixed(x), fixed(y), depth) for box in group for x, y in box_triangle(rng, *box)]
        builder.batch(vertices, [(3 * k, 3 * k + 1, 3 * k + 2) for k in range(len(group))])


def build_small():
    rng = random.Random(0x5311)
    builder = CaseBuilder()
    builder.packet(pos_base_packet(0x0E_0000_0000))
    builder.packet(idx_base_packet(0x0E_8000_0000))
    builder.packet(scissor_packet(0, 0, 65535, 65535))
    builder.packet(raster_packet(CULL_NONE, 1, small=1))
    wide = (center(300) - 700, center(302) + 90)

    # Put a center on each edge of the box, alone on its axis, then move that edge one step off it
    for column in (0, 1, 77, 128, 4095, 32766):
        low = center(column)
        high = low + rng.randint(1, 255)
        high_end = center(column + 1)
        low_end = high_end - rng.randint(1, 255)
        for offset in (0, 1):
            boxes = [(low + offset, high, *wide), (low_end, high_end - offset, *wide),
                     (*wide, low + offset, high), (*wide, low_end, high_end - offset)]
            box_batches(builder, rng, boxes)

    # Hold exactly one center on both axes, up to the widest box that holds only one
    boxes = []
    for column in (0, 3, 200, 9000, 32767):
        for below, above in [(1, 1), (127, 128), (rng.randint(1, 127), rng.randint(1, 127)), (1, 254), (254, 1)]:
            boxes.append((center(column) - below, center(column) + above, center(column) - above,
                          center(column) + below))
    box_batches(builder, rng, boxes)

    # Fit slivers between two centers, in x alone, in y alone and in both, including long ones
    boxes = []
    for column in (0, 5, 1000, 32766):
        for first, last in [(1, 255), (1, 2), (254, 255), (100, 160)]:
            narrow = (center(column) + first, center(column) + last)
            boxes.append((*narrow, *wide))
            boxes.append((*wide, *narrow))
            boxes.append((*narrow, *narrow))
            boxes.append((*narrow, center(column) - 60000, center(column) + 60000))
    box_batches(builder, rng, boxes)

    # Straddle zero with negative coordinates, on each axis
    boxes = []
    for low, high in [(-127, 127), (-128, 0), (-129, 127), (-1, 127), (-1, 128), (-255, 0), (-383, 0), (-384, -1),
                      (-70000, 5), (0, 127), (-127, 0)]:
        boxes.append((low, high, *wide))
        boxes.append((*wide, low, high))
    box_batches(builder, rng, boxes)

    # Clamp vertices to the guard band on one axis, with the other axis holding a center or not
    highest = GUARD_LIMIT - 1
    near = pixel(500.0)
    clamped = []
    for inside, outside in [(32767.4, 32767.8), (32767.5, 32767.51)]:
        clamped.append([(pixel(40000.0), pixel(500.5)), (pixel(float("inf")), pixel(510.0)), (pixel(inside), near)])
        clamped.append([(pixel(40000.0), pixel(500.5)), (pixel(float("inf")), pixel(510.0)), (pixel(outside), near)])
        clamped.append([(pixel(500.5), pixel(1.0e9)), (pixel(510.0), pixel(40000.0)), (near, pixel(inside))])
        clamped.append([(pixel(500.5), pixel(1.0e9)), (pixel(510.0), pixel(40000.0)), (near, pixel(outside))])
    spread = fixed(center(7) + 200)
    for sliver in (fixed(center(7) + 3), fixed(center(7) - 3)):
        clamped.append([(pixel(float("-inf")), sliver), (pixel(40000.0), sliver), (pixel(-1.0e20), spread)])
        clamped.append([(sliver, pixel(-40000.0)), (sliver, pixel(float("inf"))), (spread, pixel(-50000.0))])
        clamped.append([(fixed(highest), sliver), (fixed(-GUARD_LIMIT), spread), (fixed(highest - 1), spread)])
    for start in range(0, len(clamped), 4):
        group = clamped[start:start + 4]
        builder.batch([(x, y, pixel(0.5)) for shape in group for x, y in shape],
                      [(3 * k, 3 * k + 1, 3 * k + 2) for k in range(len(group))])

    # Change small inside a batch both ways, where the batch keeps its first vertex's state
    sliver = (center(40) + 10, center(40) + 240, *wide)
    holding = (center(40) - 10, center(40) + 240, *wide)
    for before, after in [(0, 1), (1, 0)]:
        builder.packet(raster_packet(CULL_NONE, 1, small=before))
        corners = box_triangle(rng, *sliver) + box_triangle(rng, *holding)
        vertices = [(fixed(x), fixed(y), pixel(0.5)) for x, y in corners]
        builder.vertex(*vertices[0])
        builder.packet(raster_packet(CULL_NONE, 1, small=after))
        for k, vertex in enumerate(vertices[1:]):
            builder.vertex(*vertex, last=k == 4)
        builder.triangle(0, 1, 2)
        builder.triangle(3, 4, 5, last=True)
        box_batches(builder, rng, [sliver, holding])

    # Combine small with facing, in both windings, and with a scissor that leaves the only center outside
    builder.packet(raster_packet(CULL_BACK, 0, small=1))
    corners = []
    for left, right, upper, lower in (sliver, holding):
        corners += [(left, upper), (right, upper), (left, lower), (left, upper), (left, lower), (right, upper)]
    builder.batch([(fixed(x), fixed(y), pixel(0.5)) for x, y in corners],
                  [(0, 1, 2), (3, 4, 5), (6, 7, 8), (9, 10, 11)])
    builder.packet(raster_packet(CULL_NONE, 1, small=1))
    builder.packet(scissor_packet(100, 100, 200, 200))
    box_batches(builder, rng, [(25400, 25650, 25700, 26000), (25500, 25700, 25700, 26000),
                               (25700, 26000, 25400, 25650), (25700, 26000, 25500, 25700)])
    builder.packet(scissor_packet(0, 0, 65535, 65535))

    # Draw random boxes up to a few pixels wide, switching small every two batches
    boxes = []
    for _ in range(240):
        low = rng.choice([rng.randint(-600, 600), rng.randint(0, 1 << 23), rng.randint(highest - 2000, highest)])
        width = rng.choice([rng.randint(1, 4), rng.randint(1, 300), rng.randint(250, 800)])
        low = max(-width, min(low, highest - width))
        column = rng.randint(-1, 60)
        boxes.append((low, low + width, center(column) + rng.randint(-300, 0), center(column) + rng.randint(1, 300)))
        if rng.random() < 0.5:
            boxes[-1] = boxes[-1][2:] + boxes[-1][:2]
    for start in range(0, len(boxes), 8):
        builder.packet(raster_packet(CULL_NONE, rng.randrange(2), small=start // 8 % 2))
        box_batches(builder, rng, boxes[start:start + 8])

    builder.packet(raster_packet(CULL_NONE, 1))
    builder.packet(scissor_packet(0, 0, 32768, 32768))
    builder.packet(flush_packet())
    return builder

CASES = {
    "workload": build_workload,
    "ring": build_ring,
    "mixed": build_mixed,
    "cull": build_cull,
    "convert": build_convert,
    "draws": build_draws,
    "instep": build_instep,
    "nocull": build_nocull,
    "errors": build_errors,
    "area": build_area,
    "reserve": build_reserve,
    "narrow": build_narrow,
    "reset_a": lambda: build_reset(0xA, 0x0A_0000_0000, flush_share=0.2, base_share=0.15),
    "reset_b": lambda: build_reset(0xB, 0x0B_0000_0000, default_start=True),
}


def statistics(result):
    words = sum(len(words) for _, _, words, _ in result.blocks)
    blocks = len(result.blocks)
    mean_words = words / blocks if blocks else 0.0
    survivors = len(result.tiler_records)
    share = survivors / result.triangles if result.triangles else 0.0
    return mean_words, WORD_BITS * mean_words / 16, share


def case_files(builder, result):
    files = {}
    files["vtx.hex"] = [f"{cfg << 97 | last << 96 | data:025x}" for cfg, last, data in builder.vertex_beats]
    files["idx.hex"] = [f"{last << 18 | data:05x}" for last, data in builder.index_beats]
    files["tri.hex"] = [f"{record:032x}" for record, _ in result.tiler_records]
    files["trimap.hex"] = [f"{ordinal:08x}" for _, ordinal in result.tiler_records]
    files["mem.hex"] = [f"{line << 144 | mask << 128 | data:046x}"
                        for line, mask, data in result.memory.sorted_lines()]
    files["qvtx.hex"] = [f"{base << 92 | number << 72 | vertex:033x}" for base, number, vertex in result.quantized]
    sizes = [len(builder.vertex_beats), len(builder.index_beats), len(result.tiler_records),
             len(files["mem.hex"]), len(result.quantized), result.errors, result.flushes, builder.depth]
    files["sizes.hex"] = [f"{size:08x}" for size in sizes]
    return files


def check_case(name, builder, result):
    cfg, _, data = builder.vertex_beats[-1]
    if not cfg or (data >> 92) & 0xF != 5:
        raise ValueError(f"{name}: the last vertex beat is not a FLUSH")
    for _, number, _ in result.quantized:
        if number >= NUMBER_LIMIT:
            raise ValueError(f"{name}: vertex number {number} does not fit qvtx.hex")

    # Require the same outcome at every legal depth
    if builder.depth == ANY_DEPTH:
        reference = case_files(builder, result)
        for depth in CHECK_DEPTHS:
            other = case_files(builder, run_case(builder.vertex_beats, builder.index_beats, depth))
            if other != reference:
                raise ValueError(f"{name}: outcome differs at depth {depth}")


def generate(name):
    builder = CASES[name]()
    result = run_case(builder.vertex_beats, builder.index_beats, builder.depth or 32)
    check_case(name, builder, result)
    return builder, result, case_files(builder, result)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder of the case folders")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    for name in arguments.names or CASES:
        builder, result, files = generate(name)
        folder = arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, lines in files.items():
            (folder / file_name).write_text("".join(line + "\n" for line in lines))
        mean_words, bits_per_vertex, share = statistics(result)
        counts = " ".join(f"{file_name.split('.')[0]} {len(lines)}" for file_name, lines in files.items()
                          if file_name != "sizes.hex")
        print(f"{name:9s} {counts}  errors {result.errors:#x}  words/block {mean_words:.2f}"
              f"  P {bits_per_vertex:.1f}  s {share:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
