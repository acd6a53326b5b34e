# Position and index streams in memory

from blocks import BLOCK_VERTICES, SLOT_BYTES, compress_block

ADDRESS_BITS = 40
LINE_BYTES = 16
RECORD_BYTES = 8
NUMBER_BITS = 20


class MemoryConflict(ValueError):
    pass


class MemoryImage:
    def __init__(self):
        self.lines = {}

    def write(self, address, value, size):
        if address < 0 or address + size > 1 << ADDRESS_BITS:
            raise MemoryConflict(f"write at {address:#x} leaves the 40-bit space")
        for offset in range(size):
            byte_address = address + offset
            line = byte_address & ~(LINE_BYTES - 1)
            lane = byte_address - line
            byte = (value >> (8 * offset)) & 0xFF
            mask, data = self.lines.get(line, (0, 0))

            # Refuse a second, different value, because its final value would depend on write order
            if mask >> lane & 1:
                old = (data >> (8 * lane)) & 0xFF
                if old != byte:
                    raise MemoryConflict(f"byte {byte_address:#x} written with {old:#04x} and {byte:#04x}")
                continue
            self.lines[line] = (mask | 1 << lane, data | byte << (8 * lane))

    def read(self, address, size):
        value = 0
        for offset in range(size):
            byte_address = address + offset
            line = byte_address & ~(LINE_BYTES - 1)
            lane = byte_address - line
            mask, data = self.lines.get(line, (0, 0))
            if not mask >> lane & 1:
                return None
            value |= ((data >> (8 * lane)) & 0xFF) << (8 * offset)
        return value

    def sorted_lines(self):
        return [(line, *self.lines[line]) for line in sorted(self.lines)]


class PositionStream:
    def __init__(self, base, memory):
        self.base = base
        self.memory = memory
        self.block = None
        self.vertices = []
        self.closed_blocks = []

    def add(self, number, vertex):
        block = number // BLOCK_VERTICES
        if self.block is not None and block != self.block:
            self.close()
        if self.block is None:
            if number % BLOCK_VERTICES:
                raise ValueError(f"block starts at vertex {number}")
            self.block = block
        self.vertices.append(vertex)
        if number % BLOCK_VERTICES == BLOCK_VERTICES - 1:
            self.close()

    def close(self):
        if self.block is None:
            return
        words = compress_block(self.vertices)
        address = self.base + SLOT_BYTES * self.block
        for k, word in enumerate(words):
            self.memory.write(address + LINE_BYTES * k, word, LINE_BYTES)
        self.closed_blocks.append((self.base, self.block, words, list(self.vertices)))
        self.block = None
        self.vertices = []


class IndexStream:
    def __init__(self, base, memory):
        self.base = base
        self.memory = memory
        self.survivors = 0

    def append(self, numbers, front):
        record = numbers[0] | numbers[1] << 20 | numbers[2] << 40 | int(front) << 60
        address = self.base + RECORD_BYTES * self.survivors
        self.memory.write(address, record, RECORD_BYTES)
        self.survivors += 1
        return address
