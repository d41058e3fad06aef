#!/usr/bin/env python3
"""Partition port budgets against flat timing, and hold buffers and hold slack between levels."""

import argparse
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_flat_timing import corner_libraries, flat_environment, run_sta  # noqa: E402

SESSION = Path(__file__).with_name("budget_flat.tcl")
PARTITIONS = [f"u_partition_{index}" for index in range(6)]
# Setup at the slow corner, hold at the fast one
SESSIONS = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "SS", "max"), ("shift", "FF", "min")]

# Port groups in table order: name, pins, modes, clock that the budget names
GROUPS = [
    ("bin_data", lambda pin: pin.startswith("bin_data["), ("func", "shift"), "core_clk"),
    ("bin_valid, bin_start", lambda pin: pin in ("bin_valid", "bin_start"), ("func", "shift"), "core_clk"),
    ("coef_*", lambda pin: pin.startswith("coef_"), ("func", "shift"), "core_clk"),
    ("core_rst_n", lambda pin: pin == "core_rst_n", ("func", "shift"), "core_clk"),
    ("corr_*", lambda pin: pin.startswith("corr_"), ("func", "shift"), "core_clk"),
    ("ring_in_*", lambda pin: pin.startswith("ring_in_"), ("func", "shift"), "ring_clk"),
    ("ring_out_*", lambda pin: pin.startswith("ring_out_"), ("func", "shift"), "ring_clk"),
    ("ring_rst_n", lambda pin: pin == "ring_rst_n", ("func", "shift"), "ring_clk"),
    ("scan_in, chains 0 to 7", lambda pin: re.fullmatch(r"scan_in\[[0-7]\]", pin), ("shift",), "core_clk"),
    ("scan_in[8]", lambda pin: pin == "scan_in[8]", ("shift",), "ring_clk"),
    ("scan_out, chains 0 to 7", lambda pin: re.fullmatch(r"scan_out\[[0-7]\]", pin), ("shift",), "core_clk"),
    ("scan_out[8]", lambda pin: pin == "scan_out[8]", ("shift",), "ring_clk"),
    ("scan_en", lambda pin: pin == "scan_en", ("shift",), "core_clk"),
]


# The rule of "Port budgets and constraints": a maximum keeps at least 30 ps
# for the top, and on functional core_clk ports at most 60; a minimum keeps
# 15 to 40 ps. The maximums on ring_clk and in shift have only the lower
# bound, and the outputs of the pairs between copies keep their -100 ps
# minimum whatever the margin.
RULE_MAX = (30.0, 60.0)
RULE_MIN = (15.0, 40.0)
PAIR_OUTPUTS = ("ring_out_*", "scan_out, chains 0 to 7", "scan_out[8]")


def rule_bounds(name, mode, check, clock):
    """(least, most) margin in ps that the rule allows for a row; most is None where it has no upper bound."""
    if check == "max":
        upper = RULE_MAX[1] if mode == "func" and clock == "core_clk" and name not in PAIR_OUTPUTS else None
        return RULE_MAX[0], upper
    if name in PAIR_OUTPUTS:
        return None, None
    return RULE_MIN


def rule_miss(name, mode, check, clock, margin):
    """A phrase for a margin outside the rule, or None."""
    least, most = rule_bounds(name, mode, check, clock)
    if margin is None:
        return None
    if least is not None and margin < least:
        return f"keeps {margin:.1f} ps, under {least:g}"
    if most is not None and margin > most:
        return f"keeps {margin:.1f} ps, over {most:g}"
    return None


class InputError(Exception):
    pass


def group_of(pin):
    for name, matches, modes, clock in GROUPS:
        if matches(pin):
            return name
    return None


# Sessions

def run_session(mode, corner, check, arguments, out):
    tsv = out / f"{mode}_{corner}.tsv"
    log = out / f"{mode}_{corner}.log"
    tsv.unlink(missing_ok=True)
    try:
        libraries = corner_libraries(corner, out / f"liberty_{mode}_{corner}")
    except FileNotFoundError as error:
        return f"{mode} {corner}: {error}"
    environment = dict(os.environ)
    environment.update(flat_environment(arguments, corner))
    environment.update({
        "LIB_FILES": " ".join(str(path) for path in libraries),
        "SDC_FILE": arguments.sdc.replace("MODE", mode),
        "CHECK": check,
        "GROUPS": "1" if check == "min" else "0",
        "OUT_FILE": str(tsv),
    })
    return run_sta(SESSION, environment, log, tsv, arguments.timeout, f"{mode} {corner}")


def read_session(path):
    """The session's lines, checked for their form."""
    result = {"unannotated": None, "clocks": {}, "means": {}, "clock_pins": defaultdict(list), "pins": [], "groups": [],
              "done": False}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields == ["done"]:
                result["done"] = True
            elif fields[0] == "unannotated" and len(fields) == 2:
                result["unannotated"] = int(fields[1])
            elif fields[0] == "clock" and len(fields) == 4:
                result["clocks"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "mean" and len(fields) == 5:
                count = int(fields[3])
                result["means"][(fields[1], fields[2])] = (count, float(fields[4]) if count else None)
            elif fields[0] == "clock_pin" and len(fields) == 6:
                result["clock_pins"][(fields[1], fields[2])].append((fields[3], float(fields[4]), float(fields[5])))
            elif fields[0] == "pin" and len(fields) == 8 and fields[3] in ("input", "output"):
                timed = fields[4] != "none"
                result["pins"].append({"partition": fields[1], "pin": fields[2], "direction": fields[3],
                                       "clock": fields[4] if timed else None,
                                       "value": float(fields[5]) if timed else None,
                                       "slack": float(fields[6]) if timed else None})
            elif fields[0] == "group" and len(fields) == 6:
                result["groups"].append({"from": fields[1], "to": fields[2], "slack": float(fields[3]),
                                         "start": fields[4], "end": fields[5]})
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
    if not result["done"]:
        raise InputError(f"{path}: the session's results end early")
    return result


# Budgets

def read_budgets(path):
    entries = tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", [])
    if not entries:
        raise InputError(f"{path}: no [[timing.port]] entries")
    return entries


def name_matches(pattern, pin):
    """A port name against a configuration pattern, as sign-off matches them: '*' for any
    characters, all else literal, and any bus index after it."""
    expression = ".*".join(map(re.escape, str(pattern).split("*"))) + r"(\[\d+\])*"
    return re.fullmatch(expression, pin) is not None


def budget_of(entries, pin, direction, mode):
    """The [min, max] budget in ps of the first entry that names the port, or None."""
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if entry.get("name") == "*" or key not in entry:
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if name_matches(entry["name"], pin):
            low, high = entry[key]
            return (1000.0 * low, 1000.0 * high)
    return None


def tcl_words(text):
    """The elements of a Tcl list, braces nesting; no substitution is done."""
    words = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if index >= len(text):
                    raise InputError("unbalanced braces in the budget table")
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_budget_table(path):
    """Rows (ports, clock, modes, direction, min, max) of the constraints' budget table."""
    text = Path(path).read_text()
    match = re.search(r"^set ::partition_budgets \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no partition_budgets table")
    rows = []
    for row in tcl_words(match.group(1)):
        fields = tcl_words(row)
        if len(fields) != 6 or fields[2] not in ("func", "shift", "both") or fields[3] not in ("input", "output"):
            raise InputError(f"{path}: unparsed budget row: {' '.join(row.split())[:100]}")
        try:
            low, high = float(fields[4]), float(fields[5])
        except ValueError:
            raise InputError(f"{path}: unparsed budget row: {' '.join(row.split())[:100]}")
        rows.append((tcl_words(fields[0]), fields[1], fields[2], fields[3], low, high))
    if not rows:
        raise InputError(f"{path}: the budget table is empty")
    return rows


def compare_budgets(table, entries):
    """Problems where the constraints' table and the sign-off configuration give a port different budgets."""
    problems = []
    for ports, clock, modes, direction, low, high in table:
        for mode in (("func", "shift") if modes == "both" else (modes,)):
            for port in ports:
                pin = port.replace("*", "[0]") if port.endswith("*") else port
                configured = budget_of(entries, pin, direction, mode)
                if configured is None:
                    # Sign-off's functional mode cuts the scan ports, so its configuration names them in shift alone
                    if mode == "func" and port.startswith("scan_"):
                        continue
                    problems.append(f"{port} {mode}: the constraints' table gives [{low:g}, {high:g}] ps, "
                                    "the sign-off configuration nothing")
                elif abs(configured[0] - low) > 0.05 or abs(configured[1] - high) > 0.05:
                    problems.append(f"{port} {mode}: the constraints' table gives [{low:g}, {high:g}] ps, the sign-off "
                                    f"configuration [{configured[0]:g}, {configured[1]:g}]")
    return problems


def measure(session, pin, clock, check):
    """The top's share at a pin, counted from the copy's mean clock arrival, or None without a timed path.

    An input's figure is its arrival less the mean. An output's is the output
    delay that would ask the same time of the pin: the partition's own check
    takes the clock uncertainty off again, so it is added back here."""
    if pin["clock"] is None:
        return None
    mean = session["means"].get((pin["partition"], clock), (0, None))[1]
    if mean is None:
        raise InputError(f"no {clock} register in {pin['partition']} to count from")
    period, uncertainty = session["clocks"][clock]
    if pin["direction"] == "input":
        return pin["value"] - mean
    if check == "max":
        return period + mean - uncertainty - pin["value"]
    return mean + uncertainty - pin["value"]


# Netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[().,;{}=]")
# Hold repair names its buffers hold1, hold2 and so on
HOLD_NAME = re.compile(r"^hold\d+$")


def read_directions(lef_paths):
    """{cell: {pin: direction}} and the macros, from the cells' LEF."""
    directions = {}
    macros = set()
    for path in lef_paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                directions[cell] = {}
            elif words[0] == "CLASS" and cell and pin is None and words[1] == "BLOCK":
                macros.add(cell)
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    if not directions:
        raise InputError("no cell in the LEF files")
    return directions, macros


def sequential_cells(liberty_paths):
    names = set()
    for path in liberty_paths:
        names.update(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", Path(path).read_text(), re.M))
    if not names:
        raise InputError("no sequential cell in the Liberty files")
    return names


def read_modules(path):
    """{module: {"ports": {bit: direction}, "widths": {name: [bits]}, "instances": [(cell, name, {pin bit: net})]}}"""
    tokens = TOKEN.findall(Path(path).read_text())
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def net():
        name = take()
        if position < len(tokens) and tokens[position].startswith("["):
            name += take().replace(" ", "")
        return name

    module = None
    while position < len(tokens):
        word = take()
        if word == "module":
            module = {"ports": {}, "widths": {}, "instances": []}
            modules[take()] = module
            while take() != ";":
                pass
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "inout", "wire"):
            bits = None
            if tokens[position].startswith("["):
                high, low = (int(value) for value in re.findall(r"\d+", take()))
                bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
            while True:
                name = take()
                if name == ";":
                    break
                if name == ",":
                    continue
                if word != "wire":
                    names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    module["widths"][name] = names
                    for bit in names:
                        module["ports"][bit] = word
        elif word == "assign":
            raise InputError(f"{path}: assign statements are not read")
        elif module is not None:
            cell, name = word, take()
            if take() != "(":
                raise InputError(f"{path}: unparsed instance {cell} {name}")
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise InputError(f"{path}: unparsed connection of {name} at {token}")
                pin = take()
                take()
                nets = []
                while tokens[position] != ")":
                    if tokens[position] in ("{", "}", ","):
                        take()
                    else:
                        nets.append(net())
                take()
                pins[pin] = nets
            take()
            module["instances"].append((cell, name, pins))
    return modules


def connections(modules, module_name, directions, macros, sequential):
    """Per net its drivers and loads, as (kind, instance, pin), for one module of the netlist.

    Kind is "cell" (combinational), "register" (sequential or a macro),
    "block" (an instance of another module) or "port"."""
    module = modules[module_name]
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port, direction in module["ports"].items():
        (drivers if direction == "input" else loads)[port].append(("port", None, port))
    for cell, name, pins in module["instances"]:
        if cell in modules:
            kind = "block"
            bits = {}
            for pin, nets in pins.items():
                names = modules[cell]["widths"].get(pin, [pin])
                if len(nets) != len(names):
                    raise InputError(f"{name}.{pin}: {len(nets)} nets for {len(names)} bits")
                bits.update(zip(names, nets))
            pin_directions = modules[cell]["ports"]
        else:
            if cell not in directions:
                raise InputError(f"{name}: cell {cell} has no LEF")
            kind = "register" if cell in sequential or cell in macros else "cell"
            bits = {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
            pin_directions = directions[cell]
        for pin, net in bits.items():
            if re.fullmatch(r"\d+'.*", net):
                continue
            direction = pin_directions.get(pin)
            if direction is None:
                raise InputError(f"{name}: no direction for pin {pin} of {cell}")
            (drivers if direction == "output" else loads)[net].append((kind, name, pin))
    return drivers, loads


def cone(net, step, memo, stop):
    """The stops reached from a net through combinational cells, backward or forward."""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    found = set()
    for kind, instance, pin in step(net):
        label = stop(kind, instance, pin)
        if label is not None:
            found.add(label)
        elif kind == "cell":
            for next_net in step.through(instance):
                found |= cone(next_net, step, memo, stop)
    memo[net] = frozenset(found)
    return memo[net]


class Walk:
    """One direction of travel through a module's combinational cells."""

    def __init__(self, drivers, loads, instance_nets, backward):
        self.ends = drivers if backward else loads
        self.instance_nets = instance_nets
        self.side = "input" if backward else "output"

    def __call__(self, net):
        return self.ends.get(net, [])

    def through(self, instance):
        return self.instance_nets[instance][self.side]


def instance_nets(module, modules, directions):
    nets = {}
    for cell, name, pins in module["instances"]:
        if cell in modules:
            continue
        sides = {"input": [], "output": []}
        for pin, connected in pins.items():
            if len(connected) == 1 and not re.fullmatch(r"\d+'.*", connected[0]):
                sides["input" if directions[cell].get(pin) != "output" else "output"].append(connected[0])
        nets[name] = sides
    return nets


def hold_buffers(netlists, lef_paths, liberty_paths):
    """Counts of hold buffers by where they sit, for the partition and the top."""
    directions, macros = read_directions(lef_paths)
    sequential = sequential_cells(liberty_paths)
    modules = {}
    for path in netlists:
        modules.update(read_modules(path))
    for name in ("ted_partition", "ted_top"):
        if name not in modules:
            raise InputError(f"module {name} not in the netlists")
    sys.setrecursionlimit(100000)
    result = {}

    # Partition: which port groups reach each buffer, and which it reaches
    module = modules["ted_partition"]
    drivers, loads = connections(modules, "ted_partition", directions, macros, sequential)
    nets = instance_nets(module, modules, directions)
    backward = Walk(drivers, loads, nets, True)
    forward = Walk(drivers, loads, nets, False)

    def port_label(kind, instance, pin):
        if kind == "port":
            return group_of(pin) or pin.split("[")[0]
        if kind in ("register", "block"):
            return ""
        return None

    counts = defaultdict(int)
    by_group = defaultdict(int)
    memo_in, memo_out = {}, {}
    for cell, name, pins in module["instances"]:
        if not HOLD_NAME.match(name):
            continue
        sources = cone(nets[name]["input"][0], backward, memo_in, port_label) - {""}
        sinks = cone(nets[name]["output"][0], forward, memo_out, port_label) - {""}
        if sources and sinks:
            where = "from input to output ports"
        elif sources:
            where = "from input ports"
        elif sinks:
            where = "to output ports"
        else:
            where = "inside"
        counts[where] += 1
        for label in sorted(sources):
            by_group[("from", label)] += 1
        for label in sorted(sinks):
            by_group[("to", label)] += 1
    result["ted_partition"] = (dict(counts), dict(by_group))

    # Top: paths to and from the partitions are the crossing paths
    module = modules["ted_top"]
    drivers, loads = connections(modules, "ted_top", directions, macros, sequential)
    nets = instance_nets(module, modules, directions)
    backward = Walk(drivers, loads, nets, True)
    forward = Walk(drivers, loads, nets, False)

    def level_label(kind, instance, pin):
        if kind == "block":
            return ("partition", group_of(pin) or pin.split("[")[0])
        if kind == "port":
            return ("port", pin)
        if kind == "register":
            return ("register", "")
        return None

    counts = defaultdict(int)
    by_group = defaultdict(int)
    memo_in, memo_out = {}, {}
    for cell, name, pins in module["instances"]:
        if not HOLD_NAME.match(name):
            continue
        sources = cone(nets[name]["input"][0], backward, memo_in, level_label)
        sinks = cone(nets[name]["output"][0], forward, memo_out, level_label)
        from_partition = sorted({label for kind, label in sources if kind == "partition"})
        to_partition = sorted({label for kind, label in sinks if kind == "partition"})
        if from_partition and to_partition:
            where = "partition to partition"
        elif from_partition:
            where = "partition to top"
        elif to_partition:
            where = "top to partition"
        elif any(kind == "port" for kind, label in sources | sinks):
            where = "the top's own ports"
        else:
            where = "inside"
        counts[where] += 1
        for label in from_partition:
            by_group[("from", label)] += 1
        for label in to_partition:
            by_group[("to", label)] += 1
    result["ted_top"] = (dict(counts), dict(by_group))
    return result


# Table

def evaluate(results, entries, modes_run):
    """Rows of (group, mode, check, budget, measured, copy, pin, margin, measured pins, untimed pins); problems."""
    rows = []
    problems = []
    for name, matches, modes, clock in GROUPS:
        for mode in [mode for mode in modes if mode in modes_run]:
            for check in ("max", "min"):
                corner = "SS" if check == "max" else "FF"
                session = results[(mode, corner)]
                budgets = set()
                worst = None
                measured = 0
                untimed = []
                # One line per pin and launching clock; only the clock that the budget names counts
                lines = defaultdict(list)
                for pin in session["pins"]:
                    if matches(pin["pin"]):
                        lines[(pin["partition"], pin["pin"])].append(pin)
                for (partition, pin_name), pins in sorted(lines.items()):
                    budget = budget_of(entries, pin_name, pins[0]["direction"], mode)
                    if budget is None:
                        problems.append(f"{mode}: no budget for {pin_name}")
                        continue
                    budget = budget[1] if check == "max" else budget[0]
                    budgets.add(budget)
                    pin = next((pin for pin in pins if pin["clock"] == clock), None)
                    value = None if pin is None else measure(session, pin, clock, check)
                    if value is None:
                        untimed.append(f"{partition}/{pin_name}")
                        continue
                    measured += 1
                    margin = budget - value if check == "max" else value - budget
                    if worst is None or margin < worst[3]:
                        worst = (value, partition, pin_name, margin, budget, pin["slack"])
                if len(budgets) > 1:
                    problems.append(f"{name} {mode} {check}: pins of the group have different budgets {sorted(budgets)}")
                if worst is None:
                    problems.append(f"{name} {mode} {check}: no measured pin")
                    rows.append((name, mode, check, min(budgets) if budgets else None, None, None, None, None, 0,
                                 untimed, None))
                    continue
                value, partition, pin, margin, budget, slack = worst
                rows.append((name, mode, check, budget, value, partition, pin, margin, measured, untimed, slack))
    return rows, problems


def rst_table(header, body):
    """A simple table; no cell of the first column is empty."""
    rows = [header] + body
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, text(header), rule] + [text(row) for row in body] + [rule, ""]


def figure(value):
    return "" if value is None else f"{value:+.1f}" if value else "0.0"


def write_document(path, arguments, rows, results, groups, buffers):
    setup = results[("func", "SS")]["clocks"]["core_clk"][1]
    hold = results[("func", "FF")]["clocks"]["core_clk"][1]
    lines = [
        f".. Generated by scripts/budget_table.py (make budget-table) from layout run {arguments.run}; do not edit.",
        "",
        "Partition budgets against flat timing",
        "=====================================",
        "",
        f"We measured these figures in flat timing of layout run {arguments.run}. The top's and the",
        "partition's routed netlists are linked into one design, each of the six copies gets the partition's",
        "extracted parasitics, and the top's mode constraints are read as they stand, with 5% derates early",
        f"and late, 10% on the SRAM, and {setup:g} ps of setup and {hold:g} ps of hold uncertainty (as the",
        "sessions read them). Setup is read at SS and",
        "hold at FF, one session for each mode and corner. Setup at FF, hold at SS and the typical corner",
        "were not read. Note that in the flat design the top's own port budgets (the bins' 270 ps, for",
        "example) count from the mean arrival over the registers of both levels.",
        "",
        "Every budget of the partition counts from the mean clock arrival at the partition's own registers.",
        "In the flat design we count from the same instant, the mean over each copy's own rising-edge",
        "registers of the clock that the budget names (halfway between early and late arrival, with the SRAMs",
        "and clock gates left out). For an input pin, the measured figure is the latest (SS) or earliest (FF)",
        "data arrival at the pin less that mean. For an output pin it is the output delay that asks the same",
        "of the pin as flat timing does. For max that is the period plus the mean, less the setup",
        "uncertainty, less the required time at the pin, and for min the mean plus the hold uncertainty, less",
        "the hold requirement at the pin. Arrivals are read at the copy's first cells behind the pin and",
        "requirements at its last cell in front of it, so the few microns of wire inside the copy count as",
        "the top's.",
        "",
        "The margin is the budget less the measured figure for max, and the measured figure less the budget",
        "for min, so a positive margin means that the top takes less than the budget allows. The margin is",
        "also the change in slack of the port's worst path from the partition's own check against its budget",
        "to flat timing. Both checks capture at the same register with the same uncertainty, and the data",
        "reaches the pin at the budget after the mean in one and at the measured figure after the mean in",
        "the other. At an output, the partition's check takes the uncertainty off the time that its output",
        "delay asks for, and the measured figure adds it back, so the uncertainty cancels there too. The",
        "equality leaves out the partition's model of its neighbour (the driving buffer and load of its",
        "port entries), and the derate on the top's clock to each copy's clock pin beyond the common-path",
        "credit, which moves the copy's capture edge by up to half the pin's early-to-late spread but leaves",
        "its mean in place. That spread is listed under the clock at the copies below.",
        "",
        "Port budgets",
        "------------",
        "",
        "The budget is read from the partition's sign-off configuration, which gives the figures of the",
        "constraints' budget table (the check fails where the two differ). The worst copy is the one with",
        "the least margin. A pin without a timed path in the check is counted apart and never as a zero.",
        "Figures are in picoseconds. The rule column gives the margins that the rule of \"Port budgets and",
        "constraints\" allows (the outputs of the pairs between copies keep their -100 ps minimum whatever",
        "the margin), and whether the margin lies within them; the check fails on a margin outside.",
        "",
    ]
    body = []
    clocks = {name: clock for name, matches, group_modes, clock in GROUPS}
    for name, mode, check, budget, value, partition, pin, margin, measured, untimed, slack in rows:
        least, most = rule_bounds(name, mode, check, clocks[name])
        bounds = "any" if least is None else f"{least:g} to {most:g}" if most is not None else f">= {least:g}"
        verdict = "outside" if rule_miss(name, mode, check, clocks[name], margin) else "within"
        body.append([f"``{name}``", mode, check, figure(budget), figure(value), f"``{pin}``" if pin else "",
                     partition.replace("u_partition_", "") if partition else "", figure(margin),
                     f"{bounds}, {verdict}", figure(slack), str(measured), str(len(untimed))])
    lines += rst_table(["Pins", "Mode", "Check", "Budget", "Measured", "Worst pin", "Copy", "Margin", "Rule",
                        "Flat slack", "Pins timed", "Pins untimed"], body)
    lines += ["Flat slack is the worst slack of the check through the worst pin.", ""]
    untimed_rows = [row for row in rows if row[9]]
    if not untimed_rows:
        lines += ["Every pin of every group has a timed path in every check of its modes.", ""]
    else:
        lines += ["These pins have no path that the check times in that mode, or only paths launched by the other",
                  "clock:", ""]
        for name, mode, check, budget, value, partition, pin, margin, measured, untimed, slack in untimed_rows:
            shown = ", ".join(f"``{item}``" for item in untimed[:6])
            if len(untimed) > 6:
                shown += f" and {len(untimed) - 6} more"
            lines.append(f"- ``{name}``, {mode} {check}: {shown}")
        lines += [""]

    lines += ["Clock at the copies", "-------------------", "",
              "Mean arrival at each copy's registers, and the early and late arrival at the copy's clock pin,",
              "in the functional sessions.", ""]
    body = []
    for corner in ("SS", "FF"):
        session = results[("func", corner)]
        for clock in ("core_clk", "ring_clk"):
            for partition in PARTITIONS:
                count, mean = session["means"].get((partition, clock), (0, None))
                pins = session["clock_pins"].get((partition, clock), [])
                early = min((pin[1] for pin in pins), default=None)
                late = max((pin[2] for pin in pins), default=None)
                body.append([corner, clock, partition.replace("u_partition_", ""), str(count), figure(mean),
                             figure(early), figure(late), figure(None if late is None else (late - early) / 2)])
    lines += rst_table(["Corner", "Clock", "Copy", "Registers", "Mean", "Pin early", "Pin late", "Half spread"], body)

    lines += ["Hold between levels", "-------------------", "",
              "Worst hold slack at FF of every path group between levels, grouped by the levels of start and end",
              "point as in the flat timing check.", ""]
    least = min(groups, key=lambda entry: entry[1]["slack"])
    lines += [f"The least is {least[1]['slack']:.1f} ps ({least[0]}, {least[1]['from']} to {least[1]['to']}).", ""]
    body = [[mode, group["from"], group["to"], f"{group['slack']:.1f}", f"``{group['end']}``"]
            for mode, group in groups]
    lines += rst_table(["Mode", "From", "To", "Hold slack (ps)", "Endpoint"], body)

    counts, by_group = buffers["ted_partition"]
    lines += ["Hold buffers", "------------", "",
              "Hold repair names its buffers ``hold`` and a number. Each is placed on its paths by reading the",
              "level's routed netlist: the ports or partitions that reach it through combinational cells, and",
              "those that it reaches. The partition's counts are of one copy.",
              f"Over the design that makes {6 * sum(counts.values())} buffers in the six copies and",
              f"{sum(buffers['ted_top'][0].values())} at the top.", ""]
    body = [["partition", where, str(count)] for where, count in sorted(counts.items())]
    top_counts = buffers["ted_top"][0]
    body += [["top", where, str(count)] for where, count in sorted(top_counts.items())]
    lines += rst_table(["Level", "Paths", "Buffers"], body)
    lines += ["The buffers on paths between levels, by the partition pins that those paths start or end at",
              "(a buffer on paths of several groups counts in each):", ""]
    body = [["partition", f"{side} its ``{label}``", str(count)] for (side, label), count in sorted(by_group.items())]
    body += [["top", f"{side} the partitions' ``{label}``", str(count)]
             for (side, label), count in sorted(buffers["ted_top"][1].items())]
    lines += rst_table(["Level", "Paths", "Buffers"], body)
    Path(path).write_text("\n".join(reflow(lines)).rstrip("\n") + "\n")


def reflow(lines):
    """Paragraphs filled to 100 columns; titles, tables and list items as they are."""
    result = []
    paragraph = []
    rules = 0
    for number, line in enumerate(lines):
        following = lines[number + 1] if number + 1 < len(lines) else ""
        table = re.fullmatch(r"=+( +=+)+", line) or rules % 3
        if re.fullmatch(r"=+( +=+)+", line):
            rules += 1
        title = re.fullmatch(r"[-=]+", line) or re.fullmatch(r"[-=]+", following)
        if line and not table and not title and not line.startswith(("..", "- ")):
            paragraph.append(line)
            continue
        if paragraph:
            result += textwrap.wrap(" ".join(paragraph), 100)
            paragraph = []
        result.append(line)
    if paragraph:
        result += textwrap.wrap(" ".join(paragraph), 100)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-spef", required=True, help="CORNER stands for SS or FF")
    parser.add_argument("--top-spef", required=True, help="CORNER stands for SS or FF")
    parser.add_argument("--sdc", default="constraints/ted_top_MODE.sdc", help="MODE stands for func or shift")
    parser.add_argument("--config", default="signoff/ted_partition.toml", help="the partition's sign-off configuration")
    parser.add_argument("--budgets", default="constraints/ted_partition_budgets.sdc",
                        help="the constraints' budget table, which must give the configuration's figures")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for pin directions")
    parser.add_argument("--run", required=True, help="the layout run that the netlists come from")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and results")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--reuse", action="store_true", help="read the sessions' results in --out without running them")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modes = arguments.modes.split(",")
    sessions = [session for session in SESSIONS if session[0] in modes]
    inputs = [arguments.partition_netlist, arguments.top_netlist, arguments.config, arguments.budgets] + arguments.lef
    inputs += [arguments.sdc.replace("MODE", mode) for mode in modes]
    inputs += [spef.replace("CORNER", corner) for spef in (arguments.partition_spef, arguments.top_spef)
               for corner in ("SS", "FF")]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing or not arguments.lef:
        print(f"FAIL budget_table: missing input {', '.join(missing) or '--lef'}")
        return 1

    if not arguments.reuse:
        with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
            failures = [failure for failure in pool.map(lambda session: run_session(*session, arguments, out), sessions)
                        if failure]
        if failures:
            for failure in failures:
                print(f"budget_table: {failure}")
            print(f"FAIL budget_table: {len(failures)} of {len(sessions)} sessions did not finish")
            return 1

    problems = []
    results = {}
    try:
        for mode, corner, check in sessions:
            results[(mode, corner)] = read_session(out / f"{mode}_{corner}.tsv")
        entries = read_budgets(arguments.config)
        table_problems = compare_budgets(read_budget_table(arguments.budgets), entries)
        rows, evaluate_problems = evaluate(results, entries, modes)
        table_problems += evaluate_problems
        liberty = [path for path in corner_libraries("SS", out / "liberty_netlist") if "_SEQ_" in path.name]
        buffers = hold_buffers([arguments.partition_netlist, arguments.top_netlist], arguments.lef, liberty)
    except (InputError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL budget_table: {error}")
        return 1
    problems += table_problems

    # Every session's parasitics complete, its clocks read, and every hold
    # group between levels found
    groups = []
    for mode, corner, check in sessions:
        session = results[(mode, corner)]
        if session["unannotated"]:
            problems.append(f"{mode} {corner}: {session['unannotated']} loaded nets without parasitics")
        for clock in ("core_clk", "ring_clk"):
            if clock not in session["clocks"]:
                problems.append(f"{mode} {corner}: no uncertainty read for {clock}")
        if check != "min":
            continue
        found = {(group["from"], group["to"]) for group in session["groups"]}
        for partition in PARTITIONS:
            for pair in ((partition, "top"), ("top", partition)):
                if pair not in found:
                    problems.append(f"{mode} {corner}: no hold path {pair[0]} to {pair[1]}")
        groups += [(mode, group) for group in sorted(session["groups"], key=lambda group: (group["from"], group["to"]))
                   if (group["from"], group["to"]) != ("top", "top")]

    for name, mode, check, budget, value, partition, pin, margin, measured, untimed, slack in rows:
        if value is None:
            print(f"budget_table {name} {mode} {check}: budget {figure(budget)} ps, no measured pin")
        else:
            print(f"budget_table {name} {mode} {check}: budget {figure(budget)} ps, measured {figure(value)} ps "
                  f"at {partition}/{pin}, margin {figure(margin)} ps ({measured} pins, {len(untimed)} untimed)")
    for mode, group in groups:
        print(f"budget_table {mode} FF hold {group['from']} -> {group['to']}: {group['slack']:.1f} ps ({group['end']})")
    for level, (counts, by_group) in buffers.items():
        print(f"budget_table hold buffers {level}: " + ", ".join(f"{where} {count}" for where, count in sorted(counts.items())))
        print(f"budget_table hold buffers {level} by group: "
              + ", ".join(f"{side} {label} {count}" for (side, label), count in sorted(by_group.items())))

    if problems:
        for problem in problems:
            print(f"budget_table: {problem}")
        print(f"FAIL budget_table: {len(problems)} problems, {arguments.doc} not written")
        return 1

    # Every budget against the rule, which a rebuild would restore
    clocks = {name: clock for name, matches, group_modes, clock in GROUPS}
    misses = []
    for name, mode, check, budget, value, partition, pin, margin, measured, untimed, slack in rows:
        miss = rule_miss(name, mode, check, clocks[name], margin)
        if miss:
            misses.append(f"{name} {mode} {check}: budget {figure(budget)} ps {miss} (at {partition}/{pin})")
    write_document(arguments.doc, arguments, rows, results, groups, buffers)
    for miss in misses:
        print(f"budget_table rule: {miss}")
    if misses:
        print(f"FAIL budget_table: {len(misses)} of {len(rows)} budgets outside the rule, written to {arguments.doc}")
        return 1
    least = min((row for row in rows if row[7] is not None), key=lambda row: row[7])
    print(f"PASS budget_table: {len(rows)} rows written to {arguments.doc}, every budget within the rule; "
          f"least margin {figure(least[7])} ps ({least[0]} {least[1]} {least[2]}, {least[5]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
