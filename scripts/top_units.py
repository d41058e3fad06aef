#!/usr/bin/env python3
"""Units of the top's flat netlist, found from the registers' names and the logic between them."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Registers keep their unit's name, combinational cells carry none. A ring
# node register joins the ring node's west part on ring_clk or in a
# synchronizer, its core part on core_clk. A combinational cell joins the one
# unit whose registers it reaches; where it reaches several, a logic cell
# joins the one that also drives it, and a buffer or inverter (a shared net
# such as a reset) joins none. Cells that reach no register join the unit
# that drives them. Cells added in layout belong to no unit.

# Register names' first part, and the unit it gives
PREFIXES = {
    "u_normalize": "normalizer",
    "u_determinant": "determinant",
    "u_phase": "phase",
    "u_loop_filter": "loop_filter",
    "u_coef_fanout": "coef_fanout",
    "u_reset_control": "reset_control",
}
# The combiner stands over the partitions: each pair of partitions' input
# registers and pair sum over that pair, the sum of the three pairs in the middle
COMBINER = "u_combiner"
COMBINER_PARTS = ["combiner_west", "combiner_middle", "combiner_east"]
COMBINER_BITS = 208
COMBINER_INPUT = re.compile(r"^u_combiner\.(corr_data_q|corr_full_q|corr_valid_q)\[(\d+)\]")
COMBINER_PAIR = re.compile(r"^u_combiner\.(pair_sum|pair_valid|pair_full)\[(\d+)\]")
# The reset control's synchronizers, and its copy of each reset for each partition
RESET_SYNC = "reset_sync"
RESET_SYNCHRONIZER = re.compile(r"^u_reset_control\.u_\w+_reset_sync\.")
RESET_COPY = re.compile(r"^u_reset_control\.partition_(core|ring)_reset_n\[(\d)\]")
# The top's own registers outside any unit (the ring output register) stand
# by the west ports with the reset control
TOP_REGISTERS = "west_ports"
RING_NODE = "u_ring_node"
RING_CORE = "ring_core"
RING_WEST = "ring_west"
SYNCHRONIZER = re.compile(r"_sync\.(first_stage|q)\b")
# The order in which a logic cell that drives several units is given to one
UNITS = ["loop_filter", RING_CORE, "phase", "determinant", "normalizer", "combiner_middle",
         "combiner_west", "combiner_east",
         RING_WEST, "coef_fanout", RESET_SYNC] + [f"reset_copy_{index}" for index in range(6)] \
    + ["reset_control", TOP_REGISTERS]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
PASSING = re.compile(r"^(BUF|INV|HB)")
CLOCK_PINS = {"CLK"}


class InputError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_paths):
    """Maps each master to its pins' directions."""
    directions = {}
    for path in lef_paths:
        if not Path(path).is_file():
            raise InputError(f"LEF {path} is missing")
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";").lower()
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    """Instances of a flat gate-level module: {name: (master, {pin: net})}."""
    if not Path(path).is_file():
        raise InputError(f"netlist {path} is missing")
    text = Path(path).read_text()
    start = text.find("module ")
    if start < 0:
        raise InputError(f"{path}: no module")
    body = text[text.index(";", start) + 1:]
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = plain(net)
            if net:
                pins[pin] = net
        instances[plain(name)] = (master, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


class Netlist:
    def __init__(self, instances, directions):
        self.instances = instances
        self.drivers = {}
        self.loads = defaultdict(list)
        unknown = set()
        for name, (master, pins) in instances.items():
            if master not in directions:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        if unknown:
            raise InputError(f"no LEF view of {len(unknown)} masters, first {sorted(unknown)[0]}")
        self.directions = directions

    def master(self, name):
        return self.instances[name][0]

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.master(name)))

    def combinational(self, name):
        master = self.master(name)
        return not SEQUENTIAL.match(master) and self.directions.get(master) is not None \
            and not self.is_block(name)

    def is_block(self, name):
        return not self.master(name).endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))

    def inputs(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master].get(pin) == "input"]

    def outputs(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master].get(pin) == "output"]

    def clock_source(self, name, seen=None):
        """The clock port that reaches a sequential cell's clock pin, through clock gates and buffers."""
        net = self.instances[name][1].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            driver = self.drivers.get(net)
            if driver is None:
                return net
            cell, _pin = driver
            master = self.master(cell)
            if CLOCK_GATE.match(master):
                net = self.instances[cell][1].get("CLK")
            elif PASSING.match(master):
                net = self.instances[cell][1].get("A")
            else:
                return None
        return None


def register_unit(netlist, name):
    first = name.split(".")[0]
    if RESET_SYNCHRONIZER.match(name):
        return RESET_SYNC
    found = RESET_COPY.match(name)
    if found:
        return f"reset_copy_{found.group(2)}"
    if first == COMBINER:
        found = COMBINER_INPUT.match(name)
        if found:
            index = int(found.group(2))
            partition = index // COMBINER_BITS if found.group(1) == "corr_data_q" else index
            return COMBINER_PARTS[partition // 2]
        found = COMBINER_PAIR.match(name)
        if found:
            return COMBINER_PARTS[int(found.group(2))]
        return "combiner_middle"
    if first in PREFIXES:
        return PREFIXES[first]
    if first == RING_NODE:
        if SYNCHRONIZER.search(name):
            return RING_WEST
        clock = netlist.clock_source(name)
        if clock == "core_clk":
            return RING_CORE
        if clock == "ring_clk":
            return RING_WEST
        raise InputError(f"ring node register {name} has no clock port that can be traced")
    if "." not in name:
        return TOP_REGISTERS
    raise InputError(f"register {name} is in no known unit")


def assign(netlist):
    """{instance: unit or None} for every standard cell of the netlist."""
    units = {}
    for name in netlist.instances:
        if netlist.sequential(name):
            units[name] = register_unit(netlist, name)

    # Units whose registers each combinational cell reaches (forward) and that drive it (backward)
    reaches = defaultdict(set)
    driven_by = defaultdict(set)
    for unit in UNITS:
        starts = [name for name, value in units.items() if value == unit]
        # backward from the registers' data and enable inputs
        stack = []
        for name in starts:
            for pin, net in netlist.inputs(name):
                if pin not in CLOCK_PINS:
                    stack.append(net)
        seen = set()
        while stack:
            net = stack.pop()
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            cell = driver[0]
            if cell in seen or not netlist.combinational(cell):
                continue
            seen.add(cell)
            reaches[cell].add(unit)
            stack.extend(net for _pin, net in netlist.inputs(cell))
        # forward from the registers' outputs
        stack = [net for name in starts for _pin, net in netlist.outputs(name)]
        seen = set()
        while stack:
            net = stack.pop()
            for cell, _pin in netlist.loads.get(net, []):
                if cell in seen or not netlist.combinational(cell):
                    continue
                seen.add(cell)
                driven_by[cell].add(unit)
                stack.extend(net for _pin, net in netlist.outputs(cell))

    for name in netlist.instances:
        if name in units or not netlist.combinational(name):
            continue
        forward = reaches.get(name, set())
        backward = driven_by.get(name, set())
        passing = bool(PASSING.match(netlist.master(name)))
        if len(forward) == 1:
            units[name] = next(iter(forward))
        elif len(forward) > 1:
            shared = [unit for unit in UNITS if unit in forward and unit in backward]
            if passing:
                units[name] = None
            elif shared:
                units[name] = shared[0]
            else:
                units[name] = [unit for unit in UNITS if unit in forward][0]
        elif backward:
            units[name] = None if passing and len(backward) > 1 else [unit for unit in UNITS if unit in backward][0]
        else:
            units[name] = None
    return units


def cell_sizes(lef_paths):
    """Width and height of each master in um."""
    sizes = {}
    for path in lef_paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def cell_areas(lef_paths):
    return {master: width * height for master, (width, height) in cell_sizes(lef_paths).items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the top's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and partition LEF views")
    parser.add_argument("--out", required=True, help="table 'instance unit' of the cells in a unit")
    arguments = parser.parse_args()
    try:
        directions = read_directions(arguments.lef)
        netlist = Netlist(read_netlist(arguments.netlist), directions)
        units = assign(netlist)
    except InputError as error:
        print(f"top_units: {error}", file=sys.stderr)
        return 1
    areas = cell_areas(arguments.lef)
    totals = defaultdict(lambda: [0, 0.0])
    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/top_units.py from {arguments.netlist}: the unit of each cell of the top\n")
        for name in sorted(units):
            unit = units[name]
            key = unit or "(none)"
            totals[key][0] += 1
            totals[key][1] += areas.get(netlist.master(name), 0.0)
            if unit:
                out.write(f"{name} {unit}\n")
    for unit in UNITS + ["(none)"]:
        count, area = totals.get(unit, [0, 0.0])
        print(f"top_units: {unit:14s} {count:6d} cells {area:9.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
