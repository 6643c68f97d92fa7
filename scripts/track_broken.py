#!/usr/bin/env python3
"""Broken copies of the hand-off GDS and abstract, which the track report must fail."""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from track_report import read_layer_numbers  # noqa: E402


def break_gds(source, target, numbers):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # One M8 wire, and one M7 wire on reserved track 300
    # (x = 16 + 192 x 100 nm), both 32 nm wide
    m8 = layout.layer(numbers["M8"], 0)
    top.shapes(m8).insert(db.DBox(10.0, 50.0, 100.0, 50.032))
    m7 = layout.layer(numbers["M7"], 0)
    centre = (16 + 192 * 100) / 1000
    top.shapes(m7).insert(db.DBox(centre - 0.016, 60.0, centre + 0.016, 70.0))
    layout.write(target)
    print(f"wrote {target}: one M8 shape and one M7 shape at x = {centre:.3f} um")


def break_lef(source, target, truncated, widened):
    with open(source) as handle:
        text = handle.read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size or "\n  OBS\n" not in text:
        raise SystemExit(f"{source} has no SIZE or no obstruction section")

    # A full-width M7 obstruction, as a plain abstract writes it
    rect = f"    LAYER M7 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
    with open(target, "w") as handle:
        handle.write(text.replace("\n  OBS\n", "\n  OBS\n" + rect, 1))
    print(f"wrote {target}: M7 obstruction 0 0 {size.group(1)} {size.group(2)}")

    with open(truncated, "w") as handle:
        handle.write(text[: len(text) // 2])
    print(f"wrote {truncated}: first half only")

    # One M7 pitch wider than the die: the abstract still reads clean at R0,
    # but mirrored, the straps on the first free track of each group land on
    # reserved tracks.
    width = f"{float(size.group(1)) + 0.064:.3f}"
    with open(widened, "w") as handle:
        handle.write(text.replace(size.group(0), f"SIZE {width} BY {size.group(2)}", 1))
    print(f"wrote {widened}: SIZE {width} BY {size.group(2)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True, help="folder for the broken copies")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    numbers = read_layer_numbers(arguments.layer_map)
    break_gds(arguments.gds, os.path.join(arguments.out, "pdec.gds"), numbers)
    break_lef(arguments.lef, os.path.join(arguments.out, "pdec.lef"),
              os.path.join(arguments.out, "pdec_truncated.lef"), os.path.join(arguments.out, "pdec_widened.lef"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
