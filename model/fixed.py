"""Fixed-point helpers"""

MASK24 = 0xFFFFFF
MASK28 = 0xFFFFFFF
MASK32 = 0xFFFFFFFF


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed32(value):
    return to_signed(value, 32)
