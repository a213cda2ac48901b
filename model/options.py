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
