#!/usr/bin/env python3
"""Scan overlay of a changed netlist for a functional ECO"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
from netlist import read_netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFFHQN\w+_ASAP7_75t_\w+$")
PREFIX = "eco_"
GENERATED = re.compile(r"^_\d+_$")


def output_pins(lef_files):
    # Return the output pins of every cell in the LEF files.
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def drivers(module, outputs):
    # Map each net to the instance and pin that drive it.
    driven = {}
    for inst in module.instances:
        for pin, bits in inst.pins.items():
            if pin in outputs.get(inst.cell, ()) and bits:
                driven[bits[0]] = (inst, pin)
    return driven


def scan_source(net, driven, ports):
    # Follow a scan net back through buffers and inverters to the flop or input port that starts it, counting the
    # inversions on the way.
    steps = 0
    inverted = False
    while steps == 0 or net not in ports:
        if net not in driven:
            raise SystemExit(f"eco_netlist: FAIL net {net} has no driver on a scan path")
        inst, pin = driven[net]
        if BUFFER.match(inst.cell) or INVERTER.match(inst.cell):
            inverted ^= bool(INVERTER.match(inst.cell))
            net = inst.net("A")
            steps += 1
            if steps > 64:
                raise SystemExit(f"eco_netlist: FAIL scan path through {inst.name} does not end")
            continue
        if SCAN_FLOP.match(inst.cell) and pin == "QN":
            return ("flop", inst.name, inverted)
        raise SystemExit(f"eco_netlist: FAIL scan net {net} is driven by {inst.cell} {inst.name}")
    return ("port", net, inverted)


def start_chain(port, driven, ports):
    # Return the start's buffers and inverters from the first gate or register to a port, nearest first, and
    # whether they invert.
    chain = []
    inverted = False
    net = port
    while net in driven:
        inst, pin = driven[net]
        if not (BUFFER.match(inst.cell) or INVERTER.match(inst.cell)):
            break
        chain.insert(0, (inst.name, inst.cell))
        inverted ^= bool(INVERTER.match(inst.cell))
        net = inst.net("A")
    if not chain:
        raise SystemExit(f"eco_netlist: FAIL output {port} has no buffer or inverter in front of it in the start")
    return chain, inverted


def flop_places(path, names):
    # Return the places in um of the named instances in a DEF.
    places = {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1)
                name = name if SIMPLE.match(name) else "\\" + name.replace("\\", "")
                if name in names:
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = names - set(places)
    if missing:
        raise SystemExit(f"eco_netlist: FAIL {len(missing)} registers have no place in {path}: {sorted(missing)[:3]}")
    return places


def drive_through_chain(text, port, driver, renamed, chain, net):
    # Take out the new netlist's driver of a port and drive the port from a net through the start's chain.
    pattern = re.compile(r"^\s*" + re.escape(driver.cell) + r"\s+" + re.escape(verilog_name(renamed[driver.name])) +
                         r"\s*\([^;]*;\n", re.M | re.S)
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        raise SystemExit(f"eco_netlist: FAIL driver {driver.name} of {port} not found in the new netlist's text")
    cells = []
    wires = []
    net = verilog_name(net)
    stem = "eco_chain_" + re.sub(r"\W", "_", port)
    for step, (cell_name, master) in enumerate(chain):
        output = verilog_name(port) if step == len(chain) - 1 else f"{stem}_{step}"
        if step < len(chain) - 1:
            wires.append(output)
        cells.append(f"  {master} {verilog_name(cell_name)}(\n    .A({net}),\n    .Y({output})\n  );\n")
        net = output
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    text, count = re.subn(r"\n(\s*endmodule)", lambda match: "\n" + declarations + "".join(cells) + match.group(1),
                          text, count=1)
    if count != 1:
        raise SystemExit("eco_netlist: FAIL no endmodule in the new netlist")
    return text


def write_chain_report(path, out, after, names):
    # Write the start's chain report with the new registers put in ahead of the flop named, the chains renumbered.
    chains = {}
    for line in open(path):
        chain, index, name = line.split()
        chains.setdefault(int(chain), []).append(name)
    target = after.lstrip("\\").replace("[", "\\[").replace("]", "\\]")
    found = [chain for chain, flops in chains.items() if target in flops]
    if len(found) != 1:
        raise SystemExit(f"eco_netlist: FAIL {after} is not in exactly one chain of {path}")
    chain = found[0]
    before = {number: len(flops) for number, flops in chains.items()}
    position = chains[chain].index(target)
    chains[chain][position:position] = [name.lstrip("\\").replace("[", "\\[").replace("]", "\\]") for name in names]
    with open(out, "w") as handle:
        for number in sorted(chains):
            for index, name in enumerate(chains[number]):
                handle.write(f"{number} {index} {name}\n")
    lengths = " ".join(f"{number}:{before[number]}->{len(chains[number])}" for number in sorted(chains))
    print(f"eco_netlist: chain {chain} takes the new registers at position {position}; lengths {lengths}")


def natural_key(name):
    # Sort key that orders bit indices by number.
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def verilog_name(name):
    if name.startswith("\\"):
        return name + " "
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="routed netlist that the ECO starts from")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--start-def", required=True, help="routed DEF of the start, for the registers' places")
    parser.add_argument("--near", action="append", required=True, help="start registers that new ones go beside")
    parser.add_argument("--report", help="the start's scan chain report")
    parser.add_argument("--report-out", help="the chain report with the new registers")
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_L", help="scan flop of the new registers")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both netlists and trace the start's scan chains.
    outputs = output_pins(args.lef)
    start = next(iter(read_netlist(args.start).values()))
    new = next(iter(read_netlist(args.new).values()))
    print(f"eco_netlist: start {len(start.instances)} instances, new {len(new.instances)}")
    start_ports = {bit for name in start.port_order for bit in start.port_bits(name)}
    start_driven = drivers(start, outputs)
    scan_flops = {}
    for inst in start.instances:
        if SCAN_FLOP.match(inst.cell):
            scan_flops[inst.name] = (inst.cell, scan_source(inst.net("SI"), start_driven, start_ports))
    chain_ends = {}
    for name in start.port_order:
        if name.startswith("scan_out"):
            for bit in start.port_bits(name):
                chain_ends[bit] = scan_source(bit, start_driven, start_ports)
    print(f"eco_netlist: {len(scan_flops)} scan flops and {len(chain_ends)} chain ends in the start netlist")

    # Match the registers by name; a start register missing from the new netlist would need a removal.
    new_flops = {inst.name: inst for inst in new.instances if PLAIN_FLOP.match(inst.cell)}
    missing = sorted(set(scan_flops) - set(new_flops))
    if missing:
        raise SystemExit(f"eco_netlist: FAIL {len(missing)} start registers are not in the new netlist: {missing[:5]}")
    added = sorted(set(new_flops) - set(scan_flops))
    print(f"eco_netlist: {len(added)} registers are new: {', '.join(added)}")

    # Stitch the new registers, in order of name, into the chain link whose two flops lie nearest to the start
    # registers named by --near, since the layout places the new registers beside the logic that they read.
    places = flop_places(args.start_def, set(scan_flops))
    near = [places[name] for name in scan_flops if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern)
                                                          for pattern in args.near)]
    if not near:
        raise SystemExit(f"eco_netlist: FAIL no start register matches {args.near}")
    centre = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))

    def distance(name):
        x, y = places[name]
        return abs(x - centre[0]) + abs(y - centre[1])

    links = [(distance(name) + distance(source[1]), name) for name, (_, source) in scan_flops.items()
             if source[0] == "flop" and not source[2]]
    _, after = min(links)
    before = scan_flops[after][1]
    new_scan = {}
    source = before
    for name in sorted(added, key=natural_key):
        new_scan[name] = (args.scan_cell, source)
        source = ("flop", name, False)
    scan_flops[after] = (scan_flops[after][0], source)
    if args.report:
        write_chain_report(args.report, args.report_out, after, [name for name in new_scan])
    print(f"eco_netlist: {len(added)} new registers stitched between {before[1]} and {after}, "
          f"{distance(after):.1f} um from the centre of {len(near)} registers matching {' '.join(args.near)}")

    inverters = []

    def source_net(source):
        kind, name, inverted = source
        net = name if kind == "port" else new_flops[name].net("QN")
        if net is None:
            raise SystemExit(f"eco_netlist: FAIL register {name} has no QN net in the new netlist")
        if not inverted:
            return net
        output = f"eco_scan_inverted_{len(inverters)}"
        inverters.append(f"  INVx1_ASAP7_75t_L {output}_cell (\n    .A({verilog_name(net)}),\n    .Y({output})\n  );\n")
        return output

    # Rename the gates that synthesis numbered, so that only registers and the RTL's own cells pair with the
    # start's cells by name.
    text = open(args.new).read()
    registers = set(new_flops)
    renamed = {}

    def rename(match):
        plain = match.group(3).strip()
        if plain in registers or not GENERATED.match(plain):
            return match.group(0)
        if plain.startswith("\\"):
            renamed[plain] = "\\" + PREFIX + plain[1:]
            return match.group(1) + match.group(2) + renamed[plain] + " " + match.group(4)
        renamed[plain] = PREFIX + plain
        return match.group(1) + match.group(2) + renamed[plain] + match.group(4)

    text = re.sub(r"^(\s*)([A-Za-z]\w*_ASAP7_75t_\w+\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.M)
    print(f"eco_netlist: {len(renamed)} gates of the new netlist renamed with the prefix {PREFIX}")

    # Give each matched register its start cell and scan connections.
    swapped = set()

    def swap(match):
        name = match.group(3).strip()
        if name not in scan_flops and name not in new_scan:
            return match.group(0)
        cell, source = scan_flops[name] if name in scan_flops else new_scan[name]
        swapped.add(name)
        pins = f"\n    .SE({args.scan_enable}),\n    .SI({verilog_name(source_net(source))}),"
        return match.group(1) + cell + match.group(2) + match.group(3) + match.group(4) + pins

    text = re.sub(r"^(\s*)DFFHQN\w+_ASAP7_75t_\w+(\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()", swap, text, flags=re.M)
    if len(swapped) != len(scan_flops) + len(new_scan):
        raise SystemExit(f"eco_netlist: FAIL {len(scan_flops) - len(swapped)} start registers not found in the text")

    # Drive each scan output from the end of its chain through the start's buffers, in place of the RTL's constant.
    new_driven = drivers(new, outputs)
    for port, source in chain_ends.items():
        chain, _ = start_chain(port, start_driven, start_ports)
        text = drive_through_chain(text, port, new_driven[port][0], renamed, chain, source_net(source))
    print(f"eco_netlist: {len(chain_ends)} scan outputs driven through the start's buffers")

    # Add the inverters of the inverted scan paths, with their nets.
    if inverters:
        wires = "".join(f"  wire eco_scan_inverted_{index};\n" for index in range(len(inverters)))
        text, count = re.subn(r"\n(\s*endmodule)", "\n" + wires + "".join(inverters) + r"\1", text, count=1)
        if count != 1:
            raise SystemExit("eco_netlist: FAIL no endmodule in the new netlist")
    print(f"eco_netlist: {len(inverters)} scan paths pass an odd number of inverters")

    Path(args.out).write_text(text)
    print(f"eco_netlist: {len(swapped)} registers given their scan cells and chains, {len(chain_ends)} scan outputs "
          f"joined, written to {args.out}")


if __name__ == "__main__":
    main()
