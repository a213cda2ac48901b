#!/usr/bin/env python3
"""Leakage by cell class and threshold flavour"""

import argparse
import csv
import json
import re
import sys

FLAVOUR_ORDER = ("R", "L", "SL")
CLASSES = ("logic", "flops", "clock tree", "hold buffers", "spares", "tie", "tap", "decap", "fill")
MASTER = re.compile(r"^(\S+_ASAP7_75t)_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = (("fill", re.compile(r"^FILLER")), ("tap", re.compile(r"^TAPCELL")), ("decap", re.compile(r"^DECAP")))

# Hold repair names its buffers hold1, hold2 and so on (scripts/check_hold_buffers.tcl). Spares have their
# own class here, so the hold class leaves out the spare buffers that the hold check counts.
HOLD = re.compile(r"^hold[0-9]+$")
SPARE = re.compile(r"^spare_")

# The report's total must agree with sign-off's figure to this share.
REPORT_TOLERANCE = 0.001


class ReportError(Exception):
    pass


def say(text):
    print(f"leakage: {text}", flush=True)


def key(name):
    return name.replace(" ", "_")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_table(path):
    table = {}
    with open(path) as source:
        rows = csv.DictReader(source, delimiter="\t")
        needed = {"master", "flavour", "leakage_tt_nw", "leakage_ss_nw"}
        if not rows.fieldnames or not needed <= set(rows.fieldnames):
            raise ReportError(f"{path}: no header with {', '.join(sorted(needed))}")
        for row in rows:
            table[row["master"]] = (row["flavour"], float(row["leakage_tt_nw"]), float(row["leakage_ss_nw"]))
    if not table:
        raise ReportError(f"{path}: no master in the table")
    say(f"{path}: {len(table)} masters")
    return table


def read_lef(paths):
    """Pin directions and class of every cell macro."""
    directions = {}
    classes = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif macro and not pin and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    if not directions:
        raise ReportError("no macro in the LEF files")
    say(f"{len(directions)} cell macros in {len(paths)} LEF files")
    return directions, classes


def read_def(path):
    """Master of every component, and the connections of every net that carries USE CLOCK."""
    components = {}
    nets = []
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            stripped = line.lstrip()
            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                elif stripped.startswith("- "):
                    words = stripped.split(None, 3)
                    if len(words) < 3:
                        raise ReportError(f"{path}: component {stripped.strip()} not understood")
                    components[unescape(words[1])] = words[2]
                continue

            # Read a net's connections up to its first property, since its routing follows them.
            if stripped.startswith("END NETS"):
                section = None
                continue
            if stripped.startswith("- "):
                net = {"head": stripped, "open": True, "clock": False}
                nets.append(net)
            elif net is None:
                continue
            elif net["open"]:
                net["head"] += " " + stripped
            if net["open"] and ("+ " in stripped or ";" in stripped):
                net["open"] = False
            if "+ USE CLOCK" in stripped:
                net["clock"] = True
    if section is not None:
        raise ReportError(f"{path}: file ends inside {section.upper()}")
    if not components:
        raise ReportError(f"{path}: no COMPONENTS")
    connections = []
    for net in nets:
        if net["clock"]:
            head = net["head"].split(" + ", 1)[0].split(";", 1)[0]
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            connections.append([(unescape(instance), pin) for instance, pin in pairs])
    return components, connections


def read_power(path):
    instances = []
    with open(path) as source:
        rows = csv.reader(source, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise ReportError(f"{path}: not a power report of instances")
        for row in rows:
            if len(row) < 5:
                raise ReportError(f"{path}: short row {row}")
            instances.append((row[0], row[1], float(row[4])))
    return instances


def empty():
    return {"count": 0, "tt_uw": 0.0, "ss_uw": 0.0, "tt_table_uw": 0.0}


def add(total, tt_uw, ss_uw, tt_table_uw):
    total["count"] += 1
    total["tt_uw"] += tt_uw
    total["ss_uw"] += ss_uw
    total["tt_table_uw"] += tt_table_uw


def level_figures(arguments):
    table = read_table(arguments.table)
    directions, lef_classes = read_lef(arguments.lef)
    say(f"reading {arguments.def_file}")
    components, clock_nets = read_def(arguments.def_file)
    say(f"{len(components)} components, {len(clock_nets)} clock nets")
    instances = read_power(arguments.power)
    say(f"{arguments.power}: {len(instances)} instances")

    # compare the instance lists
    report_names = set()
    missing = []
    renamed = []
    for instance, master, _ in instances:
        report_names.add(instance)
        if instance not in components:
            missing.append(instance)
        elif components[instance] != master:
            renamed.append(f"{instance} ({master}, {components[instance]} in the DEF)")
    if missing:
        raise ReportError(f"{len(missing)} instances of the power report not in the DEF: {', '.join(missing[:5])}")
    if renamed:
        raise ReportError(f"{len(renamed)} instances with another master in the DEF: {', '.join(renamed[:5])}")
    extra = [name for name in components if name not in report_names]
    if extra:
        raise ReportError(f"{len(extra)} DEF components not in the power report: {', '.join(extra[:5])}")

    # find the cells that drive a clock net
    clock_drivers = set()
    undriven = 0
    for connections in clock_nets:
        drivers = [instance for instance, pin in connections
                   if instance != "PIN" and directions.get(components.get(instance), {}).get(pin) == "OUTPUT"]
        clock_drivers.update(drivers)
        undriven += not drivers
    say(f"{len(clock_drivers)} cells drive a clock net, {undriven} clock net{'s' * (undriven != 1)} driven from "
        f"a port or a block")

    # sort every instance by class and flavour
    classes = {name: empty() for name in CLASSES}
    flavours = {flavour: empty() for flavour in FLAVOUR_ORDER}
    crossed = {(name, flavour): empty() for name in CLASSES for flavour in FLAVOUR_ORDER}
    srams = empty()
    partitions = {}
    unknown = []
    physical_with_leakage = 0
    total_w = 0.0
    for instance, master, leakage_w in instances:
        total_w += leakage_w
        tt_uw = leakage_w * 1e6
        if master in arguments.srams:
            add(srams, tt_uw, 0.0, 0.0)
            continue
        if master in arguments.partitions:
            partitions[master] = partitions.get(master, 0) + 1
            continue
        match = MASTER.match(master)
        flavour = match.group(2) if match else None
        base = match.group(1) if match else master
        physical = next((name for name, pattern in PHYSICAL if pattern.match(base)), None)
        if physical and master not in table:
            if lef_classes.get(master, "").split()[:2] not in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
                unknown.append(f"{instance} ({master}, no physical-only cell of the LEF)")
                continue
            physical_with_leakage += leakage_w != 0.0
            add(classes[physical], tt_uw, 0.0, 0.0)
            if flavour:
                add(crossed[(physical, flavour)], tt_uw, 0.0, 0.0)
            continue
        if master not in table:
            unknown.append(f"{instance} ({master})")
            continue
        _, tt_table_nw, ss_nw = table[master]
        if SPARE.match(instance):
            name = "spares"
        elif HOLD.match(instance):
            name = "hold buffers"
        elif CLOCK_GATE.match(base) or instance in clock_drivers:
            name = "clock tree"
        elif TIE.match(base):
            name = "tie"
        elif FLOP.match(base):
            name = "flops"
        else:
            name = "logic"
        for total in (classes[name], flavours[flavour], crossed[(name, flavour)]):
            add(total, tt_uw, ss_nw * 1e-3, tt_table_nw * 1e-3)
    if unknown:
        raise ReportError(f"{len(unknown)} instances whose master is in neither the table nor a macro list: "
                          f"{', '.join(unknown[:5])}")
    if physical_with_leakage:
        say(f"note: {physical_with_leakage} fill, tap or decap cells with leakage in the power report")

    # check the sum against sign-off's figure
    if arguments.signoff_report:
        with open(arguments.signoff_report) as source:
            signoff_figures = json.load(source)["figures"]
        signoff_mw = signoff_figures["leakage_power_mw"]
        power_mw = signoff_figures["power_mw"]
        summed_mw = total_w * 1e3
        say(f"sign-off's leakage_power_mw {signoff_mw:.4f}, summed from the instances {summed_mw:.4f}")
        if abs(summed_mw - signoff_mw) > REPORT_TOLERANCE * max(signoff_mw, 1e-9):
            raise ReportError(f"the instances add up to {summed_mw:.4f} mW, not sign-off's {signoff_mw:.4f} mW")

    # gather the figures
    figures = {"level": arguments.level, "copies": 1, "partitions": sum(partitions.values()),
               "partition_masters": ",".join(sorted(partitions)) or "-",
               "sram_count": srams["count"], "sram_tt_uw": srams["tt_uw"], "report_tt_uw": total_w * 1e6}
    if arguments.signoff_report:
        figures["power_mw"] = power_mw
    for name in CLASSES:
        for field, value in classes[name].items():
            figures[f"class_{key(name)}_{field}"] = value
        for flavour in FLAVOUR_ORDER:
            for field, value in crossed[(name, flavour)].items():
                figures[f"class_{key(name)}_{flavour}_{field}"] = value
    for flavour in FLAVOUR_ORDER:
        for field, value in flavours[flavour].items():
            figures[f"flavour_{flavour}_{field}"] = value
    for field in ("count", "tt_uw", "ss_uw", "tt_table_uw"):
        figures[f"std_{field}"] = sum(classes[name][field] for name in CLASSES)
    return figures


def block_figures(arguments):
    top = read_figures(arguments.top)
    partition = read_figures(arguments.partition)
    copies = int(top["partitions"])
    if copies == 0:
        raise ReportError(f"{arguments.top}: the top holds no partition")
    if partition["partitions"] != 0:
        raise ReportError(f"{arguments.partition}: the partition holds blocks of its own")
    say(f"block: {top['level']} and {copies} copies of {partition['level']}")
    figures = {"level": arguments.level, "copies": copies, "partitions": 0, "partition_masters": "-"}
    for name, value in top.items():
        # The top's power figure takes in its partitions as macros, so total power is judged level by level.
        if name in figures or name == "power_mw":
            continue
        if name not in partition:
            raise ReportError(f"{arguments.partition}: no figure {name}")
        figures[name] = value + copies * partition[name]
    return figures


def write_figures(path, figures):
    with open(path, "w") as out:
        for name, value in figures.items():
            if isinstance(value, float):
                out.write(f"{name} {value:.6f}\n")
            else:
                out.write(f"{name} {value}\n")


def read_figures(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ReportError(f"{path}:{number}: not a key and a value")
            name, value = words
            try:
                figures[name] = int(value)
            except ValueError:
                try:
                    figures[name] = float(value)
                except ValueError:
                    figures[name] = value
    for name in ("level", "partitions", "std_tt_uw", "std_ss_uw"):
        if name not in figures:
            raise ReportError(f"{path}: no figure {name}")
    return figures


def share(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "    -"


def print_table(figures):
    total_tt, total_ss = figures["std_tt_uw"], figures["std_ss_uw"]
    say(f"{figures['level']}: leakage at TT (sign-off's power report) and SS (Liberty of the table), in uW")
    say(f"{'class':<16}{'cells':>10}{'TT uW':>12}{'share':>8}{'SS uW':>12}{'share':>8}")
    for name in CLASSES:
        prefix = f"class_{key(name)}"
        say(f"{name:<16}{figures[prefix + '_count']:>10}{figures[prefix + '_tt_uw']:>12.3f}"
            f"{share(figures[prefix + '_tt_uw'], total_tt):>8}{figures[prefix + '_ss_uw']:>12.3f}"
            f"{share(figures[prefix + '_ss_uw'], total_ss):>8}")
    say(f"{'standard cells':<16}{figures['std_count']:>10}{total_tt:>12.3f}{share(total_tt, total_tt):>8}"
        f"{total_ss:>12.3f}{share(total_ss, total_ss):>8}")
    say(f"{'flavour':<16}{'cells':>10}{'TT uW':>12}{'share':>8}{'SS uW':>12}{'share':>8}"
        f"  (fill, tap and decap left out)")
    for flavour in FLAVOUR_ORDER:
        prefix = f"flavour_{flavour}"
        say(f"{flavour:<16}{figures[prefix + '_count']:>10}{figures[prefix + '_tt_uw']:>12.3f}"
            f"{share(figures[prefix + '_tt_uw'], total_tt):>8}{figures[prefix + '_ss_uw']:>12.3f}"
            f"{share(figures[prefix + '_ss_uw'], total_ss):>8}")
    say(f"{'SRAMs apart':<16}{figures['sram_count']:>10}{figures['sram_tt_uw']:>12.3f}{'':>8}{'-':>12}"
        f"  (typical-only views, no SS figure)")
    if figures["partitions"]:
        say(f"{figures['partitions']} partitions ({figures['partition_masters']}) count in the block's summary")
    ratio = total_tt / figures["std_tt_table_uw"] if figures["std_tt_table_uw"] else 0.0
    say(f"standard cells at TT from the table's state mean: {figures['std_tt_table_uw']:.3f} uW, "
        f"sign-off's figure is {ratio:.3f} of it")


def compare(figures, earlier_path, max_ratio):
    earlier = read_figures(earlier_path)
    say(f"against {earlier['level']} ({earlier_path})")
    misses = []
    for corner in ("tt", "ss"):
        now, before = figures[f"std_{corner}_uw"], earlier[f"std_{corner}_uw"]
        ratio = now / before if before else float("inf")
        say(f"standard cells at {corner.upper()}: {now:.3f} uW against {before:.3f} uW, ratio {ratio:.3f}")
        if corner == "tt" and max_ratio is not None and ratio > max_ratio:
            misses.append(f"standard cells at TT {ratio:.3f} of {earlier['level']}, over {max_ratio:.2f}")
    # Total power must not rise. A level's figure is sign-off's power_mw, and the block's the top's plus every
    # copy of the partition's, counted alike in both revisions.
    if "power_mw" in figures and "power_mw" in earlier:
        now, before = figures["power_mw"], earlier["power_mw"]
        say(f"total power (sign-off's power_mw): {now:.4f} mW against {before:.4f} mW, "
            f"{now - before:+.4f} mW")
        if max_ratio is not None and now > before:
            misses.append(f"total power {now:.4f} mW above {earlier['level']}'s {before:.4f} mW")
    elif figures["copies"] > 1:
        say("total power: judged at each level, since the top's figure takes in its partitions")
    elif max_ratio is not None:
        misses.append("no total power to compare")
    for flavour in FLAVOUR_ORDER:
        name = f"flavour_{flavour}_count"
        say(f"{flavour} cells: {figures[name]} against {earlier.get(name, 0)}")
    if misses:
        raise ReportError("; ".join(misses))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    level = modes.add_parser("level", help="one level from its power report and DEF")
    level.add_argument("--level", required=True, help="name shown in the report, such as cxd_seg_d0")
    level.add_argument("--power", required=True, help="sign-off's instances.tsv at the power corner")
    level.add_argument("--signoff-report", help="sign-off's report.json, whose leakage_power_mw the sum must match")
    level.add_argument("--def", dest="def_file", required=True, help="the level's final.def")
    level.add_argument("--table", required=True, help="flavour table of scripts/flavour_table.py")
    level.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEF files")
    level.add_argument("--srams", nargs="*", default=[], help="SRAM masters")
    level.add_argument("--partitions", nargs="*", default=[], help="partition masters, counted by the block")
    block = modes.add_parser("block", help="the top and every copy of the partition")
    block.add_argument("--level", default="block")
    block.add_argument("--top", required=True, help="figures of the top")
    block.add_argument("--partition", required=True, help="figures of the partition")
    for mode in (level, block):
        mode.add_argument("--figures", help="figures file to write")
        mode.add_argument("--compare", help="figures file of an earlier revision")
        mode.add_argument("--max-ratio", type=float,
                          help="largest share of the earlier revision's standard-cell leakage at TT")
    arguments = parser.parse_args()

    try:
        figures = level_figures(arguments) if arguments.mode == "level" else block_figures(arguments)
        print_table(figures)
        if arguments.figures:
            write_figures(arguments.figures, figures)
            say(f"figures in {arguments.figures}")
        if arguments.compare:
            compare(figures, arguments.compare, arguments.max_ratio)
    except (OSError, ValueError, KeyError, ReportError) as error:
        say(f"FAIL {error}")
        return 1
    say(f"PASS {figures['level']}: standard cells {figures['std_tt_uw']:.3f} uW at TT and "
        f"{figures['std_ss_uw']:.3f} uW at SS, SRAMs {figures['sram_tt_uw']:.3f} uW at TT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
