"""Vector file formats"""

from pathlib import Path

from .fixed import MASK32

REG_END = "F" * 12
SMP_END = "F" * 27
WORD_END = "F" * 16
SEGMENT_BITS = 27


def pack_slot(entry):
    value = 0
    for k, sample in enumerate(entry):
        if sample is None:
            continue
        sub, value_i, value_q = sample
        bits = 1 << 26 | (sub & 3) << 24 | (value_i & 0xFFF) << 12 | (value_q & 0xFFF)
        value |= bits << (SEGMENT_BITS * k)
    return value


def unpack_slot(value):
    entry = []
    for k in range(4):
        bits = value >> (SEGMENT_BITS * k) & ((1 << SEGMENT_BITS) - 1)
        if not bits >> 26:
            entry.append(None)
            continue
        value_i = bits >> 12 & 0xFFF
        value_q = bits & 0xFFF
        entry.append((bits >> 24 & 3, value_i - 4096 if value_i >> 11 else value_i,
                      value_q - 4096 if value_q >> 11 else value_q))
    return tuple(entry)


def write_regs(path, writes):
    lines = [f"{address & 0xFFFF:04X}{data & MASK32:08X}" for address, data in writes]
    Path(path).write_text("\n".join(lines + [REG_END]) + "\n")


def read_regs(path):
    writes = []
    for line in Path(path).read_text().split():
        if line.upper() == REG_END:
            break
        writes.append((int(line[:4], 16), int(line[4:], 16)))
    return writes


def write_slots(path, slots):
    lines = [f"{pack_slot(entry):027X}" for entry in slots]
    Path(path).write_text("\n".join(lines + [SMP_END]) + "\n")


def read_slots(path):
    slots = []
    for line in Path(path).read_text().split():
        if line.upper() == SMP_END:
            break
        slots.append(unpack_slot(int(line, 16)))
    return slots


def write_words(path, words):
    lines = [f"{word:016X}" for word in words]
    Path(path).write_text("\n".join(lines + [WORD_END]) + "\n")


def read_words(path):
    words = []
    for line in Path(path).read_text().split():
        if line.upper() == WORD_END:
            break
        words.append(int(line, 16))
    return words


def write_counts(path, counts):
    Path(path).write_text("".join(f"{name} {value}\n" for name, value in counts))


def read_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            name, value = line.split()
            counts[name] = int(value)
    return counts
