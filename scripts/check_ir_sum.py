#!/usr/bin/env python3
"""Sum of both levels' static IR drops from sign-off's reports, against the specification's limit."""

import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 3.0
FIGURE = "ir_drop_pct"


def level_drop(path):
    """The level's top and ir_drop_pct, from the report's figures or else from its ir check."""
    if not Path(path).is_file():
        raise ValueError(f"{path} is missing")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not readable JSON ({error})")
    check = report.get("checks", {}).get("ir", {})
    for figures in (report.get("figures", {}), check.get("figures", {})):
        value = figures.get(FIGURE)
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)):
            return report.get("top", report.get("name", path)), float(value)
    raise ValueError(f"{path} has no figure {FIGURE} (ir check {check.get('status', 'not run')})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="REPORT", help="report.json of each level")
    arguments = parser.parse_args()

    total = 0.0
    missing = []
    levels = []
    for path in arguments.reports:
        try:
            level, drop = level_drop(path)
        except ValueError as error:
            missing.append(str(error))
            continue
        print(f"ir_drop {level} ({path}): {drop:.3f}%")
        if level in levels:
            missing.append(f"{path} is a second report of {level}")
        levels.append(level)
        total += drop

    if missing:
        for reason in missing:
            print(f"ir_drop: {reason}")
        print(f"FAIL ir_drop_sum: {len(missing)} of {len(arguments.reports)} reports give no level's figure (limit {LIMIT_PCT}%)")
        return 1
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"{verdict} ir_drop_sum: {total:.3f}% (limit {LIMIT_PCT}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
