import math


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


# SINE AND COSINE TABLE
def _table_value(angle_function, index):
    return math.floor(127 * angle_function(2 * math.pi * index / 256) + 0.5)


SINCOS = tuple((_table_value(math.cos, p), _table_value(math.sin, p)) for p in range(256))


def sincos(index):
    return SINCOS[index & 0xFF]


def rotate(x_i, x_q, index):
    """Rotate by exp(-j * 2 pi * index / 256) with the table's 127 amplitude."""
    c, s = SINCOS[index & 0xFF]
    return (x_i * c + x_q * s) >> 7, (x_q * c - x_i * s) >> 7
