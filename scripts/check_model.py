#!/usr/bin/env python3
"""A level's timing model against flat timing of its routed netlist, port by port, at SS and FF."""

import argparse
import hashlib
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_flat_timing import corner_libraries, flat_environment, run_sta  # noqa: E402

SESSION = Path(__file__).with_name("check_model.tcl")
CORNERS = ["SS", "FF"]
PERIODS = {"core_clk": 677.97, "ring_clk": 8000.0}
RING_PORTS = re.compile(r"^(ring_\w+(\[\d+\])?|scan_in\[8\]|scan_out\[8\])$")

# Tolerance, in ps of a port's setup, hold or clock-to-output, model against
# flat, by the side on which the model errs. The models are written from
# sign-off's extraction, which the flat side reads too, so what remains is
# the model's table lookup between its slew and load points and, at the top,
# the partition's model in place of its netlist. An optimistic model hides a
# miss at the chip, so it may err by the 8 ps of hold uncertainty that every
# path carries for errors of this kind, and no more; the top's own hold
# margin at sign-off is about 10 ps. A pessimistic one only costs margin, and
# may err by the 20 ps of setup uncertainty. The bad models in
# tests/cases/top_model and tests/cases/partition_model are 60 ps wrong on
# purpose.
OPTIMISTIC_PS = 8.0
PESSIMISTIC_PS = 20.0


def group_of(port):
    base = port.split("[")[0]
    for prefix in ("bin_", "coef_", "ring_in_", "ring_out_", "tcorr_", "corr_"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


def clock_of(port):
    return "ring_clk" if RING_PORTS.match(port) else "core_clk"


def read_liberty_ports(path):
    """Input and output ports of the model's cell, buses expanded, from the Liberty file."""
    text = Path(path).read_text()
    types = {}
    for match in re.finditer(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        body = match.group(2)
        start = re.search(r"bit_from : (\d+);", body)
        end = re.search(r"bit_to : (\d+);", body)
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    cell = re.search(r'\n  cell \("?(\w+)"?\) \{', text)
    if not cell:
        raise ValueError(f"{path}: no cell")
    ports = []
    depth = 0
    current = None
    for line in text[cell.end():].splitlines():
        stripped = line.strip()
        if depth == 0:
            head = re.match(r'^(pin|bus)\("?([^")]+)"?\) \{$', stripped)
            if head:
                current = {"kind": head.group(1), "name": head.group(2), "direction": None, "type": None}
        elif depth == 1 and current is not None:
            direction = re.match(r"^direction : (\w+);", stripped)
            if direction and current["direction"] is None:
                current["direction"] = direction.group(1)
            bus_type = re.match(r"^bus_type : \"?(\w+)\"?;", stripped)
            if bus_type:
                current["type"] = bus_type.group(1)
        depth += stripped.count("{") - stripped.count("}")
        if depth < 0:
            break
        if depth == 0 and current is not None and stripped.endswith("}"):
            if current["direction"] in ("input", "output"):
                ports.append(current)
            current = None
    for port in ports:
        if port["kind"] == "bus":
            if port["type"] not in types:
                raise ValueError(f"{path}: bus {port['name']} of unknown type {port['type']}")
            port["range"] = types[port["type"]]
    return cell.group(1), ports


def write_wrapper(model, path):
    """A top module of the same ports around one instance of the model's cell."""
    cell, ports = read_liberty_ports(model)
    declarations = []
    connections = []
    for port in ports:
        width = f"[{port['range'][0]}:{port['range'][1]}] " if port["kind"] == "bus" else ""
        declarations.append(f"  {port['direction']} {width}{port['name']};")
        connections.append(f"    .{port['name']}({port['name']})")
    module = f"{cell}_model"
    lines = [f"// Written by {Path(__file__).name} around the model's cell",
             f"module {module} ({', '.join(port['name'] for port in ports)});"]
    lines += declarations
    lines += [f"  {cell} u_model (", ",\n".join(connections), "  );", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")
    return module


def file_sums(paths):
    sums = []
    for path in paths:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        sums.append(f"{digest.hexdigest()}  {Path(path).name}")
    return "\n".join(sums) + "\n"


def run_session(view, corner, libraries, arguments, out):
    folder = Path(arguments.flat_out) if view == "flat" and arguments.flat_out else out
    folder.mkdir(parents=True, exist_ok=True)
    tsv = folder / f"{view}_{corner}.tsv"
    log = folder / f"{view}_{corner}.log"
    environment = dict(os.environ)
    environment.update({"VIEW": view, "OUT_FILE": str(tsv), "LIB_FILES": " ".join(str(path) for path in libraries)})
    environment["LEVEL"] = arguments.level
    if view == "flat":
        environment.update(flat_environment(arguments, corner))
        netlists = [environment["PARTITION_NETLIST"], environment["PARTITION_SPEF"]]
        if arguments.level == "top":
            netlists += [environment["TOP_NETLIST"], environment["TOP_SPEF"]]
        # Flat results are kept with the sums of everything that they were
        # timed from, and timed again only when one of those changes
        key = folder / f"{view}_{corner}.key"
        sums = file_sums([SESSION, *libraries, *netlists])
        if tsv.is_file() and key.is_file() and key.read_text() == sums:
            return None
        key.unlink(missing_ok=True)
    else:
        model = arguments.model.replace("CORNER", corner.lower())
        wrapper = out / f"wrapper_{corner}.v"
        try:
            module = write_wrapper(model, wrapper)
        except (OSError, ValueError) as error:
            return f"{view} {corner}: {error}"
        environment.update({"MODEL_LIB": model, "WRAPPER_NETLIST": str(wrapper), "MODEL_TOP": module})
    tsv.unlink(missing_ok=True)
    failure = run_sta(SESSION, environment, log, tsv, arguments.timeout, f"{view} {corner}")
    if failure:
        return failure
    if view == "flat":
        key.write_text(sums)
    return None


def read_results(path):
    ports = {}
    unannotated = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 7 and fields[0] == "unannotated":
            unannotated = int(fields[4])
        elif len(fields) == 7 and fields[0] == "port" and fields[2] in ("input", "output") and fields[3] in ("max", "min"):
            slack = None if fields[4] == "none" else float(fields[4])
            ports[(fields[1], fields[3])] = {"direction": fields[2], "slack": slack}
        else:
            raise ValueError(f"{path}:{number}: unparsed line")
    return ports, unannotated


def figure(port, check, slack, direction):
    """The port's own figure from its slack at zero port delay: setup and hold
    requirements at an input, the latest and earliest clock-to-output at an output."""
    period = PERIODS[clock_of(port)]
    if direction == "input":
        return ("setup", period - slack) if check == "max" else ("hold", -slack)
    return ("clock_to_output_max", period - slack) if check == "max" else ("clock_to_output_min", slack)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["top", "partition"], default="top",
                        help="the top with six partitions, or the partition alone")
    parser.add_argument("--model", required=True, help="the model's Liberty; CORNER stands for ss or ff")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", help="needed at the top")
    parser.add_argument("--partition-spef", required=True, help="CORNER stands for SS or FF")
    parser.add_argument("--top-spef", help="needed at the top; CORNER stands for SS or FF")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--flat-out", help="folder of the flat sessions, kept across runs; default --out")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--table", help="write the comparison by port group here as reStructuredText")
    arguments = parser.parse_args()

    label = f"{arguments.level}_model"
    corners = arguments.corners.split(",")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if arguments.level == "top" and not (arguments.top_netlist and arguments.top_spef):
        print(f"FAIL {label}: the top needs --top-netlist and --top-spef")
        return 1
    if arguments.level == "partition":
        # Only the partition's own netlist and parasitics are read
        arguments.top_netlist = arguments.top_spef = ""
    netlists = [arguments.partition_netlist, arguments.top_netlist]
    inputs = [path for path in netlists if path]
    inputs += [arguments.model.replace("CORNER", corner.lower()) for corner in corners]
    inputs += [spef.replace("CORNER", corner) for spef in (arguments.partition_spef, arguments.top_spef) if spef
               for corner in corners]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"FAIL {label}: missing input {', '.join(missing)}")
        return 1

    # The run-time copies of the libraries are written once a corner, ahead of the sessions that read them
    try:
        libraries = {corner: corner_libraries(corner, out / f"liberty_{corner}") for corner in corners}
    except FileNotFoundError as error:
        print(f"FAIL {label}: {error}")
        return 1
    sessions = [(view, corner, libraries[corner]) for corner in corners for view in ("flat", "model")]
    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        failures = [failure for failure in pool.map(lambda session: run_session(*session, arguments, out), sessions) if failure]
    if failures:
        for failure in failures:
            print(f"{label}: {failure}")
        print(f"FAIL {label}: {len(failures)} of {len(sessions)} sessions did not finish")
        return 1

    problems = []
    rows = {}
    for corner in corners:
        flat, unannotated = read_results(Path(arguments.flat_out or out) / f"flat_{corner}.tsv")
        model, _ = read_results(out / f"model_{corner}.tsv")
        if unannotated is None:
            problems.append(f"{corner}: no count of nets without parasitics")
        elif unannotated > 0:
            problems.append(f"{corner}: {unannotated} loaded nets without parasitics")
        if not flat:
            problems.append(f"{corner}: no port in the flat results")
        for key in sorted(set(flat) | set(model)):
            port, check = key
            if key not in model:
                problems.append(f"{corner}: {port} is missing from the model")
                continue
            if key not in flat:
                problems.append(f"{corner}: {port} is not a port of the routed {arguments.level}")
                continue
            flat_slack, model_slack = flat[key]["slack"], model[key]["slack"]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                problems.append(f"{corner}: {port} {check} is timed in one view only "
                                f"(flat {flat_slack}, model {model_slack})")
                continue
            direction = flat[key]["direction"]
            name, flat_value = figure(port, check, flat_slack, direction)
            _, model_value = figure(port, check, model_slack, direction)
            # Positive where the model is the more pessimistic of the two
            pessimism = flat_slack - model_slack
            row = rows.setdefault((corner, group_of(port), name), {"count": 0, "worst": None, "low": pessimism, "high": pessimism})
            row["count"] += 1
            row["low"] = min(row["low"], pessimism)
            row["high"] = max(row["high"], pessimism)
            entry = (abs(pessimism), pessimism, port, flat_value, model_value)
            if row["worst"] is None or entry[0] > row["worst"][0]:
                row["worst"] = entry

    # Each group by its port furthest from flat, and the range of all its ports
    table = []
    for (corner, group, name), row in sorted(rows.items()):
        _, pessimism, port, flat_value, model_value = row["worst"]
        table.append((corner, group, name, row["count"], port, flat_value, model_value, row["low"], row["high"], pessimism))
        print(f"{label} {corner} {group:<12} {name:<20} {row['count']:>4} ports, furthest {port}: "
              f"flat {flat_value:8.1f} ps, model {model_value:8.1f} ps; pessimism of the model "
              f"{row['low']:+6.1f} to {row['high']:+6.1f} ps")
    if arguments.table:
        write_table(arguments.table, table)

    missing_corners = [corner for corner in corners if not any(entry[0] == corner for entry in table)]
    for corner in missing_corners:
        problems.append(f"{corner}: no port compared")
    if problems:
        for problem in problems[:40]:
            print(f"{label}: {problem}")
        print(f"FAIL {label}: {len(problems)} ports or sections not compared")
        return 1
    beyond = [entry for entry in table if entry[7] < -OPTIMISTIC_PS or entry[8] > PESSIMISTIC_PS]
    shown = max(beyond or table, key=lambda entry: abs(entry[-1]))
    verdict = "FAIL" if beyond else "PASS"
    print(f"{verdict} {label}: worst difference {shown[-1]:+.1f} ps at {shown[4]} ({shown[0]} {shown[2].replace('_', ' ')}), "
          f"tolerance {OPTIMISTIC_PS:g} ps optimistic and {PESSIMISTIC_PS:g} ps pessimistic, "
          f"{len(beyond)} of {len(table)} groups beyond it, {sum(entry[3] for entry in table)} port checks")
    return 0 if verdict == "PASS" else 1


def write_table(path, table):
    lines = [
        ".. Written by scripts/check_model.py",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Corner", "     - Ports", "     - Figure", "     - Ports compared", "     - Port furthest from flat",
        "     - Flat (ps)", "     - Model (ps)", "     - Pessimism of the model, all ports (ps)",
    ]
    for corner, group, name, count, port, flat_value, model_value, low, high, _ in table:
        lines += [f"   * - {corner}", f"     - ``{group}``", f"     - {name.replace('_', ' ')}", f"     - {count}",
                  f"     - ``{port}``", f"     - {flat_value:.1f}", f"     - {model_value:.1f}",
                  f"     - {low:+.1f} to {high:+.1f}"]
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
