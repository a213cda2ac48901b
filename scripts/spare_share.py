#!/usr/bin/env python3
"""Spare share of a C0-sized fix"""

import argparse
import bisect
import gzip
import re
import sys
from collections import Counter, namedtuple

import check_spares

# Every fix is timed from the slowest driver in C0's cones into one input of the same flop.
DRIVER = ("SDFHx1_ASAP7_75t_R", "CLK", "QN")
SINK = ("SDFHx1_ASAP7_75t_R", "D")
CLOCK = "core_clk"

# the spares that stand in for each kind of C0 cell, from input to output, with the pins a stage may use
Stage = namedtuple("Stage", "function pins")
KINDS = {
    "AND2": ((Stage("and2", None),), {"and2": 1}),
    "AND4": ((Stage("and2", None), Stage("and2", None)), {"and2": 3}),
    "OR2": ((Stage("or3", None),), {"or3": 1}),
    "OR3": ((Stage("or3", None),), {"or3": 1}),
    "OR4": ((Stage("or5", None),), {"or5": 1}),
    "OR5": ((Stage("or5", None),), {"or5": 1}),
    "OA31": ((Stage("or3", None), Stage("oa21", ("A1", "A2"))), {"or3": 1, "oa21": 1}),
    "NOR2": ((Stage("nor2", None),), {"nor2": 1}),
    "NOR3": ((Stage("or3", None), Stage("nor2", None)), {"or3": 1, "nor2": 1}),
    "INV": ((Stage("inverter", None),), {"inverter": 1}),
    "BUF": ((Stage("buffer", None),), {"buffer": 1}),
}
KIND = re.compile(r"([A-Z]+[0-9]*)x")
EDGES = ("rise", "fall")

Group = namedtuple("Group", "kind arguments attributes groups")
TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+')


def say(text):
    print(f"share: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Liberty reading

def parse_statements(tokens, position, source, top=False):
    """Parse the statements of one group up to its closing brace, or of the whole text."""
    attributes = {}
    groups = []
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return attributes, groups, position + 1
        if name == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            # A simple attribute holds one word or string, and the kit leaves out some of their semicolons.
            if position + 2 >= len(tokens) or tokens[position + 2] in ("(", ")", "{", "}", ":", ";"):
                raise ValueError(f"{source}: attribute {name} has no value")
            attributes[name] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            try:
                end = tokens.index(")", position + 2)
            except ValueError:
                raise ValueError(f"{source}: {name} has no closing parenthesis")
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                inner, nested, position = parse_statements(tokens, position + 1, source)
                groups.append(Group(name, arguments, inner, nested))
            else:
                attributes[name] = arguments
        else:
            raise ValueError(f"{source}: cannot read {name!r} followed by {following!r}")
    if not top:
        raise ValueError(f"{source}: group not closed")
    return attributes, groups, position


def parse_group(text, source):
    tokens = TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
    attributes, groups, position = parse_statements(tokens, 0, source, top=True)
    if position != len(tokens) or len(groups) != 1:
        raise ValueError(f"{source}: expected one group")
    return groups[0]


def block_at(text, start):
    """Return the text from start through the brace that closes the first brace after it."""
    opening = text.index("{", start)
    depth = 0
    for match in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:opening + match.end()]
    raise ValueError("unbalanced braces")


class Table:
    """One NLDM table, looked up by input transition and load, extrapolated linearly past its ends."""

    VARIABLES = ("input_net_transition", "total_output_net_capacitance")

    def __init__(self, group, templates, where):
        template = group.arguments[0] if group.arguments else ""
        if template not in templates:
            raise ValueError(f"{where}: table template {template!r} not in the library")
        variables, indices = templates[template]
        if sorted(variables) != sorted(self.VARIABLES):
            raise ValueError(f"{where}: table of {', '.join(variables) or 'no variables'}")
        indices = [group.attributes.get(f"index_{axis + 1}", indices[axis] if axis < len(indices) else None)
                   for axis in range(2)]
        if None in indices or "values" not in group.attributes:
            raise ValueError(f"{where}: table without indices or values")
        axes = [[float(value) for value in index[0].split(",")] for index in indices]
        rows = [[float(value) for value in row.split(",")] for row in group.attributes["values"]]
        if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows) or min(map(len, axes)) < 2:
            raise ValueError(f"{where}: values do not fit the indices")

        # keep input transition down the rows and load across
        if variables[0] != self.VARIABLES[0]:
            axes.reverse()
            rows = [list(column) for column in zip(*rows)]
        self.axes = axes
        self.rows = rows

    @staticmethod
    def locate(axis, value):
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def at(self, transition, load):
        (row, down), (column, across) = self.locate(self.axes[0], transition), self.locate(self.axes[1], load)
        upper = self.rows[row][column] + across * (self.rows[row][column + 1] - self.rows[row][column])
        lower = self.rows[row + 1][column] + across * (self.rows[row + 1][column + 1] - self.rows[row + 1][column])
        return upper + down * (lower - upper)


class Cell:
    def __init__(self, name, group, templates, path):
        self.name = name
        self.path = path
        self.templates = templates
        self.pins = {pin.arguments[0]: pin for pin in group.groups if pin.kind == "pin" and pin.arguments}

    def capacitance(self, pin):
        if pin not in self.pins or "capacitance" not in self.pins[pin].attributes:
            fail(f"{self.path}: no capacitance of {self.name}/{pin}")
        return float(self.pins[pin].attributes["capacitance"])

    def arcs(self, output, related):
        if output not in self.pins:
            fail(f"{self.path}: {self.name} has no pin {output}")
        found = [timing for timing in self.pins[output].groups
                 if timing.kind == "timing" and timing.attributes.get("related_pin") == related]
        if not found:
            fail(f"{self.path}: no timing arc of {self.name} from {related} to {output}")
        return found

    def table(self, timing, kind, where):
        for group in timing.groups:
            if group.kind == kind:
                try:
                    return Table(group, self.templates, where)
                except ValueError as error:
                    fail(f"{self.path}: {error}")
        fail(f"{self.path}: no {kind} table for {where}")

    def switch(self, related, output, edge, transition, load):
        """Delay and output transition of each output edge that an input edge causes."""
        result = {}
        for timing in self.arcs(output, related):
            sense = timing.attributes.get("timing_sense", "non_unate")
            for out in EDGES:
                if (sense == "positive_unate" and out != edge) or (sense == "negative_unate" and out == edge):
                    continue
                where = f"{self.name} {related} to {output} {out}"
                delay = self.table(timing, f"cell_{out}", where).at(transition, load)
                slew = self.table(timing, f"{out}_transition", where).at(transition, load)
                if out not in result or delay > result[out][0]:
                    result[out] = (delay, slew)
        return result


def read_templates(header, source):
    """Table templates of a library, whose units must be the ps and fF that the wire figures take."""
    time = re.search(r'time_unit\s*:\s*"?1ps"?', header)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", header)
    if not time or not load:
        raise ValueError("units are not 1ps and 1ff")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(", header):
        group = parse_group(block_at(header, match.start()), source)
        variables = [group.attributes[key] for key in ("variable_1", "variable_2") if key in group.attributes]
        indices = [group.attributes[key] for key in ("index_1", "index_2") if key in group.attributes]
        templates[group.arguments[0]] = (variables, indices)
    return templates


def read_cells(paths, names):
    """Find each named cell in the Liberty files, in the order the timer reads them."""
    cells = {}
    for path in paths:
        wanted = [name for name in names if name not in cells]
        if not wanted:
            break
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            fail(f"cannot read Liberty {path}: {error}")
        found = {}
        for name in wanted:
            match = re.search(r"\n\s*cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
            if match:
                found[name] = match.start()
        if not found:
            continue
        try:
            templates = read_templates(text[:re.search(r"\n\s*cell\s*\(", text).start()], path)
            for name, start in found.items():
                cells[name] = Cell(name, parse_group(block_at(text, start), path), templates, path)
                say(f"{name} from {path}")
        except ValueError as error:
            fail(f"{path}: {error}")
    missing = [name for name in names if name not in cells]
    if missing:
        fail(f"no Liberty cell {', '.join(missing)} in the {len(paths)} files")
    return cells


# inputs

def read_timer(path):
    """Read the timer's list: the kit's files, the clocks and C0's added cells."""
    setup = {"liberty": [], "period": {}}
    cells = []
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                try:
                    if not words:
                        continue
                    if words[0] == "liberty" and len(words) == 2:
                        setup["liberty"].append(words[1])
                    elif words[0] in ("wire_rc", "clock_transition") and len(words) == 2:
                        setup[words[0]] = words[1] if words[0] == "wire_rc" else float(words[1])
                    elif words[0] == "period" and len(words) == 3:
                        setup["period"][words[1]] = float(words[2])
                    elif words[0] == "cell" and len(words) == 6:
                        name, master, x, y, slack = words[1:]
                        cells.append((name, master, float(x), float(y), float(slack)))
                    else:
                        raise ValueError("unknown line")
                except ValueError:
                    fail(f"{path}:{number}: cannot read {line.strip()!r}")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for key in ("wire_rc", "clock_transition"):
        if key not in setup:
            fail(f"{path} gives no {key}")
    if not setup["liberty"] or CLOCK not in setup["period"] or not cells:
        fail(f"{path} lacks Liberty files, the period of {CLOCK} or C0's cells")
    return setup, cells


def read_wire_rc(path):
    """Resistance in kOhm and capacitance in fF per um of the signal wire that the flow estimates with."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text, re.M)
    if not match:
        fail(f"{path} sets no signal wire RC")
    return float(match.group(1)), float(match.group(2))


def read_groups(design, lef_files):
    """Complete spare groups of the D0 top, each as the centres of its cells by function."""
    sizes = check_spares.read_sizes(lef_files)
    units, components, logic, spares, partitions, nets, spare_pins = check_spares.read_def(design)
    numbers = set()
    for name in spares:
        found = check_spares.SPARE_NAME.fullmatch(name)
        if not found:
            fail(f"spare name {name} does not fit spare_N_function")
        numbers.add(int(found.group(1)))
    groups = {}
    for number in sorted(numbers):
        # Leave the spread open, because the distance to the farthest cell already counts it.
        problems, rewired, centre, cells = check_spares.check_group(number, spares, nets, spare_pins, sizes, units,
                                                                    float("inf"))
        if problems:
            say(f"group {number} left out: {problems[0]}")
            continue
        groups[number] = {function: check_spares.centre_of(spares[f"spare_{number}_{function}"], sizes, units)
                          for function in check_spares.GROUP}
    if not groups:
        fail(f"no complete spare group in {design}")
    return groups


# delays

Arrival = namedtuple("Arrival", "delay transition resistance")


class Path:
    """Delays of a fix: the flop's wire out to a group, the spares in turn and the wire back to the loads."""

    def __init__(self, cells, functions, resistance, capacitance, length, clock_transition):
        self.cells = cells
        self.functions = functions
        self.resistance = resistance
        self.capacitance = capacitance
        self.length = length
        self.clock_transition = clock_transition
        self.wire = capacitance * length
        self.sink = cells[SINK[0]].capacitance(SINK[1])

    def elmore(self, length, load):
        return self.resistance * length * (self.capacitance * length / 2 + load)

    def cell(self, stage):
        return self.cells[self.functions[stage.function][0]]

    def pins(self, stage):
        return stage.pins or self.functions[stage.function][1]

    def wire_out(self, load):
        """Delay that the wire adds behind the flop, transition at the spare and effective resistance, by edge."""
        driver = self.cells[DRIVER[0]]
        near = driver.switch(DRIVER[1], DRIVER[2], "rise", self.clock_transition, load)
        far = driver.switch(DRIVER[1], DRIVER[2], "rise", self.clock_transition, load + self.wire)
        return {edge: Arrival(far[edge][0] - near[edge][0] + self.elmore(self.length, load), far[edge][1],
                              (far[edge][0] - near[edge][0]) / self.wire) for edge in EDGES}

    def worst(self, stages, hop):
        """Worst fix over input pins and edges: total, wire out, input transition, last gate alone and arcs."""
        worst = None
        for pin in self.pins(stages[0]):
            for edge, arrival in self.wire_out(self.cell(stages[0]).capacitance(pin)).items():
                total, alone, arcs = self.through(stages, hop, 0, pin, edge, arrival.transition, arrival.delay,
                                                  [f"{pin} {edge}"])
                if worst is None or total > worst[0]:
                    worst = (total, arrival.delay, arrival.transition, alone, arcs)
        return worst

    def through(self, stages, hop, index, pin, edge, transition, spent, arcs):
        stage = stages[index]
        cell = self.cell(stage)
        output = self.functions[stage.function][2]
        if index == len(stages) - 1:
            loads = [(None, self.wire + self.sink, self.elmore(self.length, self.sink))]
        else:
            following = self.cell(stages[index + 1])
            loads = [(after, self.capacitance * hop + following.capacitance(after),
                      self.elmore(hop, following.capacitance(after))) for after in self.pins(stages[index + 1])]
        worst = None
        for after, load, wire in loads:
            for out, (delay, slew) in cell.switch(pin, output, edge, transition, load).items():
                route = arcs + [f"{output} {out}"]
                if after is None:
                    alone = cell.switch(pin, output, edge, transition, self.sink)[out][0]
                    found = (spent + delay + wire, alone, route)
                else:
                    found = self.through(stages, hop, index + 1, after, out, slew, spent + delay + wire,
                                         route + [f"{after} {out}"])
                if worst is None or found[0] > worst[0]:
                    worst = found
        return worst


# matching

def distance(x, y, group):
    return max(abs(x - cx) + abs(y - cy) for cx, cy in group.values())


def match(cells, groups, stock, costs, with_slack):
    """Give each C0 cell the nearest group in reach that still holds its spares, the cells with the fewest
    groups in reach first."""
    left = {number: Counter(stock) for number in groups}
    taken, slow, short = Counter(), Counter(), Counter()
    for name, kind, x, y, slack, near in sorted(cells, key=lambda cell: (len(cell[5]), cell[0])):
        uses = KINDS[kind][1]
        if with_slack and slack < costs[kind]:
            slow[kind] += 1
            continue
        for number in sorted(near, key=lambda number: (distance(x, y, groups[number]), number)):
            if all(left[number][function] >= count for function, count in uses.items()):
                left[number].subtract(uses)
                taken[kind] += 1
                break
        else:
            short[kind] += 1
    return taken, slow, short


# report

def table(lines, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")


def listing(counts, order):
    return ", ".join(f"{counts[kind]} {kind}" for kind in order if counts[kind]) or "none"


def span(values, digits=1):
    low, high = f"{min(values):.{digits}f}", f"{max(values):.{digits}f}"
    return low if low == high else f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="C0's added cells and their slack, from spare_share.tcl")
    parser.add_argument("--def", dest="design", required=True, help="routed D0 top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEF files")
    parser.add_argument("--reach", type=float, default=17.5, help="x plus y distance from a C0 cell to the "
                        "farthest cell of a group, in um")
    parser.add_argument("--out", required=True, help="report file")
    options = parser.parse_args()

    # read the timer's list and the kit
    setup, timed = read_timer(options.cells)
    say(f"{len(timed)} added cells of C0 from {options.cells}")
    functions = {}
    members = {}
    for name, (master, inputs, output) in check_spares.GROUP.items():
        if inputs:
            function = re.sub(r"_\d+$", "", name)
            functions.setdefault(function, (master, inputs, output))
            members.setdefault(function, []).append(name)
    stock = Counter({function: len(names) for function, names in members.items()})
    cells = read_cells(setup["liberty"], sorted({master for master, inputs, output in functions.values()}
                                                | {DRIVER[0], SINK[0]}))
    resistance, capacitance = read_wire_rc(setup["wire_rc"])
    eighth = setup["period"][CLOCK] / 8
    say(f"wire {resistance * 1000:.1f} Ohm and {capacitance:.3f} fF per um from {setup['wire_rc']}, "
        f"an eighth of the {CLOCK} period {eighth:.1f} ps")
    path = Path(cells, functions, resistance, capacitance, options.reach, setup["clock_transition"])

    lines = [f"Spare share of a C0-sized fix on the D0 top ({options.design})", ""]
    lines.append(f"Wire of {options.reach} um out and back, {resistance * 1000:.1f} Ohm and {capacitance:.3f} fF "
                 f"per um ({path.wire:.2f} fF). Driver {DRIVER[0]} {DRIVER[2]} at a clock transition of "
                 f"{setup['clock_transition']:g} ps, load {SINK[0]} {SINK[1]} ({path.sink:.3f} fF). An eighth of "
                 f"the {CLOCK} period is {eighth:.1f} ps.")
    lines.append("")

    # time the flop into every spare input, and with one um more of wire
    longer = Path(cells, functions, resistance, capacitance, options.reach + 1, setup["clock_transition"])
    arrivals = {edge: [] for edge in EDGES}
    for function, (master, inputs, output) in functions.items():
        for pin in inputs:
            load = cells[master].capacitance(pin)
            farther = longer.wire_out(load)
            for edge, arrival in path.wire_out(load).items():
                arrivals[edge].append((arrival, farther[edge].delay - arrival.delay))
    rows = []
    for edge in EDGES:
        found, more = zip(*arrivals[edge])
        rows.append([edge, span([arrival.resistance for arrival in found], 2),
                     span([arrival.delay for arrival in found]), span(more, 2),
                     span([arrival.transition for arrival in found])])
    lines.append("Flop output through the wire out, over every spare input")
    table(lines, ["Edge", "Effective resistance (kOhm)", "Wire out (ps)", "Each um more (ps)",
                  "Transition at the spare (ps)"], rows)
    every = [arrival for edge in EDGES for arrival, more in arrivals[edge]]
    say(f"wire out {span([arrival.delay for arrival in every])} ps, transition at the spare "
        f"{span([arrival.transition for arrival in every])} ps")

    # time each spare function
    rows = []
    for function, (master, inputs, output) in functions.items():
        total, out, transition, alone, arcs = path.worst((Stage(function, None),), 0.0)
        rows.append([function, master, " > ".join(arcs), f"{transition:.1f}", f"{out:.1f}", f"{alone:.1f}",
                     f"{total - out - alone:.1f}", f"{total:.1f}", "yes" if total <= eighth else "no"])
        say(f"{function} {master}: {total:.1f} ps")
    lines.append("Spare functions, worst input pin and edge")
    table(lines, ["Function", "Cell", "Worst arcs", "Input transition (ps)", "Wire out (ps)", "Gate alone (ps)",
                  "Drive back (ps)", "Total (ps)", f"Within {eighth:.1f} ps"], rows)

    # read the groups of the D0 top
    groups = read_groups(options.design, options.lef)
    say(f"{len(groups)} complete groups in the D0 top")

    # Two spares of one fix stand in one group, so the wire between them is taken as long as the farthest
    # such pair in any group.
    hops = {}
    for kind, (stages, uses) in KINDS.items():
        if len(stages) > 1:
            first, second = members[stages[0].function][0], members[stages[1].function][-1]
            hops[kind] = max(abs(group[first][0] - group[second][0]) + abs(group[first][1] - group[second][1])
                             for group in groups.values())

    # sort C0's cells by kind and find the groups in reach
    kinds = Counter()
    c0_cells = []
    for name, master, x, y, slack in timed:
        found = KIND.match(master)
        if not found or found.group(1) not in KINDS:
            fail(f"no spare stands in for {name} ({master})")
        kinds[found.group(1)] += 1
        near = [number for number in groups if distance(x, y, groups[number]) <= options.reach + 1e-9]
        c0_cells.append((name, found.group(1), x, y, slack, near))
    order = [kind for kind in KINDS if kinds[kind]]

    # cost each kind
    costs = {}
    rows = []
    for kind in order:
        stages, uses = KINDS[kind]
        costs[kind] = path.worst(stages, hops.get(kind, 0.0))[0]
        route = " then ".join(stage.function for stage in stages)
        if kind in hops:
            route += f", {hops[kind]:.2f} um apart"
        rows.append([kind, kinds[kind], route, ", ".join(f"{count} {function}" for function, count in uses.items()),
                     f"{costs[kind]:.1f}"])
    lines.append("C0 cells by kind")
    table(lines, ["Kind", "C0 cells", "Spares in turn", "Spares used", "Cost (ps)"], rows)

    # match by function and place, then with slack too
    in_reach = sorted({number for cell in c0_cells for number in cell[5]})
    by_function = match(c0_cells, groups, stock, costs, False)
    by_slack = match(c0_cells, groups, stock, costs, True)
    total = len(c0_cells)
    taken = sum(by_function[0].values())
    timed_taken = sum(by_slack[0].values())
    lines.append("Totals")
    table(lines, ["Figure", "Cells", "Detail"], [
        ["C0 cells added to B0's top", total, listing(kinds, order)],
        [f"D0 groups within {options.reach} um of a C0 cell", len(in_reach),
         f"{sum(stock.values()) * len(in_reach)} spare gates, groups {' '.join(map(str, in_reach))}"],
        ["C0 cells with no group in reach", sum(1 for cell in c0_cells if not cell[5]), ""],
        ["Taken by function and place", taken, f"{100 * taken / total:.0f}%: {listing(by_function[0], order)}"],
        ["Left without a spare", sum(by_function[2].values()), listing(by_function[2], order)],
        ["Taken with slack too", timed_taken, f"{100 * timed_taken / total:.0f}%: {listing(by_slack[0], order)}"],
        ["Slack short of the cost", sum(by_slack[1].values()), listing(by_slack[1], order)],
        ["Slack enough, no spare left", sum(by_slack[2].values()), listing(by_slack[2], order)]])

    lines.append("Method")
    lines.extend([
        "- C0's cells are the logic cells of C0's final.def missing from B0's. spare_share.tcl times them at SS "
        "on C0's SPEF with the B0 functional constraints and gives each cell's centre and setup slack at its output.",
        "- Every delay is an NLDM lookup in the SS Liberty that the timer reads, linear in input transition and load "
        "and extrapolated past the table's ends.",
        f"- The wire's resistance and capacitance are the flow's signal wire estimate in {setup['wire_rc']}. The flop "
        "is clocked at the clock tree's target transition, along which its tables barely change.",
        "- The wire out is the flop's delay into the spare's pin and the wire, less its delay into the pin alone, "
        "plus the wire's own Elmore delay. The effective resistance is that difference over the wire's capacitance.",
        f"- A spare is timed at the transition that reaches its pin, driving the wire back and the {SINK[1]} pin. Gate "
        f"alone is its delay into the {SINK[1]} pin without the wire, and drive back is the rest, with the wire's "
        "Elmore delay.",
        "- In a fix of two spares, the first drives the second through the longest wire between such a pair in any "
        "group, and the second is timed at the transition that the first gives it.",
        "- A cost is the worst over input pins and edges, so an OR2 or OR4 is costed on the slowest pin of its OR3 or "
        "OR5.",
        f"- A group is in reach of a C0 cell when its farthest cell lies within {options.reach} um along x plus y, as "
        "check_spares.py measures it.",
        "- Matching takes the C0 cells with the fewest groups in reach first, each to the nearest group that still "
        "holds its spares. A fix never spans two groups, so an AND4 (three AND2) finds none.",
        "- With slack, a C0 cell counts only where the setup slack at its output covers its kind's cost, and a "
        "cell short of it takes no spare.",
    ])

    try:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {options.out}: {error}")
    say(f"{taken} of {total} C0 cells taken by function and place, {timed_taken} with slack, {len(in_reach)} groups "
        f"in reach, report in {options.out}")


if __name__ == "__main__":
    main()
