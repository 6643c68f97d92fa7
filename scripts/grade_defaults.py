#!/usr/bin/env python3
"""The committed defaults of the speed grade agree.

    grade_defaults.py MAKEFILE DESIGN_JSON SIGNOFF_TOML

The Makefile's CLK_PERIOD_PS default, the design file's clk period_ns and
target_ns and the sign-off configuration's clk_period_ps variable must name
one period, so that a bare sign-off run judges the grade that make builds.
"""
import json
import re
import sys
import tomllib
from pathlib import Path


def main(makefile, design, config):
    defaults = re.findall(r"^CLK_PERIOD_PS \?= *(\S+)\s*$", Path(makefile).read_text(), re.M)
    if len(defaults) != 1:
        raise ValueError(f"{makefile}: {len(defaults)} CLK_PERIOD_PS defaults")
    periods = {"Makefile CLK_PERIOD_PS": float(defaults[0])}
    clocks = [clock for clock in json.loads(Path(design).read_text())["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise ValueError(f"{design}: {len(clocks)} clk entries")
    periods[f"{design} clk period_ns"] = clocks[0]["period_ns"] * 1000
    periods[f"{design} clk target_ns"] = clocks[0]["target_ns"] * 1000
    periods[f"{config} vars.clk_period_ps"] = float(tomllib.loads(Path(config).read_text())["vars"]["clk_period_ps"])
    for name, value in periods.items():
        print(f"{name}: {value:g} ps")
    if max(periods.values()) - min(periods.values()) > 0.01:
        print("FAIL  the committed grade defaults differ")
        return 1
    print(f"grade defaults agree: {periods['Makefile CLK_PERIOD_PS']:g} ps")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  grade_defaults: {error}")
        sys.exit(1)
