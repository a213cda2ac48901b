"""Fixed-point helpers"""

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK28 = 0xFFFFFFF
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_signed(value, bits):
    return to_signed(value, bits)


def signed32(value):
    return to_signed(value, 32)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)
