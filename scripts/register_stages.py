#!/usr/bin/env python3
"""Register stages between the slice ports and the CXL pins, and the head-advance loop."""

import argparse
import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests"))
from netlist import NetlistError, plain_name, read_netlist  # noqa: E402

SLICE = "qm_slice"
TOP = "tejat_qm"
QUOTED = re.compile(r'"[^"]*"')
GROUP = re.compile(r"^\s*(cell|pin|bus|pg_pin|ff|latch|statetable|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.asynchronous = set()
        self.clock_outputs = set()
        self.sequential = False

    def data_inputs(self, ignored):
        return [pin for pin, direction in self.directions.items() if direction == "input"
                and pin not in self.clocks and pin not in self.asynchronous and pin not in ignored]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"
                and pin not in self.clock_outputs]


def read_liberty(paths):
    """Return the cells of the Liberty files by name, with their pins and whether they hold state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            pin = None
            for line in handle:
                group = GROUP.match(line) if "{" in line else None
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and cell and stack and stack[-1] == "cell":
                        pin = name
                    elif kind in ("ff", "latch", "statetable", "memory") and cell:
                        cell.sequential = True
                attribute = ATTRIBUTE.match(line) if ":" in line and cell else None
                if attribute:
                    key, value = attribute.groups()
                    value = value.strip()
                    if key == "direction" and pin and stack and stack[-1] in ("pin", "bus"):
                        cell.directions.setdefault(pin, value)
                    elif key == "clock" and value == "true" and pin:
                        cell.clocks.add(pin)
                    elif key in ("clear", "preset"):
                        cell.asynchronous.update(IDENTIFIER.findall(value))
                    elif key == "clock_gating_integrated_cell":
                        cell.sequential = True
                    elif key == "clock_gate_out_pin" and value == "true" and pin:
                        cell.clock_outputs.add(pin)
                    elif key == "clock_gate_clock_pin" and value == "true" and pin:
                        cell.clocks.add(pin)

                # follow the group nesting
                if "{" not in line and "}" not in line:
                    continue
                for character in QUOTED.sub("", line):
                    if character == "{":
                        stack.append(group.group(1) if group else "other")
                        group = None
                    elif character == "}":
                        kind = stack.pop() if stack else None
                        if kind == "cell":
                            cell = None
                        elif kind in ("pin", "bus"):
                            pin = None
    return cells


class Graph:
    """Nets and registers of one module; entering a register costs one stage."""

    def __init__(self):
        self.index = {}
        self.names = []
        self.edges = []

    def node(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
            self.edges.append([])
        return self.index[name]

    def connect(self, source, target, weight):
        self.edges[self.node(source)].append((self.node(target), weight))

    def distances(self, sources, blocked=()):
        """Stages from the sources to every node reached, by a breadth-first search over 0 and 1 weights."""
        blocked = {self.index[name] for name in blocked if name in self.index}
        found = {}
        queue = collections.deque()
        for name in sources:
            if name in self.index:
                found[self.index[name]] = 0
                queue.append(self.index[name])
        while queue:
            node = queue.popleft()
            if node in blocked and found[node] > 0:
                continue
            for target, weight in self.edges[node]:
                distance = found[node] + weight
                if target not in found or distance < found[target]:
                    found[target] = distance
                    if weight:
                        queue.append(target)
                    else:
                        queue.appendleft(target)
        return {self.names[node]: distance for node, distance in found.items()}


def build_graph(module, cells, ignored, boxes):
    """Return the graph of a module. An instance of a module in boxes stops every path at its pins."""
    graph = Graph()
    registers = {}
    for left, right in module.assigns:
        graph.connect(("net", right), ("net", left), 0)
    for instance in module.instances:
        name = plain_name(instance.name)
        if instance.cell in boxes:
            continue
        cell = cells.get(instance.cell)
        if cell is None:
            raise NetlistError(f"{module.name}: cell {instance.cell} of {name} is in no Liberty file read")
        inputs = [bit for pin in (cell.data_inputs(ignored) if cell.sequential else
                                  [pin for pin, direction in cell.directions.items() if direction == "input"])
                  for bit in instance.pins.get(pin, [])]
        outputs = [bit for pin in cell.outputs() for bit in instance.pins.get(pin, [])]
        if cell.sequential:
            registers[name] = instance.cell
            for bit in inputs:
                graph.connect(("net", bit), ("register", name), 1)
            for bit in outputs:
                graph.connect(("register", name), ("net", bit), 0)
        else:
            for bit in inputs:
                for out in outputs:
                    graph.connect(("net", bit), ("net", out), 0)
    return graph, registers


def port_nets(module, names):
    return [("net", bit) for name in names for bit in module.port_bits(name)]


def instance_nets(instance, pins):
    return [("net", bit) for pin in pins for bit in instance.pins.get(pin, []) if not bit.startswith("1'b")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of the top, with the slice as a black box")
    parser.add_argument("--slice", required=True, help="netlist of the slice")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells and macros")
    parser.add_argument("--max-stages", type=int, default=4, help="most stages each way, slice port to CXL pin")
    parser.add_argument("--max-loop", type=int, default=5, help="most cycles of the head-advance loop")
    # The kit's scan flops take scan data and enable beside D, and scan paths are no function.
    parser.add_argument("--ignore-pins", default="SI,SE", help="register inputs that carry no function")
    parser.add_argument("--table", default=r"^u_queue_table\.g_queue\[\d+\]\.next_cell_held\[",
                        help="registers of the queue table's next head")
    parser.add_argument("--link", default=r"^u_link_memory\.g_bank\[\d+\]\.u_sram\.",
                        help="macros of the link memory")
    args = parser.parse_args()
    ignored = set(args.ignore_pins.split(","))
    failures = []

    # read the libraries and both netlists
    try:
        print(f"register_stages: reading {len(args.liberty)} Liberty files")
        cells = read_liberty(args.liberty)
        print(f"register_stages: reading {args.slice}")
        slice_module = read_netlist(args.slice).get(SLICE)
        print(f"register_stages: reading {args.top}")
        top_module = read_netlist(args.top).get(TOP)
        if slice_module is None or top_module is None:
            raise NetlistError(f"the netlists must hold {SLICE} and {TOP}")
        slice_graph, slice_registers = build_graph(slice_module, cells, ignored, set())
        top_graph, _ = build_graph(top_module, cells, ignored, {SLICE})
    except (OSError, NetlistError) as error:
        print(f"register_stages: FAIL {error}")
        return 1
    print(f"register_stages: slice {len(slice_module.instances)} cells, {len(slice_registers)} registers and macros")

    # Check that no slice input reaches an output without a register, so that the port registers stand at the pins.
    inputs = [name for name in slice_module.inputs() if name != "clk"]
    reached = slice_graph.distances(port_nets(slice_module, inputs))
    through = [bit for name in slice_module.outputs() for bit in slice_module.port_bits(name)
               if reached.get(("net", bit)) == 0]
    if through:
        failures.append(f"slice: {len(through)} outputs follow an input without a register, first {through[0]}")
    else:
        print("register_stages: slice: no output follows an input without a register between them")

    # count the stages from each copy's M2S outputs to the CXL pins, and from the CXL pins to its S2M inputs
    copies = sorted((instance for instance in top_module.instances if instance.cell == SLICE),
                    key=lambda instance: plain_name(instance.name))
    if not copies:
        failures.append("top: no slice copy found")
    m2s = [name for name in slice_module.outputs() if name.startswith("m2s_")]
    s2m = [name for name in slice_module.inputs() if name.startswith("s2m_")]
    cxl_outputs = port_nets(top_module, [name for name in top_module.outputs() if re.match(r"cxl\d+_m2s_", name)])
    cxl_inputs = port_nets(top_module, [name for name in top_module.inputs() if re.match(r"cxl\d+_s2m_", name)])
    westbound = top_graph.distances(cxl_inputs)
    print("register_stages: copy      eastbound min max pins   westbound min max pins")
    for copy in copies:
        name = plain_name(copy.name)
        east = top_graph.distances(instance_nets(copy, m2s))
        east_stages = [east[net] for net in cxl_outputs if net in east]
        west_stages = [westbound[net] for net in instance_nets(copy, s2m) if net in westbound]
        if not east_stages or not west_stages:
            failures.append(f"{name}: reaches no CXL pin eastbound or no CXL pin reaches it westbound")
            continue
        print(f"register_stages: {name:9} {min(east_stages):13} {max(east_stages):3} {len(east_stages):4}"
              f"   {min(west_stages):13} {max(west_stages):3} {len(west_stages):4}")
        if max(east_stages) > args.max_stages:
            failures.append(f"eastbound {name} {max(east_stages)} stages to a CXL pin, over {args.max_stages}")
        if max(west_stages) > args.max_stages:
            failures.append(f"westbound {name} {max(west_stages)} stages from a CXL pin, over {args.max_stages}")

    # The loop runs from the table's next-head registers through a link memory read and back into them.
    table = [name for name in slice_registers if re.search(args.table, name)]
    link = [name for name in slice_registers if re.search(args.link, name) and "fakeram" in slice_registers[name]]
    if not table or not link:
        failures.append(f"head advance: found {len(table)} table registers and {len(link)} link memory macros")
    else:
        table_nodes = [("register", name) for name in table]
        link_nodes = [("register", name) for name in link]
        out_of_table = slice_graph.distances(table_nodes, blocked=table_nodes)
        out_of_link = slice_graph.distances(link_nodes, blocked=link_nodes)
        to_link = min((out_of_table[node] for node in link_nodes if node in out_of_table), default=None)
        to_table = min((out_of_link[node] for node in table_nodes if node in out_of_link), default=None)
        if to_link is None or to_table is None:
            failures.append("head advance: the table and the link memory do not form a loop")
        else:
            loop = to_link + to_table
            print(f"register_stages: head advance {to_link} stages from the table to the link memory, "
                  f"{to_table} back, {loop} cycles ({len(table)} table registers, {len(link)} macros)")
            if loop > args.max_loop:
                failures.append(f"head advance {loop} cycles, over {args.max_loop}")

    for failure in failures:
        print(f"register_stages: FAIL {failure}")
    if failures:
        return 1
    print(f"register_stages: PASS at most {args.max_stages} stages each way and a head advance within "
          f"{args.max_loop} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
