#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.pending = 0

    def result(self, name, ok, detail):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || [string match tcl* $name] || $name in {argv argv0 argc env auto_path}} continue\n"
              "  set items {}\n"
              "  foreach item [set $name] { lappend items [join $item \\x1e] }\n"
              "  puts \"$name\\t[join $items \\x1f]\"\n"
              "}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.split("\n"):
        if not line:
            continue
        name, _, value = line.partition("\t")
        settings[name] = [item.split("\x1e") for item in value.split("\x1f")] if value else []
    return settings


def flat(settings, name):
    return [word for item in settings[name] for word in item]


def scalar(settings, name):
    return settings[name][0][0]


def read_lefs(platform):
    masters = {}
    layers = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not paths:
        raise RuntimeError(f"no LEF files in {platform}/lef")
    for path in paths:
        macro = None
        pin = None
        layer = None
        in_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    in_layer = words[1]
                    layers.setdefault(in_layer, {})
                elif in_layer and words[0] == "DIRECTION" and macro is None:
                    layers[in_layer]["direction"] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == in_layer:
                    in_layer = None
                elif words[0] == "MACRO":
                    macro = {"name": words[1], "pins": {}, "class": ""}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and pin is not None and len(words) == 2:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                    macro = None
    return masters, layers


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(), "net_layers": set()}
    section = None
    current = None
    with open(path) as stream:
        text = stream.read()
    if "DIEAREA" not in text:
        raise RuntimeError(f"{path} has no DIEAREA")
    text = re.sub(r"^(\s*END \w+)\s*$", r"\1 ;", text, flags=re.M)
    for statement in re.split(r";\s*\n", text):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "GROUPS", "REGIONS"):
            section = head
            continue
        if head == "END":
            section = None
            continue
        if head == "UNITS":
            design["units"] = float(words[3])
        elif head == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif head == "TRACKS":
            design.setdefault("tracks", {})[(words[1], words[-1])] = (float(words[2]), float(words[6]))
        elif head == "ROW":
            x, y = float(words[3]), float(words[4])
            count, step = int(words[7]), float(words[11])
            design["rows"].append((x, y, x + count * step, words[5]))
        elif section == "COMPONENTS" and head == "-":
            name = words[1].replace("\\", "")
            component = {"master": words[2], "placed": False}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    component.update(placed=True, x=float(words[index + 2]), y=float(words[index + 3]),
                                     orient=DEF_ORIENTS[words[index + 5]], status=word)
            design["components"][name] = component
        elif section == "PINS" and head == "-":
            pin = {"use": "SIGNAL", "shapes": []}
            index = 2
            while index < len(words):
                word = words[index]
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    pin["shapes"].append([words[index + 1], *map(float, (words[index + 3], words[index + 4],
                                                                         words[index + 7], words[index + 8]))])
                elif word in ("PLACED", "FIXED"):
                    px, py = float(words[index + 2]), float(words[index + 3])
                    for shape in pin["shapes"]:
                        if len(shape) == 5:
                            shape[1:5] = [shape[1] + px, shape[2] + py, shape[3] + px, shape[4] + py]
                            shape.append(True)
                index += 1
            design["pins"][words[1].replace("\\", "")] = pin
        elif section == "NETS" and head == "-":
            name = words[1].replace("\\", "")
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][name] = [(comp.replace("\\", ""), pin.replace("\\", "")) for comp, pin in members]
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["net_layers"].add(words[index + 1])
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
    for key in ("units", "die"):
        if key not in design:
            raise RuntimeError(f"{path} has no {key}")
    if not design["rows"]:
        raise RuntimeError(f"{path} has no rows")
    return design


def core_box(design):
    rows = design["rows"]
    height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]) if len(rows) > 1 else 0
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def read_pending(path, level):
    # Take this level's own rows; the other rows belong to sign-off or to other scripts.
    rows = {}
    prefix = f"floorplan-{level}-"
    with open(path) as file:
        for line in file:
            key, _, reason = line.strip().partition(" ")
            if key.startswith(prefix):
                rows[key[len(prefix):]] = (line.rstrip("\n"), reason.strip())
    return rows


def check_utilization(check, design, masters, settings, pending):
    units = design["units"]
    core = [value / units for value in core_box(design)]
    used = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
               for c in design["components"].values())
    utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    target = 100.0 * float(scalar(settings, "target_utilization"))
    tolerance = float(scalar(settings, "utilization_tolerance"))
    ok = abs(utilization - target) <= tolerance
    detail = f"{utilization:.2f}% of the core at the floorplan, target {target:.0f} +- {tolerance}"
    row = pending.pop("utilization", None)
    if row is None:
        check.result("utilization", ok, detail)
        return

    # An open row allows the figure that opens its reason, up to the first colon, and no more.
    line, reason = row
    match = re.fullmatch(r"(\d+\.\d\d)% of the core", reason.partition(":")[0])
    if not match or ":" not in reason:
        check.result("utilization", False, f'{detail}; the pending row must open with "<NN.NN>% of the core:": {line}')
    elif ok:
        check.result("utilization", False, f"{detail}; stale pending row, nothing fails under it: {line}")
    elif round(utilization, 2) > float(match.group(1)):
        check.result("utilization", False, f"{detail}, not excused by this row, which allows {match.group(1)}%: {line}")
    else:
        print(f"check_floorplan: PENDING utilization: {detail}, excused by this row: {line}", flush=True)
        check.pending += 1


def pin_edge(master):
    xs = [rect[1] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    width = master["size"][0]
    if xs and max(xs) < width / 2:
        return "left"
    if xs and min(xs) > width / 2:
        return "right"
    return "other"


def check_macros(check, design, masters, settings):
    units = design["units"]
    core = [value / units for value in core_box(design)]
    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    if not macros:
        check.result("macros", False, "no macros in the design")
        return
    boxes = {name: box_of(c, masters, units) for name, c in macros.items()}
    orients = flat(settings, "macro_orients")
    room = float(scalar(settings, "pin_room"))
    channel = float(scalar(settings, "pin_channel"))
    rows = sorted({row[1] for row in design["rows"]})
    row_height = (rows[1] - rows[0]) / units if len(rows) > 1 else 0.27
    site_width = 0.054
    if row_height <= 0:
        raise RuntimeError("rows have no height")
    problems = []
    keepouts = {}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        if component["status"] != "FIXED":
            problems.append(f"{name} is not fixed")
        if component["orient"] not in orients:
            problems.append(f"{name} in {component['orient']}, not one of {orients}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} leaves the core")
        if abs(round((box[0] - core[0]) / site_width) * site_width - (box[0] - core[0])) > 1e-3:
            problems.append(f"{name} is off the site grid")
        for pin_name, pin in masters[component["master"]]["pins"].items():
            if pin["use"] != "SIGNAL" or not pin["rects"]:
                continue
            layer, _, y0, _, y1 = pin["rects"][0]
            height = masters[component["master"]]["size"][1]
            centre = (y0 + y1) / 2 if component["orient"] in ("R0", "MY") else height - (y0 + y1) / 2
            track = design.get("tracks", {}).get(("Y", layer))
            if track is None:
                problems.append(f"{name}: no {layer} tracks in the DEF")
            else:
                start, step = track
                offset = (box[1] + centre) * units - start
                if abs(offset - round(offset / step) * step) > 0.5:
                    problems.append(f"{name}: pin {pin_name} is off the {layer} tracks")
            break
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                problems.append(f"{name} overlaps {other}")
        edge = pin_edge(masters[component["master"]])
        if component["orient"] in ("MY", "R180"):
            edge = {"left": "right", "right": "left"}.get(edge, edge)
        if edge == "left":
            keepouts[name] = (box[0] - room, box[1], box[0], box[3])
        elif edge == "right":
            keepouts[name] = (box[2], box[1], box[2] + room, box[3])
        else:
            problems.append(f"{name} has pins on no single side edge")
    for name, keepout in sorted(keepouts.items()):
        if keepout[0] < core[0] - 1e-6 or keepout[2] > core[2] + 1e-6:
            problems.append(f"{name}: the {room} um in front of its pins leave the core")
        for other, other_box in boxes.items():
            if other != name and overlaps(keepout, other_box):
                problems.append(f"{name}: {other} stands within {room} um of its pins")
    check.result("macros", not problems,
                 f"{len(macros)} macros fixed, legal, pins on tracks, in {'/'.join(orients)}" if not problems else "; ".join(problems[:8]))

    # north row pairs face a shared channel
    north = scalar(settings, "north_master")
    problems = []
    facing = 0
    for name, keepout in keepouts.items():
        if macros[name]["master"] != north:
            continue
        box = boxes[name]
        if core[3] - box[3] > row_height + 1e-6:
            problems.append(f"{name} stands {core[3] - box[3]:.2f} um below the north edge")
        partners = [other for other in keepouts if other != name and macros[other]["master"] == north
                    and abs(boxes[other][1] - box[1]) < 1e-6
                    and abs(min(abs(boxes[other][0] - box[2]), abs(box[0] - boxes[other][2])) - channel) < 0.5
                    and overlaps(keepouts[other], (min(box[0], boxes[other][0]), box[1],
                                                   max(box[2], boxes[other][2]), box[3]))]
        if partners:
            facing += 1
        else:
            problems.append(f"{name} has no partner across a {channel} um channel")
    check.result("macro pairs", not problems,
                 f"{facing} {north} macros on the north edge face a partner across {channel} um"
                 if not problems else "; ".join(problems[:8]))


def check_taps(check, design, masters, settings):
    units = design["units"]
    limit = float(scalar(settings, "tap_limit"))
    tap_master = scalar(settings, "tap_master")
    taps = defaultdict(list)
    cells = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not component["placed"]:
            continue
        if component["master"] == tap_master:
            taps[component["y"]].append(component["x"] / units)
        elif master["class"].startswith("CORE"):
            cells.append((component["y"], component["x"] / units + master["size"][0] / 2, name))
    if not taps or not cells:
        check.result("taps", False, f"{len(taps)} rows with {tap_master} cells and {len(cells)} placed cells")
        return
    rows = sorted({row[1] for row in design["rows"]})
    pitch = rows[1] - rows[0] if len(rows) > 1 else 270
    for y in taps:
        taps[y].sort()

    def nearest(y, x):
        import bisect
        row = taps.get(y, [])
        if not row:
            return float("inf")
        index = bisect.bisect_left(row, x)
        return min(abs(row[i] - x) for i in (index - 1, index) if 0 <= i < len(row))

    beyond = [name for y, x, name in cells
              if nearest(y, x) > limit and max(nearest(y - pitch, x), nearest(y + pitch, x)) > limit]
    check.result("taps", not beyond,
                 f"{len(cells)} cells within {limit} um of a tap on both wells" if not beyond
                 else f"{len(beyond)} cells beyond {limit} um, such as {beyond[0]}")


def check_pins(check, design, layers, settings):
    units = design["units"]
    die = [value / units for value in design["die"]]
    allowed = flat(settings, "pin_layers")
    groups = settings["pin_groups"]
    supply_layer = scalar(settings, "top_supply_layer")

    def group_of(name):
        for index, prefixes in enumerate(groups):
            if any(name.startswith(prefix) for prefix in prefixes):
                return index
        return len(groups)

    placed = []
    problems = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["shapes"] or any(shape[0] != supply_layer for shape in pin["shapes"]):
                problems.append(f"supply pin {name} not on {supply_layer}")
            continue
        if not pin["shapes"] or len(pin["shapes"][0]) < 6:
            problems.append(f"{name} is not placed")
            continue
        layer, x0, y0, x1, y1, _ = pin["shapes"][0]
        x0, y0, x1, y1 = x0 / units, y0 / units, x1 / units, y1 / units
        if abs(y0 - die[1]) > 1e-3:
            problems.append(f"{name} is not on the south edge")
        if layer not in allowed or layers.get(layer, {}).get("direction") != "VERTICAL":
            problems.append(f"{name} on {layer}, not a vertical layer of {allowed}")
        placed.append(((x0 + x1) / 2, group_of(name), name, layer))
    placed.sort()
    order = [group for _, group, _, _ in placed]
    for (x_a, group_a, name_a, _), (x_b, group_b, name_b, _) in zip(placed, placed[1:]):
        if group_b < group_a:
            problems.append(f"{name_b} at {x_b:.2f} um stands east of {name_a}, out of interface order")
            break
    if len(groups) in order:
        problems.append(f"{order.count(len(groups))} pins belong to no interface group")
    spans = []
    for index, prefixes in enumerate(groups):
        xs = [x for x, group, _, _ in placed if group == index]
        if xs:
            spans.append(f"{prefixes[0]} {min(xs):.1f}-{max(xs):.1f}")
    if not placed:
        problems.append("no signal pins")
    check.result("pins", not problems,
                 f"{len(placed)} signal pins on the south edge in order: {', '.join(spans)}"
                 if not problems else "; ".join(problems[:8]))


def check_layers(check, design, settings):
    low, high = scalar(settings, "routing_layers").split("-")
    top = int(high.lstrip("M"))
    used = set(design["special_layers"]) | set(design["net_layers"])
    used |= {shape[0] for pin in design["pins"].values() for shape in pin["shapes"]}
    above = sorted(layer for layer in used if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > top)
    check.result("routing layers", not above,
                 f"wires and pins on {', '.join(sorted(used))}, none above {high}" if not above
                 else f"shapes on {', '.join(above)}, above {high}")


def check_scan(check, design, masters, settings):
    components = design["components"]
    pin_nets = {}
    net_members = defaultdict(list)
    for net, members in design["nets"].items():
        for comp, pin in members:
            pin_nets[(comp, pin)] = net
            net_members[net].append((comp, pin))

    def direction(comp, pin):
        if comp == "PIN":
            return "PORT"
        return masters[components[comp]["master"]]["pins"].get(pin, {}).get("direction", "")

    def driver(net):
        for comp, pin in net_members.get(net, []):
            if comp == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return comp, pin
            if comp != "PIN" and direction(comp, pin) == "OUTPUT":
                return comp, pin
        return None

    def is_scan(comp):
        pins = masters[components[comp]["master"]]["pins"]
        return "SI" in pins and "SE" in pins

    def clock_port(comp):
        net = pin_nets.get((comp, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inputs = [pin for pin in PASS_THROUGH if (source[0], pin) in pin_nets]
            if not inputs:
                return None
            net = pin_nets[(source[0], inputs[0])]
        return None

    def next_flops(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in net_members.get(current, []):
                if comp == "PIN":
                    continue
                if pin == "SI" and is_scan(comp):
                    found.append(comp)
                elif pin == "A" and "Y" in masters[components[comp]["master"]]["pins"] \
                        and re.match(r"(BUF|INV|CKINV|HB)", components[comp]["master"]):
                    if (comp, "Y") in pin_nets:
                        queue.append(pin_nets[(comp, "Y")])
        return found, seen

    scan_flops = {name for name in components if is_scan(name)}
    plain = [name for name, c in components.items()
             if re.match(r"DFFHQN", c["master"])]
    check.result("scan flops", bool(scan_flops) and not plain,
                 f"{len(scan_flops)} scan flops, no plain flops left" if scan_flops and not plain
                 else f"{len(scan_flops)} scan flops, {len(plain)} plain flops such as {plain[:1]}")

    expected = sum(int(count) for _, count in zip(flat(settings, "scan_chains")[0::2],
                                                  flat(settings, "scan_chains")[1::2]))
    limit = int(scalar(settings, "scan_max_flops"))
    scan_in = scalar(settings, "scan_in_port")
    scan_out = scalar(settings, "scan_out_port")
    first_stages = flat(settings, "synchronizer_first_stages")
    on_chain = set()
    problems = []
    lengths = []
    first = int(scalar(settings, "scan_first_chain")) if "scan_first_chain" in settings else 0
    for chain in range(first, first + expected):
        start = pin_nets.get(("PIN", f"{scan_in}[{chain}]"))
        end_pin = f"{scan_out}[{chain}]"
        if start is None:
            problems.append(f"{scan_in}[{chain}] drives nothing")
            continue
        members = []
        domains = set()
        net = start
        ended = False
        while True:
            flops, nets = next_flops(net)
            if any(("PIN", end_pin) in net_members[seen] for seen in nets) and not flops:
                ended = True
                break
            if len(flops) != 1:
                problems.append(f"chain {chain} splits or stops after {len(members)} flops ({len(flops)} next)"
                                + (f", behind {members[-1]}" if members else ""))
                break
            flop = flops[0]
            if flop in on_chain:
                problems.append(f"chain {chain} meets {flop} again")
                break
            on_chain.add(flop)
            members.append(flop)
            domains.add(clock_port(flop))
            net = pin_nets.get((flop, "QN"))
            if net is None:
                problems.append(f"chain {chain} stops at {flop}, whose QN is open")
                break
        lengths.append(len(members))
        if not ended:
            continue
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {chain} spans clocks {sorted(map(str, domains))}")
        if len(members) > limit:
            problems.append(f"chain {chain} holds {len(members)} flops, over {limit}")
        if members and any(fnmatch.fnmatchcase(members[-1], pattern) for pattern in first_stages):
            problems.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
    missing = scan_flops - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    check.result("scan chains", not problems,
                 f"{expected} chains of {', '.join(map(str, lengths))} flops, each on one clock"
                 if not problems else "; ".join(problems[:8]))

    # scan enable on a buffer tree
    enable = scalar(settings, "scan_enable_port")
    net = pin_nets.get(("PIN", enable))
    direct = sum(1 for comp, pin in net_members.get(net, []) if comp != "PIN" and pin == "SE")
    reached = set()
    queue = [net] if net else []
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for comp, pin in net_members.get(current, []):
            if comp == "PIN":
                continue
            if pin == "SE" and is_scan(comp):
                reached.add(comp)
            elif pin == "A" and (comp, "Y") in pin_nets:
                queue.append(pin_nets[(comp, "Y")])
    fanout = int(scalar(settings, "scan_enable_fanout"))
    ok = bool(scan_flops) and reached == scan_flops and direct <= fanout
    check.result("scan enable", ok,
                 f"{enable} reaches all {len(reached)} scan flops through {len(seen) - 1} buffered nets, "
                 f"{direct} directly" if ok else
                 f"{enable} reaches {len(reached)} of {len(scan_flops)} scan flops, {direct} directly (at most {fanout})")


def check_top(check, floorplan, placed, masters, layers, settings):
    units = placed["units"]
    die = [value / units for value in placed["die"]]
    bottom, top, left, right = map(float, flat(settings, "core_margin"))
    core = [die[0] + left, die[1] + bottom, die[2] - right, die[3] - top]
    slice_master = scalar(settings, "slice_master")
    lef = os.path.join(scalar(settings, "slice_views"), f"{slice_master}.lef")
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(lef).read())
    masters[slice_master] = {"name": slice_master, "pins": {}, "class": "BLOCK",
                             "size": (float(size.group(1)), float(size.group(2)))}

    # die outline, long edge south
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = map(float, flat(settings, "die_aspect"))
    check.result("die", low <= width / height <= high,
                 f"{width:.3f} x {height:.3f} um, ratio {width / height:.3f}, wanted {low} to {high} with the long edge south")

    # slices in columns of two, all in one orientation, above the band
    slices = {name: c for name, c in placed["components"].items() if c["master"] == slice_master}
    columns = int(scalar(settings, "columns"))
    orient = scalar(settings, "slice_orient")
    band = float(scalar(settings, "band_height"))
    problems = []
    boxes = {}
    for index in range(2 * columns):
        name = f"u_slice{index}"
        component = slices.get(name)
        if component is None or not component["placed"]:
            problems.append(f"{name} is not placed")
            continue
        box = box_of(component, masters, units)
        boxes[index] = box
        if component["status"] != "FIXED":
            problems.append(f"{name} is not fixed")
        if component["orient"] != orient:
            problems.append(f"{name} in {component['orient']}, not {orient}")
        if box[0] < core[0] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} leaves the core")
    if len(slices) != 2 * columns:
        problems.append(f"{len(slices)} instances of {slice_master}, not {2 * columns}")
    for index, box in boxes.items():
        column, row = index // 2, index % 2
        if row == 0 and abs(box[1] - core[1] - band) > 1e-3:
            problems.append(f"u_slice{index} stands {box[1] - core[1]:.3f} um above the core, not {band}")
        if row == 1 and 2 * column in boxes and boxes[2 * column][3] > box[1]:
            problems.append(f"u_slice{index} is not north of u_slice{2 * column}")
        if column > 0 and index - 2 in boxes and boxes[index - 2][2] > box[0]:
            problems.append(f"u_slice{index} is not east of u_slice{index - 2}")
        if row == 1 and 2 * column in boxes and abs(boxes[2 * column][0] - box[0]) > 1e-3:
            problems.append(f"u_slice{index} and u_slice{2 * column} are not in one column")
    check.result("slices", not problems,
                 f"{len(boxes)} slices fixed in {orient}, slice 2c south and 2c+1 north in column c, "
                 f"{band} um above the core" if not problems else "; ".join(problems[:8]))

    # channels between columns and between rows
    limit = float(scalar(settings, "max_channel"))
    gaps = []
    for index, box in boxes.items():
        if index + 2 in boxes:
            gaps.append(("columns", boxes[index + 2][0] - box[2]))
        if index % 2 == 0 and index + 1 in boxes:
            gaps.append(("rows", boxes[index + 1][1] - box[3]))
    wrong = [f"{kind} {gap:.3f} um" for kind, gap in gaps if not 0 < gap <= limit + 1e-6]
    check.result("channels", bool(gaps) and not wrong,
                 f"{len(gaps)} channels of {min(g for _, g in gaps):.3f} to {max(g for _, g in gaps):.3f} um, "
                 f"at most {limit}" if gaps and not wrong else f"channels out of range: {', '.join(wrong[:8])}")

    # no standard cell over a slice
    inside = [name for name, c in placed["components"].items()
              if c["placed"] and masters.get(c["master"], {}).get("class", "").startswith("CORE")
              and any(overlaps(box_of(c, masters, units), box) for box in boxes.values())]
    check.result("slice areas", not inside,
                 "no standard cell over a slice" if not inside
                 else f"{len(inside)} cells over slices, such as {inside[0]}")

    # pin sides, order, spans and layers
    def group_of(name, groups):
        for index, prefixes in enumerate(groups):
            for prefix in prefixes:
                if name == prefix or name.startswith(prefix + "[") or (prefix.endswith("_") and name.startswith(prefix)):
                    return index
        return None

    south_groups = flat(settings, "south_groups")
    west_groups = settings["west_groups"]
    il_layers = flat(settings, "il_layers")
    cxl_layers = flat(settings, "cxl_layers")
    west_layers = flat(settings, "west_layers")
    cxl_low = core[2] - float(scalar(settings, "cxl_span"))
    west_low, west_high = map(float, flat(settings, "west_span"))
    column_pitch = float(scalar(settings, "column_pitch"))
    # clk stands alone on the south edge under the middle column, between its and the next column's Interlaken pins
    clock_port = scalar(settings, "clock_port") if "clock_port" in settings else None
    clock_layer = scalar(settings, "clock_pin_layer") if "clock_pin_layer" in settings else None
    middle = int(scalar(settings, "columns")) // 2
    clock_order = south_groups.index(f"il{2 * middle + 2}_") - 0.5 if f"il{2 * middle + 2}_" in south_groups else None
    south = []
    west = []
    problems = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"] or len(pin["shapes"][0]) < 6:
            problems.append(f"{name} is not placed")
            continue
        layer, x0, y0, x1, y1, _ = pin["shapes"][0]
        x0, y0, x1, y1 = x0 / units, y0 / units, x1 / units, y1 / units
        south_group = group_of(name, [[prefix] for prefix in south_groups])
        west_group = group_of(name, west_groups)
        if name == clock_port and clock_order is not None:
            x = (x0 + x1) / 2
            west_edge = core[0] + middle * column_pitch
            if abs(y0 - die[1]) > 1e-3:
                problems.append(f"{name} is not on the south edge")
            if layer != clock_layer:
                problems.append(f"{name} on {layer}, not on {clock_layer}")
            if not west_edge <= x <= west_edge + column_pitch:
                problems.append(f"{name} at {x:.2f} um is not under column {middle}")
            south.append((x, clock_order, name))
        elif south_group is not None:
            x = (x0 + x1) / 2
            if abs(y0 - die[1]) > 1e-3:
                problems.append(f"{name} is not on the south edge")
            if layers.get(layer, {}).get("direction") != "VERTICAL":
                problems.append(f"{name} on {layer}, not a vertical layer")
            prefix = south_groups[south_group]
            if prefix.startswith("il"):
                column = int(prefix[2]) // 2
                west_edge = core[0] + column * column_pitch
                if layer not in il_layers:
                    problems.append(f"{name} on {layer}, not on {il_layers}")
                if not west_edge <= x <= min(west_edge + column_pitch, cxl_low):
                    problems.append(f"{name} at {x:.2f} um is not under column {column}")
            else:
                if layer not in cxl_layers:
                    problems.append(f"{name} on {layer}, not on {cxl_layers}")
                if x < cxl_low - 1e-3:
                    problems.append(f"{name} at {x:.2f} um is west of the CXL span from {cxl_low:.2f} um")
            south.append((x, south_group, name))
        elif west_group is not None:
            y = (y0 + y1) / 2
            if abs(x0 - die[0]) > 1e-3:
                problems.append(f"{name} is not on the west edge")
            if layer not in west_layers or layers.get(layer, {}).get("direction") != "HORIZONTAL":
                problems.append(f"{name} on {layer}, not a horizontal layer of {west_layers}")
            if not west_low <= y - die[1] <= west_high:
                problems.append(f"{name} at {y:.2f} um is outside the band's span {west_low} to {west_high} um")
            west.append((y, west_group, name))
        else:
            problems.append(f"{name} belongs to no pin group")
    for pins, edge in ((south, "south"), (west, "west")):
        pins.sort()
        for (_, group_a, name_a), (_, group_b, name_b) in zip(pins, pins[1:]):
            if group_b < group_a:
                problems.append(f"{name_b} stands after {name_a} along the {edge} edge, out of order")
                break
    spans = []
    for index, prefix in enumerate(south_groups):
        xs = [x for x, group, _ in south if group == index]
        if xs:
            spans.append(f"{prefix} {min(xs):.1f}-{max(xs):.1f}")
    check.result("pins", not problems,
                 f"{len(south)} pins on the south edge in order ({', '.join(spans)}), {len(west)} on the west edge"
                 if not problems else "; ".join(problems[:8]))

    # signal layers, and supply straps up to the top supply layer
    low, high = scalar(settings, "routing_layers").split("-")
    top = int(high.lstrip("M"))
    used = set(placed["net_layers"]) | {shape[0] for pin in placed["pins"].values() for shape in pin["shapes"]}
    above = sorted(layer for layer in used if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > top)
    supply = scalar(settings, "top_supply_layer")
    power_layers = sorted(layer for layer in floorplan["special_layers"] if re.fullmatch(r"M\d+", layer))
    missing = [layer for layer in (f"M{top + 1}", supply) if layer not in power_layers]
    ok = not above and not missing
    check.result("routing layers", ok,
                 f"signals on {', '.join(sorted(used))}, none above {high}; supplies on {', '.join(power_layers)}"
                 if ok else f"signals above {high}: {above}; supply layers missing: {missing}")


def main():
    level = "qm_slice"
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--settings", default=f"flow/{level}/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    parser.add_argument("--floorplan", default=f"build/{level}/2_floorplan.def")
    parser.add_argument("--placed", default=f"build/{level}/3_place.def")
    parser.add_argument("--pending", help="list of open items, whose floorplan-LEVEL-CHECK rows allow a figure")
    parser.add_argument("--level", default=level, help="level name, as in the pending keys")
    args = parser.parse_args()

    check = Check()
    try:
        print(f"check_floorplan: reading {args.settings}", flush=True)
        settings = read_settings(args.settings)
        masters, layers = read_lefs(args.platform)
        print(f"check_floorplan: reading {args.floorplan}", flush=True)
        floorplan = read_def(args.floorplan)
        if "slice_master" in settings:
            print(f"check_floorplan: reading {args.placed}", flush=True)
            placed = read_def(args.placed)
            check_top(check, floorplan, placed, masters, layers, settings)
            check_taps(check, placed, masters, settings)
            check_scan(check, placed, masters, settings)
            print(f"check_floorplan: {check.passed} passed, {check.failed} failed", flush=True)
            return 1 if check.failed else 0
        pending = read_pending(args.pending, args.level) if args.pending else {}
        check_utilization(check, floorplan, masters, settings, pending)
        for name, (line, _) in sorted(pending.items()):
            check.result(name, False, f"the pending row names no check that allows a figure: {line}")
        print(f"check_floorplan: reading {args.placed}", flush=True)
        placed = read_def(args.placed)
        check_macros(check, placed, masters, settings)
        check_taps(check, placed, masters, settings)
        check_pins(check, placed, layers, settings)
        check_layers(check, placed, settings)
        check_scan(check, placed, masters, settings)
    except (OSError, RuntimeError, KeyError, IndexError, ValueError, subprocess.CalledProcessError) as error:
        check.result("input", False, f"cannot read the inputs: {error}")
    print(f"check_floorplan: {check.passed} passed, {check.pending} pending, {check.failed} failed", flush=True)
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
