#!/usr/bin/env python3
"""Fingerprint of a released layout (its final DEF and GDS), written or checked."""

import argparse
import hashlib
import struct
import sys

# GDS records whose data are the library's and each structure's dates
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04


class Unreadable(Exception):
    pass


def def_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    return digest.hexdigest()


def gds_digest(path):
    """SHA-256 of every record, with the dates of BGNLIB and BGNSTR left out."""
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    offset = 0
    dated = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise Unreadable(f"{path}: a record header is cut short at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise Unreadable(f"{path}: a record of {length} bytes at byte {offset} does not fit")
        if record in DATED_RECORDS:
            if length != 28:
                raise Unreadable(f"{path}: {DATED_RECORDS[record]} at byte {offset} has {length} bytes, not 28")
            digest.update(data[offset:offset + 4])
            dated += 1
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise Unreadable(f"{path} ends before ENDLIB")
    if not dated:
        raise Unreadable(f"{path} has no BGNLIB record")
    return digest.hexdigest()


def fingerprint(def_path, gds_path):
    return {"def_sha256": def_digest(def_path), "gds_sha256_undated": gds_digest(gds_path)}


def read_fingerprint(path):
    values = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            raise Unreadable(f"{path}:{number}: unreadable line")
        values[words[0]] = words[1]
    missing = {"def_sha256", "gds_sha256_undated"} - values.keys()
    if missing:
        raise Unreadable(f"{path} gives no {', '.join(sorted(missing))}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--fingerprint", required=True, help="file written, or checked against")
    arguments = parser.parse_args()

    try:
        found = fingerprint(arguments.def_path, arguments.gds)
        if arguments.action == "write":
            with open(arguments.fingerprint, "w") as handle:
                handle.write("# Released base layout, written by scripts/fingerprint.py (make eco-fingerprint).\n")
                handle.write("# The GDS digest leaves out the dates of its BGNLIB and BGNSTR records.\n")
                for name, value in found.items():
                    handle.write(f"{name} {value}\n")
            print(f"wrote {arguments.fingerprint}")
            return 0
        expected = read_fingerprint(arguments.fingerprint)
    except Unreadable as error:
        print(f"fingerprint: {error}", file=sys.stderr)
        return 2

    differs = [name for name in found if found[name] != expected[name]]
    for name, value in found.items():
        print(f"{name} {value} {'differs' if name in differs else 'matches'}")
    if differs:
        print(f"the base differs from {arguments.fingerprint}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
