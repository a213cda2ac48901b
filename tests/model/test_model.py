"""Reference model self-test"""

import sys
from math import gcd
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import cases, chip, regs, vectors  # noqa: E402
from model.cases import partition_writes, top_writes  # noqa: E402
from model.options import DEFAULT_TIMING, LANES, SAMPLE_PERIOD, SLOT_CYCLES, timestamp  # noqa: E402
from model.regs import ChipRegs  # noqa: E402
from model.segment import Segment  # noqa: E402
from model.top import MergedPulse, Top  # noqa: E402

CASES = ROOT / "tests" / "cases"


def single_segment(settings, samples, timed=None):
    """Run one partition on (sub, I, Q) samples at full rate and return it; timed maps a slot to (offset, data) writes."""
    chip_regs = ChipRegs(settings)
    segment = Segment(chip_regs.partitions[0])
    for slot, sample in enumerate(samples):
        for offset, data in (timed or {}).get(slot, ()):
            segment.write(offset, data)
        segment.accept(slot, *sample)
    segment.finish()
    return segment


def subchannel_stream(values, sub=0):
    """Place complex values in one subchannel and fill the others with zeros."""
    samples = []
    for value in values:
        for s in range(4):
            samples.append((s, int(value.real), int(value.imag)) if s == sub else (s, 0, 0))
    return samples


def descriptor(segment, sub, start, width, peak=0x100):
    return start << 32 | width << 16 | peak << 4 | segment << 2 | sub


def run_top(writes, arrivals):
    top = Top(ChipRegs(writes).top)
    top.run(arrivals)
    return top


# check partition units

def test_reference_packing():
    rng = np.random.default_rng(1)
    taps = [tuple(pair) for pair in rng.integers(-8, 8, size=(128, 2)).tolist()]
    writes = regs.reference_writes(2, 5, taps)
    assert len(writes) == 32
    assert writes[0][0] == 0x2000 + 2 * 0x2000 + 0x1000 + 16 * 40
    first = writes[0][1]
    assert (first & 0xFF) == ((taps[0][0] & 0xF) << 4 | (taps[0][1] & 0xF))
    assert (first >> 24) == ((taps[3][0] & 0xF) << 4 | (taps[3][1] & 0xF))
    assert ChipRegs(writes).partitions[2].taps(5) == taps


def test_envelope_rounds_down():
    settings = partition_writes(0, ctrl=0x01, env_shift=3)
    segment = single_segment(settings, subchannel_stream([40 + 0j, 0j, 0j]))
    # 1600 >> 3 = 200, then (0 - 200) >> 3 = -25 and (0 - 175) >> 3 = -22
    assert segment.subs[0].env == 153


def test_decimator_rounding_and_saturation():
    settings = partition_writes(0, ctrl=0x01, dec_shift=2)
    values = [1 - 1j, 1 - 1j, 1 - 1j, 0j, 300 + 0j, 300 + 0j, 300 + 0j, 300 + 0j]
    segment = single_segment(settings, subchannel_stream(values))
    assert segment.subs[0].dec_i == [1, 127]
    assert segment.subs[0].dec_q == [-1, 0]

    settings = partition_writes(0, ctrl=0x01, dec_shift=0)
    segment = single_segment(settings, subchannel_stream([-40 + 5j] * 4))
    assert segment.subs[0].dec_i == [-128]
    assert segment.subs[0].dec_q == [20]
    assert segment.subs[0].dec_ts == [timestamp(12, DEFAULT_TIMING.latency)]


def test_stf_metric_and_hold():
    rng = np.random.default_rng(2)
    period = (rng.integers(-60, 60, 24) + 1j * rng.integers(-60, 60, 24)) * 16
    values = np.tile(period, 6)
    settings = partition_writes(0, ctrl=0x13, env_shift=3, stf_thr=8, stf_hold=16)
    segment = single_segment(settings, subchannel_stream(values))
    events = [word for _, word in segment.events if word >> 60 == 1 and (word >> 56) & 3 == 0]
    assert len(events) == 1

    # the run starts once the window of 24 products is half full
    u = np.array([complex(int(v.real) >> 4, int(v.imag) >> 4) for v in values])
    lagged = np.concatenate([np.zeros(24), u[:-24]])
    window = np.convolve(u * np.conj(lagged), np.ones(24))[:len(u)]
    metric = np.abs(window.real) + np.abs(window.imag)
    env = 0
    holds = []
    for n, value in enumerate(u * 16):
        power = int(values[n].real) ** 2 + int(values[n].imag) ** 2
        env += (power - env) >> 3
        holds.append(metric[n] * 4096 >= 8 * 24 * env)
    run = 0
    fired = None
    for n, ok in enumerate(holds):
        run = run + 1 if ok else 0
        if run == 16 and fired is None:
            fired = n
    assert (events[0] >> 24) & 0xFFFFFFFF == timestamp(4 * fired, DEFAULT_TIMING.latency)
    assert events[0] & 0xFFFFFF == int(metric[fired])


def test_stf_restarts_when_cleared():
    rng = np.random.default_rng(4)
    period = (rng.integers(-60, 60, 24) + 1j * rng.integers(-60, 60, 24)) * 16
    values = np.tile(period, 10)
    samples = subchannel_stream(values)
    settings = partition_writes(0, ctrl=0x13, env_shift=3, stf_thr=8, stf_hold=16)
    restart = 150

    # clear CTRL [1] for one sample of subchannel 0 in the middle of a held condition
    timed = {4 * restart: [(regs.SEG_CTRL, 0x11)], 4 * restart + 1: [(regs.SEG_CTRL, 0x13)]}
    segment = single_segment(settings, samples, timed)
    events = [(time, word) for time, word in segment.events if (word >> 56) & 3 == 0]
    assert len(events) == 2

    # the second event matches a fresh detector that starts after the restart with the same envelope
    fresh = Segment(ChipRegs(settings).partitions[0])
    for slot, sample in enumerate(samples[:4 * (restart + 1)]):
        fresh.accept(slot, *sample)
    fresh.write(regs.SEG_CTRL, 0x11)
    fresh.write(regs.SEG_CTRL, 0x13)
    fresh.events.clear()
    for slot, sample in enumerate(samples[4 * (restart + 1):], start=4 * (restart + 1)):
        fresh.accept(slot, *sample)
    assert [word for _, word in fresh.events if (word >> 56) & 3 == 0] == [events[1][1]]
    assert events[1][0] >= SLOT_CYCLES * 4 * (restart + 1 + 24)


def test_pulse_descriptor_fields():
    values = [10 + 0j] * 10 + [700 + 0j, 900 + 0j, 800 + 0j, 700 + 0j, 600 + 0j] + [10 + 0j] * 5
    settings = partition_writes(0, ctrl=0x49, env_shift=0, pulse_hi=400000, pulse_lo=200000, pulse_minw=2)
    segment = single_segment(settings, subchannel_stream(values, sub=2))
    assert len(segment.descriptors) == 1
    _, word = segment.descriptors[0]
    start = timestamp(4 * 10 + 2, DEFAULT_TIMING.latency)
    assert word >> 32 == start
    assert (word >> 16) & 0xFFFF == timestamp(4 * 15 + 2, DEFAULT_TIMING.latency) - start
    assert (word >> 4) & 0xFFF == 810000 >> 12
    assert word & 0xF == 2
    event = segment.events[0][1]
    assert event >> 60 == 3 and (event >> 56) & 3 == 2 and event & 0xFF == 810000 >> 16

    # desc_valid 14 cycles and the PULSE event 15 cycles after the port takes the end sample
    taken = SLOT_CYCLES * (4 * 15 + 2) + DEFAULT_TIMING.latency + DEFAULT_TIMING.take_delay
    assert segment.descriptors[0][0] == taken + 14
    assert segment.events[0][0] == taken + 15


def test_tag_error_resync():
    samples = [(sub, 0, 0) for sub in (0, 1, 3, 2, 3, 0, 1)]
    segment = single_segment(partition_writes(0, ctrl=0x01), samples)
    assert segment.counters["CNT_TAG_ERR"] == 2
    assert segment.status & 1
    assert segment.counters["CNT_SMP"] == 7


def test_pulse_dropped_when_detector_cleared():
    pulse = [10 + 0j] * 4 + [700 + 0j] * 4 + [10 + 0j] * 4
    values = pulse * 3
    settings = partition_writes(0, ctrl=0x49, env_shift=0, pulse_hi=400000, pulse_lo=200000, pulse_minw=1)

    # clear CTRL [3] in the middle of the second pulse and set it again before the third
    timed = {4 * 18: [(regs.SEG_CTRL, 0x41)], 4 * 20: [(regs.SEG_CTRL, 0x49)]}
    segment = single_segment(settings, subchannel_stream(values), timed)
    starts = [word >> 32 for _, word in segment.descriptors]
    assert starts == [timestamp(4 * 4, DEFAULT_TIMING.latency), timestamp(4 * 28, DEFAULT_TIMING.latency)]
    assert len([word for _, word in segment.events if word >> 60 == 3]) == 2


def test_correlator_peak_on_matching_reference():
    rng = np.random.default_rng(3)
    taps = [tuple(pair) for pair in rng.integers(-7, 8, size=(128, 2)).tolist()]
    wave = np.array([complex(i, q) for i, q in taps])
    values = np.concatenate([np.zeros(4 * 16), np.repeat(wave * 4, 4), np.zeros(4 * 32)])
    settings = partition_writes(0, ctrl=0x27, dec_shift=2, corr_thr=100, ref_enable=1 << 9)
    settings += regs.reference_writes(0, 9, taps)
    segment = single_segment(settings, [sample for sample in subchannel_stream(values)])
    syncs = [word for _, word in segment.events if word >> 60 == 2]
    energy = int(sum(i * i + q * q for i, q in taps))
    lane = (16 + 127) % LANES
    peak = [word for word in syncs if (word >> 19) & 31 == 9 and (word >> 14) & 31 == lane]
    assert peak, f"no SYNC event at lane {lane}"
    # the decimated burst is four times the taps
    assert peak[0] & 0x3FFF == min((16 * energy * energy) >> 26, 16383)
    assert segment.counters["CNT_JOBS"] == len(segment.batches) * 4


def test_strong_tap_decides_the_lane():
    ref = 6
    taps = cases.spike_reference(ref, np.random.default_rng(5))
    settings = partition_writes(0, ctrl=0x25, corr_thr=0, ref_enable=1 << ref)
    settings += regs.reference_writes(0, ref, taps)
    values = np.zeros(4 * LANES, dtype=complex)
    values[4 * 3:4 * 4] = 440 + 0j
    segment = single_segment(settings, subchannel_stream(values))
    lanes = [word >> 14 & 31 for _, word in segment.events if word >> 60 == 2]
    assert lanes == [3 + ref]


def test_rotation_share():
    budget = 3 * LANES // 2
    batches = 40 // gcd(40, budget)
    settings = partition_writes(0, ctrl=0x07, corr_thr=0, ref_enable=0x3FF)
    settings += [write for ref in range(10) for write in regs.reference_writes(0, ref, [(1, 1)] * 128)]
    values = np.full(4 * LANES * batches, 100 + 50j)
    segment = single_segment(settings, subchannel_stream(values))
    runs = {}
    for _, _, jobs in segment.batches:
        for pair in jobs:
            runs[pair] = runs.get(pair, 0) + 1
    assert len(segment.batches) == batches
    assert len(runs) == 40 and set(runs.values()) == {batches * budget // 40}
    assert segment.rotation == 0
    assert segment.counters["CNT_JOBS"] == batches * budget


def test_rotation_restarts_on_new_reference_set():
    budget = 3 * LANES // 2
    settings = partition_writes(0, ctrl=0x07, corr_thr=0, ref_enable=0x3FF)
    settings += [write for ref in range(11) for write in regs.reference_writes(0, ref, [(1, 1)] * 128)]
    values = np.full(4 * LANES * 3, 100 + 50j)

    # enable reference 10 as well during the second batch
    timed = {16 * LANES + 8: [(regs.SEG_CORR_REF_EN, 0x7FF)]}
    segment = single_segment(settings, subchannel_stream(values), timed)
    first, second, third = (jobs for _, _, jobs in segment.batches)
    assert first[0] == (0, 0) and second[0] == (0, 0)
    assert third[0] == divmod(budget, 4)
    assert segment.rotation == 2 * budget % 44


def test_correlator_clear_keeps_queued_jobs():
    settings = partition_writes(0, ctrl=0x07, corr_thr=0, ref_enable=0x3)
    settings += [write for ref in range(2) for write in regs.reference_writes(0, ref, [(1, 1)] * 128)]
    values = np.full(4 * LANES * 3, 100 + 50j)

    # clear CTRL [2] just after batch 0 is ready
    timed = {16 * LANES: [(regs.SEG_CTRL, 0x03)]}
    segment = single_segment(settings, subchannel_stream(values), timed)
    assert [batch for batch, _, _ in segment.batches] == [0]
    assert len(segment.ready_times) == 3
    assert segment.counters["CNT_JOBS"] == 8
    assert segment.counters["CNT_DEC"] == 4 * LANES * 3


# check top units

def test_fold_join_and_touch():
    writes = top_writes([], merge_gap=8)
    arrivals = [
        (100, 0, descriptor(0, 0, 1000, 10)),
        (110, 0, descriptor(0, 2, 1002, 10)),
        (120, 0, descriptor(0, 1, 1005, 10)),
        (130, 0, descriptor(0, 3, 1012, 4)),
        (140, 1, descriptor(1, 0, 1016, 3)),
        (150, 1, descriptor(1, 2, 1019, 3)),
    ]
    top = run_top(writes, arrivals)
    records = sorted(top.history)
    assert records[0] == (1000, 1019, 0b11111, 0x100)
    assert records[1] == (1019, 1022, 1 << 6, 0x100)
    assert top.counters["CNT_MERGED"] == 2


def test_close_after_gap_and_early_close():
    writes = top_writes([], merge_gap=5)
    top = run_top(writes, [(0, 0, descriptor(0, 0, 10, 4))])
    assert top.events[0][0] == SAMPLE_PERIOD * (10 + 4 + 5 + 1) + DEFAULT_TIMING.close_delay

    arrivals = [(k, k % 4, descriptor(k % 4, 2 * (k // 4), 100 + k, 20 + k)) for k in range(5)]
    top = run_top(top_writes([], merge_gap=50), arrivals)
    assert top.status & 4
    assert top.history[0][2] == 1


def test_classifier_counts_coincidence_and_alert():
    patterns = [((2, 20), (20, 40), 3)]
    writes = top_writes(patterns, ctrl=0x1F, merge_gap=4)
    starts = [500, 530, 531, 560, 700, 725]
    arrivals = [(SAMPLE_PERIOD * (start + 5), 0, descriptor(0, 1, start, 5)) for start in starts]
    top = run_top(writes, arrivals)
    outcomes = [outcome for _, _, outcome, _ in top.classified]
    assert outcomes == ["restart", "count", "coincident", "count", "restart", "count"]
    assert len(top.alerts) == 1
    word = top.alerts[0][1]
    assert word >> 60 == 0xA and (word >> 8) & 0xFFFFFFFF == 560 and word & 0xFF == 5
    assert top.count[0] == 2


def test_marks_survive_a_join():
    patterns = [((2, 40), (20, 40), 2)]
    writes = top_writes(patterns, ctrl=0x1F, merge_gap=20)
    arrivals = [
        (100, 0, descriptor(0, 0, 1000, 10)),
        (101, 0, descriptor(0, 2, 1001, 10)),
        (200, 0, descriptor(0, 1, 1000, 12)),
    ]
    top = run_top(writes, arrivals)
    outcomes = [outcome for _, _, outcome, _ in top.classified]
    assert outcomes == ["restart", "coincident"]
    assert top.count[0] == 1


def test_join_and_close_by_need_take_the_lowest_slot():
    writes = top_writes([], merge_gap=5)
    arrivals = [
        (0, 0, descriptor(0, 0, 100, 2)),
        (1, 1, descriptor(1, 0, 100, 30)),
        (2, 2, descriptor(2, 0, 100, 30)),
        (SAMPLE_PERIOD * 110, 3, descriptor(3, 0, 100, 30)),
        (SAMPLE_PERIOD * 110 + 1, 3, descriptor(3, 2, 100, 30)),
        (SAMPLE_PERIOD * 111, 2, descriptor(2, 2, 105, 10)),
    ]
    top = run_top(writes, arrivals)

    # channel 0 closes by gap, channel 12 reuses its slot 0 and is closed first among four equal ends
    masks = [mask for _, _, mask, _ in top.history]
    assert masks[:2] == [1 << 0, 1 << 12]
    assert top.status & 4

    # a descriptor that joins two slots keeps the lower one
    arrivals = [
        (0, 0, descriptor(0, 2, 100, 10)),
        (1, 0, descriptor(0, 0, 100, 10)),
        (2, 0, descriptor(0, 1, 102, 10)),
    ]
    top = Top(ChipRegs(top_writes([], merge_gap=5)).top)
    for time, segment, word in arrivals:
        top.queues[segment].append(word)
        top._merge_step(time)
    assert top.slots[0].mask == 0b111 and top.slots[1] is None


def test_merge_across_the_timestamp_wrap():
    writes = top_writes([], merge_gap=2)
    arrivals = [
        (0, 0, descriptor(0, 0, 0xFFFFFFF0, 0x20)),
        (1, 0, descriptor(0, 1, 0x00000005, 4)),
    ]
    top = run_top(writes, arrivals)
    assert top.history == [(0xFFFFFFF0, 0x10, 0b11, 0x100)]
    assert (top.events[0][1] >> 28) & 0xFFFF == 0x20


def test_pattern_count_wraps():
    patterns = [((1, 100), (10, 20), 0)]
    top = Top(ChipRegs(top_writes(patterns, ctrl=0x1F)).top)
    for index in range(256):
        top._classify(MergedPulse(1, 1000 + 15 * index, 1005 + 15 * index, 0x100), index)
        if index == 254:
            assert top.count[0] == 255 and not top.alerts
    assert len(top.alerts) == 1 and top.count[0] == 0


def test_interval_search_queue():
    top = Top(ChipRegs(top_writes([], pri_shift=0, pri_depth=16, pri_peak=4095)).top)

    # the first record has no earlier record and queues nothing
    def close(start):
        top.slots[0] = MergedPulse(1, start, start + 1, 0x100)
        top._close(0, 0)

    close(100)
    assert not top.starts
    for start in (110, 120, 130, 140):
        close(start)
    assert [len(pending.earlier) for pending in top.starts] == [1, 2, 3, 4]

    # the start in progress counts as one of the four and loses only its unformed differences
    top._search_step(0)
    top._search_step(10)
    assert [len(pending.earlier) for pending in top.starts] == [1, 3, 4]
    close(150)
    assert top.counters["CNT_DIFF_DROP"] == 0
    close(160)
    assert top.counters["CNT_DIFF_DROP"] == 1 and top.status & 2


def test_candidate_interval_is_truncated():
    top = Top(ChipRegs(top_writes([], pri_shift=9, pri_peak=1)).top)
    top._update_bin(200, 0)
    assert top.candidates[0]["interval"] == (200 << 9) & 0xFFFF


def test_histogram_saturation_epoch_and_candidates():
    writes = top_writes([], pri_shift=0, pri_peak=3, pri_epoch=100)
    top = Top(ChipRegs(writes).top)
    for _ in range(5000):
        top._update_bin(7, 0)
    assert top.bins[7] == [4095, 1]
    top._update_bin(7, SAMPLE_PERIOD * 100)
    assert top.bins[7] == [1, 2]

    for bin_index, updates in ((10, 5), (20, 4), (30, 3), (40, 6)):
        for _ in range(updates):
            top._update_bin(bin_index, SAMPLE_PERIOD * 100)
    intervals = sorted(entry["interval"] for entry in top.candidates)
    assert intervals == [7, 10, 20, 30] or intervals == [10, 20, 30, 40]
    for _ in range(3):
        top._update_bin(50, SAMPLE_PERIOD * 100)
    table = {entry["interval"]: entry["count"] for entry in top.candidates}
    assert 50 in table and 30 not in table


def test_difference_queue_drop():
    writes = top_writes([], pri_shift=0, pri_depth=16, pri_peak=4095, merge_gap=0)
    arrivals = []
    for group in range(10):
        start = 10 + 2 * group
        for channel in (0, 4, 8, 12):
            arrivals.append((SAMPLE_PERIOD * (start + 1) + 1, channel // 4, descriptor(channel // 4, 0, start, 1)))
    top = run_top(writes, arrivals)
    assert top.counters["CNT_MERGED"] == 40
    total = sum(min(record, 16) for record in range(40))
    updates = sum(count for count, _ in top.bins)
    assert top.counters["CNT_DIFF_DROP"] > 0 and top.status & 2
    assert updates + top.counters["CNT_DIFF_DROP"] == total


# check committed vectors

def test_vectors_match_model():
    folders = sorted(path for path in CASES.iterdir() if (path / "smp.hex").exists())
    assert folders, "no generated cases"
    for folder in folders:
        writes = vectors.read_regs(folder / "regs.hex")
        slots = vectors.read_slots(folder / "smp.hex")
        result = chip.run(writes, slots)
        assert result.event_words() == vectors.read_words(folder / "expect_evt.hex"), folder.name
        assert result.alert_words() == vectors.read_words(folder / "expect_dfs.hex"), folder.name
        counts = vectors.read_counts(folder / "expect_counts.txt")
        for name, value in counts.items():
            assert result.counters.get(name, 0) == value, f"{folder.name} {name}"


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            line = error.__traceback__.tb_next.tb_lineno if error.__traceback__.tb_next else "?"
            print(f"FAIL {name} (line {line}) {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
