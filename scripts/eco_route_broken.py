#!/usr/bin/env python3
"""Broken copies of an ECO's DEF, which the ECO route check must fail."""

import argparse
import os
import re
import sys

import defnets


def moved(entry):
    """The entry with the first x of its first wire segment 18 nm further east."""
    match = re.search(r"(\+ ROUTED \S+ \( )(-?\d+)( )", entry)
    if not match:
        return None
    return entry[:match.start(2)] + str(int(match.group(2)) + 18) + entry[match.end(2):]


def broken_copy(text, touched, kind):
    nets = defnets.entries(text, "NETS")
    for name, entry in nets.items():
        if name in touched or defnets.use(entry) != kind:
            continue
        changed = moved(entry)
        if changed:
            nets[name] = changed
            return defnets.replace_section(text, "NETS", list(nets.values())), name
    raise SystemExit(f"no routed {kind.lower()} net off the touched list")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True, help="folder for the broken copies")
    arguments = parser.parse_args()

    text = defnets.read(arguments.def_path)
    touched = defnets.read_names(arguments.touched)
    os.makedirs(arguments.out, exist_ok=True)
    for kind, file_name in (("SIGNAL", "signal.def"), ("CLOCK", "clock.def")):
        broken, name = broken_copy(text, touched, kind)
        with open(os.path.join(arguments.out, file_name), "w") as handle:
            handle.write(broken)
        print(f"wrote {file_name}: first wire of {name} moved 18 nm east")
    with open(os.path.join(arguments.out, "cut.def"), "w") as handle:
        handle.write(text[: len(text) // 2])
    print("wrote cut.def: first half only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
