"""Test case definitions"""

from dataclasses import dataclass
from itertools import product

import numpy as np

from . import regs as r
from .options import LANES, SUBCHANNELS
from .regs import TAPS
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


def quiet_partitions(env_shift=2, ctrl=0x6F, **settings):
    """Partition settings of the short cases: no references and, unless ctrl says otherwise, no STF events."""
    writes = []
    for k in range(4):
        writes += partition_writes(k, ctrl=ctrl, env_shift=env_shift, stf_hold=32, ref_enable=0, **settings)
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

    # weak short training fields, one in every segment, too weak to start a pulse
    for channel, first in ((0, 10), (6, 24), (9, 54), (14, 30)):
        stream.add(channel, first, stf_waveform(samples - first) * 150 * np.exp(2j * np.pi * stream.rng.uniform()))

    writes = quiet_partitions(ctrl=0x7F)
    patterns = [
        ((44, 64), (0, 0), 1),
        ((2, 12), (0, 0), 1),
    ]
    writes += top_writes(patterns, merge_gap=36)
    summary = ("A chirp that moves from channel 3 to channel 4 gives one merged pulse of its full length, a "
               "short pulse in channel 12 after a frame over channels 8 to 11 stays separate, and a short training "
               "field in every segment gives STF events")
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

    # A short pulse in segment 1 leaves the top's round robin on segment 2, so segment 0's descriptors of the
    # wide pulse wait behind those of segments 2 and 3.
    stream.add_pulse(4, 10, 3, 1000)

    writes = quiet_partitions(env_shift=0)
    patterns = [
        ((15, 24), (20, 40), 1),
        ((8, 24), (20, 40), 2),
        ((8, 24), (4, 40), 3),
    ]
    writes += top_writes(patterns)
    summary = ("A short pulse in channel 4, then one pulse over all 16 channels that ends in all of them at once, "
               "gives one merged pulse of all 16 channels and one count for each pattern")
    return Case("wide16", summary, drop_reset_writes(writes), stream.slots())


# correlator rotation, window power and timestamps over four partitions

# Partitions 2 and 3 hold one strong tap per reference, reference r at tap 127 - r, so that a single
# strong decimated sample makes each job report a known lane.
SPIKE_REFS = ((0, 2, 4, 6, 8, 10, 12), (1, 3, 5, 7, 9, 11, 13))
SPIKE_TAPS = ((7, -7), (-8, 6), (6, -8), (-7, 7))
SPIKE_DELAYS = sorted(ref for group in SPIKE_REFS for ref in group)
POWER_REFS = (14, 15, 26, 27, 28, 29, 30, 31)
POWER_THRESHOLD = 100

# Partition 0's noise seed, the one of the first 600 whose jobs read the most kept timestamps (147 of 176)
NOISE_SEED_0 = 12


def spike_reference(ref, rng):
    """Taps of -1 to 1, half of them 0, with one strong tap, so that the strong tap decides the peak lane."""
    weak = rng.integers(-1, 2, size=(TAPS, 2)) * (rng.random((TAPS, 1)) < 0.5)
    taps = [tuple(pair) for pair in weak.tolist()]
    taps[TAPS - 1 - ref] = SPIKE_TAPS[ref % len(SPIKE_TAPS)]
    return taps


def stamp_depth(lanes):
    """Decimated samples of a subchannel whose timestamps the partition keeps: two batches and four more."""
    return 2 * lanes + 4


def spike_offsets(lanes, batches, delays):
    """Choose the strong sample's place in each batch so that the reported samples of the first four batches
    cover every sample index modulo the timestamp depth, or as many as they can."""
    depth = stamp_depth(lanes)
    choices = range(max(1, lanes - max(delays)))
    scored = min(4, batches)
    best = None
    for combination in product(choices, repeat=scored):
        covered = {(batch * lanes + offset + delay) % depth
                   for batch, offset in enumerate(combination) for delay in delays}
        key = (-len(covered), combination)
        if best is None or key < best[0]:
            best = (key, combination)
    return list(best[1]) + [0] * (batches - scored)


def rotation(lanes=LANES, references=10, batches=8):
    budget = 3 * lanes // 2
    samples = 4 * lanes * batches
    stream = Stream(samples, seed=41)
    stream.add_noise(320, segments=(0,))
    stream.add_noise(1000, segments=(1,))

    # Partition 0 takes its noise from a seed of its own. The block drawn above is replaced, not skipped, so that
    # partition 1 keeps its noise.
    own = Stream(samples, seed=NOISE_SEED_0)
    own.add_noise(320, segments=(0,))
    stream.signal[0] = own.signal[0]

    # Partition 0 sees strong noise with every job reporting, its pulse detector off.
    refs = reference_set(seed=11)
    enabled = list(range(16, 16 + references))
    writes = partition_writes(0, ctrl=0x25, stf_hold=32, corr_thr=0)[:-1]
    for ref in enabled:
        writes += r.reference_writes(0, ref, refs[ref])
    writes.append((r.partition_address(0, r.SEG_CORR_REF_EN), sum(1 << ref for ref in enabled)))

    # Partition 1 sees noise strong enough to saturate, with a threshold at which the window power decides.
    writes += partition_writes(1, ctrl=0x25, stf_hold=32, corr_thr=POWER_THRESHOLD)[:-1]
    for ref in POWER_REFS:
        writes += r.reference_writes(1, ref, refs[ref])
    writes.append((r.partition_address(1, r.SEG_CORR_REF_EN), sum(1 << ref for ref in POWER_REFS)))

    # Partitions 2 and 3 see one strong decimated sample per subchannel and batch, and zeros between.
    offsets = spike_offsets(lanes, batches, SPIKE_DELAYS)
    spikes = np.random.default_rng(43)
    for k, group in zip((2, 3), SPIKE_REFS):
        writes += partition_writes(k, ctrl=0x25, stf_hold=32, corr_thr=0)[:-1]
        for ref in group:
            writes += r.reference_writes(k, ref, spike_reference(ref, spikes))
        writes.append((r.partition_address(k, r.SEG_CORR_REF_EN), sum(1 << ref for ref in group)))
        for sub in range(SUBCHANNELS):
            for batch, offset in enumerate(offsets):
                value = 440 * np.exp(2j * np.pi * spikes.uniform())
                sample = batch * lanes + offset
                stream.add(SUBCHANNELS * k + sub, 4 * sample, np.full(4, value))
    writes += top_writes([])
    summary = (f"{references} references in partition 0 with CORR_THR at 0, so every job gives one SYNC event, over "
               f"{batches} batches of {budget} jobs while the job list rotates; window power deciding the peaks of "
               f"partition 1; a known lane for every job of partitions 2 and 3")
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


def rotation_report(result, lanes=LANES):
    """Check that every job of partitions 2 and 3 reports the lane of its strong tap, and count the timestamps
    that the first four batches read; returns (report lines, problems)."""
    offsets = spike_offsets(lanes, len(result.segments[2].ready_times), SPIKE_DELAYS)
    depth = stamp_depth(lanes)
    problems = []
    read = set()
    for k in (2, 3):
        for batch, ref, sub, _, found in result.segments[k].job_log:
            lane = offsets[batch] + ref
            if found is None or found[0] != lane:
                problems.append(f"partition {k} batch {batch} reference {ref} subchannel {sub}: lane "
                                f"{None if found is None else found[0]}, designed {lane}")
            elif batch < 4:
                read.add((sub, (batch * lanes + lane) % depth))
    power = result.segments[1]
    reported = sum(1 for job in power.job_log if job[4] is not None)
    noise_read = {(sub, (batch * lanes + found[0]) % depth)
                  for batch, _, sub, _, found in result.segments[0].job_log if found is not None}
    lines = [f"  strong sample at lanes {offsets}, {len(read)} of {SUBCHANNELS * depth} timestamps read in "
             f"batches 0 to 3",
             f"  partition 0: {len(noise_read)} of {SUBCHANNELS * depth} timestamps read",
             f"  partition 1: {reported} of {len(power.job_log)} jobs report a peak"]
    return lines, problems

