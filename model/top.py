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


class MergedPulse:

    def __init__(self, order, mask, start, end, peak):
        self.order = order
        self.mask = mask
        self.start = start
        self.end = end
        self.peak = peak
        self.marks = set()

    @property
    def width(self):
        return (self.end - self.start) & MASK32


class PendingStart:

    def __init__(self, record, start, earlier):
        self.record = record
        self.start = start
        self.earlier = deque(earlier)


class Top:

    def __init__(self, regs, timing=DEFAULT_TIMING, readings=DEFAULT_READINGS):
        self.regs = regs
        self.timing = timing
        self.readings = readings
        self.queues = [deque() for _ in range(PARTITIONS)]
        self.next_grant = 0
        self.open = []
        self.opened = 0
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
        while arrivals or self.open or self.starts or any(self.queues):
            while arrivals and arrivals[0][0] <= time:
                arrival_time, segment, descriptor = arrivals.popleft()
                self.queues[segment].append(descriptor)
            if time % SAMPLE_PERIOD == 0:
                self._close_expired(time)
            self._search_step(time)
            self._take_descriptor(time)
            time += 1
        self.end_time = time

    # fold descriptors

    def _take_descriptor(self, time):
        segment = self._grant()
        if segment is None:
            return
        descriptor = self.queues[segment].popleft()
        self.counters["CNT_DESC"] += 1

        # decode the descriptor
        sub = descriptor & 0x3
        channel = 4 * segment + sub
        start = descriptor >> 32 & MASK32
        width = descriptor >> 16 & 0xFFFF
        peak = descriptor >> 4 & 0xFFF
        end = (start + width) & MASK32

        # find adjacent merged pulses that overlap or touch
        neighbours = 0
        if channel > 0:
            neighbours |= 1 << (channel - 1)
        if channel < 15:
            neighbours |= 1 << (channel + 1)
        matches = []
        if self.regs.enabled(0):
            matches = [pulse for pulse in self.open
                       if pulse.mask & neighbours and start <= pulse.end and end >= pulse.start]

        # join every match into the oldest, or open a new merged pulse
        if matches:
            target = min(matches, key=lambda pulse: pulse.order)
            for other in matches:
                if other is target:
                    continue
                target.mask |= other.mask
                target.start = min(target.start, other.start)
                target.end = max(target.end, other.end)
                target.peak = max(target.peak, other.peak)
                target.marks |= other.marks
                self.open.remove(other)
            target.mask |= 1 << channel
            target.start = min(target.start, start)
            target.end = max(target.end, end)
            target.peak = max(target.peak, peak)
        else:
            if len(self.open) == OPEN_LIMIT:
                earliest = min(pulse.end for pulse in self.open)
                victims = [pulse for pulse in self.open if pulse.end == earliest]
                if len(victims) > 1:
                    self.hazards.append(f"cycle {time}: early close between equal ends")
                self.status |= 4
                self._close(victims[0], time)
            target = MergedPulse(self.opened, 1 << channel, start, end, peak)
            self.opened += 1
            self.open.append(target)

        # classify with the merged values so far
        if self.regs.enabled(1):
            self._classify(target, time)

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

    def _close_expired(self, time):
        ts = time // SAMPLE_PERIOD
        expired = [pulse for pulse in self.open if ts > pulse.end + self.regs.merge_gap]
        if len(expired) > 1:
            self.hazards.append(f"cycle {time}: {len(expired)} merged pulses close in one cycle")
        for pulse in sorted(expired, key=lambda pulse: (pulse.end, pulse.order)):
            self._close(pulse, time)

    def _close(self, pulse, time):
        # write the record and the event
        self.open.remove(pulse)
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
        earlier = [self.history[record - k][0] for k in range(1, depth + 1) if record - k >= 0]
        if not earlier:
            return
        if len(self.starts) == START_QUEUE:
            dropped = self.starts.popleft()
            self.counters["CNT_DIFF_DROP"] += len(dropped.earlier)
            self.status |= 2
            self.hazards.append(f"cycle {time}: start queue full")
        self.starts.append(PendingStart(record, pulse.start, earlier))

    # search intervals

    def _search_step(self, time):
        if not self.starts or time < self.diff_free_at:
            return
        head = self.starts[0]
        if head.earlier:
            earlier = head.earlier.popleft()
            difference = (head.start - earlier) & MASK32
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
        peak = self.regs.pri_peak
        enters = count >= peak if self.readings.peak_rule == "at_least" else count == peak
        if not enters:
            return
        interval = min(bin_index << self.regs.pri_shift, 0xFFFF)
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
            if self.readings.signed_interval:
                interval = signed32(pulse.start - self.last_time[index])
            else:
                interval = (pulse.start - self.last_time[index]) & MASK32
            if interval < pattern["pri_min"]:
                self.classified.append((time, index, "coincident", interval))
                continue
            if interval <= pattern["pri_max"] and (self.regs.enabled(4) or self._candidate_match(interval)):
                self.count[index] = min(self.count[index] + 1, 0xFF)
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
        for index, (count, tag) in enumerate(self.bins):
            if tag:
                values[f"HIST{index}"] = (tag & 0xFFFFF) << 12 | (count if tag == self.epoch(self.end_time) else 0)
        return values
