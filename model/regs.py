"""Register map and configuration state"""

from .fixed import MASK32, to_signed

PARTITION_BASE = 0x2000
PARTITION_SPAN = 0x2000
PARTITIONS = 4
REFERENCES = 32
TAPS = 128
REF_WORDS = 256
REF_WINDOW = 0x1000

# list partition offsets, resets and writable bits
SEG_CTRL = 0x004
SEG_DSP = 0x008
SEG_STF = 0x00C
SEG_CORR_THR = 0x010
SEG_CORR_REF_EN = 0x014
SEG_PULSE_HI = 0x018
SEG_PULSE_LO = 0x01C
SEG_PULSE_MINW = 0x020

SEG_RESET = {
    SEG_CTRL: (0x7F, 0x7F),
    SEG_DSP: (0x0603, 0x0707),
    SEG_STF: (0x1008, 0xFF0F),
    SEG_CORR_THR: (0x2000, 0xFFFF),
    SEG_CORR_REF_EN: (0x3F, MASK32),
    SEG_PULSE_HI: (0x10000, 0xFFFFFF),
    SEG_PULSE_LO: (0x8000, 0xFFFFFF),
    SEG_PULSE_MINW: (1, 0xFFFF),
}

# list top offsets, resets and writable bits
TOP_CTRL = 0x0004
TOP_MERGE_GAP = 0x000C
TOP_PRI_CFG = 0x0010
TOP_PRI_EPOCH = 0x0014
TOP_PRI_TOL = 0x0018
TOP_PATTERN = 0x0040
PATTERNS = 4

TOP_RESET = {
    TOP_CTRL: (0x7, 0x1F),
    TOP_MERGE_GAP: (8, 0xFFFF),
    TOP_PRI_CFG: (0x00040080, 0x0FFF01FF),
    TOP_PRI_EPOCH: (0x00100000, MASK32),
    TOP_PRI_TOL: (2, 0xFFFF),
}
for _p in range(PATTERNS):
    TOP_RESET[TOP_PATTERN + 16 * _p] = (0, MASK32)
    TOP_RESET[TOP_PATTERN + 16 * _p + 4] = (0, MASK32)
    TOP_RESET[TOP_PATTERN + 16 * _p + 8] = (0, 0x800000FF)


def signed4(nibble):
    return to_signed(nibble, 4)


class PartitionRegs:

    def __init__(self):
        self.values = {offset: reset for offset, (reset, _) in SEG_RESET.items()}
        self.ref_ram = bytearray(REF_WORDS * 16)
        self.ref_written = [False] * REF_WORDS

    def write(self, offset, data):
        offset &= 0x1FFC
        if offset in SEG_RESET:
            self.values[offset] = data & SEG_RESET[offset][1]
        elif REF_WINDOW <= offset < REF_WINDOW + REF_WORDS * 16:
            word = (offset - REF_WINDOW) >> 4
            base = word * 16 + (offset & 0xC)
            self.ref_ram[base:base + 4] = (data & MASK32).to_bytes(4, "little")
            self.ref_written[word] = True

    def get(self, offset):
        return self.values[offset]

    @property
    def ctrl(self):
        return self.values[SEG_CTRL]

    def enabled(self, bit):
        return bool(self.ctrl >> bit & 1)

    @property
    def env_shift(self):
        return self.values[SEG_DSP] & 0x7

    @property
    def dec_shift(self):
        return self.values[SEG_DSP] >> 8 & 0x7

    @property
    def stf_thr(self):
        return self.values[SEG_STF] & 0xF

    @property
    def stf_hold(self):
        return max(1, self.values[SEG_STF] >> 8 & 0xFF)

    @property
    def corr_thr(self):
        return self.values[SEG_CORR_THR]

    @property
    def ref_enable(self):
        return self.values[SEG_CORR_REF_EN]

    @property
    def pulse_hi(self):
        return self.values[SEG_PULSE_HI]

    @property
    def pulse_lo(self):
        return self.values[SEG_PULSE_LO]

    @property
    def pulse_minw(self):
        return self.values[SEG_PULSE_MINW]

    def taps(self, ref):
        taps = []
        for k in range(TAPS):
            byte = self.ref_ram[(8 * ref + k // 16) * 16 + k % 16]
            taps.append((signed4(byte >> 4), signed4(byte & 0xF)))
        return taps


class TopRegs:

    def __init__(self):
        self.values = {offset: reset for offset, (reset, _) in TOP_RESET.items()}

    def write(self, offset, data):
        offset &= 0x1FFC
        if offset in TOP_RESET:
            self.values[offset] = data & TOP_RESET[offset][1]

    def enabled(self, bit):
        return bool(self.values[TOP_CTRL] >> bit & 1)

    @property
    def merge_gap(self):
        return self.values[TOP_MERGE_GAP]

    @property
    def pri_shift(self):
        return self.values[TOP_PRI_CFG] & 0xF

    @property
    def pri_depth(self):
        return self.values[TOP_PRI_CFG] >> 4 & 0x1F

    @property
    def pri_peak(self):
        return self.values[TOP_PRI_CFG] >> 16 & 0xFFF

    @property
    def pri_epoch(self):
        return self.values[TOP_PRI_EPOCH]

    @property
    def pri_tol(self):
        return self.values[TOP_PRI_TOL]

    def pattern(self, index):
        base = TOP_PATTERN + 16 * index
        width = self.values[base]
        pri = self.values[base + 4]
        count = self.values[base + 8]
        return {
            "enable": bool(count >> 31),
            "width_min": width & 0xFFFF,
            "width_max": width >> 16,
            "pri_min": pri & 0xFFFF,
            "pri_max": pri >> 16,
            "count": count & 0xFF,
        }


class ChipRegs:

    def __init__(self, writes=()):
        self.top = TopRegs()
        self.partitions = [PartitionRegs() for _ in range(PARTITIONS)]
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        address &= 0xFFFC
        if address < PARTITION_BASE:
            self.top.write(address, data)
        elif address < PARTITION_BASE + PARTITIONS * PARTITION_SPAN:
            index = (address - PARTITION_BASE) // PARTITION_SPAN
            self.partitions[index].write(address & 0x1FFF, data)


def reset_value(address):
    """Return the reset value and writable bits of a register address, or None for a RAM or unused word."""
    address &= 0xFFFC
    if address < PARTITION_BASE:
        return TOP_RESET.get(address)
    if address < PARTITION_BASE + PARTITIONS * PARTITION_SPAN:
        return SEG_RESET.get((address - PARTITION_BASE) % PARTITION_SPAN)
    return None


def partition_address(index, offset):
    return PARTITION_BASE + PARTITION_SPAN * index + offset


def pack_taps(taps):
    """Return the eight 128-bit words of one reference as 32 register writes (offset, data)."""
    data = bytearray(8 * 16)
    for k, (tap_i, tap_q) in enumerate(taps):
        data[(k // 16) * 16 + k % 16] = (tap_i & 0xF) << 4 | (tap_q & 0xF)
    writes = []
    for word in range(8):
        for lane in range(4):
            chunk = data[word * 16 + lane * 4: word * 16 + lane * 4 + 4]
            writes.append((word, lane, int.from_bytes(chunk, "little")))
    return writes


def reference_writes(partition, ref, taps):
    writes = []
    for word, lane, value in pack_taps(taps):
        offset = REF_WINDOW + 16 * (8 * ref + word) + 4 * lane
        writes.append((partition_address(partition, offset), value))
    return writes
