#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import handoff_tables
import layout_cells
import top_units
from top_units import Netlist, assign, read_directions, read_netlist

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

# The outline holds the synthesized cells and the SRAMs at this share of the core
UTILIZATION_TARGET = 0.64
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
EDGE_TOLERANCE_UM = 0.5
CENTRE_TOLERANCE_UM = 2.0
# Clock pins keep a free routing track on either side
CLOCK_PINS = ["core_clk", "ring_clk"]
CLOCK_CLEAR_TRACKS = 2
# Chains 0-7 shift on the core clock and chain 8 on the ring clock, at both levels
SCAN_CLOCKS = ["core_clk"] * 8 + ["ring_clk"]
SCAN_CHAINS = len(SCAN_CLOCKS)

# Cells between a clock port and the flops, with their clock input and output
CLOCK_CELLS = [(r"(BUF|INV|CKINV|HB)", "A", "Y"), (r"ICG", "CLK", "GCLK")]

# Cells of a scan chain, with their shift input and output, and the buffers between them
SCAN_CELLS = [(r"SDFH", "SI", "QN", "flop"), (r"DLL", "D", "Q", "latch")]
CHAIN_BUFFERS = r"(BUF|HB|INV)"

# Released pins and regions of the top, in its flow folder
PIN_TABLE = "pins_release_1.3.txt"
REGION_FILE = "regions.txt"
PLACE_TOLERANCE_UM = 0.001
# Units that the plan puts in the north strip, and the one above the centre channel
NORTH_UNITS = [*top_units.COMBINER_PARTS, "normalizer", "determinant", "phase", "loop_filter", top_units.RING_WEST, top_units.RING_CORE]
CENTRE_UNIT = "loop_filter"
HOLD_BUFFER = re.compile(r"HB\d")

LEVELS = {
    "ted_partition": {
        "top_layer": "M6",
        "macros": {"fakeregfile_32x46": 3},
        "sides": {
            "south": ["bin_*", "coef_*", "core_clk"],
            "north": ["corr_*", "ring_clk"],
            "west": ["ring_in_*", "scan_in*", "*_rst_n", "scan_en", "test_mode", "partition_index*"],
            "east": ["ring_out_*", "scan_out*"],
        },
    },
    "ted_top": {
        "top_layer": "M7",
        "macros": {"ted_partition": 6},
        "sides": {
            "south": ["bin_data*", "bin_valid", "bin_start", "coef_*", "core_clk", "tcorr_*"],
            "west": ["ring_*", "scan_*", "test_mode", "*_rst_n"],
            "north": [],
            "east": [],
        },
    },
}


class Failures:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lef(paths):
    """{macro: (class, width, height)} in um."""
    macros = {}
    for path in paths:
        name, kind, size = None, "", None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind, size = words[1], "", None
            elif name and words[0] == "CLASS" and not kind:
                kind = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if size:
                    macros[name] = (kind, *size)
                name = None
    return macros


def def_sections(path):
    """Yields (section, statement) for each statement of the DEF, joined onto one line."""
    section, pending = None, []
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    continue
                yield None, stripped
                continue
            if stripped.startswith("END " + section):
                section, pending = None, []
                continue
            pending.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(pending)
                pending = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000.0, "wire_layers": set(),
              "tracks": {}}
    for section, text in def_sections(path):
        if section is None:
            words = text.split()
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, columns, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + columns * step))
            elif words[0] == "TRACKS":
                design["tracks"][words[1], words[-2]] = float(words[6])
        elif section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name, master, x, y, orientation = match.groups()
                design["components"][name] = (master, float(x), float(y), orientation)
            else:
                name, master = text.split()[1:3]
                design["components"][name] = (master, None, None, None)
        elif section == "PINS":
            name = text.split()[1]
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            design["pins"][name] = (layer[1] if layer else None,
                                    (float(place[1]), float(place[2])) if place else None)
        elif section == "NETS":
            name = text.split()[1]
            links = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            design["nets"][name] = [(owner, pin) for owner, pin in links if not re.fullmatch(r"-?\d+|\*", owner)]
            design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text))
    if design["die"] is None:
        raise SystemExit(f"{path}: no DIEAREA")
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    design["components"] = {name: (master, None if x is None else x / scale, None if y is None else y / scale, orientation)
                            for name, (master, x, y, orientation) in design["components"].items()}
    design["pins"] = {name: (layer, None if at is None else (at[0] / scale, at[1] / scale))
                      for name, (layer, at) in design["pins"].items()}
    design["tracks"] = {key: step / scale for key, step in design["tracks"].items()}
    return design


def read_settings(folder):
    """The routing and floorplan settings that the flow's level scripts give."""
    settings = {}
    text = ""
    for name in ("setup.tcl", "floorplan.tcl"):
        path = Path(folder) / name
        if not path.is_file():
            raise SystemExit(f"{path}: missing")
        text += path.read_text() + "\n"
    for kind in ("signal", "clock"):
        layers = re.search(rf"set_routing_layers\s+.*-{kind}\s+(M\d+)-(M\d+)", text)
        settings[f"{kind}_layers"] = layers.groups() if layers else None
    utilization = re.search(r"set\s+utilization\s+([\d.]+)", text)
    settings["utilization"] = float(utilization[1]) if utilization else None
    halo = re.search(r"tapcell\s+.*?-halo_width_x\s+([\d.]+)\s+-halo_width_y\s+([\d.]+)", text, re.S)
    settings["halo"] = (float(halo[1]), float(halo[2])) if halo else None
    return settings


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found[1]) if found else None


def outline(component, macros):
    master, x, y, orientation = component
    _, width, height = macros[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_side(at, die):
    x, y = at
    left, bottom, right, top = die
    if abs(y - bottom) <= EDGE_TOLERANCE_UM:
        return "south"
    if abs(y - top) <= EDGE_TOLERANCE_UM:
        return "north"
    if abs(x - left) <= EDGE_TOLERANCE_UM:
        return "west"
    if abs(x - right) <= EDGE_TOLERANCE_UM:
        return "east"
    return "inside"


def expected_side(name, sides):
    for side, patterns in sides.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def netlist_area(path, macros):
    """Cell area of a gate netlist, from its instances of LEF masters."""
    area = 0.0
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in macros and macros[words[0]][0] != "BLOCK":
            area += macros[words[0]][1] * macros[words[0]][2]
    return area


def pin_nets(design):
    """{(instance or PIN, pin): net}"""
    net_of = {}
    for net, links in design["nets"].items():
        for owner, pin in links:
            net_of[owner, pin] = net
    return net_of


def clock_source(design, net_of, net, known):
    """The clock port that reaches the net through buffers, inverters and clock gates, or ""."""
    if net in known:
        return known[net]
    known[net] = ""
    links = design["nets"].get(net, [])
    ports = [pin for owner, pin in links if owner == "PIN"]
    if ports:
        known[net] = ports[0]
        return known[net]
    for owner, pin in links:
        master = design["components"].get(owner, ("",))[0]
        for pattern, clock_in, clock_out in CLOCK_CELLS:
            if pin == clock_out and re.match(pattern, master):
                known[net] = clock_source(design, net_of, net_of.get((owner, clock_in)), known)
                return known[net]
    return known[net]


def chain_readers(design, net_of, blocks, net):
    """Scan cells, partition scan inputs and scan output ports that the net reaches, directly or through buffers."""
    found, queue, seen = [], [net], set()
    while queue:
        current = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for owner, pin in design["nets"].get(current, []):
            master = design["components"].get(owner, ("",))[0]
            if owner == "PIN":
                if pin.startswith("scan_out["):
                    found.append((owner, pin))
            elif owner in blocks:
                if re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append((owner, pin))
            elif re.match(CHAIN_BUFFERS, master) and pin == "A":
                queue.append(net_of.get((owner, "Y")))
            elif any(re.match(pattern, master) and pin == shift_in for pattern, shift_in, _, _ in SCAN_CELLS):
                found.append((owner, pin))
    return found


def trace_chain(design, net_of, blocks, chain, known):
    """The cells of a chain from its scan_in port as (name, kind, clock), the port it
    leaves by, and what stopped the trace. A partition passes the chain through on
    the clock of its own chain of that index."""
    cells, visited = [], set()
    net = net_of.get(("PIN", f"scan_in[{chain}]"))
    while net is not None:
        found = chain_readers(design, net_of, blocks, net)
        if len(found) != 1:
            reached = some(f"{owner} {pin}" for owner, pin in found)
            return cells, None, f"net {net} forks to {reached}" if found else f"net {net} reaches no scan input"
        owner, pin = found[0]
        if owner == "PIN":
            return cells, pin, None
        if owner in visited:
            return cells, None, f"loops back to {owner}"
        visited.add(owner)
        if owner in blocks:
            index = int(re.search(r"\d+", pin)[0])
            clock = SCAN_CLOCKS[index] if index < SCAN_CHAINS else ""
            cells.append((f"{owner}/{pin}", "partition chain", clock))
            net = net_of.get((owner, f"scan_out[{index}]"))
            continue
        master = design["components"][owner][0]
        _, _, shift_out, kind = next(cell for cell in SCAN_CELLS if re.match(cell[0], master))
        cells.append((owner, kind, clock_source(design, net_of, net_of.get((owner, "CLK")), known)))
        net = net_of.get((owner, shift_out))
    return cells, None, f"no net after {cells[-1][0]}" if cells else "no net on the scan_in port"


def check_clock_spacing(design, die, report):
    """No pin on the clock pins' layer and edge within two tracks of them."""
    crowded, nearest = [], []
    for clock in CLOCK_PINS:
        layer, at = design["pins"].get(clock, (None, None))
        if at is None:
            crowded.append(f"{clock} not placed")
            continue
        edge = pin_side(at, die)
        along = 0 if edge in ("south", "north") else 1
        pitch = design["tracks"].get(("X" if along == 0 else "Y", layer))
        if pitch is None:
            crowded.append(f"no {layer} tracks for {clock}")
            continue
        gaps = sorted((abs(other_at[along] - at[along]), name) for name, (other_layer, other_at) in design["pins"].items()
                      if name != clock and other_layer == layer and other_at is not None and pin_side(other_at, die) == edge)
        crowded += [f"{name} {1000 * gap:.0f} nm from {clock} on {layer}" for gap, name in gaps
                    if gap < CLOCK_CLEAR_TRACKS * pitch - 1e-6]
        if gaps:
            nearest.append(f"{clock} {1000 * gaps[0][0]:.0f} nm from {gaps[0][1]} ({layer} pitch {1000 * pitch:.0f} nm)")
    report.check("pins/clock_spacing", not crowded,
                 f"within {CLOCK_CLEAR_TRACKS} tracks of a clock pin: {'; '.join(crowded)}" if crowded else
                 f"every clock pin {CLOCK_CLEAR_TRACKS} tracks or more from its neighbours: {'; '.join(nearest) or 'no neighbours'}")


def check_level(level, design, settings, macros, report, synthesized):
    plan = LEVELS[level]
    die = design["die"]
    rows = design["rows"]
    placed = {name: one for name, one in design["components"].items() if one[1] is not None}
    unknown = sorted({one[0] for one in design["components"].values() if one[0] not in macros})
    report.check("views", not unknown, f"masters without a LEF: {some(unknown)}" if unknown else "every master has a LEF")
    if unknown:
        return False
    report.check("placed", len(placed) == len(design["components"]),
                 f"{len(placed)} of {len(design['components'])} components placed")

    blocks = {name: one for name, one in placed.items() if macros[one[0]][0] == "BLOCK"}
    cells = {name: one for name, one in placed.items() if macros[one[0]][0] != "BLOCK"}

    # Routing layers
    highest = layer_number(plan["top_layer"])
    signal_layers, clock_layers = settings["signal_layers"], settings["clock_layers"]
    report.check("layers/setting", signal_layers is not None and signal_layers[1] == plan["top_layer"]
                 and clock_layers is not None and layer_number(clock_layers[1]) <= highest,
                 f"signal layers {'-'.join(signal_layers) if signal_layers else 'not set'}, clock layers "
                 f"{'-'.join(clock_layers) if clock_layers else 'not set'} (top {plan['top_layer']})")
    high_pins = [name for name, (layer, _) in design["pins"].items() if layer and (layer_number(layer) or 0) > highest]
    report.check("layers/pins", not high_pins, f"pins above {plan['top_layer']}: {some(high_pins)}" if high_pins else f"every pin on {plan['top_layer']} or below")
    high_wires = sorted(layer for layer in design["wire_layers"] if (layer_number(layer) or 0) > highest)
    report.check("layers/wires", not high_wires, f"signal wires on {', '.join(high_wires)}" if high_wires else f"no signal wire above {plan['top_layer']}")

    # Macros
    for master, count in plan["macros"].items():
        found = sorted(name for name, one in blocks.items() if one[0] == master)
        report.check(f"macros/{master}", len(found) == count, f"{len(found)} placed, {count} planned")
        turned = [name for name in found if blocks[name][3] != "N"]
        report.check(f"orientation/{master}", not turned,
                     f"not R0: {some(turned)}" if turned else f"all {len(found)} R0")

    # Keep-outs
    halo = settings["halo"]
    report.check("keepout/setting", halo is not None, f"halo {halo} um around macros" if halo else "the floorplan sets no macro halo")
    if halo:
        inside = []
        boxes = [outline(one, macros) for one in blocks.values()]
        for name, one in cells.items():
            left, bottom, right, top = outline(one, macros)
            for box in boxes:
                if left < box[2] + halo[0] and right > box[0] - halo[0] and bottom < box[3] + halo[1] and top > box[1] - halo[1]:
                    inside.append(name)
                    break
        report.check("keepout/cells", not inside, f"cells within the halo: {some(inside)}" if inside else "no cell within a macro's halo")

    # Core from the rows
    core = None
    if rows:
        row_height = min(one[2] for one in macros.values() if one[0] == "CORE")
        scale = design["units"]
        core = (min(row[0] for row in rows) / scale, min(row[1] for row in rows) / scale,
                max(row[2] for row in rows) / scale, max(row[1] for row in rows) / scale + row_height)

    if level == "ted_partition":
        report.check("utilization/setting", settings["utilization"] == UTILIZATION_TARGET,
                     f"floorplan utilization {settings['utilization']} (target {UTILIZATION_TARGET})")
        if core and synthesized is not None:
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            block_area = sum(macros[one[0]][1] * macros[one[0]][2] for one in blocks.values())
            share = (synthesized + block_area) / core_area
            placed_share = sum(macros[one[0]][1] * macros[one[0]][2] for one in placed.values()) / core_area
            report.check("utilization/floorplan", abs(share - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                         f"synthesized cells and SRAMs fill {100 * share:.1f}% of the core (target {100 * UTILIZATION_TARGET:.0f}%), "
                         f"{100 * placed_share:.1f}% with all that the flow added")
        else:
            report.check("utilization/floorplan", False, "the DEF has no rows" if not core else "no synthesized netlist to compare")
        srams = [outline(one, macros) for one in blocks.values()]
        if srams and core:
            flush = all(abs(box[2] - core[2]) <= EDGE_TOLERANCE_UM for box in srams)
            lower = max(box[3] for box in srams) <= die[3] / 2
            report.check("macros/stack", flush and lower,
                         f"SRAMs {'flush with' if flush else 'away from'} the east edge of the core, {'in' if lower else 'above'} the lower half")

    if level == "ted_top":
        edges = partition_boxes(blocks, macros)
        gaps = [later[0] - earlier[2] for earlier, later in zip(edges, edges[1:])]
        level_row = len({round(box[1], 3) for box in edges}) == 1
        south = all(box[1] <= die[3] / 4 for box in edges)
        report.check("partitions/row", bool(edges) and level_row and south and all(0 <= gap <= CHANNEL_MAX_UM + 0.01 for gap in gaps),
                     f"channels {', '.join(f'{gap:.2f}' for gap in gaps) or 'none'} um (at most {CHANNEL_MAX_UM:g}), "
                     f"{'in one row' if level_row else 'not in one row'} {'along' if south else 'away from'} the south edge")
        wrong_bins = []
        for pin, (_, at) in design["pins"].items():
            bit = re.fullmatch(r"bin_data\[(\d+)\]", pin)
            if bit and at and edges:
                box = edges[int(bit[1]) // 128] if int(bit[1]) // 128 < len(edges) else None
                if box is None or not box[0] <= at[0] <= box[2]:
                    wrong_bins.append(pin)
        report.check("pins/bins", not wrong_bins, f"bins not under their partition: {some(wrong_bins)}" if wrong_bins else "every bin under its partition")

    # Pin sides
    misplaced, unlisted, unplaced = [], [], []
    for name, (_, at) in design["pins"].items():
        side = expected_side(name, plan["sides"])
        if side is None:
            unlisted.append(name)
        elif at is None:
            unplaced.append(name)
        elif pin_side(at, die) != side:
            misplaced.append(f"{name} ({pin_side(at, die)}, not {side})")
    report.check("pins/placed", not unplaced, f"unplaced: {some(unplaced)}" if unplaced else "every pin placed")
    report.check("pins/listed", not unlisted, f"no side planned for {some(unlisted)}" if unlisted else "every pin has a planned side")
    report.check("pins/sides", not misplaced, f"on the wrong side: {some(misplaced)}" if misplaced else "every pin on its planned side")
    clock = design["pins"].get("core_clk", (None, None))[1]
    centred = clock is not None and abs(clock[0] - (die[0] + die[2]) / 2) <= CENTRE_TOLERANCE_UM
    report.check("pins/core_clk", centred, f"core_clk at x = {clock[0]:.2f} um, centre {(die[0] + die[2]) / 2:.2f}" if clock else "core_clk not placed")
    check_clock_spacing(design, die, report)

    # Scan chains
    net_of = pin_nets(design)

    def reaches_scan_input(net, depth=0):
        """Whether the net reaches a scan input, through port buffers."""
        for owner, pin in design["nets"].get(net, []):
            master = design["components"].get(owner, ("",))[0]
            if pin == "SI" or pin.startswith("scan_in["):
                return True
            if re.match(r"(BUF|HB)", master) and pin == "A" and depth < 4 and reaches_scan_input(net_of.get((owner, "Y")), depth + 1):
                return True
        return False

    open_chains = []
    for chain in range(SCAN_CHAINS):
        leaving = design["nets"].get(net_of.get(("PIN", f"scan_out[{chain}]")), [])
        driven = any(owner != "PIN" and not design["components"].get(owner, ("",))[0].startswith("TIE") for owner, _ in leaving)
        if not (reaches_scan_input(net_of.get(("PIN", f"scan_in[{chain}]"))) and driven):
            open_chains.append(str(chain))
    report.check("scan/chains", not open_chains, f"chains not stitched: {', '.join(open_chains)}" if open_chains else f"all {SCAN_CHAINS} chains stitched")
    plain = sorted(name for name, one in cells.items() if re.match(r"DFFHQN", one[0]))
    report.check("scan/flops", not plain, f"flops left out of scan: {some(plain)}" if plain else "no plain DFFHQN flop left")

    # Every chain on its own clock, partitions passed through on theirs
    known = {}
    mixed, broken, lengths = [], [], {}
    passed = {"partition chain": [], "latch": []}
    plurals = {"partition chain": "partition chains", "latch": "lockup latches"}
    for chain, planned in enumerate(SCAN_CLOCKS):
        members, leaves, stopped = trace_chain(design, net_of, blocks, chain, known)
        other = [index for index, member in enumerate(members) if member[2] != planned]
        if other:
            name, kind, clock = members[other[0]]
            mixed.append(f"chain {chain} ({planned}) holds {kind} {name} on {clock or 'no clock port'}, "
                         f"cell {other[0] + 1} of {len(members)}, {len(other)} off its clock")
        if stopped or leaves != f"scan_out[{chain}]":
            broken.append(f"chain {chain} {stopped or f'leaves by {leaves}'}")
        lengths.setdefault(planned, []).append(sum(1 for member in members if member[1] == "flop"))
        for kind, counts in passed.items():
            counts.append(sum(1 for member in members if member[1] == kind))
    chained = sum(sum(counts) for counts in lengths.values())
    scan_flops = sum(1 for one in cells.values() if re.match(r"SDFH", one[0]))
    counted = ", ".join(f"{clock} {' '.join(map(str, counts))}" for clock, counts in lengths.items())
    extras = [f"{plurals[kind]} {counts[0]} each" if len(set(counts)) == 1 else f"{plurals[kind]} {' '.join(map(str, counts))}"
              for kind, counts in passed.items() if any(counts)]
    report.check("scan/clocks", not mixed and not broken, "; ".join(mixed + broken) if mixed or broken else
                 f"every chain on its own clock, flops per chain {counted}, {', '.join(extras + [f'{chained} of {scan_flops} scan flops chained'])}")
    return True


def partition_boxes(blocks, macros):
    """Outlines of the placed partitions, west to east."""
    row = sorted((one[1], name) for name, one in blocks.items() if one[0] == "ted_partition")
    return [outline(blocks[name], macros) for _, name in row]


def plain_name(name):
    """An instance name of the DEF as the synthesized netlist writes it, escapes dropped."""
    return re.sub(r"\\(.)", r"\1", name)


def read_liberty(paths):
    """{cell: {"pins": {pin: (direction, function)}, "clock gate": bool, "clock cell": bool}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        depth, cell, cell_depth, pin, pin_depth = 0, None, 0, None, 0
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                group = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", line) if "(" in line else None
                if group and group[1] == "cell":
                    cell, cell_depth, pin = group[2], depth, None
                    cells[cell] = {"pins": {}, "clock gate": False, "clock cell": False}
                elif group and cell:
                    pin, pin_depth = group[2], depth
                    cells[cell]["pins"][pin] = ["", ""]
                elif cell and ":" in line:
                    attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;", line)
                    if attribute and pin and depth == pin_depth + 1 and attribute[1] in ("direction", "function"):
                        cells[cell]["pins"][pin][attribute[1] == "function"] = attribute[2].strip()
                    elif attribute and depth == cell_depth + 1 and attribute[1] == "clock_gating_integrated_cell":
                        cells[cell]["clock gate"] = True
                    elif attribute and depth == cell_depth + 1 and attribute[1] == "is_clock_cell":
                        cells[cell]["clock cell"] = attribute[2].strip() == "true"
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return cells


def channel_kind(master, view):
    """A cell's kind if the channels may hold it, else None, and its function."""
    if view["clock gate"]:
        return "clock gate", "integrated clock gate"
    inputs = [pin for pin, (direction, _) in view["pins"].items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in view["pins"].items() if direction == "output"]
    described = ", ".join(f"{pin} = {function or 'no function'}" for pin, function in outputs) or "no output"
    if len(inputs) != 1 or len(outputs) != 1:
        return None, described
    function = re.sub(r"[\s()]", "", outputs[0][1])
    if function == inputs[0]:
        kind = "hold buffer" if HOLD_BUFFER.match(master) else "buffer"
    elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        kind = "inverter"
    else:
        return None, described
    return ("clock " + kind if view["clock cell"] else kind), described


def read_regions(path):
    """Boxes of each region {name: [(x0, y0, x1, y1)]} in um, and the region of each unit."""
    boxes, members = defaultdict(list), {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        try:
            if not words:
                continue
            if words[0] == "region" and len(words) == 6:
                boxes[words[1]].append(tuple(float(value) for value in words[2:]))
            elif words[0] == "member" and len(words) == 3:
                members[words[1]] = words[2]
            else:
                raise ValueError
        except ValueError:
            raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
    return boxes, members


def read_pin_table(path):
    """{name: row} of a released pin table, its columns named by its first line that is not a comment."""
    header, rows = None, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if header is None:
            header = words
            if not {"name", "layer", "x_um", "y_um"} <= set(header):
                raise SystemExit(f"{path}:{number}: no name, layer, x_um and y_um columns")
            continue
        if len(words) != len(header):
            raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
        row = dict(zip(header, words))
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
        rows[row["name"]] = row
    if not rows:
        raise SystemExit(f"{path}: no pins")
    return rows


def inside(box, outer, tolerance):
    return (box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance
            and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance)


def floorplan_part(box, partitions):
    """The part of the top's floorplan that holds a cell's centre."""
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    if y >= max(one[3] for one in partitions):
        return "north strip"
    if y < min(one[1] for one in partitions):
        return "south strip"
    if x < partitions[0][0]:
        return "west margin"
    if x >= partitions[-1][2]:
        return "east margin"
    for index, (west, east) in enumerate(zip(partitions, partitions[1:])):
        if west[2] <= x < east[0]:
            return f"channel {index}-{index + 1}"
    return "in a partition"


def check_pins(design_path, table, report):
    """Every signal pin of the DEF on the layer and at the centre of the released pin table."""
    try:
        pins, _ = handoff_tables.read_def_pins(design_path)
    except handoff_tables.InputError as error:
        report.check("pins/release", False, f"cannot read the DEF's pins: {error}")
        return
    placed = {pin["name"]: pin for pin in pins}
    moved = []
    for name in sorted(set(placed) & set(table)):
        pin, row = placed[name], table[name]
        off = max(abs(pin["x"] - row["x_um"]), abs(pin["y"] - row["y_um"]))
        if pin["layer"] != row["layer"] or off > PLACE_TOLERANCE_UM + 1e-9:
            moved.append(f"{name} {pin['layer']} ({pin['x']:.3f}, {pin['y']:.3f}), released {row['layer']} "
                         f"({row['x_um']:.3f}, {row['y_um']:.3f})")
    missing, extra = sorted(set(table) - set(placed)), sorted(set(placed) - set(table))
    problems = ([f"moved {len(moved)}: {'; '.join(moved[:4])}{' and more' if len(moved) > 4 else ''}"] if moved else []) \
        + ([f"not in the layout: {some(missing)}"] if missing else []) + ([f"not released: {some(extra)}"] if extra else [])
    report.check("pins/release", not problems, "; ".join(problems) if problems else
                 f"all {len(placed)} signal pins on the released layer and centre, within 1 nm")


def cell_units(synth, lefs):
    """{instance: unit or None} of the synthesized top's standard cells, as scripts/top_units.py finds them."""
    netlist = Netlist(read_netlist(synth), read_directions(lefs))
    return assign(netlist)


def check_regions(design, macros, masters, partitions, regions, units, report):
    """The region boxes against the plan, and every cell of a unit with a region inside one of its boxes."""
    boxes, members = regions
    top = max(one[3] for one in partitions)
    channels = [(west[2], east[0]) for west, east in zip(partitions, partitions[1:])]
    faults = [f"unit {unit} unknown" for unit in members if unit not in top_units.UNITS]
    faults += [f"region {region} of {unit} has no box" for unit, region in members.items() if region not in boxes]
    for unit in NORTH_UNITS:
        low = [box for box in boxes.get(members.get(unit), []) if box[1] < top - PLACE_TOLERANCE_UM]
        if unit not in members:
            faults.append(f"{unit} has no region")
        elif low:
            faults.append(f"{unit}'s region {members[unit]} reaches y = {min(box[1] for box in low):.3f}, "
                          f"below the partitions' north edge {top:.3f}")
    centre = channels[len(channels) // 2] if channels else None
    spans = centre and any(box[0] <= centre[0] + PLACE_TOLERANCE_UM and box[2] >= centre[1] - PLACE_TOLERANCE_UM
                           for box in boxes.get(members.get(CENTRE_UNIT), []))
    if not spans:
        faults.append(f"{CENTRE_UNIT}'s region does not span the centre channel"
                      + (f" x = {centre[0]:.3f} to {centre[1]:.3f}" if centre else ", the DEF has no channels"))
    report.check("regions/plan", not faults, "; ".join(faults) if faults else
                 f"{', '.join(NORTH_UNITS)} in the north strip (y from {top:.3f}), {CENTRE_UNIT} over the centre "
                 f"channel x = {centre[0]:.3f} to {centre[1]:.3f}")

    if units is None:
        return
    laid = {plain_name(name): one for name, one in design["components"].items() if one[1] is not None}
    held, outside, skipped = defaultdict(int), [], 0
    for name, unit in sorted(units.items()):
        region = members.get(unit)
        if region is None:
            continue
        if name not in laid:
            skipped += 1
            continue
        held[unit] += 1
        box = outline(laid[name], macros)
        if not any(inside(box, one, PLACE_TOLERANCE_UM) for one in boxes.get(region, [])):
            outside.append((unit, name, box))
    added = sum(1 for name, one in laid.items() if name not in units and macros[one[0]][0] != "BLOCK"
                and not physical(masters[one[0]]))
    counted = f"{skipped} cells of the netlist not in the layout skipped, {added} cells added in layout in no unit"
    if outside:
        by_unit = defaultdict(int)
        for unit, _, _ in outside:
            by_unit[unit] += 1
        first = [f"{name} ({unit}) at ({box[0]:.3f}, {box[1]:.3f})" for unit, name, box in outside[:4]]
        report.check("regions/units", False,
                     f"{len(outside)} of {sum(held.values())} cells outside their region: "
                     f"{', '.join(f'{unit} {count} of {held[unit]}' for unit, count in by_unit.items())}; "
                     f"first {'; '.join(first)}; {counted}")
    else:
        report.check("regions/units", bool(held), f"all {sum(held.values())} cells of {len(held)} units inside their "
                     f"regions ({', '.join(f'{unit} {count}' for unit, count in held.items())}); {counted}")


def physical(master):
    """Taps, fill and decaps: cells with no signal pin."""
    return master["class"] in ("CORE WELLTAP", "CORE SPACER") or master["signals"] == 0


def check_channels(design, macros, masters, partitions, liberty, report):
    """Nothing but buffers, inverters, clock cells and hold buffers in the channels between partitions."""
    kinds, wrong = defaultdict(int), []
    for name, one in sorted(design["components"].items()):
        if one[1] is None or macros[one[0]][0] == "BLOCK" or physical(masters[one[0]]):
            continue

        # A cell counts where its centre is. The partitions' edges need not
        # meet the rows (placed, they sit 28 nm above a row boundary), so the
        # first row of the north strip reaches down beside them.
        part = floorplan_part(outline(one, macros), partitions)
        if not part.startswith("channel"):
            continue
        view = liberty.get(one[0])
        kind, function = channel_kind(one[0], view) if view else (None, "no Liberty view")
        if kind:
            kinds[kind] += 1
        else:
            wrong.append(f"{plain_name(name)} {one[0]} ({function}) in {part}")
    held = sum(kinds.values()) + len(wrong)
    found = ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items()))
    report.check("regions/channels", not wrong,
                 f"{len(wrong)} of {held} cells in the channels are not buffers, inverters, clock cells or hold buffers, "
                 f"first {'; '.join(wrong[:4])}" if wrong else f"the channels hold {held} cells: {found or 'none'}")


UNNAMED = ["no unit name, synthesized", "no unit name, added in layout"]


def region_table(design, macros, masters, partitions, units, sources):
    """Cell area per unit and part of the floorplan, as reStructuredText."""
    parts = ["north strip"] + [f"channel {index}-{index + 1}" for index in range(len(partitions) - 1)] \
        + ["south strip", "west margin", "east margin", "in a partition"]
    named, found = defaultdict(lambda: defaultdict(lambda: [0.0, 0])), defaultdict(lambda: defaultdict(lambda: [0.0, 0]))
    for name, one in design["components"].items():
        if one[1] is None or macros[one[0]][0] == "BLOCK" or physical(masters[one[0]]):
            continue
        plain = plain_name(name)
        part = floorplan_part(outline(one, macros), partitions)
        area = macros[one[0]][1] * macros[one[0]][2]
        prefix = plain.split(".")[0] if "." in plain else UNNAMED[plain not in units]
        unit = (units[plain] or "in no unit") if plain in units else "added in layout"
        for table, row in ((named, prefix), (found, unit)):
            for key in (row, "all cells"):
                for column in (part, "channels" if part.startswith("channel") else None):
                    if column:
                        table[key][column][0] += area
                        table[key][column][1] += 1

    columns = parts[:len(partitions)] + ["channels"] + parts[len(partitions):]
    known = [top_units.COMBINER, *top_units.PREFIXES, top_units.RING_NODE]
    named_order = [prefix for prefix in known if prefix in named] \
        + sorted(set(named) - set(known) - {"all cells", *UNNAMED}) + UNNAMED + ["all cells"]
    found_order = [unit for unit in top_units.UNITS if unit in found] + ["in no unit", "added in layout", "all cells"]

    def table(title, rows, order):
        lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "", "   * - cells"]
        lines += [f"     - {column}" for column in columns]
        for key in order:
            lines.append(f"   * - {key}")
            for column in columns:
                area, count = rows[key][column] if key in rows and column in rows[key] else (0.0, 0)
                lines.append(f"     - {area:,.0f} ({count})" if count else "     - 0")
        return lines + [""]

    lines = [f".. Generated by scripts/check_floorplan.py --table from {', '.join(sources)}", "",
             "Cell area of the top by unit and part of the floorplan", "=" * 54, "",
             f"Cell area in um2 of the placed top {sources[0]}, with the number of cells in parentheses, by the part of "
             "the floorplan that holds each cell's centre. Taps, fill and decap cells are left out. Channel i-j lies "
             "between partitions i and j, counted from the west, and the margins lie beside the row of partitions. "
             "A cell inside a partition is an error.", "",
             "The first table takes a cell's unit from the first part of its name, which only registers and a few "
             "named cells keep, and splits the cells without one into those of the synthesized netlist and those "
             "that layout added. The second takes it from the synthesized netlist, where a register's unit is its name "
             "and the combinational cells join the registers they reach, and lists the cells that layout added apart.", ""]
    lines += table("By name", named, named_order)
    lines += table(f"By unit of the netlist {sources[1]}", found, found_order)
    return "\n".join(lines).rstrip() + "\n"


def check_top_plan(design_path, design, macros, settings_folder, synth, lefs, libs, report, table_path):
    """Release 1.2's floorplan of the top: released pins, unit regions, channels, and the region table."""
    folder = Path(settings_folder)
    check_pins(design_path, read_pin_table(folder / PIN_TABLE), report)
    masters = layout_cells.read_lef_masters(lefs)
    blocks = {name: one for name, one in design["components"].items() if one[1] is not None and macros[one[0]][0] == "BLOCK"}
    partitions = partition_boxes(blocks, macros)
    if len(partitions) < 2:
        for name in ("regions/plan", "regions/units", "regions/channels"):
            report.check(name, False, f"{len(partitions)} partitions placed, no channel to find")
        return
    try:
        units = cell_units(synth, lefs)
    except top_units.InputError as error:
        units = None
        report.check("regions/units", False, f"no units from {synth}: {error}")
    check_regions(design, macros, masters, partitions, read_regions(folder / REGION_FILE), units, report)
    check_channels(design, macros, masters, partitions, read_liberty(libs), report)
    if table_path and units is not None:
        Path(table_path).write_text(region_table(design, macros, masters, partitions, units, [str(design_path), str(synth)]))


def kit_lefs(extra):
    """The kit's cell and SRAM LEF views, then the given ones."""
    return [PLATFORM / "lef" / name for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                                 "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_32x46.lef")] \
        + [Path(name) for name in extra]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file", help="the placed or routed DEF")
    parser.add_argument("--settings", help="the level's flow folder (default flow/LEVEL)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beside the kit's cells and SRAM")
    parser.add_argument("--synth", help="the synthesized netlist (default build/LEVEL/synth.v)")
    parser.add_argument("--liberty", nargs="*", help="Liberty files of the cells (default the kit's SS corner)")
    parser.add_argument("--table", help="where the top's region table goes (reStructuredText)")
    arguments = parser.parse_args()

    lefs = kit_lefs(arguments.lef)
    synth = Path(arguments.synth or f"build/{arguments.level}/synth.v")
    folder = Path(arguments.settings or f"flow/{arguments.level}")
    needed = lefs + [Path(arguments.def_file), synth]

    # The top's cells by function, from the libraries that synthesis maps to
    library = PLATFORM / "lib/NLDM"
    libs = [Path(name) for name in arguments.liberty] if arguments.liberty is not None else \
        [library / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}" for vt in ("LVT", "SLVT", "RVT")
         for group, stamp in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                              ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
    if arguments.level == "ted_top":
        needed += libs + [folder / PIN_TABLE, folder / REGION_FILE]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise SystemExit(f"missing: {', '.join(missing)}")

    macros = read_lef(lefs)
    design = read_def(arguments.def_file)
    settings = read_settings(folder)
    report = Failures()
    viewed = check_level(arguments.level, design, settings, macros, report,
                         netlist_area(synth, macros) if arguments.level == "ted_partition" else None)
    if arguments.level == "ted_top" and viewed:
        check_top_plan(arguments.def_file, design, macros, folder, synth, lefs, libs, report, arguments.table)
    elif arguments.level == "ted_top":
        for name in ("pins/release", "regions/plan", "regions/units", "regions/channels"):
            report.check(name, False, "not run, since masters have no LEF")
    print(f"floorplan {arguments.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
