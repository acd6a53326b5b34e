# FP32 to fixed-point quantizer

import struct

COORD_BITS = 24
COORD_MASK = (1 << COORD_BITS) - 1
XY_MIN = -(1 << 23)
XY_MAX = (1 << 23) - 1
Z_MAX = (1 << 24) - 1
Z_SCALE = (1 << 24) - 1
XY_FRACTION_BITS = 8


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def round_half_even(numerator, shift):
    if shift <= 0:
        return numerator << -shift
    quotient = numerator >> shift
    remainder = numerator - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def split_float(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    return sign, exponent, fraction


def quantize_xy(bits):
    sign, exponent, fraction = split_float(bits)

    # Map NaN, infinities, zeros and denormals
    if exponent == 0xFF:
        if fraction:
            return 0
        return XY_MIN if sign else XY_MAX
    if exponent == 0:
        return 0

    # Round v * 256 where v = mantissa * 2^(exponent - 150)
    mantissa = fraction | (1 << 23)
    magnitude = round_half_even(mantissa, 150 - XY_FRACTION_BITS - exponent)
    value = -magnitude if sign else magnitude
    return min(max(value, XY_MIN), XY_MAX)


def quantize_z(bits):
    sign, exponent, fraction = split_float(bits)

    # Map NaN, infinities, zeros, denormals and negatives
    if exponent == 0xFF:
        return Z_MAX if not fraction and not sign else 0
    if exponent == 0 or sign:
        return 0

    # Round v * (2^24 - 1) on the exact product
    mantissa = fraction | (1 << 23)
    magnitude = round_half_even(mantissa * Z_SCALE, 150 - exponent)
    return min(magnitude, Z_MAX)


def pack_vertex(x, y, z):
    return ((z & COORD_MASK) << 48) | ((y & COORD_MASK) << 24) | (x & COORD_MASK)


def to_signed(field):
    field &= COORD_MASK
    return field - (1 << COORD_BITS) if field >> (COORD_BITS - 1) else field


def unpack_vertex(vertex):
    x = to_signed(vertex)
    y = to_signed(vertex >> 24)
    z = (vertex >> 48) & COORD_MASK
    return x, y, z


def quantize_beat(data):
    x = quantize_xy(data & 0xFFFFFFFF)
    y = quantize_xy((data >> 32) & 0xFFFFFFFF)
    z = quantize_z((data >> 64) & 0xFFFFFFFF)
    return pack_vertex(x, y, z)
