#!/usr/bin/env python3
"""Area of the hold buffers at each level against the specification's share of cell area."""

import argparse
import re
import sys

from layout_cells import InputError, standard_cells

LIMIT_PCT = 7.0
# Hold repair names its buffers hold1, hold2 and so on
HOLD_NAME = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    worst = None
    failed = False
    for name, def_path in arguments.level:
        try:
            cells = standard_cells(def_path, arguments.lef)
        except InputError as error:
            print(f"FAIL hold_buffers {name}: {error}")
            failed = True
            continue
        total = sum(area for _, _, area in cells)
        hold = [(instance, area) for instance, _, area in cells if HOLD_NAME.match(instance)]
        hold_area = sum(area for _, area in hold)
        share = 100.0 * hold_area / total
        print(f"hold_buffers {name}: {len(hold)} buffers, {hold_area:.1f} of {total:.1f} um2 of cells, {share:.2f}%")
        if share >= LIMIT_PCT:
            failed = True
        worst = share if worst is None else max(worst, share)

    if failed or worst is None:
        print(f"FAIL hold_buffers: worst level {'none read' if worst is None else f'{worst:.2f}%'} (limit under {LIMIT_PCT}%)")
        return 1
    print(f"PASS hold_buffers: worst level {worst:.2f}% (limit under {LIMIT_PCT}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
