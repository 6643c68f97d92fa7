#!/usr/bin/env python3
"""Copies of a base layout for the fingerprint check: changed, cut short, and with other dates only."""

import argparse
import os
import struct
import sys

XY = 0x10
DATED = (0x01, 0x05)


def records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            break
        yield offset, length, record
        offset += length


def redated(data):
    """Every BGNLIB and BGNSTR date a year later."""
    copy = bytearray(data)
    for offset, length, record in records(data):
        if record in DATED:
            for field in (0, 6):
                position = offset + 4 + 2 * field
                struct.pack_into(">h", copy, position, struct.unpack_from(">h", data, position)[0] + 1)
    return bytes(copy)


def moved(data):
    """The first XY record's first x one database unit further east."""
    for offset, length, record in records(data):
        if record == XY:
            copy = bytearray(data)
            struct.pack_into(">i", copy, offset + 4, struct.unpack_from(">i", data, offset + 4)[0] + 1)
            return bytes(copy)
    raise SystemExit("the GDS has no XY record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.def_path) as handle:
        text = handle.read()
    index = text.index("\nNETS ")
    with open(os.path.join(arguments.out, "changed.def"), "w") as handle:
        handle.write(text[:index] + "\n# changed" + text[index:])
    with open(arguments.gds, "rb") as handle:
        data = handle.read()
    for name, copy in (("redated.gds", redated(data)), ("changed.gds", moved(data)), ("cut.gds", data[: len(data) // 2])):
        with open(os.path.join(arguments.out, name), "wb") as handle:
            handle.write(copy)
    print("wrote changed.def (one comment line), redated.gds (dates a year later), "
          "changed.gds (one x moved), cut.gds (first half)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
