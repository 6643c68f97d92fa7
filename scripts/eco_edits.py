#!/usr/bin/env python3
"""Edit list of a metal-only ECO, checked and written as tab-separated lines for the route session."""

import argparse
import json
import sys


class Unreadable(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            edits = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not isinstance(edits, dict):
        raise Unreadable(f"{path} holds no object")
    unknown = set(edits) - {"connections", "disconnections", "new_nets"}
    if unknown:
        raise Unreadable(f"{path}: unknown keys {', '.join(sorted(unknown))}")
    for key in ("connections", "disconnections", "new_nets"):
        if not isinstance(edits.get(key, []), list):
            raise Unreadable(f"{path}: {key} is not a list")
    return edits


def word(value, what):
    if not isinstance(value, str) or not value or any(char.isspace() for char in value):
        raise Unreadable(f"{what} {value!r} is not a name")
    return value


def lines(edits):
    out = []
    new_nets = [word(net, "new net") for net in edits.get("new_nets", [])]
    if len(set(new_nets)) != len(new_nets):
        raise Unreadable("new_nets names a net twice")
    for net in new_nets:
        out.append(("net", net))

    pins = set()
    for index, entry in enumerate(edits.get("connections", [])):
        if not isinstance(entry, dict) or set(entry) != {"inst", "pin", "net"}:
            raise Unreadable(f"connection {index} needs exactly inst, pin and net")
        pin = (word(entry["inst"], "instance"), word(entry["pin"], "pin"))
        if pin in pins:
            raise Unreadable(f"connection {index}: {pin[0]}/{pin[1]} is edited twice")
        pins.add(pin)
        out.append(("connect", *pin, word(entry["net"], "net")))
    for index, entry in enumerate(edits.get("disconnections", [])):
        if not isinstance(entry, dict) or set(entry) != {"inst", "pin"}:
            raise Unreadable(f"disconnection {index} needs exactly inst and pin")
        pin = (word(entry["inst"], "instance"), word(entry["pin"], "pin"))
        if pin in pins:
            raise Unreadable(f"disconnection {index}: {pin[0]}/{pin[1]} is edited twice")
        pins.add(pin)
        out.append(("disconnect", *pin))
    if not pins:
        raise Unreadable("the edit list changes no pin")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edits", nargs="+", help="edit lists in the agreed JSON form, applied in order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    merged = {"connections": [], "disconnections": [], "new_nets": []}
    try:
        for path in arguments.edits:
            edits = load(path)
            for key in merged:
                merged[key] += edits.get(key, [])
        rows = lines(merged)
    except Unreadable as error:
        print(f"eco edits: {error}", file=sys.stderr)
        return 2

    with open(arguments.out, "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    counts = {kind: sum(1 for row in rows if row[0] == kind) for kind in ("connect", "disconnect", "net")}
    print(f"eco_edits connections {counts['connect']} disconnections {counts['disconnect']} new_nets {counts['net']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
