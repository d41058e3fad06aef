#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one level, for an ECO on its layout.

Every register input and output port of the new netlist is compared with the routed
netlist of the released layout by the function of its fan-in cone, back to registers,
ports and macro pins, from random simulation of both (equal signatures over many
patterns). Where they differ, the new cone is written as cells to add, reusing every
net of the routed netlist that computes the same function. The result is a Tcl file
that the layout's ECO stage sources. Equivalence of the finished layout with the new
RTL proves what the signatures only suggest.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ted_partition|fakeregfile)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    """A register's RTL name, without the mapping suffix that synthesis appends."""
    return SUFFIX.sub("", name)


def function_of(master):
    """A cell's logic function: its master without drive strength and threshold voltage."""
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x[0-9]+(p[0-9]+)?(_[A-Z]+)?$", "", name)


def read_cells(libs):
    """Pin directions and output functions of every cell in the Liberty files."""
    cells = defaultdict(dict)
    cell = None
    pin = None
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    cells[cell][pin] = ["input", None]
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    cells[cell][pin][0] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    cells[cell][pin][1] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "function", "eval")


class Netlist:
    """A flat structural Verilog module: ports, and instances with their pin nets."""

    def __init__(self, path, top):
        text = open(path).read()
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise SystemExit(f"{path}: no module {top}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.ports = {}
        self.instances = {}
        self.order = []
        for match in re.finditer(r"\b(input|output)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body):
            direction, _, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for match in pattern.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                pin_name, expression = pin.groups()
                if expression.startswith("{"):
                    items = [item.strip() for item in expression[1:-1].split(",")]
                    width = len(items)
                    for index, item in enumerate(items):
                        connections[f"{pin_name}[{width - 1 - index}]"] = self.net_name(item)
                elif expression:
                    connections[pin_name] = self.net_name(expression)
            self.instances[name] = (master, connections)
            self.order.append(name)

    @staticmethod
    def net_name(expression):
        expression = expression.strip()
        if expression.startswith("\\"):
            return expression[1:].strip()
        return expression.replace(" ", "")


WIDTH = 16384
MASK = (1 << WIDTH) - 1


def leaf_signature(name):
    """A fixed random pattern for a leaf, the same in every netlist."""
    seed = hashlib.sha256(name.encode()).digest()
    value = 0
    while value.bit_length() < WIDTH:
        seed = hashlib.sha256(seed).digest()
        value = (value << 256) | int.from_bytes(seed, "big")
    return value & MASK


class Signatures:
    """Random-simulation signatures of a netlist's nets, with their drivers."""

    def __init__(self, netlist, cells, block_outputs, rewires=None):
        self.netlist = netlist
        self.rewires = rewires or {}
        self.cells = cells
        self.block_outputs = block_outputs
        self.driver = {}
        self.functions = {}
        for name in netlist.order:
            master, connections = netlist.instances[name]
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.values = {}
        self.supports = {}
        self.by_value = {}

    def is_output(self, master, pin):
        plain = pin.split("[")[0]
        if master in self.block_outputs:
            return plain in self.block_outputs[master]
        entry = self.cells.get(master, {}).get(plain)
        if entry is None:
            raise SystemExit(f"no direction for {master}/{plain}")
        return entry[0] == "output"

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master][pin][1]
            if text is None:
                raise SystemExit(f"no function for {master}/{pin}")
            self.functions[key] = compile_function(text)
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = leaf_signature(f"port {current}")
                stack.pop()
                continue
            inst, pin = driver
            master, connections = self.netlist.instances[inst]
            if SEQUENTIAL.match(master):
                base = base_name(inst)
                self.values[current] = leaf_signature(f"register {self.rewires.get(base, base)} {pin}")
                stack.pop()
                continue
            names, code = self.function(master, pin)
            pending = [connections[name] for name in names if connections[name] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            scope = {name: self.values[connections[name]] for name in names}
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The leaves that a net's function reads."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.supports[current] = frozenset([f"port {current}"])
                stack.pop()
                continue
            inst, pin = driver
            master, connections = self.netlist.instances[inst]
            if SEQUENTIAL.match(master):
                base = base_name(inst)
                self.supports[current] = frozenset([f"register {self.rewires.get(base, base)} {pin}"])
                stack.pop()
                continue
            names, _ = self.function(master, pin)
            pending = [connections[name] for name in names if connections[name] not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*(self.supports[connections[name]] for name in names))
            stack.pop()
        return self.supports[net]

    def index(self):
        """Nets by signature, in netlist order for each."""
        for net in self.driver:
            value = self.value(net)
            if value not in (0, MASK):
                self.by_value.setdefault(value, []).append(net)

    def match(self, value, support):
        """A net of this function: equal signatures over the random patterns,
        and the same leaves, since a function that reads more leaves can
        agree with another on every pattern and still differ in a state that
        the patterns missed, such as a rare combination of registers."""
        for net in self.by_value.get(value, []):
            if self.support(net) == support:
                return net
        return None


def layout_name(name):
    """A new register's name as the layout database keeps it, brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the released layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--block-outputs", nargs="*", default=[],
                        help="MACRO=PIN,PIN... output pins of macros and partitions")
    parser.add_argument("--prefix", default="eco", help="name prefix of added cells and nets")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="instance prefixes that the change may touch; others fail")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports and INSTANCE/PIN patterns that layout rewires (scan), not compared")
    parser.add_argument("--rewire", nargs="*", default=[],
                        help="OLD=NEW: the loads of released register OLD move to new register NEW")
    parser.add_argument("--inside", nargs="*", default=[],
                        help="registers whose patch goes on a shallow input of their last released cell, "
                             "off the long paths of logic with no slack to spare")
    parser.add_argument("--shallow-levels", type=int, default=3,
                        help="most logic levels from registers of a signal that an --inside patch may use")
    parser.add_argument("--patch-depth", type=int, default=6,
                        help="levels of the new cone searched for the operands of a one-gate patch")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO stage")
    parser.add_argument("--summary", required=True, help="text summary of the difference")
    args = parser.parse_args()

    cells = read_cells(args.lib)
    block_outputs = {}
    for item in args.block_outputs:
        master, pins = item.split("=")
        block_outputs[master] = set(pins.split(","))
        cells[master] = {}

    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    routed = Netlist(args.routed, args.top)
    old_signatures = Signatures(old, cells, block_outputs)
    new_signatures = Signatures(new, cells, block_outputs)
    rewires = dict(item.split("=", 1) for item in args.rewire)
    routed_signatures = Signatures(routed, cells, block_outputs, rewires)
    routed_signatures.index()

    registers = {base_name(name): name for name, (master, _) in routed.instances.items() if SEQUENTIAL.match(master)}

    # Register inputs and output ports whose functions differ from the layout's
    targets = []
    new_registers = []
    for name in new.order:
        master, connections = new.instances[name]
        if not SEQUENTIAL.match(master):
            continue
        base = base_name(name)
        if base not in registers:
            new_registers.append(name)
            for pin, net in connections.items():
                if not new_signatures.is_output(master, pin) and pin not in ("CLK", "SE"):
                    targets.append((name, pin, net))
            continue
        routed_connections = routed.instances[registers[base]][1]
        for pin, net in connections.items():
            if new_signatures.is_output(master, pin) or pin in ("CLK", "SE", "SI"):
                continue
            if any(fnmatch.fnmatchcase(f"{base}/{pin}", pattern) for pattern in args.inserted):
                continue
            routed_net = routed_connections.get(pin)
            if routed_net is None or new_signatures.value(net) != routed_signatures.value(routed_net):
                targets.append((name, pin, net))
    removed_registers = sorted(base for base, name in registers.items()
                               if base not in {base_name(other) for other in new.instances}
                               and routed.instances[name][0] != "ted_partition")
    changed_ports = [port for port, direction in new.ports.items() if direction == "output"
                     and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted)
                     and new_signatures.value(port) != routed_signatures.value(port)]

    # The new cones, reusing every routed net of the same function
    added = {}
    owners = {}
    owner = [""]
    references = {}
    reused = set()
    net_count = [0]

    def next_net():
        net_count[0] += 1
        return f"new {args.prefix}_net_{net_count[0]}"

    def reference(net):
        """A Tcl net reference for a net of the new netlist."""
        if net in references:
            return references[net]
        driver = new_signatures.driver.get(net)
        if driver is None:
            references[net] = f"port {net}"
            return references[net]
        inst, pin = driver
        master, connections = new.instances[inst]
        if SEQUENTIAL.match(master):
            base = base_name(inst)
            references[net] = f"pin {registers.get(base, layout_name(inst))} {pin}"
            return references[net]
        routed_net = routed_signatures.match(new_signatures.value(net), new_signatures.support(net))
        if routed_net is not None:
            routed_inst, routed_pin = routed_signatures.driver[routed_net]
            reused.add(routed_inst)
            references[net] = f"pin {routed_inst} {routed_pin}"
            return references[net]
        if inst not in added:
            added[inst] = (f"{args.prefix}_cell_{len(added) + 1}", master, {})
            owners[inst] = owner[0]
        _, _, pins = added[inst]
        references[net] = next_net()
        pins[pin] = references[net]
        for other_pin, other_net in connections.items():
            if other_pin == pin:
                continue
            if new_signatures.is_output(master, other_pin):
                if other_net not in references:
                    references[other_net] = next_net()
                pins[other_pin] = references[other_net]
            else:
                pins[other_pin] = reference(other_net)
        return references[net]

    def routed_reference(net):
        driver = routed_signatures.driver.get(net)
        if driver is None:
            return f"port {net}"
        return f"pin {driver[0]} {driver[1]}"

    def patch_cell(master, pins):
        key = ("patch", len(added))
        added[key] = (f"{args.prefix}_cell_{len(added) + 1}", master, pins)
        owners[key] = owner[0]
        references[key] = next_net()
        pins["Y"] = references[key]
        return references[key]

    def operand(net, inverted):
        """A reference to a new-netlist net or to its complement."""
        if not inverted:
            return reference(net)
        value = ~new_signatures.value(net) & MASK
        routed_net = routed_signatures.match(value, new_signatures.support(net))
        if routed_net is not None:
            return routed_reference(routed_net)
        return patch_cell("INVx1_ASAP7_75t_L", {"A": reference(net)})

    def cone_nets(net, depth):
        found = []
        frontier = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in frontier:
                found.append(current)
                driver = new_signatures.driver.get(current)
                if driver is None:
                    continue
                master, connections = new.instances[driver[0]]
                if SEQUENTIAL.match(master):
                    continue
                for other_pin, other in connections.items():
                    if not new_signatures.is_output(master, other_pin) and other not in seen:
                        seen.add(other)
                        following.append(other)
            frontier = following
        return found + frontier

    costs = {}

    def cost(net):
        """Cells that a reference to this net would add, shared cells counted
        once for each use."""
        if net in costs:
            return costs[net]
        if net in references:
            costs[net] = 0
            return 0
        driver = new_signatures.driver.get(net)
        if driver is None or SEQUENTIAL.match(new.instances[driver[0]][0]):
            costs[net] = 0
            return 0
        if routed_signatures.match(new_signatures.value(net), new_signatures.support(net)) is not None:
            costs[net] = 0
            return 0
        costs[net] = 1
        master, connections = new.instances[driver[0]]
        total = 1 + sum(cost(other) for other_pin, other in connections.items()
                        if not new_signatures.is_output(master, other_pin))
        costs[net] = total
        return total

    def operand_cost(entry):
        net, inverted = entry
        if inverted and routed_signatures.match(~new_signatures.value(net) & MASK, new_signatures.support(net)) is not None:
            return 0
        return cost(net) + (1 if inverted else 0)

    depths_routed = {}
    routed_loads = defaultdict(int)
    for name in routed.order:
        master, connections = routed.instances[name]
        for pin_name, other in connections.items():
            if not routed_signatures.is_output(master, pin_name):
                routed_loads[other] += 1

    new_depths = {}

    def depth(net, signatures=None, netlist=None, found=None):
        """Logic levels of a net from registers and ports, in the routed
        netlist unless another is given."""
        signatures = signatures or routed_signatures
        netlist = netlist or routed
        depths = depths_routed if found is None else found
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            driver = signatures.driver.get(current)
            if driver is None or SEQUENTIAL.match(netlist.instances[driver[0]][0]):
                depths[current] = 0
                stack.pop()
                continue
            master, connections = netlist.instances[driver[0]]
            inputs = [other for other_pin, other in connections.items()
                      if not signatures.is_output(master, other_pin)]
            pending = [other for other in inputs if other not in depths]
            if pending:
                stack.extend(pending)
                continue
            depths[current] = 1 + max((depths[other] for other in inputs), default=0)
            stack.pop()
        return depths[net]

    def find_gate(accepts, old, operands, values):
        """The cheapest gate on a released signal of value old, with one or two
        operands, whose output the test accepts; or the operand alone."""
        best = None
        for value in values:
            price = operand_cost(operands[value])
            if best is not None and price >= best[0]:
                break
            if accepts(value):
                best = (price, None, [("A", value)])
            elif accepts(old & value):
                best = (price, "AND2x2_ASAP7_75t_L", [("B", value)])
            elif accepts(old | value):
                best = (price, "OR2x2_ASAP7_75t_L", [("B", value)])
        for first in range(len(values)):
            one = values[first]
            first_price = operand_cost(operands[one])
            if best is not None and first_price >= best[0]:
                break
            for second in range(first + 1, len(values)):
                two = values[second]
                price = first_price + operand_cost(operands[two])
                if best is not None and price >= best[0]:
                    break
                if accepts((one & two) | old):
                    best = (price, "AO21x1_ASAP7_75t_L", [("A1", one), ("A2", two)])
                elif accepts((one | two) & old):
                    best = (price, "OA21x2_ASAP7_75t_L", [("A1", one), ("A2", two)])
        return best

    def build_gate(found, old_reference, operands):
        _, master, chosen = found
        if master is None:
            return operand(*operands[chosen[0][1]])
        pins = {"A" if master.startswith(("AND2", "OR2")) else "B": old_reference}
        for pin_name, value in chosen:
            pins[pin_name] = operand(*operands[value])
        return patch_cell(master, pins)

    def small_patch(inst, pin, net):
        """A gate on the released logic of a register input, where one serves:
        for the registers named by --inside, first on the shallowest inputs
        of its last released cell, off the logic's long paths; else after
        that cell. Returns the net reference
        for the register input and the released pin that moves, if any."""
        base = base_name(inst)
        if base not in registers:
            return None
        old_net = routed.instances[registers[base]][1].get(pin)
        if old_net is None:
            return None
        goal = new_signatures.value(net)
        old = routed_signatures.value(old_net)
        inside_patch = any(fnmatch.fnmatchcase(base, pattern) for pattern in args.inside)
        operands = {}
        for candidate in cone_nets(net, args.patch_depth)[1:]:
            value = new_signatures.value(candidate)
            operands.setdefault(value, (candidate, False))
            operands.setdefault(~value & MASK, (candidate, True))
        def operand_depth(value):
            return depth(operands[value][0], new_signatures, new, new_depths)

        # Operands off the long paths first: a shallow operand only
        values = sorted(operands, key=lambda value: operand_cost(operands[value]))
        if inside_patch:
            values = [value for value in values if operand_depth(value) <= args.shallow_levels]

        # Inside the last released cell, when it drives this input alone
        driver = routed_signatures.driver.get(old_net)
        loads = routed_loads[old_net]
        if inside_patch and driver is not None and loads == 1 and not SEQUENTIAL.match(routed.instances[driver[0]][0]):
            cell, out_pin = driver
            master, connections = routed.instances[cell]
            names, code = routed_signatures.function(master, out_pin)
            scope = {name: routed_signatures.value(connections[name]) for name in names}
            for input_pin in sorted(names, key=lambda name: depth(connections[name])):
                if depth(connections[input_pin]) > args.shallow_levels:
                    break

                def accepts(value, input_pin=input_pin):
                    trial = dict(scope)
                    trial[input_pin] = value
                    return eval(code, {}, trial) & MASK == goal

                found = find_gate(accepts, scope[input_pin], operands, values)
                if found is not None:
                    reference_in = build_gate(found, routed_reference(connections[input_pin]), operands)
                    return routed_reference(old_net), [(cell, input_pin, reference_in)]

            # The same gate on two shallow inputs, as where the new value must
            # reach an AND term of the cell
            shallow = [name for name in sorted(names, key=lambda name: depth(connections[name]))
                       if depth(connections[name]) <= args.shallow_levels]
            for first in range(len(shallow)):
                for second in range(first + 1, len(shallow)):
                    one, two = shallow[first], shallow[second]
                    for value in values:
                        trial = dict(scope)
                        for combine, master in ((lambda x, h: x | h, "OR2x2_ASAP7_75t_L"),
                                                (lambda x, h: x & h, "AND2x2_ASAP7_75t_L")):
                            trial[one] = combine(scope[one], value)
                            trial[two] = combine(scope[two], value)
                            if eval(code, {}, trial) & MASK == goal:
                                shared = operand(*operands[value])
                                moves = []
                                for input_pin in (one, two):
                                    gate = patch_cell(master, {"A": routed_reference(connections[input_pin]), "B": shared})
                                    moves.append((cell, input_pin, gate))
                                return routed_reference(old_net), moves
                    for first_value in range(len(values)):
                        for second_value in range(first_value + 1, len(values)):
                            one_value, two_value = values[first_value], values[second_value]
                            term = one_value & two_value
                            trial = dict(scope)
                            trial[one] = scope[one] | term
                            trial[two] = scope[two] | term
                            if eval(code, {}, trial) & MASK == goal:
                                first_operand = operand(*operands[one_value])
                                second_operand = operand(*operands[two_value])
                                moves = []
                                for input_pin in (one, two):
                                    gate = patch_cell("AO21x1_ASAP7_75t_L", {"A1": first_operand, "A2": second_operand,
                                                                           "B": routed_reference(connections[input_pin])})
                                    moves.append((cell, input_pin, gate))
                                return routed_reference(old_net), moves

        found = find_gate(lambda value: value == goal, old, operands, values)
        if found is None:
            return None
        return build_gate(found, routed_reference(old_net), operands), None

    sys.setrecursionlimit(100000)
    connections = []
    patched = 0
    inner = []
    for inst, pin, net in targets:
        owner[0] = base_name(inst)
        found = small_patch(inst, pin, net)
        if found is None:
            connections.append((inst, pin, reference(net)))
            continue
        patched += 1
        reference_out, moved_pins = found
        if moved_pins is None:
            connections.append((inst, pin, reference_out))
        else:
            inner.extend(moved_pins)
    port_connections = [(port, reference(port)) for port in changed_ports]

    # Everything the change touches must lie in the modules that it names
    outside = [f"{inst}/{pin}" for inst, pin, _ in targets
               if args.allow and not any(base_name(inst).startswith(prefix) for prefix in args.allow)]
    outside += [f"port {port}" for port in changed_ports]

    def peers_of(name, clock):
        """Released flops clocked like a new one: by the same clock gate, or by the
        same port within the same module."""
        driver = new_signatures.driver.get(clock)
        if driver is not None:
            group = base_name(driver[0])
            found = [other for other, (other_master, other_pins) in old.instances.items()
                     if SEQUENTIAL.match(other_master) and not other_master.startswith("ICG")
                     and old_signatures.driver.get(other_pins.get("CLK")) is not None
                     and base_name(old_signatures.driver[other_pins["CLK"]][0]) == group]
        else:
            group = clock
            module = base_name(name).split(".")[0] + "."
            found = [other for other, (other_master, other_pins) in old.instances.items()
                     if SEQUENTIAL.match(other_master) and not other_master.startswith("ICG")
                     and other_pins.get("CLK") == clock and other.startswith(module)]
        return group, sorted(registers[base_name(other)] for other in found if base_name(other) in registers)

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/netlist_patch.py from {args.old}, {args.new} and {args.routed}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            master, pins = new.instances[name]
            group, peers = peers_of(name, pins.get("CLK", ""))
            if not peers:
                raise SystemExit(f"no released flop is clocked like {name}")
            out.write(f"  {{{tcl_word(layout_name(name))} {master} {tcl_word(group)} {{{' '.join(tcl_word(p) for p in peers)}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for key, (cell_name, master, pins) in added.items():
            pin_list = " ".join(f"{pin} {tcl_word(ref)}" for pin, ref in sorted(pins.items()))
            out.write(f"  {{{cell_name} {master} {{{pin_list}}} {tcl_word(owners[key])}}}\n")
        out.write("}\nset eco_connections {\n")
        for inst, pin, ref in connections:
            out.write(f"  {{{tcl_word(registers.get(base_name(inst), layout_name(inst)))} {pin} {tcl_word(ref)}}}\n")
        for cell, input_pin, ref in inner:
            out.write(f"  {{{tcl_word(cell)} {input_pin} {tcl_word(ref)}}}\n")
        out.write("}\nset eco_rewires {\n")
        for old_name, new_name in rewires.items():
            new_inst = next(name for name in new.instances if base_name(name) == new_name)
            out.write(f"  {{{tcl_word(registers[old_name])} {tcl_word(layout_name(new_inst))}}}\n")
        out.write("}\nset eco_ports {\n")
        for port, ref in port_connections:
            out.write(f"  {{{tcl_word(port)} {tcl_word(ref)}}}\n")
        out.write("}\n")

    flops_by_module = defaultdict(int)
    for name in new_registers:
        flops_by_module[base_name(name).split(".")[0]] += 1
    cells_by_master = defaultdict(int)
    for _, master, _ in added.values():
        cells_by_master[master] += 1
    with open(args.summary, "w") as summary:
        summary.write(f"# Generated by scripts/netlist_patch.py from {args.old}, {args.new} and {args.routed}\n")
        summary.write(f"new_registers {len(new_registers)}\n")
        for module, count in sorted(flops_by_module.items()):
            summary.write(f"new_registers.{module} {count}\n")
        summary.write(f"changed_register_inputs {sum(1 for t in targets if t[0] not in new_registers)}\n")
        summary.write(f"removed_registers {len(removed_registers)}\n")
        summary.write(f"changed_output_ports {len(changed_ports)}\n")
        summary.write(f"cells_to_add {len(added)}\n")
        summary.write(f"inputs_patched_by_one_gate {patched}\n")
        summary.write(f"of_them_inside_a_released_cell {len(inner)}\n")
        for cell, input_pin, ref in inner:
            summary.write(f"inner {cell} {input_pin}\n")
        summary.write(f"routed_cells_reused {len(reused)}\n")
        summary.write(f"outside_allowed {len(outside)}\n")
        for master, count in sorted(cells_by_master.items()):
            summary.write(f"master {master} {count}\n")
        for inst, pin, _ in targets:
            summary.write(f"target {inst} {pin}\n")
        for name in removed_registers:
            summary.write(f"removed {name}\n")
        for item in outside:
            summary.write(f"outside {item}\n")
    if outside:
        print(f"netlist_patch: {len(outside)} changes outside {' '.join(args.allow)}", file=sys.stderr)
        return 1
    if removed_registers:
        print(f"netlist_patch: {len(removed_registers)} registers of the layout are gone", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
