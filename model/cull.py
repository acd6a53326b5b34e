# Triangle cull and tiler record

from collections import namedtuple

Scissor = namedtuple("Scissor", "xmin ymin xmax ymax")
Raster = namedtuple("Raster", "mode ccw small", defaults=(0,))

CULL_NONE = 0
CULL_FRONT = 1
CULL_BACK = 2
CULL_BOTH = 3

DEFAULT_SCISSOR = Scissor(0, 0, 32768, 32768)
DEFAULT_RASTER = Raster(CULL_NONE, 1, 0)

TILE_SHIFT = 13
TILE_MASK = 0x3FF
PIXEL_STEPS = 256
CENTER_OFFSET = 128


def signed_area(points):
    (x0, y0), (x1, y1), (x2, y2) = points
    return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)


def is_front(area, ccw):
    return (area > 0 and ccw == 1) or (area < 0 and ccw == 0)


def facing_culled(front, mode):
    if mode == CULL_BOTH:
        return True
    if mode == CULL_FRONT:
        return front
    if mode == CULL_BACK:
        return not front
    return False


def scissor_bounds(scissor):
    return (scissor.xmin << 8, scissor.ymin << 8, scissor.xmax << 8, scissor.ymax << 8)


def misses_scissor(points, scissor):
    if scissor.xmin >= scissor.xmax or scissor.ymin >= scissor.ymax:
        return True
    left, top, right, bottom = scissor_bounds(scissor)
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) < left or min(xs) >= right or max(ys) < top or min(ys) >= bottom


def holds_center(low, high):
    # Take the first center at or above low, since Python's modulo is never negative
    first = low + (CENTER_OFFSET - low) % PIXEL_STEPS
    return first <= high


def holds_pixel_center(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return holds_center(min(xs), max(xs)) and holds_center(min(ys), max(ys))


def cull_reason(points, raster, scissor):
    area = signed_area(points)
    if area == 0:
        return "zero", False
    front = is_front(area, raster.ccw)
    if facing_culled(front, raster.mode):
        return "facing", front
    if misses_scissor(points, scissor):
        return "scissor", front
    if raster.small and not holds_pixel_center(points):
        return "small", front
    return None, front


def tile_range(points, scissor):
    left, top, right, bottom = scissor_bounds(scissor)
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    first_column = max(min(xs), left) >> TILE_SHIFT
    first_row = max(min(ys), top) >> TILE_SHIFT
    last_column = min(max(xs), right - 1) >> TILE_SHIFT
    last_row = min(max(ys), bottom - 1) >> TILE_SHIFT
    return first_column, first_row, last_column, last_row


def tiler_record(tiles, record_address, z_min, z_max):
    first_column, first_row, last_column, last_row = tiles
    for tile in tiles:
        if not 0 <= tile <= TILE_MASK:
            raise ValueError(f"tile index {tile} outside 10 bits")
    return (first_column
            | first_row << 10
            | last_column << 20
            | last_row << 30
            | (record_address >> 3) << 40
            | z_min << 77
            | z_max << 101)


def unpack_tiler_record(record):
    return {
        "first_column": record & TILE_MASK,
        "first_row": (record >> 10) & TILE_MASK,
        "last_column": (record >> 20) & TILE_MASK,
        "last_row": (record >> 30) & TILE_MASK,
        "record_address": ((record >> 40) & ((1 << 37) - 1)) << 3,
        "z_min": (record >> 77) & 0xFFFFFF,
        "z_max": (record >> 101) & 0xFFFFFF,
    }
