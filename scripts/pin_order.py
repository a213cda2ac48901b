#!/usr/bin/env python3
"""Pin order of a level from its abstract LEF"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py LEVEL.lef")
    text = open(sys.argv[1]).read()

    # read each signal pin's direction and first shape
    rows = []
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
        if not direction or not shape:
            sys.exit(f"pin_order: pin {name} has no direction or shape")
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        rows.append((name, direction.group(1).lower(), layer, (x0 + x1) / 2, (y0 + y1) / 2))
    if not rows:
        sys.exit(f"pin_order: no signal pin in {sys.argv[1]}")

    # list them edge by edge, in the order of their position
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))

    def edge(row):
        x, y = row[3], row[4]
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        return min(gaps, key=gaps.get)

    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[edge(row)], row[4] if edge(row) in ("west", "east") else row[3]))
    print("pin,direction,edge,layer,x_um,y_um")
    for name, direction, layer, x, y in rows:
        print(f"{name},{direction},{edge((name, direction, layer, x, y))},{layer},{x:.3f},{y:.3f}")


if __name__ == "__main__":
    main()
