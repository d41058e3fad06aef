#!/usr/bin/env python3
"""Picture of the placed top with each unit's cells and region in its own colour."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import top_units

COLOURS = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6",
           "#9a6324", "#800000", "#808000", "#000075", "#469990", "#bfef45", "#dcbeff"]
SCALE = 3.0


def read_regions(path):
    boxes = {}
    members = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "region":
            boxes.setdefault(words[1], []).append(tuple(float(value) for value in words[2:6]))
        elif words[0] == "member":
            members[words[1]] = words[2]
    return boxes, members


def read_components(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section)
    return die, [(name.replace("\\", ""), master, int(x) / units, int(y) / units) for name, master, x, y in cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--regions", default="flow/ted_top/regions.txt")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = top_units.read_directions(arguments.lef)
    unit_of = top_units.assign(top_units.Netlist(top_units.read_netlist(arguments.synth), directions))
    sizes = top_units.cell_sizes(arguments.lef)
    boxes, members = read_regions(arguments.regions)
    colour = {region: COLOURS[index % len(COLOURS)] for index, region in enumerate(boxes)}
    die, cells = read_components(arguments.def_file)
    width = die[2] * SCALE
    height = die[3] * SCALE

    def rectangle(x0, y0, x1, y1):
        return f"rectangle {x0 * SCALE:.1f},{height - y1 * SCALE:.1f} {x1 * SCALE:.1f},{height - y0 * SCALE:.1f}"

    # Partitions, then free cells, unit cells and region outlines
    lines = [f"viewbox 0 0 {width:.0f} {height:.0f}", "fill white", f"rectangle 0,0 {width:.0f},{height:.0f}"]
    for name, master, x, y in cells:
        if master in sizes and sizes[master][1] > 10:
            lines += ["fill #d0d0d0", "stroke #808080", rectangle(x, y, x + sizes[master][0], y + sizes[master][1])]
    lines.append("stroke none")
    for name, master, x, y in cells:
        if master not in sizes or sizes[master][1] > 10 or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        region = members.get(unit_of.get(name) or "")
        lines += [f"fill {colour[region] if region else '#505050'}",
                  rectangle(x, y, x + sizes[master][0], y + sizes[master][1])]
    lines += ["fill none", "stroke-width 1"]
    for region, areas in boxes.items():
        lines.append(f"stroke {colour[region]}")
        lines += [rectangle(*area) for area in areas]
    mvg = Path(arguments.out).with_suffix(".mvg")
    mvg.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["convert", "-size", f"{width:.0f}x{height:.0f}", f"mvg:{mvg}", "-colors", "64",
                             "-define", "png:exclude-chunks=date,time", arguments.out])
    mvg.unlink()
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
