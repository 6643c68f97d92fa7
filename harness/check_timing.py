#!/usr/bin/env python3
"""Worst setup and hold of the harness paths through pdec's ports, by mode and corner."""

import argparse
import math
import sys

from plan import Plan, Unreadable


def read_cells(path):
    """Block pin of each harness register, and the block's clock pins."""
    registers, clocks = {}, set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[0] == "cell":
                    registers[words[1]] = words[3]
                elif words[0] == "port" and words[3] != "-":
                    clocks.add(words[3])
    except (OSError, IndexError) as error:
        raise Unreadable(f"{path}: {error}")
    return registers, clocks


def read_table(path):
    slacks = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        words = line.split()
        try:
            name, setup, hold = words
            slacks[name] = tuple(math.inf if value == "INF" else float(value) for value in (setup, hold))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unreadable line: {line.strip()}")
    if not slacks:
        raise Unreadable(f"{path} holds no endpoint")
    return slacks


def judge(plan, mode, registers, clocks, slacks, say):
    """Judge one mode and corner; returns whether it passes."""
    endpoints = {}
    for name in slacks:
        if name.startswith("u_pdec/"):
            pin = name[len("u_pdec/"):]
            if pin not in clocks:
                endpoints[name] = pin
        elif name.startswith("capture_"):
            endpoints[name] = registers.get(name[:-2])
    missing = [instance for instance, pin in registers.items()
               if instance.startswith("capture_") and instance + "/D" not in slacks]
    if missing or None in endpoints.values():
        raise Unreadable(f"the table lacks or cannot place capture registers: {missing[:3]}")

    worst_setup = (math.inf, "-")
    worst_hold = (math.inf, "-")
    listed = timed = 0
    faults = []
    for name, pin in sorted(endpoints.items()):
        setup, hold = slacks[name]
        setup -= plan.setup_margins.get(pin, 0.0) if name.startswith("u_pdec/") else 0.0
        if reason := plan.untimed_reason(pin, mode):
            listed += 1
            if setup != math.inf:
                say(f"  {name}: timed, though the plan lists {pin} as {reason}")
            continue
        if setup == math.inf:
            faults.append(f"{name}: no setup check")
            continue
        if hold == math.inf and not plan.hold_free(pin):
            faults.append(f"{name}: no hold check")
        timed += 1
        worst_setup = min(worst_setup, (setup, name))
        if hold != math.inf:
            worst_hold = min(worst_hold, (hold, name))
        if setup < 0:
            faults.append(f"{name}: setup slack {setup:.1f} ps")
        if hold < 0:
            faults.append(f"{name}: hold slack {hold:.1f} ps")
    for fault in faults:
        say(f"  {fault}")
    say(f"endpoints {len(endpoints)}")
    say(f"endpoints_timed {timed}")
    say(f"endpoints_listed_untimed {listed}")
    say(f"worst_setup_ps {worst_setup[0]:.1f} {worst_setup[1]}")
    say(f"worst_hold_ps {worst_hold[0]:.1f} {worst_hold[1]}")
    say(f"faults {len(faults)}")
    return not faults and timed > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--cells", required=True, help="cells.txt of harness/netlist.py")
    parser.add_argument("--table", action="append", required=True, metavar="MODE:CORNER=FILE",
                        help="endpoint slacks of harness/timing.tcl")
    parser.add_argument("--report", help="file that gets a copy of the output")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    verdicts = []
    try:
        plan = Plan(arguments.plan)
        registers, clocks = read_cells(arguments.cells)
        for table in arguments.table:
            label, _, path = table.partition("=")
            if not path or ":" not in label:
                raise Unreadable(f"--table {table} is not MODE:CORNER=FILE")
            say(f"[{label}]")
            passed = judge(plan, label.partition(":")[0], registers, clocks, read_table(path), say)
            say(f"harness_timing_{label.replace(':', '_')} {'PASS' if passed else 'FAIL'}")
            verdicts.append(passed)
    except Unreadable as error:
        print(f"harness timing check: {error}", file=sys.stderr)
        return 2

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if all(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
