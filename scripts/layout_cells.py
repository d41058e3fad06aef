"""Cells of a laid-out level, read from its DEF and the LEF views."""

import re
from pathlib import Path


class InputError(Exception):
    pass


def read_lef_masters(paths):
    """Maps each master to its class, area in um2 and whether it has signal pins."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"LEF {path} is missing")
        name = None
        pin_use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "area": None, "signals": 0}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin_use = "SIGNAL"
            elif words[0] == "USE" and pin_use is not None:
                pin_use = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and pin_use is not None and words[1] != name:
                if pin_use not in ("POWER", "GROUND"):
                    masters[name]["signals"] += 1
                pin_use = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def_components(path):
    """Lists (instance, master) of the DEF's COMPONENTS section."""
    if not Path(path).is_file():
        raise InputError(f"DEF {path} is missing")
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise InputError(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise InputError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def standard_cells(def_path, lef_paths):
    """Standard cells of a level with their areas: macros and cells without signal pins (taps, fill) are left out."""
    masters = read_lef_masters(lef_paths)
    cells = []
    for instance, master in read_def_components(def_path):
        if master not in masters or masters[master]["area"] is None:
            raise InputError(f"{def_path}: master {master} of {instance} has no LEF size")
        view = masters[master]
        if view["class"].startswith(("BLOCK", "PAD", "RING", "COVER")) or view["signals"] == 0:
            continue
        cells.append((instance, master, view["area"]))
    if not cells:
        raise InputError(f"{def_path} holds no standard cells")
    return cells
