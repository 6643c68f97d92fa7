#!/usr/bin/env python3
"""Shapes above M7 and on the chip top's reserved M7 tracks, in a GDS and a LEF abstract."""

import argparse
import re
import sys

import klayout.db as db

# M7 tracks run at x = 16 + 64 i nm from the die's west edge, and every track
# whose index is a multiple of three belongs to the chip top. A shape is on a
# reserved track where it overlaps the centre line widened by half the
# minimum M7 width.
TRACK_OFFSET_NM = 16
RESERVED_PITCH_NM = 3 * 64
HALF_WIDTH_NM = 16

REMOVED_LAYERS = ("M8", "M9", "V7", "V8")


class Unreadable(Exception):
    pass


def read_layer_numbers(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    numbers = {}
    for name, layer in re.findall(r"'([A-Za-z0-9]+)\s*:\s*(\d+)/\d+'", text):
        numbers.setdefault(name, int(layer))
    missing = [name for name in ("M7", "DIEAREA") + REMOVED_LAYERS if name not in numbers]
    if missing:
        raise Unreadable(f"{path} maps no GDS layer for {', '.join(missing)}")
    return numbers


def reserved_bands(x_min, x_max, y_min, y_max, scale):
    """Reserved-track bands across the given span, in units of 1/scale nm."""
    bands = db.Region()
    pitch = RESERVED_PITCH_NM * scale
    first = (x_min - (TRACK_OFFSET_NM + HALF_WIDTH_NM) * scale) // pitch - 1
    last = (x_max - (TRACK_OFFSET_NM - HALF_WIDTH_NM) * scale) // pitch + 1
    for index in range(max(first, 0), last + 1):
        centre = (TRACK_OFFSET_NM + index * RESERVED_PITCH_NM) * scale
        bands.insert(db.Box(centre - HALF_WIDTH_NM * scale, y_min - 1, centre + HALF_WIDTH_NM * scale, y_max + 1))
    return bands


def count_on_reserved(m7, die_width, scale):
    """Unmerged M7 shapes that overlap a reserved band at R0 and at MY."""
    box = m7.bbox()
    bands = reserved_bands(min(box.left, 0), max(box.right, die_width), box.bottom, box.top, scale)
    mirrored = m7.transformed(db.Trans(db.Trans.M90, db.Vector(die_width, 0)))
    mirrored.merged_semantics = False
    return m7.overlapping(bands).count(), mirrored.overlapping(bands).count()


def gds_counts(path, numbers):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        raise Unreadable(f"{path} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    scale = 1e-3 / layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        raise Unreadable(f"{path}: a database unit of {layout.dbu} um is no whole fraction of a nanometre")
    scale = round(scale)

    removed = {numbers[name] for name in REMOVED_LAYERS}
    upper = 0
    m7 = db.Region()
    m7.merged_semantics = False
    outline = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in removed:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                upper += 1
                iterator.next()
        elif info.layer == numbers["M7"]:
            m7.insert(top.begin_shapes_rec(index))
        elif info.layer == numbers["DIEAREA"]:
            outline += top.bbox_per_layer(index)
    if outline.empty() or outline.left != 0:
        raise Unreadable(f"{path} has no die outline from x = 0 on layer {numbers['DIEAREA']}")
    if m7.is_empty():
        raise Unreadable(f"{path} has no shape on M7 (layer {numbers['M7']}), so the straps are missing or the map is wrong")
    return m7.count(), upper, *count_on_reserved(m7, outline.width(), scale)


def lef_counts(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not re.search(r"^MACRO\s+\S+", text, re.MULTILINE) or not size:
        raise Unreadable(f"{path} holds no macro with a SIZE")
    if not re.search(r"^END LIBRARY", text, re.MULTILINE):
        raise Unreadable(f"{path} ends before END LIBRARY")
    die_width = round(float(size.group(1)) * 1000)

    upper = 0
    m7 = db.Region()
    m7.merged_semantics = False
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        if words[0] in ("END", "PORT", "OBS", "PIN", "MACRO"):
            layer = None
            continue
        if words[0] not in ("RECT", "POLYGON"):
            if layer is not None and (words[0] in ("VIA", "PATH") or re.match(r"[-\d.]", words[0])):
                raise Unreadable(f"{path}:{number}: geometry that is not read")
            continue
        if layer is None or words[-1] != ";" or "ITERATE" in words:
            raise Unreadable(f"{path}:{number}: {words[0]} outside a layer or not on one line")
        values = words[1:-1]
        if values[:1] == ["MASK"]:
            values = values[2:]
        try:
            points = [round(float(value) * 1000) for value in values]
        except ValueError:
            raise Unreadable(f"{path}:{number}: unreadable {words[0]}")
        if len(points) < 4 or len(points) % 2:
            raise Unreadable(f"{path}:{number}: unreadable {words[0]}")
        if layer in REMOVED_LAYERS:
            upper += 1
        elif layer == "M7":
            if words[0] == "RECT":
                m7.insert(db.Box(*points))
            else:
                m7.insert(db.Polygon([db.Point(x, y) for x, y in zip(points[0::2], points[1::2])]))
    if m7.is_empty():
        raise Unreadable(f"{path} has no shape on M7, so the straps are missing")
    return m7.count(), upper, *count_on_reserved(m7, die_width, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the nine-layer kit")
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    arguments = parser.parse_args()
    if not arguments.gds and not arguments.lef:
        parser.error("give --gds, --lef or both")

    figures = []
    try:
        if arguments.gds:
            numbers = read_layer_numbers(arguments.layer_map)
            shapes, upper, reserved, mirrored = gds_counts(arguments.gds, numbers)
            print(f"gds_m7_shapes {shapes}")
            figures += [("gds_upper_layer_shapes", upper), ("gds_reserved_shapes", reserved),
                        ("gds_mirrored_reserved_shapes", mirrored)]
        if arguments.lef:
            shapes, upper, reserved, mirrored = lef_counts(arguments.lef)
            print(f"lef_m7_shapes {shapes}")
            figures += [("lef_upper_layer_shapes", upper), ("lef_reserved_shapes", reserved),
                        ("lef_mirrored_reserved_shapes", mirrored)]
    except Unreadable as error:
        print(f"track report: {error}", file=sys.stderr)
        return 2

    for name, value in figures:
        print(f"{name} {value}")
    return 1 if any(value for _, value in figures) else 0


if __name__ == "__main__":
    sys.exit(main())
