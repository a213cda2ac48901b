#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import re
import sys
from collections import Counter

import numpy

GROUP = {
    "and2_0": ("AND2x2_ASAP7_75t_L", ("A", "B"), "Y"),
    "and2_1": ("AND2x2_ASAP7_75t_L", ("A", "B"), "Y"),
    "or3": ("OR3x1_ASAP7_75t_L", ("A", "B", "C"), "Y"),
    "or5": ("OR5x1_ASAP7_75t_L", ("A", "B", "C", "D", "E"), "Y"),
    "oa21": ("OA21x2_ASAP7_75t_L", ("A1", "A2", "B"), "Y"),
    "nor2": ("NOR2x1_ASAP7_75t_L", ("A", "B"), "Y"),
    "inverter": ("INVx1_ASAP7_75t_L", ("A",), "Y"),
    "buffer_0": ("BUFx2_ASAP7_75t_R", ("A",), "Y"),
    "buffer_1": ("BUFx2_ASAP7_75t_R", ("A",), "Y"),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", (), "H"),
    "tielo": ("TIELOx1_ASAP7_75t_L", (), "L"),
}
HIGH_INPUTS = {("and2_0", "B"), ("and2_1", "B")}
TIE_HIGH = {("tiehi", "H")} | HIGH_INPUTS
TIE_LOW = {("tielo", "L")} | {(function, pin) for function, (master, inputs, output) in GROUP.items()
                              for pin in inputs if (function, pin) not in HIGH_INPUTS}

SPARE_NAME = re.compile(r"spare_(0|[1-9]\d*)_(" + "|".join(GROUP) + r")")
TIE_NET = re.compile(r"spare_(0|[1-9]\d*)_(high|low)")
NOT_LOGIC = ("FILLER", "TAPCELL", "DECAP", "fakeram")
PARTITION = "cxd_seg"
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | ROTATED
PLACEMENT = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) "
                       r"(N|S|E|W|FN|FS|FE|FW) ;\s*$")


def say(text):
    print(f"spares: {text}", flush=True)


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def finish(passed, text):
    print(f"check: {'PASS' if passed else 'FAIL'} {text}", flush=True)
    sys.exit(0 if passed else 1)


def read_sizes(lef_files):
    """Read SIZE w BY h of every MACRO, in um."""
    sizes = {}
    for path in lef_files:
        macro = None
        try:
            with open(path) as lef:
                for number, line in enumerate(lef, 1):
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        macro = words[1]
                    elif words[0] == "END" and macro and len(words) > 1 and words[1] == macro:
                        macro = None
                    elif words[0] == "SIZE" and macro:
                        if len(words) < 4 or words[2] != "BY":
                            finish(False, f"{path}:{number}: unreadable SIZE of {macro}")
                        sizes[macro] = (float(words[1]), float(words[3]))
        except (OSError, UnicodeDecodeError, ValueError) as error:
            finish(False, f"cannot read LEF {path}: {error}")
    say(f"{len(sizes)} macros with a size in {len(lef_files)} LEF files")
    return sizes


def parse_component(statement):
    """Return name, master, origin (or None when unplaced) and orientation of one COMPONENTS statement."""
    match = PLACEMENT.match(statement)
    if match:
        name, master, x, y, orient = match.groups()
        return name, master, (int(x), int(y)), orient

    # read other statement forms word by word
    words = statement.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            place = words[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                return None
            try:
                return name, master, (int(place[1]), int(place[2])), place[4]
            except ValueError:
                return None
    return name, master, None, "N"


def parse_connections(words):
    """Split the words after a net's name into (instance, pin) pairs, up to the first + or ;.
    Returns the pairs, whether the list ended, and whether it could be read."""
    pairs = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return pairs, True, True
        if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            return pairs, False, False
        pairs.append((words[index + 1], words[index + 2]))
        index += 4
    return pairs, False, True


def read_def(path):
    """Read the units, the components and the connections of the nets that touch a spare."""
    units = None
    components = {}
    logic = []
    spares = {}
    partitions = []
    counts = Counter()
    declared = {}
    nets = {}
    spare_pins = {}
    section = None
    statement = ""
    start = 0
    net_name = None
    net_pairs = []
    net_count = 0
    collecting = False

    def close_net():
        if net_name is None:
            return
        if net_name.startswith("spare_") or any(instance.startswith("spare_") for instance, pin in net_pairs):
            nets[net_name] = net_pairs
            for instance, pin in net_pairs:
                if instance.startswith("spare_"):
                    spare_pins[(instance, pin)] = net_name

    try:
        with open(path) as design:
            for number, line in enumerate(design, 1):
                if section == "COMPONENTS":
                    if line.startswith("END COMPONENTS"):
                        if statement:
                            finish(False, f"{path}:{start}: unterminated component")
                        section = None
                        continue
                    if not statement:
                        start = number
                    statement += line
                    if not line.rstrip().endswith(";"):
                        continue
                    parsed = parse_component(statement)
                    if parsed is None:
                        finish(False, f"{path}:{start}: unreadable component: {statement.strip()[:100]}")
                    statement = ""
                    name, master, origin, orient = parsed
                    counts["components"] += 1
                    if master.startswith(NOT_LOGIC) and not name.startswith("spare_"):
                        continue
                    if name in components:
                        finish(False, f"{path}:{start}: component {name} given twice")
                    components[name] = (master, origin, orient)
                    if name.startswith("spare_"):
                        spares[name] = (master, origin, orient)
                    elif master == PARTITION:
                        partitions.append(name)
                    else:
                        logic.append(name)
                    continue

                if section == "NETS":
                    stripped = line.lstrip()
                    if line.startswith("END NETS"):
                        close_net()
                        net_name = None
                        section = None
                        continue
                    if stripped.startswith("- "):
                        close_net()
                        words = stripped.split()
                        net_name = words[1] if len(words) > 1 else None
                        if net_name is None:
                            finish(False, f"{path}:{number}: net without a name")
                        net_count += 1
                        net_pairs, ended, readable = parse_connections(words[2:])
                        collecting = not ended
                        if not readable:
                            finish(False, f"{path}:{number}: unreadable net {net_name}")
                    elif net_name is not None and collecting and stripped.startswith("("):
                        pairs, ended, readable = parse_connections(stripped.split())
                        if not readable:
                            finish(False, f"{path}:{number}: unreadable connections of net {net_name}")
                        net_pairs.extend(pairs)
                        collecting = not ended
                    elif stripped:
                        collecting = False
                    continue

                if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                    words = line.split()
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except (IndexError, ValueError):
                        finish(False, f"{path}:{number}: unreadable {section} count")
                    statement = ""
                    net_name = None
                    collecting = False
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
    except (OSError, UnicodeDecodeError, ValueError) as error:
        finish(False, f"cannot read DEF {path}: {error}")

    # check the sections and counts
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            finish(False, f"{path} has no {name} section")
    if section is not None:
        finish(False, f"{path}: {section} section has no END")
    if units is None:
        finish(False, f"{path} gives no UNITS DISTANCE MICRONS")
    if counts["components"] != declared["COMPONENTS"]:
        finish(False, f"{path}: COMPONENTS declares {declared['COMPONENTS']} but holds {counts['components']}")
    if net_count != declared["NETS"]:
        finish(False, f"{path}: NETS declares {declared['NETS']} but holds {net_count}")
    say(f"{path}: {counts['components']} components, {plural(len(logic), 'logic cell')}, "
        f"{plural(len(spares), 'spare cell')}, {plural(len(partitions), 'partition')}, {plural(net_count, 'net')}")
    return units, components, logic, spares, partitions, nets, spare_pins


def box_of(component, sizes, units):
    """Return the placed box of a component in um, or None if it is not placed."""
    master, origin, orient = component
    if origin is None:
        return None
    width, height = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    x, y = origin[0] / units, origin[1] / units
    return x, y, x + width, y + height


def centre_of(component, sizes, units):
    box = box_of(component, sizes, units)
    return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_group(number, spares, nets, spare_pins, sizes, units, spread):
    """Return the problems of one group, whether a net is among them, and the centre of its placed cells."""
    problems = []
    prefix = f"spare_{number}_"
    high, low = f"{prefix}high", f"{prefix}low"

    # check cells, masters and placement
    centres = {}
    for function, (master, inputs, output) in GROUP.items():
        name = prefix + function
        if name not in spares:
            problems.append(f"{name} missing")
            continue
        if spares[name][0] != master:
            problems.append(f"{name} is {spares[name][0]}, not {master}")
            continue
        centre = centre_of(spares[name], sizes, units)
        if centre is None:
            problems.append(f"{name} not placed")
            continue
        centres[function] = centre

    # check the tie nets
    placed_problems = len(problems)
    for net, expected in ((high, TIE_HIGH), (low, TIE_LOW)):
        wanted = {(prefix + function, pin) for function, pin in expected}
        for instance, pin in sorted(wanted):
            if instance not in spares:
                continue
            actual = spare_pins.get((instance, pin))
            if actual != net:
                problems.append(f"{instance}/{pin} on {actual or 'no net'}, not {net}")
        for instance, pin in nets.get(net, []):
            if (instance, pin) not in wanted:
                problems.append(f"{net} also joins {instance}/{pin}")

    # check that outputs are open
    for function, (master, inputs, output) in GROUP.items():
        if output != "Y" or prefix + function not in spares:
            continue
        net = spare_pins.get((prefix + function, output))
        if net is not None and len(nets[net]) > 1:
            problems.append(f"{prefix}{function}/Y drives {net} with {plural(len(nets[net]) - 1, 'other pin')}")
    rewired = len(problems) > placed_problems

    # check the spread around the centre
    centre = None
    if centres:
        centre = (sum(x for x, y in centres.values()) / len(centres),
                  sum(y for x, y in centres.values()) / len(centres))
        for function, (x, y) in sorted(centres.items()):
            distance = abs(x - centre[0]) + abs(y - centre[1])
            if distance > spread + 1e-9:
                problems.append(f"{prefix}{function} lies {distance:.2f} um from the group's centre")
    return problems, rewired, centre, list(centres.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEF files")
    parser.add_argument("--max-groups", type=int, required=True)
    parser.add_argument("--distance", type=float, default=17.5, help="largest x plus y distance from a logic cell "
                        "to a complete group, in um")
    parser.add_argument("--spread", type=float, default=6.0, help="largest x plus y distance from a spare to its "
                        "group's centre, in um")
    parser.add_argument("--figures", help="file for the name and value of each figure")
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    units, components, logic, spares, partitions, nets, spare_pins = read_def(options.design)

    # check that every measured cell has a size and a place
    unsized = sorted({components[name][0] for name in logic + partitions + list(spares)} - set(sizes))
    if unsized:
        finish(False, f"no LEF size for {len(unsized)} masters: {' '.join(unsized[:8])}")
    unplaced = [name for name in logic if components[name][1] is None]
    if unplaced:
        finish(False, f"{len(unplaced)} logic cells are not placed, first {unplaced[0]}")

    # sort the spares into groups
    numbers = set()
    for name in spares:
        match = SPARE_NAME.fullmatch(name)
        if not match:
            finish(False, f"spare name {name} does not fit spare_N_function")
        numbers.add(int(match.group(1)))
    for net in nets:
        match = TIE_NET.fullmatch(net)
        if match:
            numbers.add(int(match.group(1)))
    say(f"{plural(len(numbers), 'spare group')} named")

    # check each group
    failures = []
    complete = {}
    incomplete = 0
    for number in sorted(numbers):
        problems, rewired, centre, cells = check_group(number, spares, nets, spare_pins, sizes, units, options.spread)
        if problems:
            incomplete += 1
            shown = "; ".join(problems[:6]) + (f"; {len(problems) - 6} more" if len(problems) > 6 else "")
            # A group that a fix has used fails here as well, because its spares no longer count for the distance.
            note = " (a fix may have used it)" if rewired else ""
            say(f"group {number} incomplete{note}: {shown}")
        else:
            complete[number] = cells
    if incomplete:
        failures.append(plural(incomplete, "incomplete group"))
    say(f"{plural(len(complete), 'complete group')}, {incomplete} incomplete")

    # count the mix
    mix = Counter(spares[f"spare_{number}_{function}"][0] for number in complete for function in GROUP)
    spare_cells = sum(mix.values())
    for master, count in sorted(mix.items()):
        say(f"mix {master} {count}")
    if not complete:
        failures.append("no complete spare group")
    elif len(complete) > options.max_groups:
        failures.append(f"{len(complete)} groups, over the {options.max_groups} allowed")

    # keep spares off the partitions
    if partitions:
        boxes = [(name, box_of(components[name], sizes, units)) for name in partitions]
        unplaced = [name for name, outline in boxes if outline is None]
        if unplaced:
            finish(False, f"partition {unplaced[0]} is not placed")
        overlaps = 0
        for name in sorted(spares):
            box = box_of(spares[name], sizes, units)
            if box is None:
                continue
            for partition, outline in boxes:
                if box[0] < outline[2] and outline[0] < box[2] and box[1] < outline[3] and outline[1] < box[3]:
                    overlaps += 1
                    if overlaps <= 5:
                        say(f"{name} overlaps partition {partition}")
        if overlaps:
            failures.append(f"{plural(overlaps, 'spare')} overlapping a partition")
        else:
            say(f"no spare overlaps the {plural(len(partitions), 'partition')}")

    # measure the distance to the nearest complete group
    # A fix may need any cell of a group, so a group is as far from a logic cell as its farthest cell.
    largest = mean = None
    if complete:
        largest, farthest, total = -1.0, None, 0.0
        beyond = []
        if logic:
            points = numpy.array([centre_of(components[name], sizes, units) for name in logic])
            numbers = sorted(complete)
            reach = numpy.full(len(logic), numpy.inf)
            nearest = numpy.zeros(len(logic), dtype=int)
            for number in numbers:
                cells = numpy.array(complete[number])
                distance = (numpy.abs(points[:, None, 0] - cells[None, :, 0])
                            + numpy.abs(points[:, None, 1] - cells[None, :, 1])).max(axis=1)
                closer = distance < reach
                reach[closer] = distance[closer]
                nearest[closer] = number
            worst = int(reach.argmax())
            largest, farthest, total = float(reach[worst]), logic[worst], float(reach.sum())
            beyond = [(float(reach[index]), logic[index]) for index in numpy.flatnonzero(reach > options.distance + 1e-9)]
        mean = total / len(logic) if logic else 0.0
        if farthest is None:
            failures.append("no logic cell to measure")
        else:
            say(f"largest distance {largest:.2f} um, from {farthest} ({components[farthest][0]}) to the farthest cell "
                f"of group {nearest[worst]}")
        say(f"mean distance {mean:.2f} um over {plural(len(logic), 'logic cell')}, {len(beyond)} beyond "
            f"{options.distance} um")
        for distance, name in sorted(beyond, reverse=True)[:5]:
            say(f"beyond: {name} at {distance:.2f} um")
        if beyond:
            failures.append(f"{plural(len(beyond), 'logic cell')} beyond {options.distance} um")

        if options.figures:
            try:
                with open(options.figures, "w") as figures:
                    figures.write(f"groups {len(complete)}\nspare_cells {spare_cells}\n"
                                  f"largest_distance_um {largest:.2f}\nmean_distance_um {mean:.2f}\n")
            except OSError as error:
                failures.append(f"cannot write {options.figures}: {error}")

    summary = f"{plural(len(complete), 'group')}, {plural(spare_cells, 'spare cell')}"
    if largest is not None and largest >= 0:
        summary += f", largest distance {largest:.2f} um (limit {options.distance} um)"
    if failures:
        finish(False, f"{', '.join(failures)}; {summary}")
    finish(True, summary)


if __name__ == "__main__":
    main()
