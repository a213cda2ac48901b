#!/usr/bin/env python3
"""Footprint check of the threshold flavours"""

import argparse
import re
import sys
from collections import Counter

FLAVOUR_ORDER = ("R", "L", "SL")
IMPLANT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MASTER = re.compile(r"^(\S+_ASAP7_75t)_(R|L|SL)$")

# Coordinates are compared in steps of 0.1 nm, ten times finer than the kit's manufacturing grid.
STEPS_PER_UM = 10000

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"}
MACRO_STATEMENTS = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY",
                    "FIXEDMASK", "DENSITY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                  "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                  "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
GEOMETRY_STATEMENTS = {"LAYER", "WIDTH", "RECT", "POLYGON", "PATH", "VIA"}
SITE_STATEMENTS = {"CLASS", "SIZE", "SYMMETRY", "ROWPATTERN"}
UNITS_STATEMENTS = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "DATABASE", "FREQUENCY"}
PROPERTY_STATEMENTS = {"LIBRARY", "COMPONENTPIN", "PIN", "MACRO", "VIA", "VIARULE", "LAYER", "NONDEFAULTRULE"}
KEYWORDS = HEADER_STATEMENTS | MACRO_STATEMENTS | PIN_STATEMENTS | GEOMETRY_STATEMENTS | SITE_STATEMENTS | \
    {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}
VALUES = {
    "DIRECTION": {("INPUT",), ("OUTPUT",), ("OUTPUT", "TRISTATE"), ("INOUT",), ("FEEDTHRU",)},
    "USE": {("SIGNAL",), ("ANALOG",), ("POWER",), ("GROUND",), ("CLOCK",)},
    "SHAPE": {("ABUTMENT",), ("RING",), ("FEEDTHRU",)},
}


class LefError(Exception):
    pass


def say(text):
    print(f"lef: {text}", flush=True)


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def coordinate(word, where):
    try:
        return round(float(word) * STEPS_PER_UM)
    except ValueError:
        raise LefError(f"{where}: number expected, found {word!r}")


def show(value):
    return f"{value / STEPS_PER_UM:g}"


def statements(path):
    """Yield (line number, words) of every statement, block headers and END lines included."""
    with open(path) as lef:
        pending = []
        start = 0
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()

            # A statement may go on over several lines, but never into the next keyword.
            if pending and words and words[0] in KEYWORDS:
                raise LefError(f"{path}:{start}: statement {' '.join(pending[:6])} without its semicolon")
            while words:
                if not pending:
                    start = number
                    keyword = words[0]

                    # headers and ENDs carry no semicolon
                    if keyword in ("PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS"):
                        yield number, words[:1]
                        words = words[1:]
                        continue
                    if keyword == "END":
                        size = 2 if len(words) > 1 and words[1] != ";" else 1
                        yield number, words[:size]
                        words = words[size:]
                        continue
                    if keyword in ("MACRO", "PIN", "SITE") and ";" not in words:
                        yield number, words[:2]
                        words = words[2:]
                        continue
                if ";" in words:
                    end = words.index(";")
                    pending.extend(words[:end])
                    if not pending:
                        raise LefError(f"{path}:{number}: empty statement")
                    yield start, pending
                    pending = []
                    words = words[end + 1:]
                else:
                    pending.extend(words)
                    words = []
        if pending:
            raise LefError(f"{path}:{start}: statement {' '.join(pending[:6])} without its semicolon")


def shape(words, layer, where):
    """Canonical form of one geometry statement."""
    keyword = words[0]
    rest = words[1:]
    mask = ()
    if rest[:1] == ["MASK"]:
        mask = ("MASK", rest[1])
        rest = rest[2:]
    if keyword == "RECT":
        if len(rest) != 4:
            raise LefError(f"{where}: RECT needs four numbers")
        x1, y1, x2, y2 = (coordinate(word, where) for word in rest)
        return (layer, "RECT") + mask + (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if keyword in ("POLYGON", "PATH"):
        if len(rest) < 4 or len(rest) % 2:
            raise LefError(f"{where}: {keyword} needs pairs of numbers")
        return (layer, keyword) + mask + tuple(coordinate(word, where) for word in rest)
    if keyword == "VIA":
        if len(rest) != 3:
            raise LefError(f"{where}: VIA needs a point and a via name")
        return (layer, "VIA") + mask + (coordinate(rest[0], where), coordinate(rest[1], where), rest[2])
    raise LefError(f"{where}: geometry {keyword} not understood")


def layer_name(words, flavour, where):
    if len(words) < 2:
        raise LefError(f"{where}: LAYER without a name")
    name = words[1]
    # Each flavour draws its own threshold implant (RVTN and RVTP in R, LVTN and LVTP in L, and so on) over
    # the whole cell. Compare that layer as one name, so that only another flavour's implant shows.
    implant = IMPLANT.get(flavour)
    if implant and name in (implant + "N", implant + "P"):
        name = "VT" + name[-1] + " (own implant)"
    return (name,) + tuple(words[2:])


def read_geometry(lines, flavour, path):
    """Shapes of one PORT or OBS block up to its END."""
    shapes = []
    layer = None
    for number, words in lines:
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword == "END" and len(words) == 1:
            return shapes
        if keyword == "END":
            raise LefError(f"{where}: END {words[1]} inside a PORT or OBS")
        if keyword not in GEOMETRY_STATEMENTS and not (keyword == "CLASS" and layer is None):
            raise LefError(f"{where}: statement {keyword} not understood in a PORT or OBS")
        if keyword == "LAYER":
            layer = layer_name(words, flavour, where)
        elif keyword == "CLASS":
            shapes.append(("CLASS",) + tuple(words[1:]))
        elif keyword == "WIDTH":
            if layer is None or len(words) != 2:
                raise LefError(f"{where}: WIDTH not understood")
            layer = layer[:1] + ("WIDTH", show(coordinate(words[1], where)))
        else:
            if layer is None and keyword != "VIA":
                raise LefError(f"{where}: {keyword} before any LAYER")
            shapes.append(shape(words, layer or ("(no layer)",), where))
    raise LefError(f"{path}: file ends inside a PORT or OBS")


def read_macro(name, lines, path):
    match = MASTER.match(name)
    flavour = match.group(2) if match else None
    macro = {"file": path, "header": {}, "pins": {}, "obs": Counter()}
    for number, words in lines:
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword == "END":
            if words[1:] != [name]:
                raise LefError(f"{where}: END {' '.join(words[1:])} inside MACRO {name}")
            return macro
        if keyword == "PIN":
            if len(words) != 2:
                raise LefError(f"{where}: PIN without a name")
            macro["pins"][words[1]] = read_pin(words[1], lines, flavour, path)
        elif keyword == "OBS":
            macro["obs"].update(read_geometry(lines, flavour, path))
        elif keyword in MACRO_STATEMENTS:
            value = words[1:]
            if keyword == "FOREIGN":
                if not value:
                    raise LefError(f"{where}: FOREIGN without a name")
                if len(value) not in (1, 3, 4):
                    raise LefError(f"{where}: FOREIGN not understood")
                value = ["(own name)" if value[0] == name else value[0]] + \
                    [show(coordinate(word, where)) for word in value[1:3]] + value[3:]
            elif keyword == "ORIGIN":
                if len(value) != 2:
                    raise LefError(f"{where}: ORIGIN not understood")
                value = [show(coordinate(word, where)) for word in value]
            elif keyword == "SYMMETRY":
                if not value or any(word not in ("X", "Y", "R90") for word in value):
                    raise LefError(f"{where}: SYMMETRY not understood")
            elif keyword in ("CLASS", "SITE") and not value:
                raise LefError(f"{where}: {keyword} without a value")
            elif keyword == "SIZE":
                if len(value) != 3 or value[1] != "BY":
                    raise LefError(f"{where}: SIZE not understood")
                value = [show(coordinate(value[0], where)), "BY", show(coordinate(value[2], where))]
            key = keyword if keyword != "PROPERTY" else f"PROPERTY {value[0] if value else ''}"
            if key in macro["header"]:
                raise LefError(f"{where}: second {key} in MACRO {name}")
            macro["header"][key] = " ".join(value)
        else:
            raise LefError(f"{where}: statement {keyword} not understood in MACRO {name}")
    raise LefError(f"{path}: file ends inside MACRO {name}")


def read_pin(name, lines, flavour, path):
    pin = {"attributes": {}, "ports": Counter()}
    for number, words in lines:
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword == "END":
            if words[1:] != [name]:
                raise LefError(f"{where}: END {' '.join(words[1:])} inside PIN {name}")
            return pin
        if keyword == "PORT":
            shapes = read_geometry(lines, flavour, path)
            pin["ports"][tuple(sorted(shapes, key=repr))] += 1
        elif keyword in VALUES:
            if tuple(words[1:]) not in VALUES[keyword]:
                raise LefError(f"{where}: {' '.join(words)} not understood in PIN {name}")
            pin["attributes"].setdefault(keyword, []).append(" ".join(words[1:]))
        elif keyword in PIN_STATEMENTS:
            key = keyword if keyword not in ("PROPERTY",) else f"PROPERTY {words[1] if len(words) > 1 else ''}"
            pin["attributes"].setdefault(key, []).append(" ".join(words[1:]))
        else:
            raise LefError(f"{where}: statement {keyword} not understood in PIN {name}")
    raise LefError(f"{path}: file ends inside PIN {name}")


def read_block(lines, end_name, allowed, path):
    statements_seen = []
    for number, words in lines:
        if words[0] == "END":
            if words[1:] != [end_name]:
                raise LefError(f"{path}:{number}: END {' '.join(words[1:])} where END {end_name} belongs")
            return statements_seen
        if words[0] not in allowed:
            raise LefError(f"{path}:{number}: statement {words[0]} not understood in {end_name}")
        statements_seen.append(" ".join(words))
    raise LefError(f"{path}: file ends inside {end_name}")


def read_lef(path):
    macros = {}
    sites = {}
    lines = iter(statements(path))
    ended = False
    for number, words in lines:
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword == "MACRO":
            if len(words) != 2:
                raise LefError(f"{where}: MACRO without a name")
            if words[1] in macros:
                raise LefError(f"{where}: MACRO {words[1]} a second time")
            macros[words[1]] = read_macro(words[1], lines, path)
        elif keyword == "SITE":
            sites[words[1]] = read_block(lines, words[1], SITE_STATEMENTS, path)
        elif keyword == "UNITS":
            read_block(lines, "UNITS", UNITS_STATEMENTS, path)
        elif keyword == "PROPERTYDEFINITIONS":
            read_block(lines, "PROPERTYDEFINITIONS", PROPERTY_STATEMENTS, path)
        elif keyword == "END" and words[1:] == ["LIBRARY"]:
            ended = True
            break
        elif keyword in HEADER_STATEMENTS:
            continue
        else:
            raise LefError(f"{where}: statement {' '.join(words[:3])} not understood")
    for number, words in lines:
        raise LefError(f"{path}:{number}: statement after END LIBRARY")
    if not ended:
        raise LefError(f"{path}: no END LIBRARY, so the file may be cut short")
    return macros, sites


def shape_text(item):
    words = []
    for part in item:
        if isinstance(part, tuple):
            words.append(" ".join(part))
        elif isinstance(part, int):
            words.append(show(part))
        else:
            words.append(part)
    return " ".join(words)


def compare(reference, other):
    """Differences of one macro against the reference flavour of its base, as text lines."""
    reference_flavour, reference_macro = reference
    other_flavour, other_macro = other
    found = []
    keys = sorted(set(reference_macro["header"]) | set(other_macro["header"]))
    for key in keys:
        mine = reference_macro["header"].get(key, "(none)")
        theirs = other_macro["header"].get(key, "(none)")
        if mine != theirs:
            found.append(f"{key} {mine} in {reference_flavour}, {theirs} in {other_flavour}")
    pins = set(reference_macro["pins"]) | set(other_macro["pins"])
    for pin in sorted(pins):
        if pin not in other_macro["pins"]:
            found.append(f"pin {pin} only in {reference_flavour}")
            continue
        if pin not in reference_macro["pins"]:
            found.append(f"pin {pin} only in {other_flavour}")
            continue
        mine, theirs = reference_macro["pins"][pin], other_macro["pins"][pin]
        for key in sorted(set(mine["attributes"]) | set(theirs["attributes"])):
            left = " ".join(mine["attributes"].get(key, ["(none)"]))
            right = " ".join(theirs["attributes"].get(key, ["(none)"]))
            if left != right:
                found.append(f"pin {pin} {key} {left} in {reference_flavour}, {right} in {other_flavour}")
        if mine["ports"] != theirs["ports"]:
            left = Counter(item for port in mine["ports"].elements() for item in port)
            right = Counter(item for port in theirs["ports"].elements() for item in port)
            for item in sorted((left - right).elements(), key=repr):
                found.append(f"pin {pin} port {shape_text(item)} only in {reference_flavour}")
            for item in sorted((right - left).elements(), key=repr):
                found.append(f"pin {pin} port {shape_text(item)} only in {other_flavour}")
            if left == right:
                found.append(f"pin {pin} has its shapes grouped into other PORTs in {other_flavour}")
    mine, theirs = reference_macro["obs"], other_macro["obs"]
    for item in sorted((mine - theirs).elements(), key=repr):
        found.append(f"OBS {shape_text(item)} only in {reference_flavour}")
    for item in sorted((theirs - mine).elements(), key=repr):
        found.append(f"OBS {shape_text(item)} only in {other_flavour}")
    return found


def read_masters(path):
    names = []
    with open(path) as listing:
        for line in listing:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="+", help="cell LEF files of the flavours")
    parser.add_argument("--masters", help="file naming the masters to compare, one a line")
    arguments = parser.parse_args()

    # read every LEF
    macros = {}
    sites = {}
    try:
        for path in arguments.lef:
            found, found_sites = read_lef(path)
            for name in found:
                if name in macros:
                    raise LefError(f"{path}: MACRO {name} also stands in {macros[name]['file']}")
            macros.update(found)
            for name, text in found_sites.items():
                sites.setdefault(name, []).append((path, text))
            say(f"{path}: {len(found)} macros, {sum(len(macro['pins']) for macro in found.values())} pins")
        chosen = None
        if arguments.masters:
            chosen = read_masters(arguments.masters)
            missing = [name for name in chosen if name not in macros]
            if missing:
                raise LefError(f"{arguments.masters}: {len(missing)} masters in no LEF file: {', '.join(missing[:8])}")
            say(f"{arguments.masters}: {len(chosen)} masters to compare")
    except (OSError, UnicodeDecodeError) as error:
        say(f"FAIL cannot read {error}")
        sys.exit(2)
    except LefError as error:
        say(f"FAIL {error}")
        sys.exit(2)

    # group the masters by base
    bases = {}
    plain = []
    for name in (chosen if chosen is not None else macros):
        match = MASTER.match(name)
        if not match:
            plain.append(name)
            continue
        bases.setdefault(match.group(1), {})[match.group(2)] = macros[name]
    if plain:
        say(f"{len(plain)} macros without a flavour suffix left out: {', '.join(sorted(plain)[:6])}")

    # compare every flavour of a base with the first one in R, L, SL order
    differences = 0
    differing = []
    compared = 0
    alone = []
    for base in sorted(bases):
        flavours = [flavour for flavour in FLAVOUR_ORDER if flavour in bases[base]]
        if len(flavours) < 2:
            alone.append(f"{base}_{flavours[0]}")
            continue
        reference = (flavours[0], bases[base][flavours[0]])
        base_differences = 0
        for flavour in flavours[1:]:
            found = compare(reference, (flavour, bases[base][flavour]))
            compared += 1
            for line in found:
                say(f"DIFF {base}_{flavour} against {base}_{flavours[0]}: {line}")
            base_differences += len(found)
        if base_differences:
            differences += base_differences
            differing.append(base)

    # compare sites defined in several files
    for name, definitions in sorted(sites.items()):
        for path, text in definitions[1:]:
            if text != definitions[0][1]:
                say(f"DIFF site {name} in {path} differs from {definitions[0][0]}")
                differences += 1
                differing.append(f"site {name}")

    # give the verdict
    with_flavours = len(bases) - len(alone)
    say(f"{plural(with_flavours, 'base')} with two or more flavours, {plural(compared, 'macro')} compared with the "
        f"first flavour of their base")
    if alone:
        say(f"{len(alone)} masters without another flavour to compare: {', '.join(alone[:6])}")
    if with_flavours == 0:
        print("check: FAIL no base with two or more flavours to compare", flush=True)
        sys.exit(1)
    if differences:
        print(f"check: FAIL {plural(differences, 'difference')} in {plural(len(differing), 'base')}: "
              f"{', '.join(differing[:10])}", flush=True)
        sys.exit(1)
    print(f"check: PASS {plural(with_flavours, 'base')} alike in every flavour, {plural(compared, 'macro')} compared",
          flush=True)
    sys.exit(0)


if __name__ == "__main__":
    main()
