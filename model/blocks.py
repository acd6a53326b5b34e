# Position block compressor

from quantize import COORD_BITS, COORD_MASK

BLOCK_VERTICES = 16
WORD_BITS = 128
WORD_MASK = (1 << WORD_BITS) - 1
SLOT_BYTES = 160
MAX_WORDS = SLOT_BYTES // 16


class BlockFormatError(ValueError):
    pass


def component(vertex, lane):
    return (vertex >> (COORD_BITS * lane)) & COORD_MASK


def signed_delta(value, first):
    delta = (value - first) & COORD_MASK
    return delta - (1 << COORD_BITS) if delta >> (COORD_BITS - 1) else delta


def delta_width(deltas):
    width = 0
    for delta in deltas:
        needed = (delta if delta >= 0 else ~delta).bit_length() + 1 if delta else 0
        width = max(width, needed)
    return width


def block_widths(vertices):
    first = vertices[0]
    return tuple(
        delta_width([signed_delta(component(v, lane), component(first, lane)) for v in vertices[1:]])
        for lane in range(3))


def word_count(count, widths):
    bits = (count - 1) * sum(widths)
    return 1 + (bits + WORD_BITS - 1) // WORD_BITS


def compress_block(vertices):
    count = len(vertices)
    if not 1 <= count <= BLOCK_VERTICES:
        raise BlockFormatError(f"block of {count} vertices")
    widths = block_widths(vertices)
    first = vertices[0]

    # Build the header
    header = first | count << 72 | widths[0] << 77 | widths[1] << 82 | widths[2] << 87

    # Pack the deltas least significant bit first
    string = 0
    position = 0
    for vertex in vertices[1:]:
        for lane in range(3):
            width = widths[lane]
            delta = signed_delta(component(vertex, lane), component(first, lane))
            string |= (delta & ((1 << width) - 1)) << position
            position += width

    total = word_count(count, widths)
    words = [header] + [(string >> (WORD_BITS * k)) & WORD_MASK for k in range(total - 1)]
    return words


def header_fields(header):
    count = (header >> 72) & 0x1F
    widths = ((header >> 77) & 0x1F, (header >> 82) & 0x1F, (header >> 87) & 0x1F)
    return count, widths


def decompress_block(words):
    if not words:
        raise BlockFormatError("no header word")
    header = words[0]
    count, widths = header_fields(header)

    # Check the header
    if header >> 92:
        raise BlockFormatError("header bits 127:92 not zero")
    if not 1 <= count <= BLOCK_VERTICES:
        raise BlockFormatError(f"vertex count {count}")
    if max(widths) > COORD_BITS:
        raise BlockFormatError(f"widths {widths}")
    total = word_count(count, widths)
    if len(words) < total:
        raise BlockFormatError(f"{len(words)} words for a block of {total}")

    # Unpack and sign-extend each delta
    string = 0
    for k, word in enumerate(words[1:total]):
        string |= word << (WORD_BITS * k)
    first = header & ((1 << 72) - 1)
    vertices = [first]
    position = 0
    for _ in range(count - 1):
        vertex = 0
        for lane in range(3):
            width = widths[lane]
            raw = (string >> position) & ((1 << width) - 1)
            position += width
            if width and raw >> (width - 1):
                raw -= 1 << width
            vertex |= ((component(first, lane) + raw) & COORD_MASK) << (COORD_BITS * lane)
        vertices.append(vertex)

    # Check the padding of the last word
    if string >> position:
        raise BlockFormatError("unused bits of the last word not zero")
    return vertices, total
