#!/usr/bin/env python3
"""Writes a copy of a chain report with pairs of flops exchanged, for the scan check's bad input."""

import sys
from pathlib import Path


def main():
    report, exchanges, target = sys.argv[1:4]
    lines = Path(report).read_text().splitlines()
    starts = {line.split()[1]: index for index, line in enumerate(lines) if line.startswith("chain ")}
    for line in Path(exchanges).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, first, second = line.split()
        if chain not in starts:
            print(f"exchange_chain_flops: no chain {chain} in {report}")
            return 1
        a = starts[chain] + 1 + int(first)
        b = starts[chain] + 1 + int(second)
        lines[a], lines[b] = lines[b], lines[a]
    Path(target).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
