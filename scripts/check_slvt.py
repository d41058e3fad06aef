#!/usr/bin/env python3
"""Share of SLVT cells at each level against the specification's limit."""

import argparse
import sys

from layout_cells import InputError, standard_cells

LIMIT_PCT = 35.0
SLVT_SUFFIX = "_ASAP7_75t_SL"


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
            print(f"FAIL slvt_cells {name}: {error}")
            failed = True
            continue
        slvt = sum(1 for _, master, _ in cells if master.endswith(SLVT_SUFFIX))
        share = 100.0 * slvt / len(cells)
        print(f"slvt_cells {name}: {slvt} of {len(cells)} cells, {share:.2f}%")
        if share > LIMIT_PCT:
            failed = True
        worst = share if worst is None else max(worst, share)

    if failed or worst is None:
        print(f"FAIL slvt_cells: worst level {'none read' if worst is None else f'{worst:.2f}%'} (limit {LIMIT_PCT}%)")
        return 1
    print(f"PASS slvt_cells: worst level {worst:.2f}% (limit {LIMIT_PCT}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
