"""Stimulus synthesis"""

import numpy as np

from .options import SUBCHANNELS

SEGMENTS = 4
RAW_LIMIT = 2000
FFT_SIZE = 128

# 802.11 short training sequence S(-26..26) / sqrt(13/6)
STF_TONES = {-24: 1, -20: -1, -16: 1, -12: -1, -8: -1, -4: 1, 4: -1, 8: -1, 12: 1, 16: 1, 20: 1, 24: 1}
STF_SPACING = 312.5e3
RAW_RATE = 30e6


def stf_waveform(length):
    """Short training field at the raw rate, period 24 samples, unit mean power."""
    n = np.arange(length)
    wave = np.zeros(length, dtype=complex)
    for tone, sign in STF_TONES.items():
        wave += sign * (1 + 1j) * np.exp(2j * np.pi * tone * STF_SPACING * n / RAW_RATE)
    return wave / np.sqrt(np.mean(np.abs(wave) ** 2))


def lte_pss(root):
    """LTE primary sync signal of one Zadoff-Chu root on a 128-point grid, unit mean power."""
    n = np.arange(62)
    sequence = np.where(n < 31,
                        np.exp(-1j * np.pi * root * n * (n + 1) / 63),
                        np.exp(-1j * np.pi * root * (n + 1) * (n + 2) / 63))
    grid = np.zeros(FFT_SIZE, dtype=complex)
    carriers = np.concatenate([np.arange(-31, 0), np.arange(1, 32)])
    grid[carriers % FFT_SIZE] = sequence
    wave = np.fft.ifft(grid)
    return wave / np.sqrt(np.mean(np.abs(wave) ** 2))


def nr_pss(nid2):
    """NR primary sync signal (BPSK m-sequence) on a 128-point grid, unit mean power."""
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(127 - 7):
        x.append((x[i + 4] + x[i]) % 2)
    sequence = np.array([1 - 2 * x[(n + 43 * nid2) % 127] for n in range(127)], dtype=complex)
    grid = np.zeros(FFT_SIZE, dtype=complex)
    grid[np.arange(-63, 64) % FFT_SIZE] = sequence
    wave = np.fft.ifft(grid)
    return wave / np.sqrt(np.mean(np.abs(wave) ** 2))


def quantize_taps(wave):
    """Scale a waveform so its largest part is 7.5 and round it to 4-bit I and Q."""
    scale = 7.5 / max(np.abs(wave.real).max(), np.abs(wave.imag).max())
    tap_i = np.clip(np.round(wave.real * scale), -8, 7).astype(int)
    tap_q = np.clip(np.round(wave.imag * scale), -8, 7).astype(int)
    return list(zip(tap_i.tolist(), tap_q.tolist()))


def random_taps(rng):
    values = rng.integers(-7, 8, size=(FFT_SIZE, 2))
    return [tuple(row) for row in values.tolist()]


def taps_waveform(taps):
    return np.array([complex(i, q) for i, q in taps])


class Stream:
    """Complex baseband of every subchannel at the raw rate, turned into 12-cycle slots."""

    def __init__(self, samples, seed):
        self.samples = samples
        self.rng = np.random.default_rng(seed)
        self.signal = np.zeros((SEGMENTS, SUBCHANNELS, samples), dtype=complex)
        self.active = [True] * SEGMENTS

    def channel(self, channel):
        return self.signal[channel // SUBCHANNELS, channel % SUBCHANNELS]

    def add_noise(self, sigma, segments=range(SEGMENTS)):
        for k in segments:
            shape = (SUBCHANNELS, self.samples)
            self.signal[k] += sigma * (self.rng.standard_normal(shape) + 1j * self.rng.standard_normal(shape))

    def add(self, channel, first, wave):
        stop = min(first + len(wave), self.samples)
        self.channel(channel)[first:stop] += wave[:stop - first]

    def tone(self, length, amplitude, frequency=None, phase=None):
        if frequency is None:
            frequency = self.rng.uniform(-0.05, 0.05)
        if phase is None:
            phase = self.rng.uniform(0, 2 * np.pi)
        n = np.arange(length)
        return amplitude * np.exp(1j * (2 * np.pi * frequency * n + phase))

    def add_pulse(self, channel, first, length, amplitude):
        self.add(channel, first, self.tone(length, amplitude))

    def slots(self):
        raw = np.round(self.signal)
        raw_i = np.clip(raw.real, -RAW_LIMIT, RAW_LIMIT).astype(int)
        raw_q = np.clip(raw.imag, -RAW_LIMIT, RAW_LIMIT).astype(int)
        slots = []
        for k in range(self.samples):
            for sub in range(SUBCHANNELS):
                slots.append(tuple(
                    (sub, int(raw_i[seg, sub, k]), int(raw_q[seg, sub, k])) if self.active[seg] else None
                    for seg in range(SEGMENTS)))
        return slots
