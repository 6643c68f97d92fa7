#!/usr/bin/env python3
"""Broken copies of a Liberty view, which the Liberty check must fail."""

import argparse
import bisect
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

NUMBER = re.compile(r"-?\d+(\.\d+)?(e-?\d+)?")


def pin_span(text, name):
    """Start and end of the pin group of the named pin."""
    start = text.find(f'pin("{name}")')
    if start < 0:
        raise SystemExit(f"no pin {name} in the view")
    start = text.rfind("\n", 0, start) + 1
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return start, text.index("\n", at) + 1
    raise SystemExit(f"pin {name} is not closed")


def bracket(points, x):
    """Lower index of the segment that holds x, and the weight of the upper."""
    at = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    return at, (x - points[at]) / (points[at + 1] - points[at])


def damage_entry(text, arguments):
    """Raise the entry of the pin's late clock-to-output table that the port
    environment reads most, leaving the first entry as it was."""
    library = liberty.parse(text, arguments.view)
    templates = {group.name: group for group in library.children("lu_table_template")}
    cell, = library.children("cell")
    pins = [pin for pin in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
            if pin.name == arguments.pin]
    if not pins:
        raise SystemExit(f"no pin {arguments.pin} in the view")
    pin = pins[0]
    timings = [timing for timing in pin.children("timing") if timing.attributes.get("related_pin") == arguments.related
               and timing.attributes.get("timing_type") == "rising_edge" and "sdf_cond" not in timing.attributes]
    if len(timings) != 1 or not timings[0].children(arguments.table):
        raise SystemExit(f"pin {arguments.pin} has no late {arguments.table} table from {arguments.related}")
    table = timings[0].children(arguments.table)[0]
    template = templates[table.name]
    if [template.attributes.get(f"variable_{n}") for n in (1, 2)] != ["input_net_transition", "total_output_net_capacitance"]:
        raise SystemExit(f"table {table.name} is not indexed by slew and load")
    rows, columns = (liberty.numbers((table.complex.get(f"index_{n}") or template.complex[f"index_{n}"])[0]) for n in (1, 2))

    with open(arguments.conditions, newline="") as handle:
        conditions = [row for row in csv.DictReader(handle, delimiter="\t") if row["point"] == arguments.point]
    slews = {row["port"]: float(row["slew_rise_ps"]) for row in conditions if row["slew_rise_ps"]}
    loads = {row["port"]: float(row["load_ff"]) for row in conditions if row["load_ff"]}
    if arguments.related not in slews or arguments.pin not in loads:
        raise SystemExit(f"{arguments.conditions} has no {arguments.point} slew of {arguments.related} or load of {arguments.pin}")
    row, row_weight = bracket(rows, slews[arguments.related])
    column, column_weight = bracket(columns, float(pin.attributes["capacitance"]) + loads[arguments.pin])
    corners = [((row + down, column + across), (row_weight if down else 1 - row_weight) * (column_weight if across else 1 - column_weight))
               for down in (0, 1) for across in (0, 1) if (row + down, column + across) != (0, 0)]
    (row, column), weight = max(corners, key=lambda item: item[1])
    if weight * arguments.shift_ps < 5:
        raise SystemExit(f"the {arguments.point} point reads no entry but the first of {arguments.pin}'s table")

    lines = text.split("\n")
    start = len("\n".join(lines[:table.line - 1]))
    opening = text.index("values(", start)
    closing = text.index(");", opening)
    numbers = list(NUMBER.finditer(text, opening, closing))
    entry = numbers[row * len(columns) + column]
    value = float(entry.group(0)) + arguments.shift_ps
    text = text[:entry.start()] + f"{value:g}" + text[entry.end():]
    what = (f"{arguments.table} of {arguments.pin} from {arguments.related} at slew {rows[row]:g} ps and load "
            f"{columns[column]:g} fF {arguments.shift_ps:+g} ps, which moves the {arguments.point} point by "
            f"{weight * arguments.shift_ps:+.2f} ps")
    return text, what


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", choices=("shift", "remove-pin", "cut", "entry"))
    parser.add_argument("view")
    parser.add_argument("out")
    parser.add_argument("--pin", default="syn_valid", help="the pin to shift, remove or raise an entry of")
    parser.add_argument("--shift-ps", type=float, default=25.0)
    parser.add_argument("--related", default="clk", help="the clock of the entry to raise")
    parser.add_argument("--table", default="cell_rise", choices=("cell_rise", "cell_fall"))
    parser.add_argument("--conditions", help="the port conditions that the check reads, for the entry to raise")
    parser.add_argument("--point", default="environment")
    arguments = parser.parse_args()

    with open(arguments.view) as handle:
        text = handle.read()

    if arguments.edit == "shift":
        # Every entry of the pin's rising setup table, later by the shift
        start, end = pin_span(text, arguments.pin)
        pin = text[start:end]
        arc = re.search(r"timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{\s*values\((.*?)\);", pin, re.DOTALL)
        if not arc:
            raise SystemExit(f"pin {arguments.pin} has no rising setup table")
        shifted = NUMBER.sub(lambda number: f"{float(number.group(0)) + arguments.shift_ps:g}", arc.group(1))
        text = text[:start] + pin[:arc.start(1)] + shifted + pin[arc.end(1):] + text[end:]
        what = f"setup of {arguments.pin} {arguments.shift_ps:+g} ps"
    elif arguments.edit == "entry":
        if not arguments.conditions:
            raise SystemExit("entry needs --conditions")
        text, what = damage_entry(text, arguments)
    elif arguments.edit == "remove-pin":
        start, end = pin_span(text, arguments.pin)
        text = text[:start] + text[end:]
        what = f"pin {arguments.pin} removed"
    else:
        text = text[: len(text) // 2]
        what = "first half only"

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.out}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
