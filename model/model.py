# Transaction-level model of vpc_top

from collections import deque
from dataclasses import dataclass, field

from blocks import BLOCK_VERTICES
from cull import DEFAULT_RASTER, DEFAULT_SCISSOR, Raster, Scissor, cull_reason, tile_range, tiler_record
from quantize import quantize_beat, unpack_vertex
from streams import ADDRESS_BITS, NUMBER_BITS, IndexStream, MemoryImage, PositionStream

OP_SCISSOR = 1
OP_RASTER = 2
OP_POS_BASE = 3
OP_IDX_BASE = 4
OP_FLUSH = 5

ERROR_INDEX = 1 << 0
ERROR_OVERLONG = 1 << 1
ERROR_RESPONSE = 1 << 2
ERROR_PACKET = 1 << 3

ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
INDEX_MASK = 0x3F


class ProtocolError(ValueError):
    pass


def packet(opcode, fields=0, junk=0):
    return (opcode & 0xF) << 92 | fields | (junk & ((1 << 92) - 1))


def scissor_packet(xmin, ymin, xmax, ymax, junk=0):
    return packet(OP_SCISSOR, xmin | ymin << 16 | xmax << 32 | ymax << 48, junk & ~((1 << 64) - 1))


def raster_packet(mode, ccw, junk=0, small=0):
    # Let junk reach bit 3 as well, so that random packets keep their released beats and set small at random
    return packet(OP_RASTER, mode | ccw << 2 | small << 3, junk & ~0x7)


def pos_base_packet(address, junk=0):
    return packet(OP_POS_BASE, address, junk & ~ADDRESS_MASK)


def idx_base_packet(address, junk=0):
    return packet(OP_IDX_BASE, address, junk & ~ADDRESS_MASK)


def flush_packet(junk=0):
    return packet(OP_FLUSH, 0, junk)


def vertex_data(x_bits, y_bits, z_bits):
    return z_bits << 64 | y_bits << 32 | x_bits


def index_data(i0, i1, i2):
    return i2 << 12 | i1 << 6 | i0


@dataclass
class Batch:
    scissor: Scissor
    raster: Raster
    index_stream: IndexStream
    numbers: list = field(default_factory=list)
    vertices: list = field(default_factory=list)


@dataclass
class Result:
    tiler_records: list
    memory: MemoryImage
    quantized: list
    errors: int
    flushes: int
    blocks: list
    vertex_beats: int
    index_beats: int
    triangles: int
    cull_counts: dict


class VpcModel:
    def __init__(self, depth=32):
        self.depth = depth
        self.memory = MemoryImage()
        self.scissor = DEFAULT_SCISSOR
        self.raster = DEFAULT_RASTER
        self.position = PositionStream(0, self.memory)
        self.position_streams = [self.position]
        self.index_stream = IndexStream(0, self.memory)
        self.next_number = 0
        self.open_batch = None
        self.dropping = False
        self.batches = []
        self.paired = 0
        self.index_batches = deque()
        self.pending_triangles = []
        self.errors = 0
        self.flushes = 0
        self.quantized = []
        self.tiler_records = []
        self.vertex_beats = 0
        self.index_beats = 0
        self.triangles = 0
        self.cull_counts = {"index": 0, "number": 0, "zero": 0, "facing": 0, "scissor": 0, "small": 0}

    def vertex_beat(self, cfg, last, data):
        self.vertex_beats += 1
        if cfg:
            self.take_packet(data)
            return

        # Drop the tail of an overlong batch
        if self.dropping:
            if last:
                self.dropping = False
            return

        if self.open_batch is None:
            self.open_batch = Batch(self.scissor, self.raster, self.index_stream)
        batch = self.open_batch

        # Number, quantize and store the vertex
        number = self.next_number
        self.next_number += 1
        vertex = quantize_beat(data)
        self.position.add(number, vertex)
        self.quantized.append((self.position.base, number, vertex))
        batch.numbers.append(number)
        batch.vertices.append(vertex)

        # Close the batch
        if last:
            self.close_batch()
        elif len(batch.vertices) == self.depth:
            self.errors |= ERROR_OVERLONG
            self.dropping = True
            self.close_batch()

    def close_batch(self):
        self.batches.append(self.open_batch)
        self.open_batch = None
        self.run_ready_batches()

    def take_packet(self, data):
        opcode = (data >> 92) & 0xF
        if opcode == OP_SCISSOR:
            self.scissor = Scissor(data & 0xFFFF, (data >> 16) & 0xFFFF,
                                   (data >> 32) & 0xFFFF, (data >> 48) & 0xFFFF)
        elif opcode == OP_RASTER:
            self.raster = Raster(data & 0x3, (data >> 2) & 1, (data >> 3) & 1)
        elif opcode == OP_POS_BASE:
            self.check_between_batches("POS_BASE")
            self.position.close()
            self.position = PositionStream(data & ADDRESS_MASK & ~0xF, self.memory)
            self.position_streams.append(self.position)
            self.next_number = 0
        elif opcode == OP_IDX_BASE:
            self.check_between_batches("IDX_BASE")
            self.index_stream = IndexStream(data & ADDRESS_MASK & ~0x7, self.memory)
        elif opcode == OP_FLUSH:
            self.check_between_batches("FLUSH")
            self.position.close()
            self.next_number = -(-self.next_number // BLOCK_VERTICES) * BLOCK_VERTICES
            self.flushes += 1
        else:
            self.errors |= ERROR_PACKET

    def check_between_batches(self, name):
        if self.open_batch is not None or self.dropping:
            raise ProtocolError(f"{name} inside a batch at vertex beat {self.vertex_beats - 1}")

    def index_beat(self, last, data):
        self.pending_triangles.append((self.index_beats, data))
        self.index_beats += 1
        if last:
            self.index_batches.append(self.pending_triangles)
            self.pending_triangles = []
            self.run_ready_batches()

    def run_ready_batches(self):
        while self.index_batches and self.paired < len(self.batches):
            batch = self.batches[self.paired]
            for ordinal, data in self.index_batches.popleft():
                self.run_triangle(batch, ordinal, data)
            self.paired += 1

    def run_triangle(self, batch, ordinal, data):
        self.triangles += 1
        indices = [(data >> (6 * k)) & INDEX_MASK for k in range(3)]

        # Check indices and vertex numbers
        if any(i >= len(batch.vertices) for i in indices):
            self.errors |= ERROR_INDEX
            self.cull_counts["index"] += 1
            return
        numbers = [batch.numbers[i] for i in indices]
        if any(n >> NUMBER_BITS for n in numbers):
            self.errors |= ERROR_PACKET
            self.cull_counts["number"] += 1
            return

        # Apply area, facing and scissor
        coordinates = [unpack_vertex(batch.vertices[i]) for i in indices]
        points = [(x, y) for x, y, _ in coordinates]
        reason, front = cull_reason(points, batch.raster, batch.scissor)
        if reason:
            self.cull_counts[reason] += 1
            return

        # Write the index record and send the tiler record
        address = batch.index_stream.append(numbers, front)
        depths = [z for _, _, z in coordinates]
        tiles = tile_range(points, batch.scissor)
        self.tiler_records.append((tiler_record(tiles, address, min(depths), max(depths)), ordinal))

    def finish(self):
        if self.open_batch is not None or self.dropping:
            raise ProtocolError("vertex stream ends inside a batch")
        if self.pending_triangles:
            raise ProtocolError("index stream ends inside a batch")
        if self.index_batches or self.paired != len(self.batches):
            raise ProtocolError(f"{len(self.batches)} vertex batches against "
                                f"{self.paired + len(self.index_batches)} index batches")
        blocks = [block for stream in self.position_streams for block in stream.closed_blocks]
        return Result(self.tiler_records, self.memory, self.quantized, self.errors, self.flushes,
                      blocks, self.vertex_beats, self.index_beats, self.triangles, dict(self.cull_counts))


def run_case(vertex_beats, index_beats, depth=32):
    model = VpcModel(depth)
    for cfg, last, data in vertex_beats:
        model.vertex_beat(cfg, last, data)
    for last, data in index_beats:
        model.index_beat(last, data)
    return model.finish()
