#!/usr/bin/env python3
"""Spare group taken out of a D0 layout"""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as layout:
    text = layout.read()

# find the group whose cells lie nearest the middle of the die
groups = {}
for match in re.finditer(r"^\s*- spare_(\d+)_\w+ \S+ .*?\( (\d+) (\d+) \)", text, re.M):
    groups.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
if not groups or not die:
    print("spares-bad: no spare group or no die area in", source)
    sys.exit(1)
middle = (int(die.group(1)) / 2, int(die.group(2)) / 2)


def spread(group):
    cells = groups[group]
    return sum(abs(x - middle[0]) + abs(y - middle[1]) for x, y in cells) / len(cells)


group = min(groups, key=spread)

# drop its cells and its two tie nets, and correct the section counts
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
components, cells = re.subn(rf"^\s*- spare_{group}_\w+ [^;]*;\n", "", text[start:end], flags=re.M)
components = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - cells} ;", components, flags=re.M)
text = text[:start] + components + text[end:]
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets_text, nets = re.subn(rf"^\s*- spare_{group}_(?:high|low) [^;]*;\n", "", text[start:end], flags=re.M)
nets_text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) - nets} ;", nets_text, flags=re.M)
text = text[:start] + nets_text + text[end:]
with open(target, "w") as layout:
    layout.write(text)
print(f"spares-bad: group {group} taken out, {cells} cells and {nets} tie nets")
sys.exit(0 if cells == 11 and nets == 2 else 1)
