#!/usr/bin/env python3
"""Flat timing of the top with its six partitions, from both levels' extracted parasitics."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PARTITIONS = [f"u_partition_{index}" for index in range(6)]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
SESSION = Path(__file__).with_name("flat_timing.tcl")
# OpenSTA blocks the kit's clock gate's rising arc where ENA or SE is held
# at 1, which leaves the gated registers untimed. The run-time copies of the
# sequential libraries drop that arc's condition.
GATE_CONDITION = re.compile(r'^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$', re.M)


def corner_libraries(corner, folder):
    libraries = []
    for vt in ("LVT", "SLVT", "RVT"):
        libraries += [LIB_DIR / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz"
                      for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))]
        source = LIB_DIR / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
        copy = Path(folder) / source.name
        if source.is_file():
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(GATE_CONDITION.sub(r"\1", source.read_text()))
        libraries.append(copy)
    libraries.append(LIB_DIR / "fakeregfile_32x46.lib")
    missing = [str(path) for path in libraries if not Path(path).is_file()]
    if missing:
        raise FileNotFoundError(f"Liberty {', '.join(missing)} missing")
    return libraries


def flat_environment(arguments, corner):
    """Both levels' netlists and the corner's parasitics, for scripts/flat_design.tcl."""
    return {
        "PARTITION_NETLIST": arguments.partition_netlist,
        "TOP_NETLIST": arguments.top_netlist,
        "PARTITION_SPEF": arguments.partition_spef.replace("CORNER", corner),
        "TOP_SPEF": arguments.top_spef.replace("CORNER", corner),
    }


def run_sta(session, environment, log, tsv, timeout, name):
    """One timing session; returns what went wrong, or None."""
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(session)], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{name}: ran past {timeout} s"
    # A parasitics file that does not fit the netlist gives warnings only
    errors = [line for line in Path(log).read_text().splitlines()
              if line.startswith("Error") or (line.startswith("Warning") and ".spef" in line)]
    if result.returncode != 0 or errors:
        return f"{name}: sta exited {result.returncode}: {' '.join(errors[:2])} (log {log})"
    if not Path(tsv).is_file():
        return f"{name}: no results (log {log})"
    return None


def run_session(mode, corner, arguments, out):
    tsv = out / f"{mode}_{corner}.tsv"
    log = out / f"{mode}_{corner}.log"
    tsv.unlink(missing_ok=True)
    try:
        libraries = corner_libraries(corner, out / f"liberty_{mode}")
    except FileNotFoundError as error:
        return f"{mode} {corner}: {error}"
    environment = dict(os.environ)
    environment.update(flat_environment(arguments, corner))
    environment.update({
        "LIB_FILES": " ".join(str(path) for path in libraries),
        "SDC_FILE": arguments.sdc.replace("MODE", mode),
        "OUT_FILE": str(tsv),
    })
    if mode == "func":
        environment["CLOCK_FILE"] = str(out / f"clocks_{corner}.tsv")
        Path(environment["CLOCK_FILE"]).unlink(missing_ok=True)
    return run_sta(SESSION, environment, log, tsv, arguments.timeout, f"{mode} {corner}")


def read_results(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 7 and fields[0] == "unannotated":
            rows.append({"kind": "unannotated", "count": int(fields[4])})
            continue
        if len(fields) != 7 or fields[0] not in ("group", "all") or fields[1] not in ("max", "min"):
            raise ValueError(f"{path}:{number}: unparsed line")
        rows.append({"kind": fields[0], "check": fields[1], "from": fields[2], "to": fields[3],
                     "slack": float(fields[4]), "start": fields[5], "end": fields[6]})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-spef", required=True, help="CORNER stands for SS or FF")
    parser.add_argument("--top-spef", required=True, help="CORNER stands for SS or FF")
    parser.add_argument("--sdc", default="constraints/ted_top_MODE.sdc", help="MODE stands for func or shift")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--table", help="write the groups' slacks here as reStructuredText")
    arguments = parser.parse_args()

    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    inputs = [arguments.partition_netlist, arguments.top_netlist] + [arguments.sdc.replace("MODE", mode) for mode in modes]
    inputs += [spef.replace("CORNER", corner) for spef in (arguments.partition_spef, arguments.top_spef) for corner in corners]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"FAIL flat_timing: missing input {', '.join(missing)}")
        return 1

    sessions = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        failures = [failure for failure in pool.map(lambda session: run_session(*session, arguments, out), sessions) if failure]
    if failures:
        for failure in failures:
            print(f"flat_timing: {failure}")
        print(f"FAIL flat_timing: {len(failures)} of {len(sessions)} sessions did not finish")
        return 1

    # Every partition must have paths to and from the top, and every session
    # its overall worst paths; a missing group is a missing report section.
    problems = []
    table = []
    worst = None
    for mode, corner in sessions:
        rows = read_results(out / f"{mode}_{corner}.tsv")
        unannotated = [row["count"] for row in rows if row["kind"] == "unannotated"]
        if not unannotated:
            problems.append(f"{mode} {corner}: no count of nets without parasitics")
        elif unannotated[0] > 0:
            problems.append(f"{mode} {corner}: {unannotated[0]} loaded nets without parasitics")
        rows = [row for row in rows if row["kind"] != "unannotated"]
        for check in ("max", "min"):
            found = {(row["from"], row["to"]) for row in rows if row["check"] == check and row["kind"] == "group"}
            for partition in PARTITIONS:
                for pair in ((partition, "top"), ("top", partition)):
                    if pair not in found:
                        problems.append(f"{mode} {corner} {check}: no path {pair[0]} to {pair[1]}")
            if not any(row["kind"] == "all" and row["check"] == check for row in rows):
                problems.append(f"{mode} {corner} {check}: no overall worst path")
        for row in rows:
            check = "setup" if row["check"] == "max" else "hold"
            table.append((mode, corner, check, row["from"], row["to"], row["slack"], row["start"], row["end"]))
            if worst is None or row["slack"] < worst[5]:
                worst = table[-1]

    for mode, corner, check, source, target, slack, start, end in table:
        print(f"flat_timing {mode} {corner} {check} {source} -> {target}: {slack:.2f} ps ({start} to {end})")
    if arguments.table:
        write_table(arguments.table, table)

    groups = [entry for entry in table if entry[3] != "all"]
    if not groups or worst is None:
        print("FAIL flat_timing: no path between levels in the results")
        return 1
    figure = (f"worst slack between levels {describe(min(groups, key=lambda entry: entry[5]))}, "
              f"anywhere {describe(worst)}")
    if problems:
        for problem in problems:
            print(f"flat_timing: {problem}")
        print(f"FAIL flat_timing: {len(problems)} report sections missing; {figure}")
        return 1
    slack = worst[5]
    verdict = "PASS" if slack >= 0 else "FAIL"
    print(f"{verdict} flat_timing: {figure}")
    return 0 if verdict == "PASS" else 1


def describe(entry):
    mode, corner, check, source, target, slack, start, end = entry
    where = f"{source} -> {target}" if source != "all" else end
    return f"{check} {slack:.2f} ps ({mode} {corner}, {where})"


def write_table(path, table):
    lines = [
        ".. Written by scripts/check_flat_timing.py",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode", "     - Corner", "     - Check", "     - From", "     - To", "     - Slack (ps)", "     - Endpoint",
    ]
    for mode, corner, check, source, target, slack, start, end in table:
        lines += [f"   * - {mode}", f"     - {corner}", f"     - {check}", f"     - {source}", f"     - {target}",
                  f"     - {slack:.1f}", f"     - ``{end}``"]
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
