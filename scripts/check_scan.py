#!/usr/bin/env python3
"""Scan shift and capture through every chain of the laid-out top with its partitions."""

import argparse
import re
import sys
from pathlib import Path

from gate_models import simulate

CORE_CHAINS = 8
CHAINS = CORE_CHAINS + 1
PARTITIONS = 6
FIGURES = ["scan_shift_bits_checked", "scan_shift_errors", "scan_capture_flops_changed", "scan_capture_errors",
           "scan_unload_bits_checked", "scan_unload_errors", "scan_sram_macros", "scan_sram_enable_errors"]
BENCH = Path(__file__).with_name("scan_shift_tb.sv")


class InputError(Exception):
    pass


def read_chain_report(path):
    """Maps each chain name to its flops in shift order, as the layout's report gives them."""
    if not Path(path).is_file():
        raise InputError(f"chain report {path} is missing")
    chains = {}
    declared = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.match(r"^chain (\S+) (\d+)$", line)
        if header:
            current = header.group(1)
            declared[current] = int(header.group(2))
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            chains[current].append(line.strip())
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    for name, count in declared.items():
        if len(chains[name]) != count:
            raise InputError(f"{path}: chain {name} declares {count} flops and lists {len(chains[name])}")
    return chains


def verilog_name(name):
    """The netlist's escaped identifier of a database instance name."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def full_chains(partition_report, top_report):
    """Each chain through the top's south strip, the six partitions and the north strip."""
    partition = read_chain_report(partition_report)
    top = read_chain_report(top_report)
    chains = []
    for chain in range(CHAINS):
        for name, report in ((str(chain), partition), (f"{chain}_south", top), (f"{chain}_north", top)):
            if name not in report:
                raise InputError(f"chain {name} is missing from the chain reports")
        flops = [f"dut.{verilog_name(flop)}" for flop in top[f"{chain}_south"]]
        for index in range(PARTITIONS):
            flops += [f"dut.u_partition_{index}.{verilog_name(flop)}" for flop in partition[str(chain)]]
        flops += [f"dut.{verilog_name(flop)}" for flop in top[f"{chain}_north"]]
        chains.append(flops)
    return chains


def write_chain_include(path, chains):
    lengths = [len(flops) for flops in chains]
    longest = max(lengths)
    lines = [
        f"// Written by {Path(__file__).name} from the layout's chain reports",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"localparam int LONGEST = {longest};",
        "localparam int SHIFT_CYCLES = LONGEST + 64;",
        "wire [LONGEST-1:0] chain_state [CHAINS];",
        "wire [LONGEST-1:0] chain_data [CHAINS];",
    ]
    for index, flops in enumerate(chains):
        padding = longest - len(flops)
        state = [f"{flop}.QN" for flop in reversed(flops)]
        data = [f"{flop}.D" for flop in reversed(flops)]
        if padding:
            state.insert(0, f"{{{padding}{{1'b1}}}}")
            data.insert(0, f"{{{padding}{{1'b0}}}}")
        lines.append(f"assign chain_state[{index}] = ~{{\n  " + ",\n  ".join(state) + "};")
        lines.append(f"assign chain_data[{index}] = {{\n  " + ",\n  ".join(data) + "};")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-layout", help="the partition's routed DEF, which its chain report must not be newer than")
    parser.add_argument("--top-layout", help="the top's routed DEF, which its chain report must not be newer than")
    parser.add_argument("--out", required=True, help="folder for the generated files and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        # A placement run again after routing writes a new chain report that
        # no longer fits the routed netlist.
        for report, layout in ((arguments.partition_chains, arguments.partition_layout),
                               (arguments.top_chains, arguments.top_layout)):
            if layout and Path(report).is_file() and Path(layout).is_file() \
                    and Path(report).stat().st_mtime > Path(layout).stat().st_mtime:
                raise InputError(f"chain report {report} is newer than the layout {layout}")
        chains = full_chains(arguments.partition_chains, arguments.top_chains)
        write_chain_include(out / "scan_chains.svh", chains)
        lengths = [len(flops) for flops in chains]
        print(f"scan_shift: chain lengths {' '.join(str(length) for length in lengths)}")
        status, text = simulate(out, [arguments.partition_netlist, arguments.top_netlist], BENCH, "scan_shift_tb",
                                arguments.threads, arguments.seed, arguments.timeout, "scan_shift", include_dir=out)
    except (InputError, FileNotFoundError, ValueError, TimeoutError) as error:
        print(f"FAIL scan_shift: {error}")
        return 1
    log = out / "scan_shift.log"
    figures = dict(re.findall(r"^FIGURE (\S+) (\d+)$", text, re.M))
    verdicts = re.findall(r"^SCAN (PASS|FAIL)$", text, re.M)
    for name in sorted(figures):
        print(f"scan_shift: {name} {figures[name]}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        print(f"FAIL scan_shift: the log has no figure {', '.join(missing)} (log {log})")
        return 1
    if status != 0 or len(verdicts) != 1:
        print(f"FAIL scan_shift: the simulator exited {status} with {len(verdicts)} verdicts (log {log})")
        return 1
    summary = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
               f"{figures['scan_shift_bits_checked']} shifted and {figures['scan_unload_bits_checked']} "
               f"unloaded bits checked, {figures['scan_capture_flops_changed']} flops captured new data, "
               f"SRAM enables of {figures['scan_sram_macros']} macros checked, "
               f"{sum(int(figures[name]) for name in FIGURES if name.endswith('errors'))} errors")
    print(f"{verdicts[0]} scan_shift: {summary}")
    return 0 if verdicts[0] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
