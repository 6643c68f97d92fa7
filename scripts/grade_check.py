#!/usr/bin/env python3
"""Hold the written constraints and the design file to the speed grade.

    grade_check.py CLK_PERIOD_PS DESIGN_JSON FUNC_SDC SHIFT_SDC

The five max delays that bound the clk crossings and rst_n by one core
period are read back from both modes' written SDC, with clk's own period in
the functional one, and the design file's clk period_ns and target_ns. Exits
1 on any value off the grade, on a missing one, or on a file it cannot read.
"""
import json
import re
import sys
from pathlib import Path

CORE_BOUNDS = [
    ("-from [get_clocks {clk}] -to [get_clocks {fab_clk}]", "clk to fab_clk"),
    ("-from [get_clocks {fab_clk}] -to [get_clocks {clk}]", "fab_clk to clk"),
    ("-from [get_clocks {clk}] -to [get_clocks {rp_clk}]", "clk to rp_clk"),
    ("-from [get_clocks {rp_clk}] -to [get_clocks {clk}]", "rp_clk to clk"),
    ("-from [get_ports {rst_n}]", "rst_n"),
]
TOLERANCE_PS = 0.01


def commands(path):
    """The SDC's commands, each joined onto one line."""
    text = Path(path).read_text().replace("\\\n", " ")
    return [" ".join(line.split()) for line in text.splitlines() if line.strip()]


def max_delays(lines):
    found = {}
    for line in lines:
        if not line.startswith("set_max_delay "):
            continue
        match = re.fullmatch(r"set_max_delay -ignore_clock_latency (.+) ([0-9.]+)", line)
        if not match:
            raise ValueError(f"unparsed line: {line}")
        found.setdefault(match[1], []).append(float(match[2]))
    return found


def clock_period(lines, clock):
    periods = [float(match[1]) for line in lines
               if (match := re.fullmatch(rf"create_clock -name {clock} -period ([0-9.]+) .*", line))]
    if len(periods) != 1:
        raise ValueError(f"{len(periods)} create_clock lines for {clock}")
    return periods[0]


def main(period_text, design, func_sdc, shift_sdc):
    period = float(period_text)
    failures = []
    checked = 0

    clocks = [clock for clock in json.loads(Path(design).read_text())["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        failures.append(f"{design}: {len(clocks)} clk entries")
    else:
        for key in ("period_ns", "target_ns"):
            checked += 1
            if abs(clocks[0][key] * 1000 - period) > TOLERANCE_PS:
                failures.append(f"{design}: clk {key} {clocks[0][key]}, not {period / 1000}")

    for mode, sdc in (("func", func_sdc), ("shift", shift_sdc)):
        lines = commands(sdc)
        if mode == "func":
            checked += 1
            own = clock_period(lines, "clk")
            if abs(own - period) > TOLERANCE_PS:
                failures.append(f"{sdc}: clk period {own}, not {period}")
        bounds = max_delays(lines)
        for key, label in CORE_BOUNDS:
            values = bounds.get(key, [])
            checked += 1
            if len(values) != 1:
                failures.append(f"{sdc}: {len(values)} max delays {label}")
            elif abs(values[0] - period) > TOLERANCE_PS:
                failures.append(f"{sdc}: max delay {label} {values[0]}, not {period}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"grade {period:g} ps: {checked - len(failures)} of {checked} values at the grade")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  grade_check: {error}")
        sys.exit(1)
