#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

# The outline holds the synthesized cells and the SRAMs at this share of the core
UTILIZATION_TARGET = 0.64
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
EDGE_TOLERANCE_UM = 0.5
CENTRE_TOLERANCE_UM = 2.0
# Chains 0-7 shift on the core clock and chain 8 on the ring clock, at both levels
SCAN_CLOCKS = ["core_clk"] * 8 + ["ring_clk"]
SCAN_CHAINS = len(SCAN_CLOCKS)

# Cells between a clock port and the flops, with their clock input and output
CLOCK_CELLS = [(r"(BUF|INV|CKINV|HB)", "A", "Y"), (r"ICG", "CLK", "GCLK")]

# Cells of a scan chain, with their shift input and output, and the buffers between them
SCAN_CELLS = [(r"SDFH", "SI", "QN", "flop"), (r"DLL", "D", "Q", "latch")]
CHAIN_BUFFERS = r"(BUF|HB|INV)"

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
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000.0, "wire_layers": set()}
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


def check_level(level, design, settings, macros, report, synthesized):
    plan = LEVELS[level]
    die = design["die"]
    rows = design["rows"]
    placed = {name: one for name, one in design["components"].items() if one[1] is not None}
    unknown = sorted({one[0] for one in design["components"].values() if one[0] not in macros})
    report.check("views", not unknown, f"masters without a LEF: {some(unknown)}" if unknown else "every master has a LEF")
    if unknown:
        return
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
        row = sorted((one[1], name) for name, one in blocks.items() if one[0] == "ted_partition")
        edges = [outline(blocks[name], macros) for _, name in row]
        gaps = [later[0] - earlier[2] for earlier, later in zip(edges, edges[1:])]
        level_row = len({round(box[1], 3) for box in edges}) == 1
        south = all(box[1] <= die[3] / 4 for box in edges)
        report.check("partitions/row", bool(edges) and level_row and south and all(0 <= gap <= CHANNEL_MAX_UM + 0.01 for gap in gaps),
                     f"channels {', '.join(f'{gap:.2f}' for gap in gaps) or 'none'} um (at most {CHANNEL_MAX_UM:g}), "
                     f"{'in one row' if level_row else 'not in one row'} {'along' if south else 'away from'} the south edge")
        wrong_bins = []
        for pin, (_, at) in design["pins"].items():
            bit = re.fullmatch(r"bin_data\[(\d+)\]", pin)
            if bit and at and row:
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file", help="the placed or routed DEF")
    parser.add_argument("--settings", help="the level's flow folder (default flow/LEVEL)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beside the kit's cells and SRAM")
    parser.add_argument("--synth", help="the synthesized netlist (default build/LEVEL/synth.v)")
    arguments = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [platform / name for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                         "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_32x46.lef")]
    lefs += [Path(name) for name in arguments.lef]
    synth = Path(arguments.synth or f"build/{arguments.level}/synth.v")
    missing = [str(path) for path in lefs + [Path(arguments.def_file), synth] if not path.is_file()]
    if missing:
        raise SystemExit(f"missing: {', '.join(missing)}")

    macros = read_lef(lefs)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings or f"flow/{arguments.level}")
    report = Failures()
    check_level(arguments.level, design, settings, macros, report, netlist_area(synth, macros) if arguments.level == "ted_partition" else None)
    print(f"floorplan {arguments.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
