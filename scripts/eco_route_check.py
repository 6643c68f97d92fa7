#!/usr/bin/env python3
"""Nets that a metal-only ECO rerouted or reconnected, held to the ECO's own list of touched nets."""

import argparse
import sys

import defnets

# Sections that a metal-only ECO leaves as they were: cells and fill in
# place, pins, supply wiring and the via and rule definitions of the base
FROZEN_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NONDEFAULTRULES")


def compare(base, eco, touched):
    failures = []
    for section in FROZEN_SECTIONS:
        if defnets.entries(base, section) != defnets.entries(eco, section):
            failures.append(f"{section} differs from the base")

    base_nets = defnets.entries(base, "NETS")
    eco_nets = defnets.entries(eco, "NETS")
    rerouted = set()
    reconnected = set()
    clocks = set()
    for name in base_nets.keys() | eco_nets.keys():
        before = base_nets.get(name, "")
        after = eco_nets.get(name, "")
        if "CLOCK" in (defnets.use(before), defnets.use(after)):
            clocks.add(name)
        if before == after:
            continue
        if defnets.wiring(before) != defnets.wiring(after):
            rerouted.add(name)
        if defnets.connections(before) != defnets.connections(after):
            reconnected.add(name)

    changed = rerouted | reconnected
    for name in sorted(changed & clocks):
        failures.append(f"clock net {name} changed ({'wiring' if name in rerouted else 'connections'})")
    for name in sorted(changed - touched - clocks):
        what = "rerouted" if name in rerouted else "reconnected"
        failures.append(f"net {name} was {what} but is not on the touched list")
    figures = {
        "eco_nets_touched": len(touched),
        "eco_nets_rerouted": len(rerouted),
        "eco_nets_reconnected": len(reconnected),
        "eco_nets_changed_off_list": len(changed - touched),
        "eco_clock_nets": len(clocks),
        "eco_clock_nets_changed": len(changed & clocks),
        "eco_touched_nets_unchanged": len(touched - changed),
    }
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="signed-off DEF")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--touched", required=True, help="the ECO's touched nets, one a line")
    arguments = parser.parse_args()

    try:
        base = defnets.read(arguments.base)
        eco = defnets.read(arguments.eco)
        touched = defnets.read_names(arguments.touched)
        figures, failures = compare(base, eco, touched)
    except defnets.Unreadable as error:
        print(f"eco route check: {error}", file=sys.stderr)
        return 2

    for name, value in figures.items():
        print(f"{name} {value}")
    for failure in failures:
        print(f"  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
