#!/usr/bin/env python3
"""Global-route congestion over the SRAM rows (DR-12).

usage: congestion_macros.py CONGESTION_RPT DEF MACRO_LEF...

Reads the global router's congestion report and the SRAM placements of a
DEF, and counts the overflowing gcell edges that lie over an SRAM row (the
band from the lowest to the highest edge of the SRAMs of one row, across the
whole core). It fails only on unreadable input; the counts are figures.
"""
import re
import sys


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    if not sizes:
        sys.exit("congestion_macros: no MACRO with a SIZE in the LEFs")
    return sizes


def macro_boxes(def_path, sizes):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit("congestion_macros: DEF has no UNITS or COMPONENTS section")
    dbu = float(units.group(1))
    boxes = []
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, section.group(1)):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / dbu, int(y) / dbu
            boxes.append((name, x0, y0, x0 + width, y0 + height))
    if not boxes:
        sys.exit("congestion_macros: no SRAM found in the DEF")
    return boxes


def rows_of(boxes):
    bands = []
    for _, x0, y0, x1, y1 in sorted(boxes, key=lambda box: box[2]):
        if bands and y0 < bands[-1][1]:
            bands[-1] = (bands[-1][0], max(bands[-1][1], y1), bands[-1][2] + 1)
        else:
            bands.append((y0, y1, 1))
    return bands


def main(report_path, def_path, lef_paths):
    boxes = macro_boxes(def_path, macro_sizes(lef_paths))
    bands = rows_of(boxes)
    markers = []
    text = open(report_path).read()
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        usage = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not usage or not box:
            sys.exit(f"congestion_macros: unreadable marker in {report_path}: {block[:80]!r}")
        markers.append((kind, int(usage.group(3)), *(float(v) for v in box.groups())))
    print(f"grt_overflow_edges {len(markers)}")
    for index, (low, high, count) in enumerate(bands):
        inside = [m for m in markers if m[3] < high and m[5] > low]
        worst = max((m[1] for m in inside), default=0)
        vertical = sum(1 for m in inside if m[0].startswith("Vertical"))
        print(f"grt_overflow_edges_sram_row{index} {len(inside)} "
              f"(y {low:.2f} to {high:.2f} um, {count} SRAMs, {vertical} vertical, worst overflow {worst})")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
