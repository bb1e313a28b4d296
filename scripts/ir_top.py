#!/usr/bin/env python3
"""Static IR drop of the top's upper grid at the slice supply pins.

Sign-off's ir check puts each hardened slice's power on one node at the slice's centre. This check spreads each
slice's current evenly over the M6-to-M7 via stacks that land on that slice's M6 supply pins, solves the top's M6
to M9 grid from the bump feed points, and adds the slice's own drop (measured by the slice's own sign-off run from
ideal M6 pins). The band's own cells draw the rest of the top's power, spread evenly over the band's M5-to-M6 vias.
The top's grid must hold the drop at each slice within the top's share of the rail (its limit file's ir_drop_pct),
and the sum with the slice's own drop within both shares together.

Resistances: M6 and M7 from the platform's per-micron values at their minimum widths, M8 and M9 at 0.4 ohm a square,
and each via array by its cut count at the platform's per-cut values.
"""

import argparse
import collections
import json
import re
import sys
import tomllib

import numpy as np

# ohm per square, from the platform's setRC values (ohm per um at minimum width) times that width
SHEET = {"M6": 11.8619 * 0.032, "M7": 12.5311 * 0.032, "M8": 0.4, "M9": 0.4}
# ohm per cut
CUT = {"via5_6": 11.8, "via6_7": 8.2, "via7_8": 8.2, "via8_9": 6.3}
VIA = re.compile(r"^(via\d_\d)_\d+_\d+_(\d+)_(\d+)_")


def parse_def(path, nets):
    """Return the DEF's units, its slice placements and, for each supply net, its stripes and vias."""
    stripes = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    slices = []
    units = None
    section = None
    net = None
    point = re.compile(r"\( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s+- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) == "qm_slice":
                    slices.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
            elif section == "specialnets":
                head = re.match(r"\s+- (\S+)", line)
                if head:
                    net = head.group(1) if head.group(1) in nets else None
                    continue
                if net is None:
                    continue
                words = [word for word in line.split() if word != ";"]
                if "ROUTED" in words:
                    words = words[words.index("ROUTED"):]
                if not words or words[0] not in ("ROUTED", "NEW"):
                    continue
                layer, width = words[1], int(words[2])
                points = point.findall(line)
                last = words[-1]
                if VIA.match(last):
                    x, y = int(points[0][0]), int(points[0][1])
                    vias[net].append((last, x, y))
                elif layer in SHEET and len(points) == 2 and width > 0:
                    (x1, y1), (x2, y2) = points
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    stripes[net].append((layer, width, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if units is None:
        sys.exit("ir_top: FAIL the DEF gives no units")
    return units, slices, stripes, vias


def read_sources(path, net):
    """Return the feed points of a net from the generated bump file, in um."""
    text = open(path).read()
    match = re.search(rf"sources\.{net} = \[(.*?)\n\]", text, re.S)
    if not match:
        sys.exit(f"ir_top: FAIL {path} gives no sources for {net}")
    return [(layer, float(x), float(y)) for layer, x, y in re.findall(r'\["(M\d)", ([\d.]+), ([\d.]+)\]', match.group(1))]


def figure(path, name):
    report = json.load(open(path))
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        sys.exit(f"ir_top: FAIL {path} has no figure {name}")
    return float(value)


class Grid:
    """Nodes and conductances of a resistor network, solved by conjugate gradients."""

    def __init__(self):
        self.index = {}
        self.a, self.b, self.g = [], [], []

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def resistor(self, one, two, ohms):
        self.a.append(self.node(one))
        self.b.append(self.node(two))
        self.g.append(1.0 / max(ohms, 1e-6))

    def solve(self, fixed, sinks, volts):
        """Return node voltages, with the fixed nodes at volts and each sink drawing its current in amperes."""
        count = len(self.index)
        a, b, g = np.array(self.a), np.array(self.b), np.array(self.g)
        is_fixed = np.zeros(count, bool)
        is_fixed[list(fixed)] = True
        current = np.zeros(count)
        for node, amps in sinks.items():
            current[node] -= amps
        diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)
        # unknowns are the drops below the supply; fixed nodes have none
        rhs = -current
        rhs[is_fixed] = 0.0

        def apply(drop):
            drop = np.where(is_fixed, 0.0, drop)
            out = diagonal * drop
            np.subtract.at(out, a, g * drop[b])
            np.subtract.at(out, b, g * drop[a])
            return np.where(is_fixed, 0.0, out)

        drop = np.zeros(count)
        residual = rhs - apply(drop)
        scale = np.where(is_fixed | (diagonal == 0), 0.0, 1.0 / np.where(diagonal == 0, 1.0, diagonal))
        z = scale * residual
        direction = z.copy()
        rz = residual @ z
        target = 1e-9 * max(np.abs(rhs).max(), 1e-30)
        for step in range(20000):
            if np.abs(residual).max() < target:
                break
            q = apply(direction)
            alpha = rz / (direction @ q)
            drop += alpha * direction
            residual -= alpha * q
            z = scale * residual
            rz_next = residual @ z
            direction = z + (rz_next / rz) * direction
            rz = rz_next
        else:
            sys.exit("ir_top: FAIL the solver did not converge")
        return volts - drop, step


def build(units, stripes, vias, sources, slice_boxes):
    """Return the grid, its source nodes, and the via nodes on each slice and in the band."""
    grid = Grid()
    on_layer = collections.defaultdict(list)  # layer: [(x, y, node key)]
    slice_nodes = collections.defaultdict(list)
    band_nodes = []
    for name, x, y in vias:
        match = VIA.match(name)
        kind, rows, columns = match.group(1), int(match.group(2)), int(match.group(3))
        lower, upper = f"M{kind[3]}", f"M{kind[5]}"
        low_key, up_key = (lower, x, y, name), (upper, x, y, name)
        if kind not in CUT:
            continue
        grid.resistor(low_key, up_key, CUT[kind] / (rows * columns))
        on_layer[upper].append((x, y, up_key))
        if kind == "via6_7":
            owner = next((slice_name for slice_name, box in slice_boxes.items()
                          if box[0] <= x <= box[2] and box[1] <= y <= box[3]), None)
            if owner:
                slice_nodes[owner].append(low_key)
                continue
        on_layer[lower].append((x, y, low_key))
        if kind == "via5_6":
            band_nodes.append(up_key)
    fixed = set()
    for layer, x, y in sources:
        key = (layer, round(x * units), round(y * units), "source")
        on_layer[layer].append((key[1], key[2], key))
        fixed.add(key)
    # join the nodes along each stripe
    for layer, width, x1, y1, x2, y2 in stripes:
        half = width // 2
        vertical = (y2 - y1) > (x2 - x1)
        along = []
        for x, y, key in on_layer[layer]:
            if vertical and x1 - half <= x <= x1 + half and y1 <= y <= y2:
                along.append((y, key))
            elif not vertical and y1 - half <= y <= y1 + half and x1 <= x <= x2:
                along.append((x, key))
        along.sort()
        for (p, one), (q, two) in zip(along, along[1:]):
            grid.resistor(one, two, SHEET[layer] * (q - p) / width)
    return grid, {grid.node(key) for key in fixed if key in grid.index}, slice_nodes, band_nodes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the slice's abstract, for its size")
    parser.add_argument("--bumps", required=True, help="the generated bump feed points")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report, for power_mw and macro_power_mw")
    parser.add_argument("--slice-report", required=True, help="the slice's sign-off report, for power_mw and ir_drop_pct")
    parser.add_argument("--limits", required=True, help="the top's limit file, for its ir_drop_pct")
    parser.add_argument("--slice-limits", required=True, help="the slice's limit file, for its ir_drop_pct")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--keep-sources", type=float, default=1.0, help="share of the feed points kept (a test)")
    args = parser.parse_args()

    top_limit = tomllib.load(open(args.limits, "rb"))["limits"]["ir_drop_pct"]
    both_limit = top_limit + tomllib.load(open(args.slice_limits, "rb"))["limits"]["ir_drop_pct"]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.lef).read())
    if not size:
        sys.exit(f"ir_top: FAIL {args.lef} gives no size")
    slice_mw = figure(args.slice_report, "power_mw")
    slice_drop = figure(args.slice_report, "ir_drop_pct")
    band_mw = figure(args.top_report, "power_mw") - figure(args.top_report, "macro_power_mw")
    units, slices, stripes, vias = parse_def(args.def_file, ("VDD", "VSS"))
    if not slices:
        sys.exit("ir_top: FAIL the DEF places no qm_slice")
    width, height = (round(float(value) * units) for value in size.groups())
    boxes = {}
    for name, x, y, orient in slices:
        if orient not in ("N", "FN", "S", "FS"):
            sys.exit(f"ir_top: FAIL {name} has orientation {orient}")
        boxes[name] = (x, y, x + width, y + height)
    print(f"ir_top: {len(slices)} slices at {slice_mw:.1f} mW each, {band_mw:.1f} mW in the band, "
          f"slice's own drop {slice_drop:.2f}%")
    worst_top = worst_total = 0.0
    for net in ("VDD", "VSS"):
        sources = read_sources(args.bumps, net)
        if args.keep_sources < 1.0:
            sources = sources[::max(1, round(1.0 / args.keep_sources))]
        grid, fixed, slice_nodes, band_nodes = build(units, stripes[net], vias[net], sources, boxes)
        if not fixed:
            sys.exit(f"ir_top: FAIL no feed point of {net} lies on a stripe")
        sinks = collections.Counter()
        for name in boxes:
            if not slice_nodes[name]:
                sys.exit(f"ir_top: FAIL no {net} via lands on {name}")
            for key in slice_nodes[name]:
                sinks[grid.node(key)] += slice_mw / 1000.0 / args.volts / len(slice_nodes[name])
        for key in band_nodes:
            sinks[grid.node(key)] += band_mw / 1000.0 / args.volts / len(band_nodes)
        volts, steps = grid.solve(fixed, sinks, args.volts)
        drops = args.volts - volts
        reached = np.isfinite(drops).all() and drops.max() < args.volts
        if not reached:
            sys.exit(f"ir_top: FAIL {net} has nodes that no feed point reaches")
        for name in sorted(boxes):
            worst = max(drops[grid.node(key)] for key in slice_nodes[name])
            pct = 100.0 * worst / args.volts
            total = pct + slice_drop
            worst_top = max(worst_top, pct)
            worst_total = max(worst_total, total)
            print(f"ir_top: {net} {name} {len(slice_nodes[name])} vias, top grid {pct:.3f}%, "
                  f"with the slice's own {total:.3f}%")
        band = max(drops[grid.node(key)] for key in band_nodes) if band_nodes else 0.0
        print(f"ir_top: {net} band M6 worst {100.0 * band / args.volts:.3f}% ({len(grid.index)} nodes, "
              f"{len(grid.g)} resistors, {len(fixed)} feed points, {steps} steps)")
    passed = worst_top <= top_limit and worst_total <= both_limit
    print(f"ir_top: {'PASS' if passed else 'FAIL'} worst drop of the top's grid at a slice {worst_top:.3f}% against "
          f"{top_limit}%, with the slice's own {worst_total:.3f}% against {both_limit}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
