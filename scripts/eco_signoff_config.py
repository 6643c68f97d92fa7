#!/usr/bin/env python3
"""Sign-off configuration of the ECO, written from the block's own configuration."""

import argparse
import sys

BASE_RESULTS = "build/flow/results/asap7/pdec/base"
ECO_RESULTS = "build/flow/results/asap7/pdec/eco"

HEADER = """\
# Sign-off of the metal-only ECO. Written by scripts/eco_signoff_config.py
# from signoff/pdec.toml (make eco-config): the same limits, corners, modes
# and entries, with the ECO's netlist, layout and design file, and the base
# frozen.
"""

# Each line of the block's configuration that the ECO replaces, with its
# replacement
REPLACED = {
    'design = "design.json"': 'design = "build/eco/design.json"',
    'synth = "build/synth/pdec.v"': 'synth = "build/eco/synth/pdec.v"',
    f'def = "{BASE_RESULTS}/6_final.def"': f'def = "{ECO_RESULTS}/6_final.def"',
    f'gds = "{BASE_RESULTS}/6_final.gds"': f'gds = "{ECO_RESULTS}/6_final.gds"',
}

FROZEN = f"""
# The released base: a metal-only change keeps its cells and fill in place,
# its ports and pins, their order along each edge, and the outline.
[frozen]
start = "{BASE_RESULTS}/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
"""


def convert(text):
    lines = text.splitlines()
    for old, new in REPLACED.items():
        found = [index for index, line in enumerate(lines) if line.strip() == old]
        if len(found) != 1:
            raise ValueError(f"signoff/pdec.toml has {len(found)} lines '{old}', not one")
        lines[found[0]] = lines[found[0]].replace(old, new)
    if any(line.strip() == "[frozen]" for line in lines):
        raise ValueError("signoff/pdec.toml already has a [frozen] table")
    return HEADER + "\n".join(lines) + "\n" + FROZEN


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the block's sign-off configuration")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.source) as handle:
            text = convert(handle.read())
    except (OSError, ValueError) as error:
        print(f"eco sign-off configuration: {error}", file=sys.stderr)
        return 2
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
