"""Model timing and reading options"""

from dataclasses import dataclass, replace

SLOT_CYCLES = 12
SAMPLE_PERIOD = 48
SUBCHANNELS = 4


@dataclass(frozen=True)
class Timing:
    # cycles from slot offer to the intake stamp, taken into the timestamp phase
    latency: int = 6
    # cycles from the end sample's stamp to the descriptor in the top queue
    desc_delay: int = 8
    # cycles from batch ready to the first job start
    job_delay: int = 4
    # cycles per histogram update
    diff_cycles: int = 2
    # order of descriptors that reach the top in one cycle
    arbitration: str = "round_robin"
    # ts_count at the first slot, seen only by the classifier's first interval
    ts_base: int = 0


@dataclass(frozen=True)
class Readings:
    # STF history before the first sample: "zero" (negative indices) or "first48"
    stf_history: str = "zero"
    # classifier interval S - T: signed (True) or unsigned 32-bit
    signed_interval: bool = True
    # candidate entry on a bin count at or above PRI_PEAK ("at_least") or equal to it
    peak_rule: str = "at_least"
    # PULSE event also for a pulse shorter than PULSE_MINW
    short_pulse_event: bool = False
    # after a tag error the expected tag follows the received one (True) or stays
    tag_resync: bool = True


DEFAULT_TIMING = Timing()
DEFAULT_READINGS = Readings()


def with_timing(**changes):
    return replace(DEFAULT_TIMING, **changes)


def with_readings(**changes):
    return replace(DEFAULT_READINGS, **changes)


def timestamp(slot, latency):
    return (slot * SLOT_CYCLES + latency) // SAMPLE_PERIOD
