"""Top-level merge, classifier and interval search model"""

from collections import deque

from .fixed import MASK28, MASK32, signed32
from .options import SAMPLE_PERIOD, DEFAULT_READINGS, DEFAULT_TIMING
from .regs import PARTITIONS, PATTERNS

EVT_MERGED = 4
ALERT_TYPE = 0xA
OPEN_LIMIT = 4
START_QUEUE = 4
BINS = 256
CANDIDATES = 4
COUNT_LIMIT = 4095
MAX_DEPTH = 16
HISTORY_RECORDS = 256


def earlier(first, second):
    """Order two timestamps by the sign of their 32-bit difference."""
    return signed32(first - second) < 0


class MergedPulse:

    def __init__(self, mask, start, end, peak):
        self.mask = mask
        self.start = start
        self.end = end
        self.peak = peak
        self.marks = set()

    @property
    def width(self):
        return (self.end - self.start) & MASK32

    def fold(self, mask, start, end, peak):
        self.mask |= mask
        if earlier(start, self.start):
            self.start = start
        if earlier(self.end, end):
            self.end = end
        self.peak = max(self.peak, peak)


class PendingStart:

    def __init__(self, record, start, earlier_starts):
        self.record = record
        self.start = start
        self.earlier = deque(earlier_starts)


class Top:

    def __init__(self, regs, timing=DEFAULT_TIMING, readings=DEFAULT_READINGS):
        self.regs = regs
        self.timing = timing
        self.readings = readings
        self.queues = [deque() for _ in range(PARTITIONS)]
        self.next_grant = 0
        self.slots = [None] * OPEN_LIMIT
        self.last_target = None
        self.history = []
        self.starts = deque()
        self.diff_free_at = 0
        self.bins = [[0, 0] for _ in range(BINS)]
        self.candidates = [{"valid": 0, "interval": 0, "count": 0, "epoch": 0} for _ in range(CANDIDATES)]
        self.candidate_log = []
        self.last_time = [-timing.ts_base & MASK32] * PATTERNS
        self.count = [0] * PATTERNS
        self.events = []
        self.alerts = []
        self.hazards = []
        self.classified = []
        self.status = 0
        self.end_time = 0
        self.counters = {"CNT_DESC": 0, "CNT_MERGED": 0, "CNT_ALERT": 0, "CNT_ALERT_OVF": 0, "CNT_DIFF_DROP": 0}

    # count epochs

    def epoch(self, time):
        period = self.regs.pri_epoch
        if not period:
            return 1
        return (1 + (time // SAMPLE_PERIOD) // period) & 0xFFFFF

    # step through the cycles

    def run(self, arrivals):
        """Process (time, segment, descriptor) arrivals cycle by cycle until every merged pulse has closed."""
        arrivals = deque(sorted(arrivals, key=lambda item: (item[0], item[1])))
        time = 0
        while arrivals or any(self.slots) or self.starts or any(self.queues):
            while arrivals and arrivals[0][0] <= time:
                _, segment, descriptor = arrivals.popleft()
                self.queues[segment].append(descriptor)
            self._merge_step(time)
            self._search_step(time)
            time += 1
        self.end_time = time

    # fold descriptors and close merged pulses

    def _merge_step(self, time):
        due = self._due_slots(time)
        gap_slot = due[0] if due else None

        # decode the granted descriptor
        segment = self._grant()
        descriptor = None
        matches = []
        if segment is not None:
            descriptor = self.queues[segment].popleft()
            self.counters["CNT_DESC"] += 1
            channel = 4 * segment + (descriptor & 0x3)
            start = descriptor >> 32 & MASK32
            end = (start + (descriptor >> 16 & 0xFFFF)) & MASK32
            peak = descriptor >> 4 & 0xFFF
            matches = self._matches(channel, start, end)

        # close the lowest due slot, unless the descriptor folds into it
        if gap_slot is not None and gap_slot not in matches:
            if len(due) > 1:
                self.hazards.append(f"cycle {time}: {len(due)} merged pulses expire together")
            self._close(gap_slot, time)

        self.last_target = None
        if descriptor is not None:
            self.last_target = self._place(matches, channel, start, end, peak, time)

    def _due_slots(self, time):
        ts = (time - self.timing.close_delay) // SAMPLE_PERIOD
        limit = (ts - self.regs.merge_gap) & MASK32
        return [k for k, pulse in enumerate(self.slots)
                if pulse is not None and k != self.last_target and earlier(pulse.end, limit)]

    def _matches(self, channel, start, end):
        # find adjacent merged pulses that overlap or touch
        if not self.regs.enabled(0):
            return []
        neighbours = 0
        if channel > 0:
            neighbours |= 1 << (channel - 1)
        if channel < 15:
            neighbours |= 1 << (channel + 1)
        return [k for k, pulse in enumerate(self.slots)
                if pulse is not None and pulse.mask & neighbours
                and not earlier(pulse.end, start) and not earlier(end, pulse.start)]

    def _place(self, matches, channel, start, end, peak, time):
        # join every match into the lowest slot
        if matches:
            target = matches[0]
            pulse = self.slots[target]
            for k in matches[1:]:
                other = self.slots[k]
                pulse.fold(other.mask, other.start, other.end, other.peak)
                pulse.marks |= other.marks
                self.slots[k] = None
            pulse.fold(1 << channel, start, end, peak)

        # else take the lowest free slot, or close the earliest end (lowest slot among equals)
        else:
            free = [k for k, pulse in enumerate(self.slots) if pulse is None]
            if free:
                target = free[0]
            else:
                target = 0
                for k in range(1, OPEN_LIMIT):
                    if earlier(self.slots[k].end, self.slots[target].end):
                        target = k
                self.status |= 4
                self._close(target, time)
            pulse = MergedPulse(1 << channel, start, end, peak)
            self.slots[target] = pulse

        # classify with the merged values so far
        if self.regs.enabled(1):
            self._classify(pulse, time)
        return target

    def _grant(self):
        ready = [segment for segment in range(PARTITIONS) if self.queues[segment]]
        if not ready:
            return None
        if self.timing.arbitration == "reverse":
            return ready[-1]
        if self.timing.arbitration.startswith("fixed"):
            first = int(self.timing.arbitration[5:] or 0)
            return min(ready, key=lambda segment: (segment - first) % PARTITIONS)
        for step in range(PARTITIONS):
            segment = (self.next_grant + step) % PARTITIONS
            if self.queues[segment]:
                self.next_grant = (segment + 1) % PARTITIONS
                return segment
        return None

    def _close(self, slot, time):
        # write the record and the event
        pulse = self.slots[slot]
        self.slots[slot] = None
        record = len(self.history)
        self.history.append((pulse.start, pulse.end, pulse.mask, pulse.peak))
        self.counters["CNT_MERGED"] += 1
        if self.regs.enabled(3):
            width = min(pulse.width, 0xFFFF)
            word = EVT_MERGED << 60 | pulse.mask << 44 | width << 28 | pulse.start & MASK28
            self.events.append((time, word))

        # queue the start with the starts of the earlier records
        if not self.regs.enabled(2):
            return
        depth = min(self.regs.pri_depth, MAX_DEPTH)
        earlier_starts = [self.history[record - k][0] for k in range(1, depth + 1) if record - k >= 0]
        if not earlier_starts:
            return
        if len(self.starts) == START_QUEUE:
            dropped = self.starts.popleft()
            self.counters["CNT_DIFF_DROP"] += len(dropped.earlier)
            self.status |= 2
            self.hazards.append(f"cycle {time}: start queue full")
        self.starts.append(PendingStart(record, pulse.start, earlier_starts))

    # search intervals

    def _search_step(self, time):
        if not self.starts or time < self.diff_free_at:
            return
        head = self.starts[0]
        if head.earlier:
            earlier_start = head.earlier.popleft()
            difference = (head.start - earlier_start) & MASK32
            bin_index = difference >> self.regs.pri_shift
            if bin_index < BINS:
                self._update_bin(bin_index, time)
            self.diff_free_at = time + self.timing.diff_cycles
        if not head.earlier:
            self.starts.popleft()

    def _update_bin(self, bin_index, time):
        # count in the bin, a stale tag counting as 0
        epoch = self.epoch(time)
        count, tag = self.bins[bin_index]
        if tag != epoch:
            count = 0
        count = min(count + 1, COUNT_LIMIT)
        self.bins[bin_index] = [count, epoch]

        # enter the interval: same interval, else invalid or stale entry, else lowest count
        if count < self.regs.pri_peak:
            return
        interval = (bin_index << self.regs.pri_shift) & 0xFFFF
        table = self.candidates
        slot = next((i for i, entry in enumerate(table) if entry["valid"] and entry["interval"] == interval), None)
        if slot is None:
            slot = next((i for i, entry in enumerate(table)
                         if not entry["valid"] or entry["epoch"] != epoch), None)
        if slot is None:
            slot = min(range(CANDIDATES), key=lambda i: (table[i]["count"], i))
        before = dict(table[slot])
        table[slot] = {"valid": 1, "interval": interval, "count": count, "epoch": epoch}
        if before["valid"] != 1 or before["interval"] != interval:
            self.candidate_log.append((time, slot, interval))

    # classify

    def _classify(self, pulse, time):
        width = pulse.width
        for index in range(PATTERNS):
            # skip a pattern that is off, already counted or out of its width range
            pattern = self.regs.pattern(index)
            if not pattern["enable"] or index in pulse.marks:
                continue
            if not pattern["width_min"] <= width <= pattern["width_max"]:
                continue

            # judge the interval to the last counted start
            interval = signed32(pulse.start - self.last_time[index])
            if interval < pattern["pri_min"]:
                self.classified.append((time, index, "coincident", interval))
                continue
            if interval <= pattern["pri_max"] and (self.regs.enabled(4) or self._candidate_match(interval)):
                self.count[index] = (self.count[index] + 1) & 0xFF
                outcome = "count"
            else:
                self.count[index] = 1
                outcome = "restart"

            # mark the merged pulse, and raise the alert when the count completes
            self.classified.append((time, index, outcome, interval))
            self.last_time[index] = pulse.start
            pulse.marks.add(index)
            if self.count[index] == pattern["count"]:
                self.count[index] = 0
                self.counters["CNT_ALERT"] += 1
                word = (ALERT_TYPE << 60 | index << 58 | pulse.mask << 40 | (pulse.start & MASK32) << 8
                        | min(width, 255))
                self.alerts.append((time, word))

    def _candidate_match(self, interval):
        tolerance = self.regs.pri_tol
        return any(entry["valid"] and abs(interval - entry["interval"]) <= tolerance
                   for entry in self.candidates)

    def register_values(self):
        values = dict(self.counters)
        values["STATUS"] = self.status
        for index in range(PATTERNS):
            values[f"PAT_STATE{index}"] = self.count[index]
        for index, entry in enumerate(self.candidates):
            values[f"CAND{index}"] = entry["valid"] << 31 | (entry["count"] & 0xFFF) << 16 | entry["interval"]
        for record, (start, end, mask, peak) in enumerate(self.history[-HISTORY_RECORDS:]):
            record += max(0, len(self.history) - HISTORY_RECORDS)
            for name, value in (("START", start), ("END", end), ("MASK", mask), ("PEAK", peak)):
                values[f"MREC{record % HISTORY_RECORDS}_{name}"] = value & MASK32
        for index, (count, tag) in enumerate(self.bins):
            if tag:
                values[f"HIST{index}"] = (tag & 0xFFFFF) << 12 | (count if tag == self.epoch(self.end_time) else 0)
        return values
