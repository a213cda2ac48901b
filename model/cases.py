"""Test case definitions"""

from dataclasses import dataclass
from math import gcd

import numpy as np

from . import regs as r
from .options import LANES, SUBCHANNELS
from .stimulus import Stream, lte_pss, nr_pss, quantize_taps, random_taps, stf_waveform

LTE_ROOTS = (25, 29, 34)
NR_IDS = (0, 1, 2)


@dataclass
class Case:
    name: str
    summary: str
    writes: list
    slots: list


# build register writes

def drop_reset_writes(writes):
    """Leave out each write that sets a register to its reset value before anything else has written it."""
    kept = []
    written = set()
    for address, data in writes:
        reset = r.reset_value(address)
        if reset is not None and address not in written and data & reset[1] == reset[0]:
            continue
        written.add(address)
        kept.append((address, data))
    return kept


def partition_writes(k, ctrl=0x7F, env_shift=2, dec_shift=4, stf_thr=8, stf_hold=16, corr_thr=0x2000,
                     ref_enable=0, pulse_hi=200000, pulse_lo=100000, pulse_minw=2):
    return [
        (r.partition_address(k, r.SEG_CTRL), ctrl),
        (r.partition_address(k, r.SEG_DSP), dec_shift << 8 | env_shift),
        (r.partition_address(k, r.SEG_STF), stf_hold << 8 | stf_thr),
        (r.partition_address(k, r.SEG_CORR_THR), corr_thr),
        (r.partition_address(k, r.SEG_PULSE_HI), pulse_hi),
        (r.partition_address(k, r.SEG_PULSE_LO), pulse_lo),
        (r.partition_address(k, r.SEG_PULSE_MINW), pulse_minw),
        (r.partition_address(k, r.SEG_CORR_REF_EN), ref_enable),
    ]


def top_writes(patterns, ctrl=0xF, merge_gap=8, pri_shift=3, pri_depth=4, pri_peak=3,
               pri_epoch=0x00100000, pri_tol=8):
    writes = [
        (r.TOP_CTRL, ctrl),
        (r.TOP_MERGE_GAP, merge_gap),
        (r.TOP_PRI_CFG, pri_peak << 16 | pri_depth << 4 | pri_shift),
        (r.TOP_PRI_EPOCH, pri_epoch),
        (r.TOP_PRI_TOL, pri_tol),
    ]
    for index in range(r.PATTERNS):
        pattern = patterns[index] if index < len(patterns) else None
        base = r.TOP_PATTERN + 16 * index
        if pattern is None:
            writes += [(base, 0), (base + 4, 0), (base + 8, 0)]
            continue
        (width_min, width_max), (pri_min, pri_max), count = pattern
        writes += [
            (base, width_max << 16 | width_min),
            (base + 4, pri_max << 16 | pri_min),
            (base + 8, 1 << 31 | count),
        ]
    return writes


def reference_set(seed):
    """LTE roots and NR cell IDs at references 16 to 21, random taps elsewhere."""
    rng = np.random.default_rng(seed)
    refs = {}
    for ref in range(r.REFERENCES):
        refs[ref] = random_taps(rng)
    for index, root in enumerate(LTE_ROOTS):
        refs[16 + index] = quantize_taps(lte_pss(root))
    for index, nid2 in enumerate(NR_IDS):
        refs[19 + index] = quantize_taps(nr_pss(nid2))
    return refs


# workload

def sync_batch(lanes, batches, pairs):
    """Return the first whole batch whose jobs, with every reference enabled, test all (reference, subchannel) pairs
    and whose outputs can end a burst that starts at or after the first sample."""
    budget = 3 * lanes // 2
    total = SUBCHANNELS * r.REFERENCES
    for batch in range(batches):
        if (batch + 1) * lanes < r.TAPS:
            continue
        first = batch * budget % total
        window = {(first + j) % total for j in range(budget)}
        if all(SUBCHANNELS * ref + sub in window for ref, sub in pairs):
            return batch
    raise ValueError(f"no batch of {batches} at {lanes} lanes tests {pairs}")


def workload(lanes=LANES, batches=8):
    samples = 4 * lanes * batches
    stream = Stream(samples, seed=7)
    stream.add_noise(48)

    # Wi-Fi frame in segment 1, short training then data
    training = stf_waveform(240) * 150
    for channel in range(4, 8):
        rotation = np.exp(2j * np.pi * stream.rng.uniform())
        stream.add(channel, 100, training * rotation)
        data = 150 / np.sqrt(2) * (stream.rng.standard_normal(80) + 1j * stream.rng.standard_normal(80))
        stream.add(channel, 340, data)

    # LTE burst in channel 9 and NR burst in channel 12, each ending at its own lane of a batch that tests it
    refs = reference_set(seed=11)
    lte_ref = 16 + 1
    nr_ref = 19 + 1
    batch = sync_batch(lanes, batches, [(lte_ref, 9 % SUBCHANNELS), (nr_ref, 12 % SUBCHANNELS)])
    lowest_lane = max(0, r.TAPS - 1 - batch * lanes)
    lte_lane = max(3 * lanes // 4, lowest_lane)
    nr_lane = max(lanes // 2 - 1, lowest_lane)
    lte_first = batch * lanes + lte_lane - (r.TAPS - 1)
    nr_first = batch * lanes + nr_lane - (r.TAPS - 1)
    stream.add(9, 4 * lte_first, np.repeat(lte_pss(LTE_ROOTS[1]) * 120, 4))
    stream.add(12, 4 * nr_first, np.repeat(nr_pss(NR_IDS[1]) * 100, 4))

    # radar train A over channels 2 and 3, then train B over 10 and 11
    for index in range(9):
        first = 50 + 27 * index
        wave = stream.tone(3, 1100)
        stream.add(2, first, wave)
        stream.add(3, first, wave * 0.9)
    for index in range(7):
        first = 290 + 36 * index
        wave = stream.tone(8, 1300)
        stream.add(10, first, wave)
        stream.add(11, first, wave * 1.1)

    # wide pulse over all 16 channels, weakest in segment 0 and strongest in channel 9
    wide_first = samples - 92
    segment_amplitude = (700, 950, 1150, 800)
    for channel in range(16):
        amplitude = 1900 if channel == 9 else segment_amplitude[channel // 4]
        stream.add(channel, wide_first, stream.tone(30, amplitude))

    # load every reference, then enable all 32
    writes = []
    for k in range(4):
        writes += partition_writes(k, env_shift=3, stf_hold=32, corr_thr=1000, pulse_minw=1)[:-1]
    for k in range(4):
        for ref in range(r.REFERENCES):
            writes += r.reference_writes(k, ref, refs[ref])
    for k in range(4):
        writes.append((r.partition_address(k, r.SEG_CORR_REF_EN), 0xFFFFFFFF))
    patterns = [
        ((5, 16), (18, 36), 3),
        ((20, 30), (28, 44), 3),
        ((52, 80), (0, 0), 1),
        ((100, 400), (20, 60), 2),
    ]
    writes += top_writes(patterns, merge_gap=20, pri_depth=2)
    summary = (f"All four segments at full rate for {batches} correlator batches with all 32 references enabled, "
               f"a Wi-Fi short training field, LTE and NR sync bursts found in batch {batch} at lanes {lte_lane} "
               f"and {nr_lane}, two radar trains and a wide pulse over 16 channels")
    return Case("workload", summary, drop_reset_writes(writes), stream.slots())


def quiet_partitions(env_shift=2, **settings):
    """Partition settings of the short cases: no references and no STF events."""
    writes = []
    for k in range(4):
        writes += partition_writes(k, ctrl=0x6F, env_shift=env_shift, stf_hold=32, ref_enable=0, **settings)
    return writes


# chirp across a channel boundary, and a pulse after a frame

def chirp(lanes=LANES):
    samples = 120
    stream = Stream(samples, seed=21)
    stream.add_noise(48)

    # chirp leaves channel 3 of segment 0 and enters channel 4 of segment 1 over four samples
    first, cross, last = 20, 44, 70
    phase = np.cumsum(np.linspace(-0.2, 0.45, last - first))
    wave = 1000 * np.exp(2j * np.pi * phase)
    fade = np.clip((cross + 2 - np.arange(first, last)) / 4, 0, 1)
    stream.add(3, first, wave * fade)
    stream.add(4, first, wave * (1 - fade) * np.exp(-2j * np.pi * 0.5 * np.arange(last - first)))

    # Wi-Fi frame over segment 2, then a short pulse in channel 12
    frame = np.concatenate([stf_waveform(16), (stream.rng.standard_normal(14) + 1j * stream.rng.standard_normal(14)) / np.sqrt(2)])
    for channel in range(8, 12):
        stream.add(channel, 20, frame * 800 * np.exp(2j * np.pi * stream.rng.uniform()))
    stream.add_pulse(12, 62, 3, 1000)

    writes = quiet_partitions()
    patterns = [
        ((44, 64), (0, 0), 1),
        ((2, 12), (0, 0), 1),
    ]
    writes += top_writes(patterns, merge_gap=36)
    summary = ("A chirp that moves from channel 3 to channel 4 gives one merged pulse of its full length, and a "
               "short pulse in channel 12 after a frame over channels 8 to 11 stays separate")
    return Case("chirp", summary, drop_reset_writes(writes), stream.slots())


# wide pulse over all 16 channels

def wide16(lanes=LANES):
    samples = 80
    stream = Stream(samples, seed=31)
    stream.add_noise(48)

    # segment 0 sees the leading edge six samples early, every channel ends together
    first, last = 40, 52
    for channel in range(16):
        start = first - 6 if channel < 4 else first
        amplitude = 800 + 40 * ((channel * 5) % 16)
        stream.add(channel, start, stream.tone(last - start, amplitude))

    writes = quiet_partitions(env_shift=0)
    patterns = [
        ((15, 24), (20, 40), 1),
        ((8, 24), (20, 40), 2),
        ((8, 24), (4, 40), 3),
    ]
    writes += top_writes(patterns)
    summary = ("One pulse over all 16 channels that ends in all of them at once gives one merged pulse and one "
               "count for each pattern")
    return Case("wide16", summary, drop_reset_writes(writes), stream.slots())


# correlator rotation with ten references in partition 0

def rotation(lanes=LANES, references=10):
    # run until the pointer is back at 0
    budget = 3 * lanes // 2
    pairs = SUBCHANNELS * references
    batches = pairs // gcd(pairs, budget)
    runs = batches * budget // pairs
    samples = 4 * lanes * batches
    stream = Stream(samples, seed=41)
    stream.add_noise(48, segments=(1, 2, 3))
    stream.add_noise(320, segments=(0,))

    # Partition 0 sees strong noise so that the SYNC magnitudes are not 0, with the pulse detector off.
    refs = reference_set(seed=11)
    enabled = list(range(16, 16 + references))
    writes = partition_writes(0, ctrl=0x25, stf_hold=32, corr_thr=0)[:-1]
    for k in range(1, 4):
        writes += partition_writes(k, ctrl=0x6F, stf_hold=32)
    for ref in enabled:
        writes += r.reference_writes(0, ref, refs[ref])
    writes.append((r.partition_address(0, r.SEG_CORR_REF_EN), sum(1 << ref for ref in enabled)))
    writes += top_writes([])
    summary = (f"{references} references in partition 0 with CORR_THR at 0, so every job gives one SYNC event, over "
               f"{batches} batches: the job list rotates and each pair runs in {runs} of {batches} batches")
    return Case("rotation", summary, drop_reset_writes(writes), stream.slots())


# radar train for the histogram

def histogram(lanes=LANES, pulses=16):
    period = 8
    first = 30
    samples = first + period * pulses + 20
    stream = Stream(samples, seed=51)
    stream.add_noise(48)
    for index in range(pulses):
        stream.add_pulse(6, first + period * index, 2, 1000)

    writes = quiet_partitions(env_shift=1)
    patterns = [((2, 9), (5, 12), 4)]
    writes += top_writes(patterns, merge_gap=1, pri_shift=2, pri_depth=4, pri_peak=6, pri_tol=2)
    summary = (f"A train of {pulses} pulses in channel 6 every {period} sample periods fills histogram bins 2, 4, "
               "6 and 8, enters four candidates and raises alerts")
    return Case("histogram", summary, drop_reset_writes(writes), stream.slots())
