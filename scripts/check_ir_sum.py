#!/usr/bin/env python3
# Static IR drop of both levels on each rail

import argparse
import hashlib
import json
import pathlib
import re
import sys

LEVELS = ("cxd_seg", "cxd_top")


def verdict(result, text, pending=()):
    print(f"ir: {result} {text}")
    if args.pending and pending:
        with open(args.pending, "a") as stream:
            for key, figure in pending:
                stream.write(f"{key:<32} {figure}\n")
    sys.exit(0 if result == "PASS" else 1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_drops(level):
    """The drop of each rail in percent, from a whole sign-off run of the level, or the reason there is none."""
    level = dict(zip(LEVELS, args.folders))[level]
    folder = args.signoff / level
    report = folder / "report.json"
    if not report.exists():
        return None, f"no whole sign-off run of {level} ({report} is missing)"
    try:
        run = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        return None, f"{report} is unreadable ({error})"
    if run.get("verdict") in ("PARTIAL", None) or "ir" in run.get("not_run", []):
        return None, f"no whole sign-off run of {level} (verdict {run.get('verdict')}, ir not run)"

    # A run of an older layout tells nothing of this one. The layout is matched by content, so that a
    # run read through another path to the same file still counts.
    if args.layouts:
        layout = args.layouts / level / "final.def"
        if not layout.exists():
            return None, f"no layout at {layout}"
        digest = sha256(layout)
        recorded = [name for name, value in run.get("inputs", {}).items() if name.endswith("/final.def") and value == digest]
        if not recorded:
            return None, f"the sign-off run of {level} is not of the current {layout}"
        print(f"ir: {level} run {folder} read {recorded[0]}, the same as {layout}")

    ir = run.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        return None, f"the ir check of {level} did not run to a figure ({ir.get('status') if ir else 'absent'})"
    drops = {}
    for item in ir.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    if not drops:
        return None, f"no drop per rail could be read from the ir check of {level}"
    figure = run.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    print(f"ir: {level} " + ", ".join(f"{rail} {drop:.3f}%" for rail, drop in sorted(drops.items()))
          + (f" (worst {figure:.3f}%)" if isinstance(figure, (int, float)) else "")
          + (f", voltages in {folder / 'ir'}" if (folder / "ir").is_dir() else ""))
    return drops, ""


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff"))
parser.add_argument("--layouts", type=pathlib.Path, help="flow folder whose final.def each run must be of")
parser.add_argument("--limit", type=float, default=3.0)
parser.add_argument("--pending")
parser.add_argument("--folders", nargs=2, default=list(LEVELS), metavar=("PARTITION", "TOP"),
                    help="folder names of the partition's and the top's runs and layouts")
args = parser.parse_args()

# read each level's drops
drops = {}
missing = []
for level in LEVELS:
    found, reason = level_drops(level)
    if found is None:
        print(f"ir: {reason}")
        missing.append(reason)
    else:
        drops[level] = found
if missing:
    verdict("FAIL", "; ".join(missing), [("ir_drop_sum_pct", "no drop sum, since " + "; ".join(missing))])

# add the levels' drops on each rail
rails = sorted(set(drops["cxd_seg"]) | set(drops["cxd_top"]))
sums = {}
for rail in rails:
    if not all(rail in drops[level] for level in LEVELS):
        verdict("FAIL", f"rail {rail} has a drop at one level only",
                [("ir_drop_sum_pct", f"rail {rail} was analysed at one level only")])
    sums[rail] = drops["cxd_seg"][rail] + drops["cxd_top"][rail]
    print(f"ir: {rail} partition {drops['cxd_seg'][rail]:.3f}% + top {drops['cxd_top'][rail]:.3f}% = {sums[rail]:.3f}%")
figure = ", ".join(f"{rail} {value:.3f}%" for rail, value in sums.items())
over = [rail for rail, value in sums.items() if value > args.limit]
if over:
    verdict("FAIL", f"drop of partition and top {figure}, over {args.limit:g}% on {', '.join(over)}",
            [(f"ir_drop_sum_{rail}_pct", f"{sums[rail]:.3f}% of partition and top together, at most {args.limit:g}%") for rail in over])
verdict("PASS", f"drop of partition and top {figure}, at most {args.limit:g}% per rail")
