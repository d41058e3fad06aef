#!/usr/bin/env python3
"""Clock table of the flat design: insertion delay and skew at every flop and SRAM clock pin of both levels."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

INSERTION_LIMIT_PS = 640.0
SKEW_LIMIT_PS = 120.0
PARTITIONS = [f"u_partition_{index}" for index in range(6)]
SRAMS_PER_PARTITION = 3
# Lockup latches and clock gates are no flops of the tree's sinks
NOT_SINKS = re.compile(r"^(DLL|DHL|ICG)")


def level_of(pin):
    found = re.match(r"^(u_partition_\d+)/", pin)
    return found.group(1) if found else "top"


def read_arrivals(path):
    rows = []
    if not Path(path).is_file():
        raise ValueError(f"clock arrivals {path} are missing")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("register", "sram", "partition_pin"):
            raise ValueError(f"{path}:{number}: unparsed line")
        rows.append({"kind": fields[0], "clock": fields[1], "pin": fields[2], "master": fields[3],
                     "early": float(fields[4]), "late": float(fields[5])})
    return rows


def read_port_registers(path):
    if not Path(path).is_file():
        raise ValueError(f"port register list {path} is missing")
    registers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unparsed line")
        registers[fields[1]] = fields[0]
    if not registers:
        raise ValueError(f"{path} lists no register")
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", required=True, help="clock arrivals of the flat timing session")
    parser.add_argument("--port-registers", required=True)
    parser.add_argument("--csv", required=True, help="the whole table")
    parser.add_argument("--summary", required=True, help="the table's summary, as reStructuredText")
    parser.add_argument("--run", default="", help="the run named in the summary")
    parser.add_argument("--fast-arrivals", help="clock arrivals of the flat timing session at FF")
    parser.add_argument("--budgets", help="clock-latency budgets of both levels, checked for every copy")
    arguments = parser.parse_args()

    try:
        rows = read_arrivals(arguments.arrivals)
        ports = read_port_registers(arguments.port_registers)
        corners = {"SS": rows}
        if arguments.fast_arrivals:
            corners["FF"] = read_arrivals(arguments.fast_arrivals)
        budgets = read_budgets(arguments.budgets) if arguments.budgets else []
    except ValueError as error:
        print(f"FAIL clock_table: {error}")
        return 1

    # Sections that must be there
    problems = []
    partition_pins = {(level_of(row["pin"]), row["clock"]) for row in rows if row["kind"] == "partition_pin"}
    srams = [row for row in rows if row["kind"] == "sram" and row["clock"] == "core_clk"]
    for partition in PARTITIONS:
        for clock in ("core_clk", "ring_clk"):
            if (partition, clock) not in partition_pins:
                problems.append(f"no arrival at the {clock} pin of {partition}")
    if len(srams) != len(PARTITIONS) * SRAMS_PER_PARTITION * 2:
        problems.append(f"{len(srams)} SRAM clock pins with a core_clk arrival, expected {len(PARTITIONS) * SRAMS_PER_PARTITION * 2}")
    by_pin = {row["pin"]: row for row in rows if row["kind"] == "register"}
    missing_ports = [pin for pin in ports if pin not in by_pin]
    if missing_ports:
        problems.append(f"{len(missing_ports)} port registers without an arrival, first {missing_ports[0]}")

    # Whole table
    table = []
    for row in rows:
        if row["kind"] == "register" and NOT_SINKS.match(row["master"]):
            continue
        if row["kind"] == "register":
            group = "port register" if row["pin"] in ports else "register"
        else:
            group = "SRAM clock pin" if row["kind"] == "sram" else "partition clock pin"
        table.append((row["clock"], level_of(row["pin"]), group, row["pin"], row["master"], row["early"], row["late"]))
    table.sort(key=lambda entry: (entry[0], entry[1], entry[2], entry[3]))
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["clock", "level", "kind", "pin", "cell", "early_ps", "late_ps"])
        for entry in table:
            writer.writerow(list(entry[:5]) + [f"{entry[5]:.1f}", f"{entry[6]:.1f}"])

    # Targets over the sinks of each clock, flops and SRAM pins of both levels
    verdicts = []
    summary = []
    for clock in sorted({entry[0] for entry in table}):
        sinks = [entry for entry in table if entry[0] == clock and entry[2] != "partition clock pin"]
        if not sinks:
            problems.append(f"no sinks of {clock}")
            continue
        latest = max(sinks, key=lambda entry: entry[6])
        earliest = min(sinks, key=lambda entry: entry[6])
        skew = latest[6] - earliest[6]
        print(f"clock_table {clock}: {len(sinks)} sinks, insertion {earliest[6]:.1f} to {latest[6]:.1f} ps "
              f"(latest {latest[3]}, earliest {earliest[3]}), skew {skew:.1f} ps")
        verdicts.append((clock, latest[6], skew))
        for level in ["top"] + PARTITIONS:
            for group in ("partition clock pin", "SRAM clock pin", "port register", "register"):
                members = [entry[6] for entry in table if entry[0] == clock and entry[1] == level and entry[2] == group]
                if members:
                    summary.append((clock, level, group, len(members), min(members), max(members)))
    budget_rows, budget_misses = check_budgets(budgets, corners, problems)
    write_summary(arguments.summary, summary, verdicts, arguments.run, budget_rows)

    worst_insertion = max(insertion for _, insertion, _ in verdicts) if verdicts else None
    worst_skew = max(skew for _, _, skew in verdicts) if verdicts else None
    if problems or not verdicts:
        for problem in problems:
            print(f"clock_table: {problem}")
        print(f"FAIL clock_table: {len(problems)} sections missing")
        return 1
    figure = (f"insertion at most {worst_insertion:.1f} ps (limit {INSERTION_LIMIT_PS:.0f}), "
              f"skew {worst_skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f}), "
              + ", ".join(f"{clock} {insertion:.1f}/{skew:.1f}" for clock, insertion, skew in verdicts))
    if budgets:
        figure += f", clock-latency budgets {len(budget_misses)} of {len(budget_rows)} missed"
        for miss in budget_misses:
            print(f"clock_table budget missed: {miss}")
    passed = worst_insertion <= INSERTION_LIMIT_PS and worst_skew <= SKEW_LIMIT_PS and not budget_misses
    print(f"{'PASS' if passed else 'FAIL'} clock_table: {figure}")
    return 0 if passed else 1


def read_budgets(path):
    if not Path(path).is_file():
        raise ValueError(f"clock-latency budgets {path} are missing")
    try:
        entries = tomllib.loads(Path(path).read_text()).get("budget", [])
    except tomllib.TOMLDecodeError as error:
        raise ValueError(f"{path}: {error}")
    if not entries:
        raise ValueError(f"{path} holds no budget")
    for entry in entries:
        for key in ("pin", "partition", "top"):
            window = entry.get(key)
            if not (isinstance(window, list) and len(window) == 2 and window[0] <= window[1]):
                raise ValueError(f"{path}: {entry.get('clock')} {entry.get('corner')}: {key} is no window")
        if entry.get("clock") not in ("core_clk", "ring_clk") or entry.get("corner") not in ("SS", "FF"):
            raise ValueError(f"{path}: unknown clock or corner in {entry}")
    return entries


def check_budgets(budgets, corners, problems):
    """Each copy's clock pin, each copy's own insertion and the top's flops against their windows."""
    rows = []
    misses = []

    def judge(clock, corner, item, window, low, high):
        inside = window[0] <= low and high <= window[1]
        rows.append((clock, corner, item, window, low, high, inside))
        if not inside:
            misses.append(f"{corner} {clock} {item}: {low:.1f} to {high:.1f} ps, budget {window[0]:.0f} to {window[1]:.0f}")

    for budget in budgets:
        clock, corner = budget["clock"], budget["corner"]
        if corner not in corners:
            problems.append(f"no arrivals at {corner} for the budgets of {clock}")
            continue
        # The budgets themselves must add up to the targets
        latest = max(budget["pin"][1] + budget["partition"][1], budget["top"][1])
        earliest = min(budget["pin"][0] + budget["partition"][0], budget["top"][0])
        if latest - earliest > SKEW_LIMIT_PS or latest > INSERTION_LIMIT_PS:
            misses.append(f"{corner} {clock}: the budgets allow {latest - earliest:.0f} ps of skew and {latest:.0f} ps of insertion")
        arrivals = corners[corner]
        pins = {level_of(row["pin"]): row["late"] for row in arrivals
                if row["kind"] == "partition_pin" and row["clock"] == clock}
        for partition in PARTITIONS:
            sinks = [row["late"] for row in arrivals if row["clock"] == clock and level_of(row["pin"]) == partition
                     and (row["kind"] == "sram" or (row["kind"] == "register" and not NOT_SINKS.match(row["master"])))]
            if partition not in pins or not sinks:
                problems.append(f"no {clock} pin or sinks of {partition} at {corner}")
                continue
            judge(clock, corner, f"{partition} clock pin", budget["pin"], pins[partition], pins[partition])
            judge(clock, corner, f"{partition} own insertion", budget["partition"],
                  min(sinks) - pins[partition], max(sinks) - pins[partition])
        top = [row["late"] for row in arrivals if row["clock"] == clock and level_of(row["pin"]) == "top"
               and row["kind"] == "register" and not NOT_SINKS.match(row["master"])]
        if not top:
            problems.append(f"no {clock} flops of the top at {corner}")
            continue
        judge(clock, corner, "top flops", budget["top"], min(top), max(top))
    return rows, misses


def write_summary(path, summary, verdicts, run, budget_rows=()):
    lines = [
        ".. Written by scripts/check_clock_table.py",
        "",
        f"Clock arrival of the rising edge at SS, late, in ps{', ' + run if run else ''}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Clock", "     - Level", "     - Pins", "     - Count", "     - Earliest", "     - Latest",
    ]
    for clock, level, group, count, earliest, latest in summary:
        lines += [f"   * - {clock}", f"     - {level}", f"     - {group}", f"     - {count}",
                  f"     - {earliest:.1f}", f"     - {latest:.1f}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Clock", "     - Insertion, latest sink", "     - Skew, both levels"]
    for clock, insertion, skew in verdicts:
        lines += [f"   * - {clock}", f"     - {insertion:.1f}", f"     - {skew:.1f}"]
    if budget_rows:
        lines += ["", "Clock-latency budgets against the arrivals, late, in ps.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Clock", "     - Corner", "     - Where", "     - Budget", "     - Measured", "     - Met"]
        for clock, corner, item, window, low, high, inside in budget_rows:
            measured = f"{low:.1f}" if low == high else f"{low:.1f} to {high:.1f}"
            lines += [f"   * - {clock}", f"     - {corner}", f"     - {item}",
                      f"     - {window[0]:.0f} to {window[1]:.0f}", f"     - {measured}", f"     - {'yes' if inside else 'no'}"]
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
