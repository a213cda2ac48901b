#!/usr/bin/env python3
"""Functional ECO cone check"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
BOUNDARY = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|fakeram|cxd_seg)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def say(text):
    print(f"eco-cone: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_outputs(lef_files):
    """Read the output pins of every master from the LEF files."""
    outputs = {}
    for path in lef_files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
    return outputs


def read_netlist(path):
    """Read the cells of a netlist as name: (master, {pin: net}), physical cells left out."""
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign") or PHYSICAL.match(master):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.strip()] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    say(f"{path}: {len(cells)} cells")
    return cells


def fan_in_cone(cells, outputs, registers):
    """Return the combinational cells behind the D pins of the registers, and the registers and blocks
    at the cone's edge."""
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            fail(f"master {master} of {name} is in no LEF file")
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = name
    cone = set()
    edge = set()
    nets = [cells[register][1]["D"] for register in registers]
    while nets:
        net = nets.pop()
        driver = drivers.get(net)
        if driver is None or driver in cone or driver in edge:
            continue
        master, pins = cells[driver]
        if BOUNDARY.match(master):
            edge.add(driver)
            continue
        cone.add(driver)
        nets.extend(net for pin, net in pins.items() if pin not in outputs[master])
    return cone, edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="netlist that the ECO started from")
    parser.add_argument("--after", required=True, help="netlist that the ECO wrote")
    parser.add_argument("--registers", required=True, help="regular expression of the changed registers")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    outputs = read_outputs(options.lef)
    before = read_netlist(options.before)
    after = read_netlist(options.after)

    # find the changed registers
    pattern = re.compile(options.registers)
    registers = sorted(name for name in after if pattern.fullmatch(name.lstrip("\\")))
    if not registers:
        fail(f"no register matches {options.registers}")
    missing = [name for name in registers if name not in before or "D" not in after[name][1]]
    if missing:
        fail(f"registers missing before the ECO or without a D pin: {' '.join(missing[:5])}")
    say(f"{len(registers)} changed registers")

    # take the cone on both sides
    cone_after, edge_after = fan_in_cone(after, outputs, registers)
    cone_before, edge_before = fan_in_cone(before, outputs, registers)
    say(f"cone {len(cone_before)} cells before, {len(cone_after)} after")

    # compare every cell
    added = set(after) - set(before)
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(after) & set(before) if after[name][0] != before[name][0])
    rewired = sorted(name for name in set(after) & set(before) if after[name][1] != before[name][1])
    say(f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(rewired)} with other nets")

    # Every change must lie in the cone. A register or block at the cone's edge may drive a new net, such as
    # a repair buffer's input, but keeps its master.
    outside = []
    for name in sorted(added) + resized:
        if name not in cone_after:
            outside.append(f"{name} ({'added' if name in added else 'resized'}, {after[name][0]})")
    for name in removed:
        if name not in cone_before:
            outside.append(f"{name} (removed, {before[name][0]})")
    # A load that a repair buffer on a changed net now drives sits behind an added cell.
    drivers = {net: name for name, (master, pins) in after.items() for pin, net in pins.items()
               if pin in outputs[master]}
    behind = 0
    for name in rewired:
        if name in cone_after | edge_after | cone_before | set(registers):
            continue
        changed = [pin for pin, net in after[name][1].items() if before[name][1].get(pin) != net]
        if changed and all(drivers.get(after[name][1][pin]) in added for pin in changed):
            behind += 1
            continue
        outside.append(f"{name} (other nets, {after[name][0]})")
    say(f"{behind} loads moved behind added cells")
    for name in outside[:20]:
        say(f"outside the cone: {name}")
    if outside:
        fail(f"{len(outside)} changed cells lie outside the cone of the {len(registers)} registers")
    say(f"PASS {len(added)} added, {len(resized)} resized, {len(removed)} removed, all in the cone of "
        f"{len(registers)} registers")


if __name__ == "__main__":
    main()
