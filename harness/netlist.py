#!/usr/bin/env python3
"""Harness netlist around pdec: a register of the chip at every signal pin of the abstract."""

import argparse
import re
import sys

from plan import Plan, Unreadable, read_abstract_pins

REGISTER = "DFFHQNx1_ASAP7_75t_L"


def bus_split(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def net_name(name):
    base, index = bus_split(name)
    return base if index is None else f"{base}_{index}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--verilog", required=True, help="netlist to write")
    parser.add_argument("--cells", required=True, help="table of harness cells and clock ports to write")
    arguments = parser.parse_args()

    try:
        plan = Plan(arguments.plan)
        pins, _, _ = read_abstract_pins(arguments.lef)
    except Unreadable as error:
        print(f"harness netlist: {error}", file=sys.stderr)
        return 2

    placed = {}
    for name in sorted(pins):
        found = plan.port(name)
        if not found:
            print(f"harness netlist: the plan has no edge for pin {name}", file=sys.stderr)
            return 2
        placed[name] = found
    clock_edges = {name: edge for name, (edge, clock) in placed.items() if clock == "clock"}
    for name, (edge, clock) in placed.items():
        if clock != "clock" and clock not in clock_edges:
            print(f"harness netlist: pin {name} is timed by {clock}, which the abstract lacks", file=sys.stderr)
            return 2

    # Chip clock ports: one for each block clock pin alone, and one for the
    # registers of each clock on each edge
    ports = {clock: (edge, clock) for clock, edge in clock_edges.items()}
    cells = []
    for name, (edge, clock) in placed.items():
        if clock == "clock":
            continue
        port = f"{clock}_{edge}"
        ports.setdefault(port, (edge, "-"))
        kind = "launch" if pins[name][0] == "INPUT" else "capture"
        cells.append((f"{kind}_{net_name(name)}", kind, name, edge, port))

    # Block connections, buses whole
    buses = {}
    for name in pins:
        base, index = bus_split(name)
        buses.setdefault(base, []).append(index)
    connections = []
    for base in sorted(buses):
        indices = buses[base]
        if indices == [None]:
            connections.append(f".{base}({base})")
            continue
        if None in indices or sorted(indices) != list(range(len(indices))):
            print(f"harness netlist: bus {base} is not whole", file=sys.stderr)
            return 2
        bits = ", ".join(f"{base}_{index}" for index in range(len(indices) - 1, -1, -1))
        connections.append(f".{base}({{{bits}}})")

    lines = [f"module pdec_harness ({', '.join(sorted(ports))});"]
    lines += [f"  input {port};" for port in sorted(ports)]
    lines += [f"  wire {net_name(name)};" for name in sorted(pins) if net_name(name) not in ports]
    lines.append("")
    lines.append("  pdec u_pdec (" + ",\n    ".join(connections) + ");")
    lines.append("")
    for instance, kind, name, edge, port in cells:
        net = net_name(name)
        output = net if kind == "launch" else f"{instance}_qn"
        if kind == "capture":
            lines.append(f"  wire {output};")
        lines.append(f"  {REGISTER} {instance} (.CLK({port}), .D({net}), .QN({output}));")
    lines.append("endmodule")
    with open(arguments.verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(arguments.cells, "w") as handle:
        for port in sorted(ports):
            edge, pin = ports[port]
            handle.write(f"port {port} {edge} {pin}\n")
        for instance, kind, name, edge, port in cells:
            handle.write(f"cell {instance} {kind} {name} {edge} {port}\n")

    launches = sum(1 for cell in cells if cell[1] == "launch")
    print(f"harness_block_pins {len(pins)}")
    print(f"harness_launch_registers {launches}")
    print(f"harness_capture_registers {len(cells) - launches}")
    print(f"harness_clock_ports {len(ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
