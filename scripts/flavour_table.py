#!/usr/bin/env python3
"""Threshold flavour table of the cell library"""

import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

CORNERS = ("TT", "SS")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FLAVOUR_ORDER = ("R", "L", "SL")
MASTER = re.compile(r"^(\S+_ASAP7_75t)_(R|L|SL)$")
FILE_NAME = re.compile(r"_(RVT|LVT|SLVT)_(TT|SS|FF)_")

# The delay figure is read at the middle of the kit's 7x7 delay template, 40 ps of input transition and
# 5.76 fF of load, the same point for every cell. Tables with other indices are interpolated there.
TRANSITION_PS = 40.0
LOAD_FF = 5.76

POWER_SCALE_NW = {"pw": 1e-3, "nw": 1.0, "uw": 1e3, "mw": 1e6, "w": 1e9}
TIME_SCALE_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_SCALE_FF = {"ff": 1.0, "pf": 1e3, "nf": 1e6}

STATEMENT = re.compile(r'((?:[^{};"]|"[^"]*")*)([{};])')
GROUP_HEAD = re.compile(r"^(\w+)\s*\(\s*(.*?)\s*\)$", re.S)
SIMPLE_ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)$", re.S)
UNIT = re.compile(r'^"?\s*([0-9.eE+-]+)\s*([A-Za-z]+)\s*"?$')


class LibertyError(Exception):
    pass


def say(text):
    print(f"table: {text}", flush=True)


def unquote(text):
    return text.strip().strip('"').strip()


def numbers(text):
    return [float(word) for word in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", text)]


def unit_scale(text, scales, what):
    match = UNIT.match(text.strip())
    if not match or match.group(2).lower() not in scales:
        raise LibertyError(f"{what} {text!r} not understood")
    return float(match.group(1)) * scales[match.group(2).lower()]


def interpolate(indices, values, point):
    """Linear in each variable, extrapolated beyond the outer indices."""
    if not indices:
        return values[0]
    index, rest = indices[0], indices[1:]
    stride = len(values) // len(index)
    rows = [interpolate(rest, values[row * stride:(row + 1) * stride], point[1:]) for row in range(len(index))]
    if len(index) == 1:
        return rows[0]
    segment = 0
    while segment < len(index) - 2 and point[0] > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    weight = (point[0] - low) / (high - low)
    return rows[segment] + weight * (rows[segment + 1] - rows[segment])


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"\\[ \t]*\r?\n", " ", text)


def table_figure(table, templates, units):
    template = templates.get(table["template"], {})
    variables = template.get("variables", [])
    indices = []
    for number in (1, 2):
        index = table.get(f"index_{number}", template.get(f"index_{number}"))
        if index is None:
            break
        indices.append(index)
    if len(variables) < len(indices):
        raise LibertyError(f"template {table['template']} lacks the variables of its indices")
    point = []
    for variable in variables[:len(indices)]:
        if variable == "input_net_transition":
            point.append(TRANSITION_PS / units["time_ps"])
        elif variable == "total_output_net_capacitance":
            point.append(LOAD_FF / units["capacitance_ff"])
        else:
            raise LibertyError(f"template {table['template']} has the variable {variable}")
    size = 1
    for index in indices:
        size *= len(index)
    if len(table["values"]) != size:
        raise LibertyError(f"{table['kind']} table of {len(table['values'])} values for indices of {size}")
    return interpolate(indices, table["values"], point) * units["time_ps"]


def read_liberty(path):
    """Leakage in nW and the mean delay in ps of every cell of one Liberty file."""
    text = read_text(path)
    units = {"power_nw": None, "time_ps": None, "capacitance_ff": None}
    conditions = {}
    templates = {}
    cells = {}
    stack = []
    group = {}

    def attribute(head):
        kind, argument = stack[-1] if stack else ("", "")
        kinds = [kind for kind, _ in stack]
        found = SIMPLE_ATTRIBUTE.match(head)
        if found:
            name, value = found.group(1), found.group(2).strip()
        else:
            found = GROUP_HEAD.match(head)
            if not found:
                raise LibertyError(f"attribute {head[:60]!r} not understood")
            name, value = found.group(1), found.group(2)
        if len(stack) == 1:
            if name == "leakage_power_unit":
                units["power_nw"] = unit_scale(value, POWER_SCALE_NW, name)
            elif name == "time_unit":
                units["time_ps"] = unit_scale(value, TIME_SCALE_PS, name)
            elif name == "capacitive_load_unit":
                words = [word.strip() for word in value.split(",")]
                if len(words) != 2:
                    raise LibertyError(f"capacitive_load_unit {value!r} not understood")
                units["capacitance_ff"] = unit_scale(words[0] + words[1], CAPACITANCE_SCALE_FF, name)
            elif name in ("nom_voltage", "nom_temperature"):
                conditions[name] = float(value)
        elif kind == "lu_table_template" and len(stack) == 2:
            if name.startswith("variable_"):
                templates[argument]["variables"].append(value)
            elif name.startswith("index_"):
                templates[argument][name] = numbers(value)
        elif kind == "cell" and len(stack) == 2 and name == "cell_leakage_power":
            group["cell_leakage"] = float(value)
        elif kind == "leakage_power" and "cell" in kinds:
            entry = group["leakage"][-1]
            if name == "value":
                entry["value"] = float(value)
            elif name == "when":
                entry["when"] = unquote(value)
            elif name == "related_pg_pin":
                entry["pg_pin"] = unquote(value)
        elif kind in ("cell_rise", "cell_fall") and "timing" in kinds:
            table = group["tables"][-1]
            if name in ("index_1", "index_2"):
                table[name] = numbers(value)
            elif name == "values":
                table["values"] = numbers(value)

    position = 0
    for match in STATEMENT.finditer(text):
        if text[position:match.start()].strip():
            raise LibertyError(f"text outside a statement near {text[position:match.start()].strip()[:60]!r}")
        position = match.end()
        delimiter = match.group(2)

        # The INVBUF files end some simple attributes (area) with the line alone, as readers allow, so every
        # whole line before the statement's last one must be such an attribute.
        lines = [line.strip() for line in match.group(1).splitlines() if line.strip()]
        for line in lines[:-1]:
            if not SIMPLE_ATTRIBUTE.match(line):
                raise LibertyError(f"line {line[:60]!r} not understood")
            attribute(line)
        head = lines[-1] if lines else ""

        # open and close groups
        if delimiter == "{":
            found = GROUP_HEAD.match(head)
            if not found:
                raise LibertyError(f"group {head[:60]!r} not understood")
            kind, argument = found.group(1), unquote(found.group(2))
            kinds = [kind for kind, _ in stack]
            stack.append((kind, argument))
            if kind == "cell" and len(stack) == 2:
                group = {"name": argument, "leakage": [], "cell_leakage": None, "tables": []}
            elif kind == "leakage_power" and "cell" in kinds:
                group["leakage"].append({"value": None, "when": None, "pg_pin": None})
            elif kind in ("cell_rise", "cell_fall") and "timing" in kinds:
                group["tables"].append({"kind": kind, "template": argument, "values": None})
            elif kind == "lu_table_template" and len(stack) == 2:
                templates[argument] = {"variables": []}
        elif delimiter == "}":
            if head:
                raise LibertyError(f"statement {head[:60]!r} without its semicolon")
            if not stack:
                raise LibertyError("unbalanced braces")
            kind, argument = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cells[argument] = group
        elif head:
            attribute(head)
    if stack:
        raise LibertyError("file ends inside a group")
    if text[position:].strip():
        raise LibertyError(f"text after the last statement: {text[position:].strip()[:60]!r}")
    for name, value in units.items():
        if value is None:
            raise LibertyError(f"no unit for {name.split('_')[0]}")

    # The kit gives no cell_leakage_power, only leakage_power groups, one for each input state and one without
    # a state. The figure is the mean over the states of each supply pin, summed over the pins, so every state
    # weighs alike. The kit's group without a state holds the same mean to within 10 ppm. A cell that gives
    # cell_leakage_power takes that value instead.
    figures = {}
    for name, cell in cells.items():
        if cell["cell_leakage"] is not None:
            leakage = cell["cell_leakage"]
            source = "cell_leakage_power"
        elif cell["leakage"]:
            by_pin = {}
            for entry in cell["leakage"]:
                if entry["value"] is None:
                    raise LibertyError(f"{name}: leakage_power group without a value")
                states, plain = by_pin.setdefault(entry["pg_pin"], ([], []))
                (states if entry["when"] else plain).append(entry["value"])
            leakage = sum(sum(states) / len(states) if states else sum(plain) for states, plain in by_pin.values())
            source = "leakage_power"
        else:
            raise LibertyError(f"{name}: no leakage figure")
        delays = [table_figure(table, templates, units) for table in cell["tables"] if table["values"] is not None]
        figures[name] = {
            "leakage_nw": leakage * units["power_nw"],
            "source": source,
            "delay_ps": sum(delays) / len(delays) if delays else None,
            "tables": len(delays),
        }
    return figures, units, conditions


def read_file(path):
    try:
        return path, read_liberty(path), None
    except (OSError, EOFError, UnicodeDecodeError, ValueError, LibertyError) as error:
        return path, None, str(error)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+", help="Liberty files of the three flavours at TT and SS")
    parser.add_argument("--out", required=True, help="table to write (TSV)")
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()

    # check the file names
    for path in arguments.liberty:
        match = FILE_NAME.search(os.path.basename(path))
        if not match or match.group(2) not in CORNERS:
            say(f"FAIL {path}: no flavour and corner TT or SS in the file name")
            return 2

    # read every file
    corners = {corner: {} for corner in CORNERS}
    flavours_seen = {corner: set() for corner in CORNERS}
    corner_conditions = {}
    sources = set()
    failed = False
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for path, result, error in pool.map(read_file, arguments.liberty):
            if error:
                say(f"FAIL {path}: {error}")
                failed = True
                continue
            figures, units, conditions = result
            vt, corner = FILE_NAME.search(os.path.basename(path)).groups()
            flavour = FLAVOURS[vt]
            flavours_seen[corner].add(flavour)
            say(f"{os.path.basename(path)}: {len(figures)} cells, {corner} {vt}, "
                f"leakage unit {units['power_nw']:g} nW, time unit {units['time_ps']:g} ps, "
                f"load unit {units['capacitance_ff']:g} fF, "
                f"{conditions.get('nom_voltage')} V {conditions.get('nom_temperature')} C")
            previous = corner_conditions.setdefault(corner, conditions)
            if previous != conditions:
                say(f"FAIL {path}: conditions {conditions} differ from the other {corner} files' {previous}")
                failed = True
            for master, figure in figures.items():
                match = MASTER.match(master)
                if not match or match.group(2) != flavour:
                    say(f"FAIL {path}: cell {master} is not a {vt} master")
                    failed = True
                    continue
                if master in corners[corner]:
                    say(f"FAIL {path}: cell {master} also stands in another {corner} file")
                    failed = True
                corners[corner][master] = figure
                sources.add(figure["source"])
    if failed:
        return 2

    # pair the corners
    for corner in CORNERS:
        missing = [flavour for flavour in FLAVOUR_ORDER if flavour not in flavours_seen[corner]]
        if missing:
            say(f"FAIL no {corner} file of flavour {', '.join(missing)}")
            return 2
    unpaired = sorted(set(corners["TT"]) ^ set(corners["SS"]))
    if unpaired:
        say(f"FAIL {len(unpaired)} masters at one corner only: {', '.join(unpaired[:8])}")
        return 2

    # write the table, one row per master
    def order(master):
        base, flavour = MASTER.match(master).groups()
        return base, FLAVOUR_ORDER.index(flavour)

    masters = sorted(corners["TT"], key=order)
    no_delay = []
    with open(arguments.out, "w") as table:
        table.write("master\tbase\tflavour\tleakage_tt_nw\tleakage_ss_nw\tdelay_ss_ps\tdelay_tables\n")
        for master in masters:
            base, flavour = MASTER.match(master).groups()
            typical, slow = corners["TT"][master], corners["SS"][master]
            delay = "-" if slow["delay_ps"] is None else f"{slow['delay_ps']:.3f}"
            if slow["delay_ps"] is None:
                no_delay.append(master)
            table.write(f"{master}\t{base}\t{flavour}\t{typical['leakage_nw']:.6g}\t{slow['leakage_nw']:.6g}"
                        f"\t{delay}\t{slow['tables']}\n")

    # show the means of each flavour
    bases = {MASTER.match(master).group(1) for master in masters}
    say(f"{len(masters)} masters of {len(bases)} bases written to {arguments.out}, "
        f"leakage from {', '.join(sorted(sources))}")
    say(f"delay at SS: mean of cell_rise and cell_fall at {TRANSITION_PS:g} ps input transition and "
        f"{LOAD_FF:g} fF load")
    for flavour in FLAVOUR_ORDER:
        chosen = [master for master in masters if master.endswith("_" + flavour)]
        typical = sum(corners["TT"][master]["leakage_nw"] for master in chosen) / len(chosen)
        slow = sum(corners["SS"][master]["leakage_nw"] for master in chosen) / len(chosen)
        delays = [corners["SS"][master]["delay_ps"] for master in chosen
                  if corners["SS"][master]["delay_ps"] is not None]
        say(f"flavour {flavour}: {len(chosen)} masters, mean leakage {typical:.4f} nW at TT and {slow:.4f} nW at SS, "
            f"mean delay {sum(delays) / len(delays):.2f} ps at SS")
    if no_delay:
        say(f"{len(no_delay)} masters without a delay arc: {', '.join(no_delay)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
