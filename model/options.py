"""Model timing and reading options"""

import re
from dataclasses import dataclass, replace
from pathlib import Path

SLOT_CYCLES = 12
SAMPLE_PERIOD = 48
SUBCHANNELS = 4

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "cxd_pkg.sv"


def package_lanes(path=PACKAGE):
    """Return LANES as the design package sets it."""
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"{path} sets no LANES")
    return int(match.group(1))


LANES = package_lanes()


@dataclass(frozen=True)
class Timing:
    # cycles from slot offer to the ts_count that stamps it, taken into the timestamp phase
    latency: int = 6
    # cycles from that ts_count to the partition port taking the sample
    # The stamp is made two cycles after the port take, from ts_count delayed by two registers.
    take_delay: int = 1
    # cycles from the port taking a pulse's end sample to desc_valid
    desc_delay: int = 14
    # cycles from the port taking a pulse's end sample to the PULSE event's evt_valid
    event_delay: int = 15
    # cycles from desc_valid to the fold at the merge
    fold_delay: int = 4
    # cycles from a ts_count step to a close by gap
    close_delay: int = 3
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
    # PULSE event also for a pulse shorter than PULSE_MINW
    short_pulse_event: bool = False


DEFAULT_TIMING = Timing()
DEFAULT_READINGS = Readings()


def with_timing(**changes):
    return replace(DEFAULT_TIMING, **changes)


def with_readings(**changes):
    return replace(DEFAULT_READINGS, **changes)


def timestamp(slot, latency):
    return (slot * SLOT_CYCLES + latency) // SAMPLE_PERIOD
