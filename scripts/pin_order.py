#!/usr/bin/env python3
"""As-built pin order of a placed level."""

import argparse
import re
import sys


def read_pins(text):
    # Read each pin's name, direction, layer and placed point from the PINS section.
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit("pin_order: FAIL the DEF has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        point = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not (direction and layer and point):
            sys.exit(f"pin_order: FAIL pin {name} has no direction, layer or placement")
        pins.append((name, direction.group(1), layer.group(1), int(point.group(1)) / scale, int(point.group(2)) / scale))
    if len(pins) != int(section.group(1)) - sum(1 for _ in re.finditer(r"\+ USE (POWER|GROUND)", section.group(2))):
        sys.exit("pin_order: FAIL the PINS count does not match the pins read")
    return box, pins


def edge(box, x, y):
    # Name the die edge nearest to a point.
    distances = {"west": x - box[0], "south": y - box[1], "east": box[2] - x, "north": box[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    box, pins = read_pins(open(args.def_file).read())
    order = {"south": 0, "east": 1, "north": 2, "west": 3}
    rows = []
    for name, direction, layer, x, y in pins:
        side = edge(box, x, y)
        along = x if side in ("south", "north") else y
        rows.append((order[side], along, side, name, direction, layer, x, y))
    rows.sort()

    # Write the pins edge by edge, each edge from its lower coordinate up.
    with open(args.out, "w") as out:
        out.write(f"# as-built pin order of {args.def_file}, written by scripts/pin_order.py\n")
        out.write(f"# die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um\n")
        out.write("edge,position_um,pin,direction,layer,x_um,y_um\n")
        for _, along, side, name, direction, layer, x, y in rows:
            out.write(f"{side},{along:.3f},{name},{direction.lower()},{layer},{x:.3f},{y:.3f}\n")
    counts = {side: sum(1 for row in rows if row[2] == side) for side in order}
    print(f"pin_order: {len(rows)} pins, " + ", ".join(f"{side} {count}" for side, count in counts.items()))


if __name__ == "__main__":
    main()
