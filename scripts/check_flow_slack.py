#!/usr/bin/env python3
"""Fails on negative slack in a flow stage's figures unless signoff/pending lists it."""

import re
import sys
from pathlib import Path

# setup_wns_ps, or setup_wns_ss_ps and the like for each corner
FIGURE = re.compile(r"(setup|hold)_wns(?:_(\w+?))?_ps")


def pending_rows(path):
    rows = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_flow_slack.py LEVEL STAGE")
    level, stage = sys.argv[1:]
    report = Path("build") / level / "reports" / f"{stage}_figures.txt"
    if not report.is_file():
        raise SystemExit(f"{report}: missing")

    figures, unread = {}, []
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        if re.fullmatch(r"\w+( -?\d+(\.\d+)?)+", line.strip()):
            name, *values = line.split()
            figures[name] = float(values[0])
        else:
            unread.append(line)

    rows = pending_rows(Path("signoff/pending"))
    passed = failed = 0
    if unread:
        print(f"FAIL {report}: lines not understood: {unread[:3]}")
        failed += 1
    slacks = {}
    for name, value in figures.items():
        found = FIGURE.fullmatch(name)
        if found:
            kind, corner = found.groups()
            slacks[f"flow/{level}/{stage}/{kind}" + (f"/{corner}" if corner else "")] = value
    for kind in ("setup", "hold"):
        if not any(key.split("/")[3] == kind for key in slacks):
            print(f"FAIL flow/{level}/{stage}/{kind}: {report} gives no {kind} slack")
            failed += 1
    for key, value in sorted(slacks.items()):
        if value < 0 and key in rows:
            print(f"LISTED {key}: {value:g} ps ({rows[key]})")
            passed += 1
        elif value < 0:
            print(f"FAIL {key}: {value:g} ps, not listed in signoff/pending")
            failed += 1
        elif key in rows:
            print(f"FAIL {key}: {value:g} ps is met, so its row in signoff/pending must go")
            failed += 1
        else:
            print(f"PASS {key}: {value:g} ps")
            passed += 1
    print(f"flow slack {level} {stage}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
