#!/usr/bin/env python3
"""Vector generator for the top-level testbench"""

import argparse
import sys
import time
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import cases, chip, vectors  # noqa: E402
from model.compare import compare_alerts, compare_events  # noqa: E402
from model.options import DEFAULT_READINGS, DEFAULT_TIMING, LANES  # noqa: E402

CASES = ("workload", "chirp", "wide16", "rotation", "histogram")

# checks of a case's own design, run on the model's result
REPORTS = {"rotation": cases.rotation_report}

TIMING_VARIANTS = (
    [("latency", value) for value in (0, 12, 24, 36, 47, 53)]
    + [("desc_delay", value) for value in (2, 30)]
    + [("fold_delay", value) for value in (1, 12)]
    + [("close_delay", value) for value in (0, 12)]
    + [("arbitration", value) for value in ("fixed", "fixed1", "fixed2", "fixed3", "reverse")]
    + [("job_delay", 40), ("diff_cycles", 3), ("ts_base", 5000)]
)

READING_VARIANTS = (
    ("short_pulse_event", True),
)

COUNT_PREFIXES = ("SEG0_", "SEG1_", "SEG2_", "SEG3_")
SEGMENT_COUNTS = ("CNT_SMP", "CNT_DEC", "CNT_JOBS", "CNT_TAG_ERR", "CNT_OVERRUN", "CNT_EVT_DROP",
                  "CNT_DESC_DROP", "PULSE_WPTR", "CORR_ROT")
TOP_COUNTS = ("CNT_DESC", "CNT_MERGED", "CNT_ALERT", "CNT_ALERT_OVF", "CNT_DIFF_DROP",
              "PAT_STATE0", "PAT_STATE1", "PAT_STATE2", "PAT_STATE3", "CAND0", "CAND1", "CAND2", "CAND3")


def count_lines(counters, with_histogram):
    lines = []
    for prefix in COUNT_PREFIXES:
        lines += [(prefix + name, counters[prefix + name]) for name in SEGMENT_COUNTS]
    lines += [(name, counters[name]) for name in TOP_COUNTS]
    records = sorted({int(name[4:].split("_")[0]) for name in counters if name.startswith("MREC")})
    lines += [(f"MREC{record}_{field}", counters[f"MREC{record}_{field}"])
              for record in records for field in ("START", "END", "MASK", "PEAK")]
    if with_histogram:
        bins = sorted((int(name[4:]), value) for name, value in counters.items() if name.startswith("HIST"))
        lines += [(f"HIST{index}", value) for index, value in bins]
    return lines


def differences(reference, other, compare_counts=True):
    problems = compare_events(reference.event_words(), other.event_words())
    problems += compare_alerts(reference.alert_words(), other.alert_words())
    if compare_counts:
        for name, value in reference.counters.items():
            seen = other.counters.get(name)
            # merged history timestamps carry the same tolerance as the events
            if name.startswith("MREC") and name.endswith(("_START", "_END")) and seen is not None:
                if (seen - value) % (1 << 32) in (0, 1, (1 << 32) - 1):
                    continue
            if seen != value:
                problems.append(f"{name}: {value} against {seen}")
    problems += other.hazards
    return problems


def sweep(case, reference, lanes):
    """Rerun the case under other timings and readings; return (timing failures, reading dependencies)."""
    failures = []
    for name, value in TIMING_VARIANTS:
        timing = replace(DEFAULT_TIMING, **{name: value})
        result = chip.run(case.writes, case.slots, lanes, timing, DEFAULT_READINGS)
        problems = differences(reference, result)
        print(f"    timing {name}={value}: {'same' if not problems else f'{len(problems)} differences'}")
        failures += [f"{name}={value}: {line}" for line in problems]
    dependencies = []
    for name, value in READING_VARIANTS:
        readings = replace(DEFAULT_READINGS, **{name: value})
        result = chip.run(case.writes, case.slots, lanes, DEFAULT_TIMING, readings)
        problems = differences(reference, result, compare_counts=False)
        counts = [key for key, count in reference.counters.items() if result.counters.get(key) != count]
        label = "same" if not problems else f"{len(problems)} differences"
        if counts:
            label += f", counters {', '.join(counts)}"
        print(f"    reading {name}={value}: {label}")
        if problems or counts:
            dependencies.append((f"{name}={value}", problems, counts))
    return failures, dependencies


def write_case(case, result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    vectors.write_regs(folder / "regs.hex", case.writes)
    vectors.write_slots(folder / "smp.hex", case.slots)
    vectors.write_words(folder / "expect_evt.hex", result.event_words())
    vectors.write_words(folder / "expect_dfs.hex", result.alert_words())
    vectors.write_counts(folder / "expect_counts.txt", count_lines(result.counters, case.name == "histogram"))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench vectors from the reference model.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to generate (default: all)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="vector folder")
    parser.add_argument("--log", default=str(ROOT / "build" / "model" / "gen_cases.log"), help="sweep report")
    parser.add_argument("--lanes", type=int, default=LANES,
                        help=f"correlator lanes of the partition (default {LANES}, from rtl/cxd_pkg.sv)")
    parser.add_argument("--no-sweep", action="store_true", help="skip the timing and reading sweep")
    args = parser.parse_args(argv)

    report = []
    failed = False
    for name in args.cases:
        started = time.time()
        print(f"{name}: building stimulus")
        case = getattr(cases, name)(lanes=args.lanes)
        print(f"{name}: running the model on {len(case.slots)} slots and {len(case.writes)} writes")
        result = chip.run(case.writes, case.slots, args.lanes)
        drain = chip.drain_cycles(result, case.slots)
        line = (f"{name}: {len(case.slots)} slots, {len(case.writes)} writes, {len(result.events)} events, "
                f"{len(result.alerts)} alerts, drain {drain} cycles")
        print(line)
        report.append(line)
        if result.hazards:
            failed = True
            report += [f"  hazard: {text}" for text in result.hazards]
        if name in REPORTS:
            lines, problems = REPORTS[name](result, args.lanes)
            report += lines
            if problems:
                failed = True
                report += [f"  design: {text}" for text in problems]

        if not args.no_sweep:
            print(f"{name}: sweeping timing and readings")
            failures, dependencies = sweep(case, result, args.lanes)
            if failures:
                failed = True
                report += [f"  timing: {text}" for text in failures]
            for label, problems, counts in dependencies:
                report.append(f"  depends on {label}: {len(problems)} event or alert differences"
                              + (f", counters {', '.join(counts)}" if counts else ""))
                report += [f"    {text}" for text in problems[:8]]

        write_case(case, result, Path(args.out) / name)
        print(f"{name}: written in {time.time() - started:.1f} s")

    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
