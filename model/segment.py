"""Segment partition model"""

import numpy as np

from .fixed import MASK24, MASK32, saturate
from .options import LANES, SAMPLE_PERIOD, SLOT_CYCLES, SUBCHANNELS, DEFAULT_READINGS, DEFAULT_TIMING
from .regs import REFERENCES, TAPS

EVT_STF = 1
EVT_SYNC = 2
EVT_PULSE = 3

STF_LAG = 24
STF_WINDOW = 24
JOB_CYCLES = 128


def sat8(value):
    return saturate(value, -128, 127)


class Subchannel:

    def __init__(self):
        self.count = 0
        self.env = 0
        self.dec_count = 0
        self.dec_sum_i = 0
        self.dec_sum_q = 0
        self.dec_i = []
        self.dec_q = []
        self.dec_ts = []
        self.restart_stf()
        self.in_pulse = False
        self.pulse_start = 0
        self.pulse_peak = 0

    def restart_stf(self):
        self.stf_count = 0
        self.stf_u = []
        self.stf_c = []
        self.stf_re = 0
        self.stf_im = 0
        self.stf_run = 0


class Segment:

    def __init__(self, regs, lanes=LANES, timing=DEFAULT_TIMING, readings=DEFAULT_READINGS):
        self.regs = regs
        self.lanes = lanes
        self.budget = 3 * lanes // 2
        self.timing = timing
        self.readings = readings
        self.subs = [Subchannel() for _ in range(SUBCHANNELS)]
        self.expected_tag = 0
        self.events = []
        self.descriptors = []
        self.ready_times = []
        self.batches = []
        self.rotation = 0
        self.counters = {
            "CNT_SMP": 0, "CNT_DEC": 0, "CNT_JOBS": 0, "CNT_TAG_ERR": 0,
            "CNT_OVERRUN": 0, "CNT_EVT_DROP": 0, "CNT_DESC_DROP": 0,
        }
        self.status = 0
        self.job_log = []

    # write a register while samples stream

    def write(self, offset, data):
        ctrl = self.regs.ctrl
        enable = self.regs.ref_enable
        self.regs.write(offset, data)
        cleared = ctrl & ~self.regs.ctrl

        # restart the STF and drop pulses in progress when their units are turned off
        if cleared >> 1 & 1:
            for state in self.subs:
                state.restart_stf()
        if cleared >> 3 & 1:
            for state in self.subs:
                state.in_pulse = False

        # restart the rotation on a new reference set
        if self.regs.ref_enable != enable:
            self.rotation = 0

    # take one raw sample

    def accept(self, slot, sub, value_i, value_q):
        if not self.regs.enabled(0):
            return
        time = slot * SLOT_CYCLES + self.timing.latency
        ts = (time // SAMPLE_PERIOD) & MASK32
        self.counters["CNT_SMP"] += 1

        # check the tag, then expect the one after the received tag
        if sub != self.expected_tag:
            self.counters["CNT_TAG_ERR"] += 1
            self.status |= 1
        self.expected_tag = (sub + 1) % SUBCHANNELS

        # update the envelope
        state = self.subs[sub]
        power = value_i * value_i + value_q * value_q
        state.env = (state.env + ((power - state.env) >> self.regs.env_shift)) & MASK24

        # run the detectors and the decimator
        if self.regs.enabled(1):
            self._stf(state, sub, ts, time, value_i, value_q)
        if self.regs.enabled(3):
            self._pulse(state, sub, ts, time + self.timing.take_delay)
        self._decimate(state, sub, ts, time, value_i, value_q)
        state.count += 1

    # detect short training

    def _stf(self, state, sub, ts, time, value_i, value_q):
        n = state.stf_count
        state.stf_count += 1
        u = (value_i >> 4, value_q >> 4)
        state.stf_u.append(u)

        # multiply by the conjugate of the lagged sample
        lagged = state.stf_u[n - STF_LAG] if n >= STF_LAG else (0, 0)
        # Keep each part at full precision, because -128 - j128 against itself gives 32768.
        product = (u[0] * lagged[0] + u[1] * lagged[1], u[1] * lagged[0] - u[0] * lagged[1])

        # slide the window of products
        state.stf_c.append(product)
        old = state.stf_c[n - STF_WINDOW] if n >= STF_WINDOW else (0, 0)
        state.stf_re += product[0] - old[0]
        state.stf_im += product[1] - old[1]

        # compare with the scaled envelope and count the run
        metric = abs(state.stf_re) + abs(state.stf_im)
        if metric * 4096 >= self.regs.stf_thr * 24 * state.env:
            state.stf_run += 1
            if state.stf_run == self.regs.stf_hold and self.regs.enabled(4):
                word = EVT_STF << 60 | sub << 56 | ts << 24 | min(metric, MASK24)
                self.events.append((time, word))
        else:
            state.stf_run = 0

    # detect pulses

    def _pulse(self, state, sub, ts, taken):
        # start a pulse
        env = state.env
        if not state.in_pulse:
            if env >= self.regs.pulse_hi:
                state.in_pulse = True
                state.pulse_start = ts
                state.pulse_peak = env
            return

        # follow the peak until the envelope falls below PULSE_LO
        state.pulse_peak = max(state.pulse_peak, env)
        if env >= self.regs.pulse_lo:
            return

        # report the pulse
        state.in_pulse = False
        width = min((ts - state.pulse_start) & MASK32, 0xFFFF)
        peak = state.pulse_peak
        gives_descriptor = width >= self.regs.pulse_minw
        if gives_descriptor:
            descriptor = state.pulse_start << 32 | width << 16 | (peak >> 12 & 0xFFF) << 4 | sub
            self.descriptors.append((taken + self.timing.desc_delay, descriptor))
        if self.regs.enabled(6) and (gives_descriptor or self.readings.short_pulse_event):
            word = EVT_PULSE << 60 | sub << 56 | state.pulse_start << 24 | width << 8 | peak >> 16 & 0xFF
            self.events.append((taken + self.timing.event_delay, word))

    # decimate and collect batches

    def _decimate(self, state, sub, ts, time, value_i, value_q):
        state.dec_sum_i += value_i
        state.dec_sum_q += value_q
        state.dec_count += 1
        if state.dec_count < 4:
            return

        # round, shift and saturate the group sums
        shift = self.regs.dec_shift
        if shift:
            half = 1 << (shift - 1)
            dec_i = sat8((state.dec_sum_i + half) >> shift)
            dec_q = sat8((state.dec_sum_q + half) >> shift)
        else:
            dec_i = sat8(state.dec_sum_i)
            dec_q = sat8(state.dec_sum_q)
        state.dec_i.append(dec_i)
        state.dec_q.append(dec_q)
        state.dec_ts.append(ts)
        state.dec_count = 0
        state.dec_sum_i = 0
        state.dec_sum_q = 0
        self.counters["CNT_DEC"] += 1

        # report the batch when subchannel 3 completes it
        if sub == SUBCHANNELS - 1 and len(state.dec_i) % self.lanes == 0:
            self._batch_ready(len(state.dec_i) // self.lanes - 1, time)

    # schedule the batch's jobs

    def _batch_ready(self, batch, time):
        # Every ready batch sets a deadline, also one that a cleared CTRL [2] leaves untaken.
        self.ready_times.append(time)
        if not self.regs.enabled(2):
            return
        enabled = [r for r in range(REFERENCES) if self.regs.ref_enable >> r & 1]
        pairs = [(ref, sub) for ref in enabled for sub in range(SUBCHANNELS)]

        # rotate when the enabled pairs exceed the budget
        if len(pairs) <= self.budget:
            jobs = pairs
        else:
            jobs = [pairs[(self.rotation + j) % len(pairs)] for j in range(self.budget)]
            self.rotation = (self.rotation + self.budget) % len(pairs)
        self.batches.append((batch, time, jobs))

    def finish(self):
        """Run the correlator jobs of every taken batch, in order, after the last sample."""
        taps = {}
        busy_until = 0

        # run jobs back to back, dropping those that miss the batch after next
        for batch, ready, jobs in self.batches:
            deadline = self.ready_times[batch + 2] if batch + 2 < len(self.ready_times) else None
            for ref, sub in jobs:
                start = max(ready + self.timing.job_delay, busy_until)
                if deadline is not None and start >= deadline:
                    self.counters["CNT_OVERRUN"] += 1
                    self.status |= 2
                    continue
                busy_until = start + JOB_CYCLES
                self.counters["CNT_JOBS"] += 1
                if ref not in taps:
                    taps[ref] = np.array(self.regs.taps(ref), dtype=np.int64)

                # report the job's largest peak
                result = self._job(batch, ref, sub, taps[ref])
                self.job_log.append((batch, ref, sub, busy_until, result))
                if result is not None and self.regs.enabled(5):
                    lane, magnitude = result
                    m = batch * self.lanes + lane
                    ts = self.subs[sub].dec_ts[m]
                    word = (EVT_SYNC << 60 | sub << 56 | ts << 24 | ref << 19 | lane << 14
                            | min(magnitude >> 26, 16383))
                    self.events.append((busy_until, word))

    def _job(self, batch, ref, sub, taps):
        # correlate the batch's outputs, samples before the first counting as 0
        state = self.subs[sub]
        first = batch * self.lanes
        samples_i = np.zeros(TAPS - 1 + len(state.dec_i), dtype=np.int64)
        samples_q = np.zeros_like(samples_i)
        samples_i[TAPS - 1:] = state.dec_i
        samples_q[TAPS - 1:] = state.dec_q
        rows = np.arange(self.lanes)[:, None] + first + np.arange(TAPS)[None, :]
        window_i = samples_i[rows]
        window_q = samples_q[rows]
        y_re = window_i @ taps[:, 0] + window_q @ taps[:, 1]
        y_im = window_q @ taps[:, 0] - window_i @ taps[:, 1]
        magnitude = y_re * y_re + y_im * y_im
        power = (window_i * window_i + window_q * window_q).sum(axis=1)

        # keep the largest peak, lowest lane first
        peaks = magnitude > self.regs.corr_thr * power
        if not peaks.any():
            return None
        candidates = np.where(peaks, magnitude, -1)
        lane = int(np.argmax(candidates))
        return lane, int(magnitude[lane])

    def register_values(self):
        values = dict(self.counters)
        values["STATUS"] = self.status
        values["PULSE_WPTR"] = len(self.descriptors) & 0xFF
        values["CORR_ROT"] = self.rotation & 0x7F
        return values
