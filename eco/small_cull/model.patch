diff --git a/model/cull.py b/model/cull.py
index abf97f1..4a611a1 100644
--- a/model/cull.py
+++ b/model/cull.py
@@ -3,7 +3,7 @@
 from collections import namedtuple
 
 Scissor = namedtuple("Scissor", "xmin ymin xmax ymax")
-Raster = namedtuple("Raster", "mode ccw")
+Raster = namedtuple("Raster", "mode ccw small", defaults=(0,))
 
 CULL_NONE = 0
 CULL_FRONT = 1
@@ -11,10 +11,12 @@ CULL_BACK = 2
 CULL_BOTH = 3
 
 DEFAULT_SCISSOR = Scissor(0, 0, 32768, 32768)
-DEFAULT_RASTER = Raster(CULL_NONE, 1)
+DEFAULT_RASTER = Raster(CULL_NONE, 1, 0)
 
 TILE_SHIFT = 13
 TILE_MASK = 0x3FF
+PIXEL_STEPS = 256
+CENTER_OFFSET = 128
 
 
 def signed_area(points):
@@ -49,6 +51,18 @@ def misses_scissor(points, scissor):
     return max(xs) < left or min(xs) >= right or max(ys) < top or min(ys) >= bottom
 
 
+def holds_center(low, high):
+    # Take the first center at or above low, since Python's modulo is never negative
+    first = low + (CENTER_OFFSET - low) % PIXEL_STEPS
+    return first <= high
+
+
+def holds_pixel_center(points):
+    xs = [p[0] for p in points]
+    ys = [p[1] for p in points]
+    return holds_center(min(xs), max(xs)) and holds_center(min(ys), max(ys))
+
+
 def cull_reason(points, raster, scissor):
     area = signed_area(points)
     if area == 0:
@@ -58,6 +72,8 @@ def cull_reason(points, raster, scissor):
         return "facing", front
     if misses_scissor(points, scissor):
         return "scissor", front
+    if raster.small and not holds_pixel_center(points):
+        return "small", front
     return None, front
 
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 319aaa4..3819375 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -105,7 +105,7 @@ def torus_bands(builder, tori, segments, first_segment=0):
 
 def build_workload():
     builder = CaseBuilder()
-    builder.packet(raster_packet(CULL_BACK, 1))
+    builder.packet(raster_packet(CULL_BACK, 1, small=1))
     builder.packet(pos_base_packet(0x12_3400_0000))
     builder.packet(idx_base_packet(0x12_3800_0000))
     torus_bands(builder, 21, 6)
@@ -817,6 +817,10 @@ def build_reset(seed, region, default_start=False, flush_share=0.0, base_share=0
     # Rely on the reset state of the position base, raster and scissor
     if default_start:
         builder.packet(idx_base_packet(region + 0x4000_0000))
+        # Open with two triangles that hold no pixel center, which only the reset value of small passes
+        builder.batch([(fixed(x), fixed(y), pixel(0.5)) for x, y in
+                       [(25626, 25700), (25700, 25750), (25650, 25880), (1300, 1000), (1500, 1110), (1350, 1150)]],
+                      [(0, 1, 2), (3, 5, 4)])
         shapes = [[(100.0, 100.0), (300.0, 120.0), (150.0, 400.0)],
                   [(100.0, 100.0), (150.0, 400.0), (300.0, 120.0)],
                   [(20000.0, 31000.0), (20300.0, 31200.0), (20100.0, 32700.0)],
@@ -829,7 +833,7 @@ def build_reset(seed, region, default_start=False, flush_share=0.0, base_share=0
             builder.batch(vertices, [(0, 1, 2), (3, 4, 5)])
 
     # Leave a raster and scissor state that differs from the reset state
-    builder.packet(raster_packet(CULL_BACK, rng.randrange(2)))
+    builder.packet(raster_packet(CULL_BACK, rng.randrange(2), small=1))
     if not default_start:
         builder.packet(scissor_packet(500, 500, 30000, 30000))
     scissors = [(0, 0, 32768, 32768), (500, 500, 30000, 30000)]
@@ -837,6 +841,140 @@ def build_reset(seed, region, default_start=False, flush_share=0.0, base_share=0
                    base_share=base_share)
     return builder
 
+
+def center(column):
+    return 256 * column + 128
+
+
+def box_triangle(rng, left, right, top, bottom):
+    # Keep three corners of the box in a random order, so that any vertex can hold each bound
+    corners = [(left, top), (right, top), (right, bottom), (left, bottom)]
+    del corners[rng.randrange(4)]
+    rng.shuffle(corners)
+    return corners
+
+
+def box_batches(builder, rng, boxes, per_batch=4):
+    depth = pixel(0.5)
+    for start in range(0, len(boxes), per_batch):
+        group = boxes[start:start + per_batch]
+        vertices = [(fixed(x), fixed(y), depth) for box in group for x, y in box_triangle(rng, *box)]
+        builder.batch(vertices, [(3 * k, 3 * k + 1, 3 * k + 2) for k in range(len(group))])
+
+
+def build_small():
+    rng = random.Random(0x5311)
+    builder = CaseBuilder()
+    builder.packet(pos_base_packet(0x0E_0000_0000))
+    builder.packet(idx_base_packet(0x0E_8000_0000))
+    builder.packet(scissor_packet(0, 0, 65535, 65535))
+    builder.packet(raster_packet(CULL_NONE, 1, small=1))
+    wide = (center(300) - 700, center(302) + 90)
+
+    # Put a center on each edge of the box, alone on its axis, then move that edge one step off it
+    for column in (0, 1, 77, 128, 4095, 32766):
+        low = center(column)
+        high = low + rng.randint(1, 255)
+        high_end = center(column + 1)
+        low_end = high_end - rng.randint(1, 255)
+        for offset in (0, 1):
+            boxes = [(low + offset, high, *wide), (low_end, high_end - offset, *wide),
+                     (*wide, low + offset, high), (*wide, low_end, high_end - offset)]
+            box_batches(builder, rng, boxes)
+
+    # Hold exactly one center on both axes, up to the widest box that holds only one
+    boxes = []
+    for column in (0, 3, 200, 9000, 32767):
+        for below, above in [(1, 1), (127, 128), (rng.randint(1, 127), rng.randint(1, 127)), (1, 254), (254, 1)]:
+            boxes.append((center(column) - below, center(column) + above, center(column) - above,
+                          center(column) + below))
+    box_batches(builder, rng, boxes)
+
+    # Fit slivers between two centers, in x alone, in y alone and in both, including long ones
+    boxes = []
+    for column in (0, 5, 1000, 32766):
+        for first, last in [(1, 255), (1, 2), (254, 255), (100, 160)]:
+            narrow = (center(column) + first, center(column) + last)
+            boxes.append((*narrow, *wide))
+            boxes.append((*wide, *narrow))
+            boxes.append((*narrow, *narrow))
+            boxes.append((*narrow, center(column) - 60000, center(column) + 60000))
+    box_batches(builder, rng, boxes)
+
+    # Straddle zero with negative coordinates, on each axis
+    boxes = []
+    for low, high in [(-127, 127), (-128, 0), (-129, 127), (-1, 127), (-1, 128), (-255, 0), (-383, 0), (-384, -1),
+                      (-70000, 5), (0, 127), (-127, 0)]:
+        boxes.append((low, high, *wide))
+        boxes.append((*wide, low, high))
+    box_batches(builder, rng, boxes)
+
+    # Clamp vertices to the guard band on one axis, with the other axis holding a center or not
+    highest = GUARD_LIMIT - 1
+    near = pixel(500.0)
+    clamped = []
+    for inside, outside in [(32767.4, 32767.8), (32767.5, 32767.51)]:
+        clamped.append([(pixel(40000.0), pixel(500.5)), (pixel(float("inf")), pixel(510.0)), (pixel(inside), near)])
+        clamped.append([(pixel(40000.0), pixel(500.5)), (pixel(float("inf")), pixel(510.0)), (pixel(outside), near)])
+        clamped.append([(pixel(500.5), pixel(1.0e9)), (pixel(510.0), pixel(40000.0)), (near, pixel(inside))])
+        clamped.append([(pixel(500.5), pixel(1.0e9)), (pixel(510.0), pixel(40000.0)), (near, pixel(outside))])
+    spread = fixed(center(7) + 200)
+    for sliver in (fixed(center(7) + 3), fixed(center(7) - 3)):
+        clamped.append([(pixel(float("-inf")), sliver), (pixel(40000.0), sliver), (pixel(-1.0e20), spread)])
+        clamped.append([(sliver, pixel(-40000.0)), (sliver, pixel(float("inf"))), (spread, pixel(-50000.0))])
+        clamped.append([(fixed(highest), sliver), (fixed(-GUARD_LIMIT), spread), (fixed(highest - 1), spread)])
+    for start in range(0, len(clamped), 4):
+        group = clamped[start:start + 4]
+        builder.batch([(x, y, pixel(0.5)) for shape in group for x, y in shape],
+                      [(3 * k, 3 * k + 1, 3 * k + 2) for k in range(len(group))])
+
+    # Change small inside a batch both ways, where the batch keeps its first vertex's state
+    sliver = (center(40) + 10, center(40) + 240, *wide)
+    holding = (center(40) - 10, center(40) + 240, *wide)
+    for before, after in [(0, 1), (1, 0)]:
+        builder.packet(raster_packet(CULL_NONE, 1, small=before))
+        corners = box_triangle(rng, *sliver) + box_triangle(rng, *holding)
+        vertices = [(fixed(x), fixed(y), pixel(0.5)) for x, y in corners]
+        builder.vertex(*vertices[0])
+        builder.packet(raster_packet(CULL_NONE, 1, small=after))
+        for k, vertex in enumerate(vertices[1:]):
+            builder.vertex(*vertex, last=k == 4)
+        builder.triangle(0, 1, 2)
+        builder.triangle(3, 4, 5, last=True)
+        box_batches(builder, rng, [sliver, holding])
+
+    # Combine small with facing, in both windings, and with a scissor that leaves the only center outside
+    builder.packet(raster_packet(CULL_BACK, 0, small=1))
+    corners = []
+    for left, right, upper, lower in (sliver, holding):
+        corners += [(left, upper), (right, upper), (left, lower), (left, upper), (left, lower), (right, upper)]
+    builder.batch([(fixed(x), fixed(y), pixel(0.5)) for x, y in corners],
+                  [(0, 1, 2), (3, 4, 5), (6, 7, 8), (9, 10, 11)])
+    builder.packet(raster_packet(CULL_NONE, 1, small=1))
+    builder.packet(scissor_packet(100, 100, 200, 200))
+    box_batches(builder, rng, [(25400, 25650, 25700, 26000), (25500, 25700, 25700, 26000),
+                               (25700, 26000, 25400, 25650), (25700, 26000, 25500, 25700)])
+    builder.packet(scissor_packet(0, 0, 65535, 65535))
+
+    # Draw random boxes up to a few pixels wide, switching small every two batches
+    boxes = []
+    for _ in range(240):
+        low = rng.choice([rng.randint(-600, 600), rng.randint(0, 1 << 23), rng.randint(highest - 2000, highest)])
+        width = rng.choice([rng.randint(1, 4), rng.randint(1, 300), rng.randint(250, 800)])
+        low = max(-width, min(low, highest - width))
+        column = rng.randint(-1, 60)
+        boxes.append((low, low + width, center(column) + rng.randint(-300, 0), center(column) + rng.randint(1, 300)))
+        if rng.random() < 0.5:
+            boxes[-1] = boxes[-1][2:] + boxes[-1][:2]
+    for start in range(0, len(boxes), 8):
+        builder.packet(raster_packet(CULL_NONE, rng.randrange(2), small=start // 8 % 2))
+        box_batches(builder, rng, boxes[start:start + 8])
+
+    builder.packet(raster_packet(CULL_NONE, 1))
+    builder.packet(scissor_packet(0, 0, 32768, 32768))
+    builder.packet(flush_packet())
+    return builder
+
 CASES = {
     "workload": build_workload,
     "ring": build_ring,
@@ -850,6 +988,7 @@ CASES = {
     "area": build_area,
     "reserve": build_reserve,
     "narrow": build_narrow,
+    "small": build_small,
     "reset_a": lambda: build_reset(0xA, 0x0A_0000_0000, flush_share=0.2, base_share=0.15),
     "reset_b": lambda: build_reset(0xB, 0x0B_0000_0000, default_start=True),
 }
diff --git a/model/model.py b/model/model.py
index 3589d42..da35a04 100644
--- a/model/model.py
+++ b/model/model.py
@@ -35,8 +35,9 @@ def scissor_packet(xmin, ymin, xmax, ymax, junk=0):
     return packet(OP_SCISSOR, xmin | ymin << 16 | xmax << 32 | ymax << 48, junk & ~((1 << 64) - 1))
 
 
-def raster_packet(mode, ccw, junk=0):
-    return packet(OP_RASTER, mode | ccw << 2, junk & ~0x7)
+def raster_packet(mode, ccw, junk=0, small=0):
+    # Let junk reach bit 3 as well, so that random packets keep their released beats and set small at random
+    return packet(OP_RASTER, mode | ccw << 2 | small << 3, junk & ~0x7)
 
 
 def pos_base_packet(address, junk=0):
@@ -105,7 +106,7 @@ class VpcModel:
         self.vertex_beats = 0
         self.index_beats = 0
         self.triangles = 0
-        self.cull_counts = {"index": 0, "number": 0, "zero": 0, "facing": 0, "scissor": 0}
+        self.cull_counts = {"index": 0, "number": 0, "zero": 0, "facing": 0, "scissor": 0, "small": 0}
 
     def vertex_beat(self, cfg, last, data):
         self.vertex_beats += 1
@@ -151,7 +152,7 @@ class VpcModel:
             self.scissor = Scissor(data & 0xFFFF, (data >> 16) & 0xFFFF,
                                    (data >> 32) & 0xFFFF, (data >> 48) & 0xFFFF)
         elif opcode == OP_RASTER:
-            self.raster = Raster(data & 0x3, (data >> 2) & 1)
+            self.raster = Raster(data & 0x3, (data >> 2) & 1, (data >> 3) & 1)
         elif opcode == OP_POS_BASE:
             self.check_between_batches("POS_BASE")
             self.position.close()
diff --git a/model/test_model.py b/model/test_model.py
index 98492ba..ed513f8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -13,12 +13,13 @@ import gen_cases
 import gen_limit
 from blocks import (BLOCK_VERTICES, MAX_WORDS, SLOT_BYTES, BlockFormatError, block_widths, compress_block,
                     decompress_block, header_fields, word_count)
-from cull import (CULL_BACK, CULL_BOTH, CULL_FRONT, CULL_NONE, Raster, Scissor, cull_reason, signed_area,
-                  tile_range, unpack_tiler_record)
+from cull import (CULL_BACK, CULL_BOTH, CULL_FRONT, CULL_NONE, DEFAULT_RASTER, Raster, Scissor, cull_reason,
+                  holds_center, holds_pixel_center, signed_area, tile_range, unpack_tiler_record)
 from model import (ERROR_INDEX, ERROR_OVERLONG, ERROR_PACKET, ProtocolError, VpcModel, flush_packet,
                    idx_base_packet, index_data, packet, pos_base_packet, raster_packet, run_case,
                    scissor_packet, vertex_data)
-from quantize import XY_MAX, XY_MIN, Z_MAX, float_bits, pack_vertex, quantize_xy, quantize_z, unpack_vertex
+from quantize import (XY_MAX, XY_MIN, Z_MAX, float_bits, pack_vertex, quantize_beat, quantize_xy, quantize_z,
+                      unpack_vertex)
 
 CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
@@ -63,6 +64,50 @@ def quantizer_inputs():
     return sorted(inputs)
 
 
+def reference_holds_center(low, high):
+    # Search the pixels from one left of low to one right of high for a center inside
+    return any(low <= 256 * i + 128 <= high for i in range(low // 256 - 1, high // 256 + 2))
+
+
+def box_points(left, right, top, bottom):
+    return [(left, top), (right, top), (left, bottom)]
+
+
+def replay_small(vertex_beats, index_beats):
+    # Follow the small bit from the beats alone and give each triangle's box and its batch's bit
+    small = 0
+    batches = []
+    open_batch = None
+    for cfg, last, data in vertex_beats:
+        if cfg:
+            if (data >> 92) & 0xF == 2:
+                small = (data >> 3) & 1
+                if open_batch is not None:
+                    open_batch["changed"] = open_batch["changed"] or small != open_batch["small"]
+            continue
+        if open_batch is None:
+            open_batch = {"small": small, "points": [], "changed": False}
+        x, y, _ = unpack_vertex(quantize_beat(data))
+        open_batch["points"].append((x, y))
+        if last:
+            batches.append(open_batch)
+            open_batch = None
+    triangles = []
+    batch = 0
+    for last, data in index_beats:
+        points = [batches[batch]["points"][(data >> (6 * k)) & 0x3F] for k in range(3)]
+        xs = [x for x, _ in points]
+        ys = [y for _, y in points]
+        triangles.append({"small": batches[batch]["small"], "changed": batches[batch]["changed"],
+                          "box": (min(xs), max(xs), min(ys), max(ys))})
+        batch += last
+    return triangles
+
+
+def centers_in(low, high):
+    return sum(1 for i in range(low // 256 - 1, high // 256 + 2) if low <= 256 * i + 128 <= high)
+
+
 def read_hex(path):
     return [int(line, 16) for line in path.read_text().split()]
 
@@ -326,6 +371,105 @@ class CullTest(unittest.TestCase):
                 self.assertEqual(record >> 60, int(front))
 
 
+class SmallCullTest(unittest.TestCase):
+
+    def test_against_search_near_zero(self):
+        checked = 0
+        for low in range(-800, 800):
+            for width in range(0, 530):
+                self.assertEqual(holds_center(low, low + width), reference_holds_center(low, low + width),
+                                 f"[{low}, {low + width}]")
+                checked += 1
+        print(f"\nsmall: {checked} boxes near zero against a search", file=sys.stderr)
+
+    def test_against_search_at_guard_band_ends(self):
+        for width in range(0, 530):
+            for low in range(XY_MIN, XY_MIN + 530):
+                self.assertEqual(holds_center(low, low + width), reference_holds_center(low, low + width),
+                                 f"[{low}, {low + width}]")
+            for high in range(XY_MAX - 530, XY_MAX + 1):
+                self.assertEqual(holds_center(high - width, high), reference_holds_center(high - width, high),
+                                 f"[{high - width}, {high}]")
+
+    def test_against_search_at_random(self):
+        rng = random.Random(0x5A11)
+        for _ in range(50000):
+            low = rng.randint(XY_MIN, XY_MAX)
+            width = rng.choice([rng.randint(0, 3), rng.randint(0, 300), rng.randint(0, 1 << rng.randint(9, 24))])
+            high = min(low + width, XY_MAX)
+            self.assertEqual(holds_center(low, high), reference_holds_center(low, high), f"[{low}, {high}]")
+
+    def test_hand_values(self):
+        table = [((128, 128), True), ((127, 127), False), ((129, 383), False), ((128, 383), True),
+                 ((129, 384), True), ((0, 127), False), ((0, 128), True), ((-127, 127), False),
+                 ((-128, -128), True), ((-129, -1), True), ((-127, -1), False), ((-383, -129), False),
+                 ((-384, -129), True), ((XY_MIN, XY_MIN), False), ((XY_MIN, XY_MIN + 127), False),
+                 ((XY_MIN, XY_MIN + 128), True), ((XY_MIN + 129, XY_MIN + 383), False), ((XY_MAX, XY_MAX), False),
+                 ((XY_MAX - 126, XY_MAX), False), ((XY_MAX - 127, XY_MAX), True),
+                 ((XY_MAX - 382, XY_MAX - 128), False), ((XY_MIN, XY_MAX), True)]
+        for (low, high), expected in table:
+            self.assertEqual(holds_center(low, high), expected, f"[{low}, {high}]")
+
+    def test_rule_needs_a_center_on_both_axes(self):
+        small = Raster(CULL_NONE, 1, 1)
+        scissor = Scissor(0, 0, 65535, 65535)
+        wide = (2000, 3000)
+        cases = [
+            (box_points(25728, 25800, *wide), None),
+            (box_points(25729, 25800, *wide), "small"),
+            (box_points(25600, 25728, *wide), None),
+            (box_points(25600, 25727, *wide), "small"),
+            (box_points(*wide, 25728, 25800), None),
+            (box_points(*wide, 25729, 25800), "small"),
+            (box_points(*wide, 25600, 25728), None),
+            (box_points(*wide, 25600, 25727), "small"),
+            (box_points(25729, 25983, 25729, 25983), "small"),
+            (box_points(25729, 25983, -60000, 60000), "small"),
+            (box_points(-127, 127, *wide), "small"),
+            (box_points(*wide, -127, 127), "small"),
+            (box_points(-128, 0, -1, 128), None),
+            (box_points(XY_MIN, XY_MAX, 1923, 2120), "small"),
+            (box_points(XY_MAX - 126, XY_MAX, *wide), "small"),
+            (box_points(XY_MAX - 127, XY_MAX, *wide), None),
+        ]
+        for points, expected in cases:
+            self.assertEqual(cull_reason(points, small, scissor)[0], expected, points)
+            self.assertIsNone(cull_reason(points, Raster(CULL_NONE, 1, 0), scissor)[0], points)
+            self.assertEqual(expected is None, holds_pixel_center(points), points)
+
+        # Report the earlier rules first, and keep a box whose only center lies outside the scissor
+        self.assertEqual(cull_reason([(25729, 2000), (25729, 2000), (25800, 3000)], small, scissor)[0], "zero")
+        self.assertEqual(cull_reason(box_points(25729, 25800, *wide), Raster(CULL_FRONT, 1, 1), scissor)[0],
+                         "facing")
+        self.assertEqual(cull_reason(box_points(25729, 25800, -384, -129), small, scissor)[0], "scissor")
+        self.assertIsNone(cull_reason(box_points(25400, 25650, 25700, 26000), small, Scissor(100, 100, 200, 200))[0])
+
+    def test_state_follows_batches(self):
+        self.assertEqual(DEFAULT_RASTER.small, 0)
+        self.assertEqual(raster_packet(CULL_NONE, 1, small=1) >> 3 & 1, 1)
+        self.assertEqual(raster_packet(CULL_NONE, 1, junk=0x8) >> 3 & 1, 1)
+        sliver = [(x / 256, y / 256) for x, y in box_points(25729, 25800, 2000, 3000)]
+
+        def vertices(last=True):
+            return [(0, int(last and k == 2), vertex_data(float_bits(x), float_bits(y), float_bits(0.5)))
+                    for k, (x, y) in enumerate(sliver)]
+
+        # Pass at reset, keep the batch's state across a packet inside it, then cull, then keep small inside
+        beats = [(1, 0, pos_base_packet(0x10000)), (1, 0, idx_base_packet(0x80000))]
+        beats += vertices()
+        first = vertices()
+        beats += first[:1] + [(1, 0, raster_packet(CULL_NONE, 1, small=1))] + first[1:]
+        beats += vertices()
+        first = vertices()
+        beats += first[:1] + [(1, 0, raster_packet(CULL_NONE, 1, junk=0x7 << 4))] + first[1:]
+        beats += vertices()
+        beats.append((1, 0, flush_packet()))
+        result = run_case(beats, [(1, index_data(0, 1, 2))] * 5)
+        self.assertEqual([ordinal for _, ordinal in result.tiler_records], [0, 1, 4])
+        self.assertEqual(result.cull_counts["small"], 2)
+        self.assertEqual(result.errors, 0)
+
+
 class ModelTest(unittest.TestCase):
 
     def test_single_triangle(self):
@@ -577,6 +721,61 @@ class CoverageTest(unittest.TestCase):
                 batch = 0 if last else batch
         self.assertGreaterEqual(longest, builder.depth + 24)
 
+    def test_small_case_covers_the_rule(self):
+        builder = gen_cases.build_small()
+        triangles = replay_small(builder.vertex_beats, builder.index_beats)
+        result = run_case(builder.vertex_beats, builder.index_beats)
+        survivors = {ordinal for _, ordinal in result.tiler_records}
+        culled = [t for k, t in enumerate(triangles) if k not in survivors]
+        passed = [t for k, t in enumerate(triangles) if k in survivors]
+        ruled = [t for t in triangles if t["small"]]
+        kept = [t for t in ruled if t in passed]
+
+        # Each edge alone on a center, kept, and one step off it, culled
+        for edge in range(4):
+            axis = edge // 2
+            on_edge = [t for t in kept if t["box"][edge] % 256 == 128
+                       and centers_in(t["box"][2 * axis], t["box"][2 * axis + 1]) == 1]
+            off_edge = [t for t in ruled if t in culled and t["box"][edge] % 256 == (129 if edge % 2 == 0 else 127)]
+            self.assertTrue(on_edge and off_edge, f"edge {edge}")
+
+        # One center on both axes, slivers in x, in y and in both, negative and clamped coordinates
+        self.assertTrue(any(centers_in(*t["box"][:2]) == 1 and centers_in(*t["box"][2:]) == 1 for t in kept))
+        holds = [(holds_center(*t["box"][:2]), holds_center(*t["box"][2:])) for t in ruled]
+        for pattern in [(False, True), (True, False), (False, False)]:
+            self.assertIn(pattern, holds)
+        for axis in range(2):
+            for group in (kept, [t for t in ruled if t in culled]):
+                self.assertTrue(any(t["box"][2 * axis] < 0 <= t["box"][2 * axis + 1] for t in group), axis)
+            self.assertTrue(any(t["box"][2 * axis] == XY_MIN for t in ruled), axis)
+            self.assertTrue(any(t["box"][2 * axis + 1] == XY_MAX for t in kept), axis)
+            self.assertTrue(any(t["box"][2 * axis + 1] == XY_MAX for t in ruled if t in culled), axis)
+
+        # Batches that change small inside, both ways
+        changed = {t["small"] for t in triangles if t["changed"]}
+        self.assertEqual(changed, {0, 1})
+        self.assertGreater(len([t for t in triangles if not t["small"] and not all(
+            (holds_center(*t["box"][:2]), holds_center(*t["box"][2:])))]), 10)
+
+    def test_small_in_sustained_and_reset_runs(self):
+        def first_raster(name):
+            builder = gen_cases.CASES[name]()
+            return next(data for cfg, _, data in builder.vertex_beats if cfg and (data >> 92) & 0xF == 2)
+
+        self.assertEqual(first_raster("workload") >> 3 & 1, 1)
+        self.assertEqual(first_raster("ring") >> 3 & 1, 0)
+        self.assertEqual(first_raster("reset_a") >> 3 & 1, 1)
+
+        # The case after each reset opens with triangles that only small = 0 passes
+        builder = gen_cases.CASES["reset_b"]()
+        triangles = replay_small(builder.vertex_beats, builder.index_beats)
+        self.assertEqual(first_raster("reset_b") >> 3 & 1, 1)
+        for triangle in triangles[:2]:
+            self.assertEqual(triangle["small"], 0)
+            self.assertFalse(holds_center(*triangle["box"][:2]) and holds_center(*triangle["box"][2:]))
+        records = read_case("reset_b")["trimap"]
+        self.assertEqual(records[:2], [0, 1])
+
     def test_cull_uses_reset_index_base(self):
         case = read_case("cull")
         self.assertEqual(unpack_tiler_record(case["tri"][0])["record_address"], 0)
