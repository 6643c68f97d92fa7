#!/usr/bin/env python3
"""Wiring of the ECO's touched nets spliced from the route session's DEF into the signed-off DEF."""

import argparse
import re
import sys

import defnets


def splice(base, routed, touched):
    base_nets = defnets.entries(base, "NETS")
    routed_nets = defnets.entries(routed, "NETS")

    # Held nets are written in both sections, their wires under SPECIALNETS.
    strays = [name for name, entry in routed_nets.items() if name not in touched and defnets.wiring(entry)]
    if strays:
        raise defnets.Unreadable(f"the route session wired {len(strays)} untouched nets, such as {strays[0]}")
    missing = [name for name in touched if name not in routed_nets]
    if missing:
        raise defnets.Unreadable(f"the route session's DEF has no touched net {missing[0]}")

    nets = []
    for name, entry in base_nets.items():
        nets.append(routed_nets[name] if name in touched else entry)
    added = [name for name in routed_nets if name not in base_nets]
    nets += [routed_nets[name] for name in added]
    text = defnets.replace_section(base, "NETS", nets)

    # Vias that the router defined for the new wiring. The kit's own vias
    # come from the technology LEF.
    base_vias = defnets.entries(base, "VIAS")
    routed_vias = defnets.entries(routed, "VIAS")
    wiring = "\n".join(routed_nets[name] for name in touched)
    used = set(re.findall(r"\)\s+([A-Za-z_]\S*)\s*;?\s*$", wiring, re.MULTILINE))
    new_vias = [name for name in routed_vias if name not in base_vias and name in used]
    if new_vias:
        text = defnets.replace_section(text, "VIAS", list(base_vias.values()) + [routed_vias[name] for name in new_vias])
    return text, len(added), len(new_vias)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="signed-off DEF")
    parser.add_argument("--routed", required=True, help="DEF of the route session")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        base = defnets.read(arguments.base)
        routed = defnets.read(arguments.routed)
        touched = defnets.read_names(arguments.touched)
        text, added, vias = splice(base, routed, touched)
    except defnets.Unreadable as error:
        print(f"eco splice: {error}", file=sys.stderr)
        return 2

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"eco_spliced_nets {len(touched)} ({added} new), new vias {vias}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
