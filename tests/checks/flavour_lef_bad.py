#!/usr/bin/env python3
"""Cell LEF with one pin shape off its grid"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="the kit's RVT cell LEF")
parser.add_argument("target", help="copy to write, in the build folder")
parser.add_argument("--macro", default="INVx1_ASAP7_75t_R")
parser.add_argument("--step", type=float, default=0.001, help="shift in um, one manufacturing grid step")
arguments = parser.parse_args()

with open(arguments.source) as lef:
    lines = lef.readlines()

# find the first rectangle of the macro's first signal pin
macro = pin = None
moved = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1] if len(words) > 1 else None
    elif macro == arguments.macro and words[:1] == ["PIN"]:
        pin = words[1]
    elif macro == arguments.macro and pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
        pin = None
    elif macro == arguments.macro and pin and words[:1] == ["RECT"]:
        moved = number
        break

if moved is None:
    print(f"flavour-lef-bad: no signal pin rectangle of {arguments.macro} in {arguments.source}")
    sys.exit(1)

# move it right by one step, keeping its size
match = re.match(r"^(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;.*)$", lines[moved], re.S)
x1, y1, x2, y2 = (float(match.group(index)) for index in (2, 4, 6, 8))
before = lines[moved].strip()
lines[moved] = (f"{match.group(1)}{round(x1 + arguments.step, 4):g}{match.group(3)}{y1:g}{match.group(5)}"
                f"{round(x2 + arguments.step, 4):g}{match.group(7)}{y2:g}{match.group(9)}")
with open(arguments.target, "w") as lef:
    lef.writelines(lines)
print(f"flavour-lef-bad: {arguments.macro} pin {pin} line {moved + 1}: {before} now {lines[moved].strip()}")
