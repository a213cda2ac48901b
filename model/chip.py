"""Whole-chip model run"""

from dataclasses import dataclass, field

from .options import DEFAULT_READINGS, DEFAULT_TIMING, LANES, SAMPLE_PERIOD
from .regs import ChipRegs, PARTITIONS, PARTITION_BASE, PARTITION_SPAN
from .segment import Segment
from .top import Top


@dataclass
class Result:
    events: list
    alerts: list
    counters: dict
    hazards: list
    segments: list = field(repr=False)
    top: object = field(repr=False)

    def event_words(self):
        return [word for _, _, word in self.events]

    def alert_words(self):
        return [word for _, word in self.alerts]


def run(writes, slots, lanes=LANES, timing=DEFAULT_TIMING, readings=DEFAULT_READINGS, timed_writes=()):
    """Run the register writes and the sample slots; slots[n][k] is None or (sub, I, Q) of segment k.

    timed_writes holds (slot, address, data) partition writes made just before that slot's samples.
    """
    regs = ChipRegs(writes)
    segments = [Segment(regs.partitions[k], lanes, timing, readings) for k in range(PARTITIONS)]
    pending = {}
    for slot, address, data in timed_writes:
        index = (address - PARTITION_BASE) // PARTITION_SPAN
        if not 0 <= index < PARTITIONS:
            raise ValueError(f"timed write to 0x{address:04X} is not a partition register")
        pending.setdefault(slot, []).append((index, address & (PARTITION_SPAN - 1), data))

    # stream samples
    for slot, entry in enumerate(slots):
        for index, offset, data in pending.get(slot, ()):
            segments[index].write(offset, data)
        for k, sample in enumerate(entry):
            if sample is not None:
                segments[k].accept(slot, *sample)
    for segment in segments:
        segment.finish()

    # merge at the top
    top = Top(regs.top, timing, readings)
    arrivals = []
    for k, segment in enumerate(segments):
        for time, descriptor in segment.descriptors:
            arrivals.append((time + timing.fold_delay, k, descriptor | k << 2))
    top.run(arrivals)

    # gather events by creation time
    events = []
    for k, segment in enumerate(segments):
        for time, word in segment.events:
            events.append((time, k, word | k << 58))
    for time, word in top.events:
        events.append((time, PARTITIONS, word))
    events.sort(key=lambda item: (item[0], item[1]))

    counters = {}
    for k, segment in enumerate(segments):
        for name, value in segment.register_values().items():
            counters[f"SEG{k}_{name}"] = value
    counters.update(top.register_values())
    return Result(events, list(top.alerts), counters, list(top.hazards), segments, top)


def drain_cycles(result, slots):
    """Cycles after the last slot until the last job, event or merged pulse closing."""
    last = len(slots) * 12
    finish = max([time for time, _, _ in result.events] + [result.top.end_time, last])
    for segment in result.segments:
        if segment.job_log:
            finish = max(finish, segment.job_log[-1][3])
    return finish - last + SAMPLE_PERIOD
