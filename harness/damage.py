#!/usr/bin/env python3
"""Damaged copies of the abstract, which the harness's layout checks must fail."""

import argparse
import re
import sys


def pin_span(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise SystemExit(f"no pin {name} in the abstract")
    return match.start(), match.end()


def block_track(text, index):
    # One M7 obstruction on reserved track INDEX (x = 16 + 192 INDEX nm), 10 um long
    obs = text.find("\n  OBS\n")
    layer = text.find("\n    LAYER M7 ;\n", obs)
    if obs < 0 or layer < 0:
        raise SystemExit("the abstract has no M7 obstruction to add to")
    centre = (16 + 192 * index) / 1000
    at = layer + len("\n    LAYER M7 ;\n")
    rect = f"     RECT  {centre - 0.016:.3f} 60 {centre + 0.016:.3f} 70 ;\n"
    return text[:at] + rect + text[at:], f"M7 obstruction on reserved track {index}, x = {centre:.3f} um, y = 60 to 70 um"


def move_pin(text, name, x):
    # The pin's shape goes to the south edge on M5, 24 nm wide and 84 nm deep
    start, end = pin_span(text, name)
    pin = text[start:end]
    port = re.search(r"      LAYER \S+ ;\n        RECT .*?;\n", pin)
    if not port:
        raise SystemExit(f"pin {name} has no single shape to move")
    shape = f"      LAYER M5 ;\n        RECT  {x - 0.012:.3f} 0 {x + 0.012:.3f} 0.084 ;\n"
    pin = pin[:port.start()] + shape + pin[port.end():]
    return text[:start] + pin + text[end:], f"pin {name} moved to the south edge, M5 at x = {x:.3f} um"


def remove_strap(text, net, x):
    # Every M7 shape of the net's pin whose centre line is x: the strap and its end squares
    start, end = pin_span(text, net)
    pin = text[start:end]
    kept, removed = [], 0
    for line in pin.splitlines(keepends=True):
        rect = re.match(r"\s+RECT\s+([\d.]+) [\d.]+ ([\d.]+) [\d.]+ ;", line)
        if rect and abs((float(rect.group(1)) + float(rect.group(2))) / 2 - x) < 0.0005:
            removed += 1
            continue
        kept.append(line)
    if removed != 3:
        raise SystemExit(f"{net} has {removed} shapes at x = {x} um, not a strap and two end squares")
    return text[:start] + "".join(kept) + text[end:], f"{net} strap at x = {x:.3f} um removed ({removed} shapes)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=("track", "pin", "strap"))
    parser.add_argument("lef")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        text = handle.read()
    if arguments.damage == "track":
        text, what = block_track(text, 600)
    elif arguments.damage == "pin":
        text, what = move_pin(text, "syn_valid", 120.012)
    else:
        text, what = remove_strap(text, "VDD", 1.808 + 0.384 * 300)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.out}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
