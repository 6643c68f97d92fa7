#!/usr/bin/env python3
"""Placed cell count, spare cells, utilization, SLVT share and outline of the layout."""

import argparse
import math
import re
import sys

TARGET_CELLS = 49000
CELL_TOLERANCE = 0.10
START_UTILIZATION = 50.0
UTILIZATION_TOLERANCE = 2.0
SLVT_LIMIT = 28.0
TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.10
ROW_GROUP = 8

# The die is 192n + 32 nm wide (three 64 nm M7 tracks a group), so that the
# top's reserved tracks stay reserved when the block is placed mirrored.
TRACK_GROUP_NM = 192
GROUP_OFFSET_NM = 32

# Instance names that the flow gives to the cells it adds
HOLD_PREFIXES = ("hold",)
CLOCK_PREFIXES = ("clkbuf",)
PORT_PREFIXES = ("input", "output")
REPAIR_PREFIXES = ("rebuffer", "load_slew", "split", "wire", "max_length")
SCAN_FLOP_MASTERS = ("SDF",)
# Spare cells are counted apart from the functional cells, which the bar
# holds, and by kind
SPARE_PREFIX = "spare_"

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
                 "assign", "supply0", "supply1", "tri"}


class InputError(Exception):
    pass


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        with open_input(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if kind is None and words[0] == "PROPERTYDEFINITIONS":
                    kind = name = "PROPERTYDEFINITIONS"
                elif kind is None and words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind = words[0]
                    name = words[1]
                    entry = {"class": None, "size": None}
                    (masters if kind == "MACRO" else sites)[name] = entry
                elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = None
                elif kind == "PROPERTYDEFINITIONS":
                    continue
                elif kind and words[0] == "CLASS" and entry["class"] is None:
                    entry["class"] = " ".join(word for word in words[1:] if word != ";")
                elif kind and words[0] == "SIZE" and entry["size"] is None:
                    try:
                        entry["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}: bad SIZE of {name}")
    if not masters:
        raise InputError("no cell masters in the LEF files")
    return masters, sites


def read_def(path, sites):
    units = None
    die = None
    rows = []
    components = []
    section_found = False
    declared = None
    with open_input(path) as def_file:
        statement = []
        in_components = False
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    section_found = True
                    break
                statement.extend(words)
                if statement[-1] == ";":
                    if statement[0] == "-" and len(statement) > 2:
                        components.append((statement[1], statement[2]))
                    statement = []
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "COMPONENTS":
                in_components = True
                declared = int(words[1])

    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not section_found or not components:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components where the section declares {declared}")
    if not rows:
        raise InputError(f"{path}: no rows")

    # Core from the rows
    core = None
    for row in rows:
        site = sites.get(row[2])
        if site is None or site["size"] is None:
            raise InputError(f"{path}: row site {row[2]} is in no LEF")
        x, y = int(row[3]), int(row[4])
        columns, lines = int(row[7]), int(row[9])
        step_x, step_y = int(row[11]), int(row[12])
        site_width = round(site["size"][0] * units)
        site_height = round(site["size"][1] * units)
        x2 = x + (columns - 1) * step_x + site_width
        y2 = y + (lines - 1) * step_y + site_height
        box = (x, y, x2, y2)
        if core is None:
            core = box
        else:
            core = (min(core[0], x), min(core[1], y), max(core[2], x2), max(core[3], y2))
    return {"units": units, "die": die, "core": core, "site": rows[0][2], "components": components}


def master_area(masters, name):
    width, height = masters[name]["size"]
    return width * height


def tally(layout, masters, path):
    missing = sorted({master for _, master in layout["components"] if master not in masters})
    if missing:
        raise InputError(f"{path}: masters in no LEF: {' '.join(missing[:5])}")

    counts = dict.fromkeys(("cells", "spares", "taps", "macros", "fill", "slvt", "hold", "clock",
                            "port", "repair", "scan"), 0)
    areas = dict.fromkeys(("cells", "spares", "taps", "macros"), 0.0)
    spare_kinds = {}
    for name, master in layout["components"]:
        entry = masters[master]
        cell_class = entry["class"] or ""
        if cell_class.startswith("BLOCK"):
            kind = "macros"
        elif cell_class.startswith("CORE SPACER"):
            counts["fill"] += 1
            continue
        elif cell_class.startswith(("CORE WELLTAP", "ENDCAP")):
            kind = "taps"
        elif name.startswith(SPARE_PREFIX):
            kind = "spares"
            spare_kinds[master] = spare_kinds.get(master, 0) + 1
        else:
            kind = "cells"
        counts[kind] += 1
        areas[kind] += master_area(masters, master)
        if kind != "cells":
            continue

        if master.endswith("_SL"):
            counts["slvt"] += 1
        if name.startswith(HOLD_PREFIXES):
            counts["hold"] += 1
        elif name.startswith(CLOCK_PREFIXES):
            counts["clock"] += 1
        elif name.startswith(PORT_PREFIXES):
            counts["port"] += 1
        elif name.startswith(REPAIR_PREFIXES):
            counts["repair"] += 1
        if master.startswith(SCAN_FLOP_MASTERS):
            counts["scan"] += 1
    if counts["cells"] == 0:
        raise InputError(f"{path}: no standard cells")
    return counts, areas, spare_kinds


def read_netlist(path, masters):
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    modules = 0
    unknown = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open_input(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = instance.match(line)
            if not match or match.group(1) in VERILOG_WORDS:
                continue
            master = match.group(1)
            if master not in masters:
                unknown.add(master)
                continue
            if (masters[master]["class"] or "").startswith("BLOCK"):
                macro_area += master_area(masters, master)
            else:
                cells += 1
                cell_area += master_area(masters, master)
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, the synthesized netlist should be flat")
    if unknown:
        raise InputError(f"{path}: cell types in no LEF: {' '.join(sorted(unknown)[:5])}")
    if cells == 0:
        raise InputError(f"{path}: no cells")
    return cells, cell_area, macro_area


def read_floorplan(path):
    values = {}
    with open_input(path) as floorplan:
        for line in floorplan:
            match = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*)", line)
            if match:
                values[match.group(1)] = [round(float(word) * 1000) for word in match.group(2).split()]
    for key in ("DIE_AREA", "CORE_AREA"):
        if len(values.get(key, [])) != 4:
            raise InputError(f"{path}: no {key} with four numbers")
    return values["DIE_AREA"], values["CORE_AREA"]


def um(nm):
    return f"{nm / 1000:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="floorplan settings with DIE_AREA and CORE_AREA")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    misses = []

    def verdict(figure, held):
        if not held:
            misses.append(figure)
        return "ok" if held else "MISS"

    try:
        masters, sites = read_lefs(arguments.lef)
        stages = {}
        for stage, path in (("place", arguments.placed_def), ("final", arguments.final_def)):
            layout = read_def(path, sites)
            stages[stage] = (layout, *tally(layout, masters, path))
        synth_cells, synth_area, synth_macro_area = read_netlist(arguments.netlist, masters)
        plan_die, plan_core = read_floorplan(arguments.floorplan)
        site = sites[stages["final"][0]["site"]]
    except InputError as error:
        print(f"size_report: {error}", file=sys.stderr)
        return 2
    except (ValueError, IndexError) as error:
        print(f"size_report: unparsable input ({error})", file=sys.stderr)
        return 2

    # Placed cells
    low = round(TARGET_CELLS * (1 - CELL_TOLERANCE))
    high = round(TARGET_CELLS * (1 + CELL_TOLERANCE))
    bar = f"against {TARGET_CELLS} +/- {CELL_TOLERANCE:.0%} ({low} to {high})"
    for stage, (layout, counts, areas, _) in stages.items():
        if stage == "final":
            state = verdict("placed_cells_final", low <= counts["cells"] <= high)
        else:
            state = "checked after routing only"
        print(f"placed_cells_{stage} {counts['cells']} functional standard cells without spares, taps, fill "
              f"and decaps, {bar}: {state}")

    # Spare cells beside them
    for stage, (layout, counts, areas, spare_kinds) in stages.items():
        share = 100 * counts["spares"] / counts["cells"]
        print(f"spare_cells_{stage} {counts['spares']} ({share:.2f}% of the functional cells, "
              f"{areas['spares']:.1f} um2, spare_*)")
        for master in sorted(spare_kinds):
            print(f"spare_cells_{stage}_{master.removesuffix('_ASAP7_75t_L')} {spare_kinds[master]}")

    kinds = (("hold_buffers", "hold", "hold*"), ("clock_buffers", "clock", "clkbuf*"),
             ("port_buffers", "port", "input*, output*"),
             ("repair_buffers", "repair", "rebuffer*, load_slew*, split*, wire*, max_length*"),
             ("scan_flops", "scan", "masters SDF*, spares aside"))
    for figure, key, rule in kinds:
        for stage, (_, counts, _, _) in stages.items():
            print(f"{figure}_{stage} {counts[key]} ({rule})")

    def core_area_um2(layout):
        x1, y1, x2, y2 = layout["core"]
        return (x2 - x1) * (y2 - y1) / layout["units"] ** 2

    # Utilization
    for stage, (layout, counts, areas, _) in stages.items():
        core_area = core_area_um2(layout)
        used = areas["cells"] + areas["spares"] + areas["taps"] + areas["macros"]
        print(f"utilization_{stage}_pct {100 * used / core_area:.1f} (cells {areas['cells']:.1f} + "
              f"spares {areas['spares']:.1f} + taps {areas['taps']:.1f} + macros {areas['macros']:.1f} um2 over a core of {core_area:.1f} um2)")

    layout = stages["final"][0]
    units = layout["units"]
    x1, y1, x2, y2 = layout["core"]
    core_area = core_area_um2(layout)
    start = 100 * (synth_area + synth_macro_area) / core_area
    held = abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE
    print(f"utilization_start_pct {start:.1f} (synthesized {synth_cells} cells of {synth_area:.1f} um2 + "
          f"macros {synth_macro_area:.1f} um2 over {core_area:.1f} um2), against {START_UTILIZATION:.0f} "
          f"+/- {UTILIZATION_TOLERANCE:.0f} points: {verdict('utilization_start_pct', held)}")

    # Threshold voltage
    for stage, (_, counts, _, _) in stages.items():
        share = 100 * counts["slvt"] / counts["cells"]
        if stage == "final":
            state = verdict("slvt_share_final_pct", share <= SLVT_LIMIT)
        else:
            state = "checked after routing only"
        print(f"slvt_share_{stage}_pct {share:.1f} ({counts['slvt']} of {counts['cells']} cells), "
              f"against at most {SLVT_LIMIT:.0f}: {state}")

    # Outline
    def nm(value):
        return round(value * 1000 / units)

    die = layout["die"]
    die_width, die_height = nm(die[2] - die[0]), nm(die[3] - die[1])
    core_width, core_height = nm(x2 - x1), nm(y2 - y1)
    print(f"die_width_um {um(die_width)}")
    print(f"die_height_um {um(die_height)}")
    print(f"core_width_um {um(core_width)}")
    print(f"core_height_um {um(core_height)}")

    aspect_low = TARGET_ASPECT * (1 - ASPECT_TOLERANCE)
    aspect_high = TARGET_ASPECT * (1 + ASPECT_TOLERANCE)
    aspect = die_width / die_height
    held = aspect_low <= aspect <= aspect_high
    print(f"die_aspect {aspect:.3f}, against {TARGET_ASPECT} +/- {ASPECT_TOLERANCE:.0%} "
          f"({aspect_low:.2f} to {aspect_high:.2f}): {verdict('die_aspect', held)}")
    print(f"core_aspect {core_width / core_height:.3f}")

    groups, rest = divmod(die_width - GROUP_OFFSET_NM, TRACK_GROUP_NM)
    if rest == 0:
        rule = f"{um(die_width)} um = 0.192 * {groups} + 0.032: ok"
    else:
        rule = f"{um(die_width)} um is {rest} nm past 0.192 * {groups} + 0.032: {verdict('die_width_groups', False)}"
    print(f"die_width_groups {groups if rest == 0 else 'none'} ({rule})")

    # Proposed outline
    # The west, south and north margins are kept as they are. The east margin
    # takes up the rounding of the die width, so it is at least the west one.
    site_width = round(site["size"][0] * 1000)
    row_height = round(site["size"][1] * 1000)
    west = plan_core[0] - plan_die[0]
    south = plan_core[1] - plan_die[1]
    north = plan_die[3] - plan_core[3]
    proposed_area = (synth_area + synth_macro_area) / (START_UTILIZATION / 100) * 1e6
    # Whole groups of eight rows, so that the north SRAM row stays on the M4
    # track grid, rounded to the nearest as flow/outline.tcl does
    groups = round(math.sqrt(proposed_area / TARGET_ASPECT) / (ROW_GROUP * row_height))
    rows = ROW_GROUP * groups
    proposed_height = rows * row_height
    columns = round(proposed_area / proposed_height / site_width)
    proposed_width = columns * site_width
    proposed_groups = math.ceil((west + proposed_width + west - GROUP_OFFSET_NM) / TRACK_GROUP_NM)
    proposed_die_width = TRACK_GROUP_NM * proposed_groups + GROUP_OFFSET_NM
    proposed_die_height = south + proposed_height + north
    proposed_start = 100 * (synth_area + synth_macro_area) * 1e6 / (proposed_width * proposed_height)
    print(f"proposed_core_width_um {um(proposed_width)} ({columns} sites)")
    print(f"proposed_core_height_um {um(proposed_height)} ({rows} rows)")
    print(f"proposed_die_width_um {um(proposed_die_width)} (0.192 * {proposed_groups} + 0.032, "
          f"east margin {um(proposed_die_width - west - proposed_width)})")
    print(f"proposed_die_height_um {um(proposed_die_height)}")
    left, bottom = plan_die[0], plan_die[1]
    print(f"proposed_outline DIE_AREA {um(left)} {um(bottom)} {um(left + proposed_die_width)} "
          f"{um(bottom + proposed_die_height)} CORE_AREA {um(left + west)} {um(bottom + south)} "
          f"{um(left + west + proposed_width)} {um(bottom + south + proposed_height)} "
          f"(core aspect {proposed_width / proposed_height:.3f}, starting utilization {proposed_start:.1f}%)")

    if misses:
        print(f"size_report FAIL {' '.join(misses)}")
        return 1
    print("size_report PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
