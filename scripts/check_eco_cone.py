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
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        cells[name.strip()] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    say(f"{path}: {len(cells)} cells")
    return cells


def is_output(outputs, master, pin):
    return pin in outputs[master] or pin.split("[")[0] in outputs[master]


def fan_in_cone(cells, outputs, endpoints):
    """Return the combinational cells behind the endpoint pins, and the registers and blocks at the
    cone's edge."""
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            fail(f"master {master} of {name} is in no LEF file")
        for pin, net in pins.items():
            if is_output(outputs, master, pin):
                drivers[net] = name
    cone = set()
    edge = set()
    nets = []
    for name, pin in endpoints:
        if pin not in cells[name][1]:
            fail(f"{name} has no pin {pin}")
        nets.append(cells[name][1][pin])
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
        nets.extend(net for pin, net in pins.items() if not is_output(outputs, master, pin))
    return cone, edge


def endpoints_of(cells, registers, pins):
    """Take the D pin of each register, the enable of the clock gate that clocks it, and the named pins."""
    gates = {}
    for name, (master, connections) in cells.items():
        if master.startswith("ICG") and "GCLK" in connections:
            gates[connections["GCLK"]] = name
    endpoints = [(register, "D") for register in registers]
    for register in registers:
        gate = gates.get(cells[register][1].get("CLK"))
        if gate is not None:
            endpoints.append((gate, "ENA"))
    endpoints.extend(pins)
    return sorted(set(endpoints))


def reaches(cells, outputs, starts, target):
    """Tell which start cells drive, through any cells, a cell whose name matches target."""
    # The scan chain links every register to the next, so its pins are left out.
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if not is_output(outputs, master, pin) and pin not in ("SI", "SE"):
                loads.setdefault(net, set()).add(name)
    result = {}
    for start in starts:
        seen = {start}
        frontier = [start]
        found = False
        while frontier and not found:
            name = frontier.pop()
            master, connections = cells[name]
            for pin, net in connections.items():
                if not is_output(outputs, master, pin):
                    continue
                for load in loads.get(net, ()):
                    if target.fullmatch(load.lstrip("\\")):
                        found = True
                    if load not in seen:
                        seen.add(load)
                        frontier.append(load)
        result[start] = found
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="netlist that the ECO started from")
    parser.add_argument("--after", required=True, help="netlist that the ECO wrote")
    parser.add_argument("--registers", required=True, help="regular expression of the changed registers")
    parser.add_argument("--pins", default="", help="regular expression of other changed input pins, as cell/pin")
    parser.add_argument("--reaches", default="", help="regular expression of the registers that every changed "
                        "register and pin must feed")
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
    pins = []
    if options.pins:
        pin_pattern = re.compile(options.pins)
        pins = sorted((name, pin) for name, (master, connections) in after.items() for pin in connections
                      if pin_pattern.fullmatch(f"{name.lstrip(chr(92))}/{pin}"))
        if not pins:
            fail(f"no pin matches {options.pins}")
        missing = [f"{name}/{pin}" for name, pin in pins if name not in before or pin not in before[name][1]]
        if missing:
            fail(f"pins missing before the ECO: {' '.join(missing[:5])}")
        say(f"{len(pins)} changed pins of {len(set(name for name, pin in pins))} cells")
    endpoints = endpoints_of(after, registers, pins)
    if endpoints != endpoints_of(before, registers, pins):
        fail("the clock gates of the changed registers differ before and after the ECO")
    gates = sorted(set(name for name, pin in endpoints if pin == "ENA"))
    say(f"{len(endpoints)} endpoints, with the enables of {len(gates)} clock gates")

    # show that every changed register and pin feeds the target registers
    if options.reaches:
        starts = sorted(set(registers) | set(name for name, pin in pins))
        fed = reaches(after, outputs, starts, re.compile(options.reaches))
        unfed = [name for name in starts if not fed[name]]
        for name in unfed[:10]:
            say(f"feeds no register matching {options.reaches}: {name}")
        if unfed:
            fail(f"{len(unfed)} changed cells feed no register matching {options.reaches}")
        say(f"every one of {len(starts)} changed registers and pin owners feeds {options.reaches}")

    # take the cone on both sides
    cone_after, edge_after = fan_in_cone(after, outputs, endpoints)
    cone_before, edge_before = fan_in_cone(before, outputs, endpoints)
    say(f"cone {len(cone_before)} cells before, {len(cone_after)} after")

    # compare every cell
    added = set(after) - set(before)
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(after) & set(before) if after[name][0] != before[name][0])
    rewired = sorted(name for name in set(after) & set(before) if after[name][1] != before[name][1])
    say(f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(rewired)} with other nets")

    # Every change must lie in the cone. A register or block at the cone's edge may drive a new net, such as
    # a repair buffer's input, but keeps its master.
    # A repair buffer that a changed net gained may also drive that net's old loads, outside the cone. It is
    # accepted when its input goes back, through added buffers alone, to a net that the cone reads.
    drivers = {net: name for name, (master, connections) in after.items() for pin, net in connections.items()
               if is_output(outputs, master, pin)}
    cone_nets = set(net for name in cone_after for pin, net in after[name][1].items()
                    if not is_output(outputs, after[name][0], pin))

    def repair_buffer(name):
        seen = set()
        while name in added and after[name][0].startswith("BUF") and name not in seen:
            seen.add(name)
            net = after[name][1].get("A")
            if net in cone_nets:
                return True
            name = drivers.get(net)
        return False

    outside = []
    repairs = 0
    for name in sorted(added) + resized:
        if name in cone_after:
            continue
        if name in added and repair_buffer(name):
            repairs += 1
            continue
        outside.append(f"{name} ({'added' if name in added else 'resized'}, {after[name][0]})")
    for name in removed:
        if name not in cone_before:
            outside.append(f"{name} (removed, {before[name][0]})")
    say(f"{repairs} repair buffers on nets that the cone reads, driving loads outside it")
    # A load that a repair buffer on a changed net now drives sits behind an added cell.
    owners = set(registers) | set(name for name, pin in endpoints)
    behind = 0
    for name in rewired:
        if name in cone_after | edge_after | cone_before | owners:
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
        f"{len(registers)} registers and {len(pins)} other pins")


if __name__ == "__main__":
    main()
