#!/usr/bin/env python3
"""Four-state simulation of the whole netlist from an unknown start: no control output is unknown after reset."""

import argparse
import re
import sys
from pathlib import Path

from gate_models import simulate

BENCH = Path(__file__).with_name("xprop_tb.sv")
FIGURES = ["xprop_core_samples", "xprop_ring_samples", "xprop_unknown_before_reset", "xprop_unknown_samples",
           "xprop_corrections"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the generated files and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        status, text = simulate(out, [arguments.partition_netlist, arguments.top_netlist], BENCH, "xprop_tb",
                                arguments.threads, arguments.seed, arguments.timeout, "xprop")
    except (FileNotFoundError, ValueError, TimeoutError) as error:
        print(f"FAIL xprop: {error}")
        return 1
    log = out / "xprop.log"
    for line in re.findall(r"^UNKNOWN .*$", text, re.M):
        print(f"xprop: {line}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\d+)$", text, re.M))
    for name in sorted(figures):
        print(f"xprop: {name} {figures[name]}")
    missing = [name for name in FIGURES if name not in figures]
    verdicts = re.findall(r"^XPROP (PASS|FAIL)$", text, re.M)
    if missing or status != 0 or len(verdicts) != 1:
        print(f"FAIL xprop: the simulator exited {status}, {len(verdicts)} verdicts, figures missing: {', '.join(missing) or 'none'} (log {log})")
        return 1
    print(f"{verdicts[0]} xprop: {figures['xprop_unknown_samples']} unknown samples of tcorr_valid, ring_out_frame and scan_out "
          f"in {figures['xprop_core_samples']} core and {figures['xprop_ring_samples']} ring cycles after reset, "
          f"{figures['xprop_corrections']} corrections, {figures['xprop_unknown_before_reset']} unknown before reset")
    return 0 if verdicts[0] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
