#!/usr/bin/env python3
"""Ten worst setup and hold endpoints of a sign-off run, with their class, as reStructuredText."""

import argparse
import sys
from pathlib import Path

SETUP_CHECKS = {("max", "setup"), ("max", "output setup"), ("max", "recovery"), ("max", "latch setup")}
HOLD_CHECKS = {("min", "hold"), ("min", "output hold"), ("min", "removal"), ("min", "latch hold")}


def path_class(start, end):
    # Ports have no hierarchy separator; a partition's pins at the top are
    # named through its instance
    names = (start, end)
    if any(name.startswith("u_partition_") and name.count("/") == 1 and "$" not in name for name in names):
        return "crossing between levels"
    if any("/" not in name for name in names):
        return "port"
    return "inside the level"


def read_slacks(timing):
    rows = []
    tables = sorted(Path(timing).glob("*/*/sta.tsv"))
    if not tables:
        raise ValueError(f"no timing tables under {timing}")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        for number, line in enumerate(table.read_text().splitlines(), 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                raise ValueError(f"{table}:{number}: unparsed slack line")
            check = (fields[1], fields[2])
            if check not in SETUP_CHECKS | HOLD_CHECKS:
                raise ValueError(f"{table}:{number}: unknown check {fields[2]}")
            kind = "setup" if check in SETUP_CHECKS else "hold"
            rows.append((kind, float(fields[4]) * 1000.0, mode, corner, fields[2], fields[6], fields[5]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--timing", required=True, help="the timing folder of the sign-off run")
    parser.add_argument("--run", required=True, help="the run named in the table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    try:
        rows = read_slacks(arguments.timing)
    except ValueError as error:
        print(f"FAIL worst_paths: {error}")
        return 1

    lines = [f".. Written by scripts/worst_paths.py from sign-off's timing tables of run {arguments.run}", ""]
    for kind in ("setup", "hold"):
        chosen = sorted((row for row in rows if row[0] == kind), key=lambda row: row[1])[:arguments.count]
        if not chosen:
            print(f"FAIL worst_paths: no {kind} endpoint in {arguments.timing}")
            return 1
        lines += [f"Worst {kind} endpoints of ``{arguments.level}``, run {arguments.run}, slack in ps.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Slack", "     - Mode", "     - Corner", "     - Check", "     - Startpoint",
                  "     - Endpoint", "     - Class"]
        for _, slack, mode, corner, check, start, end in chosen:
            lines += [f"   * - {slack:.1f}", f"     - {mode}", f"     - {corner}", f"     - {check}",
                      f"     - ``{start}``", f"     - ``{end}``", f"     - {path_class(start, end)}"]
        lines.append("")
    Path(arguments.out).write_text("\n".join(lines))
    print(f"worst_paths {arguments.level}: {len(rows)} endpoints read, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
