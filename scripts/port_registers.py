#!/usr/bin/env python3
"""Lists the port registers of both levels: each register that a port reaches through buffers and inverters alone."""

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = [f"u_partition_{index}" for index in range(6)]
# Clocks, scan and the strap are no data ports of the function
SKIPPED_PORTS = re.compile(r"^(core_clk|ring_clk|scan_in|scan_out|scan_en|test_mode|partition_index)(\[\d+\])?$")
REGISTER = re.compile(r"^(SDF|DFF)")
PASSING = re.compile(r"^(BUF|HB|INV)")


def read_directions(lef_paths):
    """Maps each master to its pins' directions."""
    directions = {}
    for path in lef_paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";").lower()
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_module(path, module):
    """Ports and instances of one module of a netlist written by OpenROAD."""
    text = Path(path).read_text()
    found = re.search(rf"^module {re.escape(module)}\b.*?^endmodule", text, re.M | re.S)
    if found is None:
        raise ValueError(f"{path} has no module {module}")
    body = found.group(0)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances.append((master, plain(name), pins))
    return ports, instances


def port_registers(ports, instances, directions, boundary):
    """Registers reached from the ports, and from the boundary instances' pins, through buffers and inverters."""
    loads = {}
    drivers = {}
    pins_of = {name: pins for _, name, pins in instances}
    for master, name, pins in instances:
        if master not in directions:
            raise ValueError(f"master {master} of {name} has no LEF view")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise ValueError(f"pin {pin} of {master} has no direction")
            if direction == "output":
                drivers[net] = (master, name, pin)
            else:
                loads.setdefault(net, []).append((master, name, pin))

    registers = set()

    def forward(net, seen):
        for master, name, pin in loads.get(net, []):
            if REGISTER.match(master) and pin == "D":
                registers.add(name)
            elif PASSING.match(master) and name not in seen:
                seen.add(name)
                for out, direction in directions[master].items():
                    if direction == "output" and out in pins_of[name]:
                        forward(pins_of[name][out], seen)

    def backward(net, seen):
        if net not in drivers:
            return
        master, name, pin = drivers[net]
        if REGISTER.match(master):
            registers.add(name)
        elif PASSING.match(master) and name not in seen:
            seen.add(name)
            if "A" in pins_of[name]:
                backward(pins_of[name]["A"], seen)

    for port, direction in ports.items():
        if SKIPPED_PORTS.match(port):
            continue
        if direction == "input":
            forward(port, set())
        else:
            backward(port, set())
    for master, name, pins in instances:
        if master not in boundary:
            continue
        for pin, net in pins.items():
            if SKIPPED_PORTS.match(re.sub(r"\[\d+\]$", "", pin)):
                continue
            if directions[master][pin] == "output":
                forward(net, set())
            else:
                backward(net, set())
    return sorted(registers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        ports, instances = read_module(arguments.partition_netlist, "ted_partition")
        partition = port_registers(ports, instances, directions, set())
        ports, instances = read_module(arguments.top_netlist, "ted_top")
        top = port_registers(ports, instances, directions, {"ted_partition"})
    except (OSError, ValueError) as error:
        print(f"port_registers: {error}")
        return 1
    if not partition or not top:
        print("port_registers: no port registers found at a level")
        return 1
    lines = [f"top {name}/CLK" for name in top]
    for instance in PARTITIONS:
        lines += [f"{instance} {instance}/{name}/CLK" for name in partition]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"port_registers: {len(partition)} in the partition, {len(top)} at the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
