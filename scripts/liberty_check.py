#!/usr/bin/env python3
"""Liberty views of the block against its own port timing, by mode, corner and port conditions."""

import argparse
import bisect
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# Checks by timing type: the figure and the clock edge that it counts from
CHECKS = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise"),
          "setup_falling": ("setup", "fall"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
OTHER_EDGE = {"rise": "fall", "fall": "rise"}

# The figures that the check compares. Early input-to-output arcs stand in
# the model, but the constraints make hold from the reset pins false, so
# static timing reports no early path for them; they are listed, not judged.
COMPARED = ("setup", "hold", "clock_to_output_max", "clock_to_output_min", "combinational_max")
LISTED = ("combinational_min",)

# Port groups of the report, by name
GROUPS = [
    ("syntax", r"syn_"),
    ("motion", r"mv_"),
    ("intra", r"ipm_"),
    ("strength", r"bs_"),
    ("fabric", r"fab_(wr|rd)_"),
    ("register port", r"rp_(req|ack|write|addr|wdata|rdata)"),
    ("resets", r"(rst_n|fab_rst_n|rp_rst_n)$"),
    ("scan", r"scan_"),
]

# Index points closer than this count as the same
NEAR = 1e-6


class CheckError(Exception):
    pass


def port_group(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return "other"


def axis(template, table, number):
    values = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
    variable = template.attributes.get(f"variable_{number}")
    return variable, liberty.numbers(values[0]) if values else None


def interpolate(points, values, x):
    """Linear inside the index, extended along the end segments outside it,
    as Liberty readers do."""
    if len(points) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    x0, x1 = points[at], points[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def outside(points, x):
    return x < points[0] - NEAR or x > points[-1] + NEAR


def table_value(library, table, conditions, where):
    """The table at the given axis values (a dict by Liberty variable), and
    whether any of them lies outside its index."""
    values = liberty.numbers(sum(table.complex.get("values", []), []))
    if table.name == "scalar":
        if len(values) != 1:
            raise CheckError(f"{where}: a scalar table with {len(values)} values")
        return values[0], False
    template = library.templates.get(table.name)
    if template is None:
        raise CheckError(f"{where}: table template {table.name} is not defined")
    axes = [axis(template, table, number) for number in (1, 2, 3)]
    axes = [(variable, points) for variable, points in axes if variable]
    for variable, points in axes:
        if not points or variable not in conditions:
            raise CheckError(f"{where}: axis {variable} has no index or is not one this check sets")
        if points != sorted(points):
            raise CheckError(f"{where}: axis {variable} is not in rising order")
    beyond = any(outside(points, conditions[variable]) for variable, points in axes)
    if len(axes) == 1:
        (variable, points), = axes
        if len(values) != len(points):
            raise CheckError(f"{where}: {len(values)} values for {len(points)} index points")
        return interpolate(points, values, conditions[variable]), beyond
    if len(axes) == 2:
        # Bilinear: along the second axis in each row, then across the rows
        (first, rows), (second, columns) = axes
        if len(values) != len(rows) * len(columns):
            raise CheckError(f"{where}: {len(values)} values for a {len(rows)} by {len(columns)} table")
        across = [interpolate(columns, values[row * len(columns):(row + 1) * len(columns)], conditions[second])
                  for row in range(len(rows))]
        return interpolate(rows, across, conditions[first]), beyond
    raise CheckError(f"{where}: tables of {len(axes)} axes are not read")


class Arc:
    """One table of a timing group, with what it needs to be looked up."""

    def __init__(self, key, table, pin, related, kind, sense, where):
        self.key = key
        self.table = table
        self.pin = pin
        self.related = related
        self.kind = kind
        self.sense = sense
        self.where = where


def read_model(path):
    """The arcs of one Liberty view, its port directions and output pin
    capacitances."""
    try:
        with open(path) as handle:
            library = liberty.parse(handle.read(), path)
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: {error}")
    except liberty.LibertyError as error:
        raise CheckError(str(error))
    library.templates = {group.name: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    if not pins:
        raise CheckError(f"{path}: cell {cell.name} has no pins")

    arcs = []
    directions = {}
    capacitances = {}
    for pin in pins:
        direction = pin.attributes.get("direction")
        if direction is None:
            parent = [bus for bus in cell.children("bus") if pin in bus.groups]
            direction = parent[0].attributes.get("direction") if parent else None
        if direction not in ("input", "output"):
            raise CheckError(f"{path}:{pin.line}: pin {pin.name} has no direction")
        directions[pin.name] = direction
        if direction == "output":
            # The load axis starts at the pin's own capacitance, which
            # stands for no load outside the port.
            try:
                capacitances[pin.name] = float(pin.attributes["capacitance"])
            except (KeyError, ValueError):
                raise CheckError(f"{path}:{pin.line}: output {pin.name} has no capacitance")
        for timing in pin.children("timing"):
            where = f"{path}:{timing.line}"
            related = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            sense = timing.attributes.get("timing_sense", "non_unate")
            early = "sdf_cond" in timing.attributes
            if kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind in CHECKS:
                name, tables = CHECKS[kind][0], {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind in EDGES:
                name = "clock_to_output_min" if early else "clock_to_output_max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind == "combinational":
                name = "combinational_min" if early else "combinational_max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                raise CheckError(f"{where}: timing type {kind} is not one this check reads")
            if not related:
                raise CheckError(f"{where}: timing of {pin.name} without related_pin")
            for edge, table_kind in tables.items():
                for table in timing.children(table_kind):
                    # An output's rise and fall follow the output's edge,
                    # an input check's the input's.
                    arcs.append(Arc((pin.name, related, name, edge), table, pin.name, related, kind, sense, where))
    return library, arcs, directions, capacitances


def model_figures(library, arcs, capacitances, slews, loads):
    """{(port, related, kind, edge): value} of one view at one point, and the
    number of lookups that fell outside a table's index."""
    figures = {}
    beyond = 0

    def slew(port, edge, where):
        if port not in slews:
            raise CheckError(f"{where}: no slew given for {port}")
        return slews[port][edge]

    for arc in arcs:
        port, related, name, edge = arc.key
        if arc.kind in CHECKS:
            conditions = {"related_pin_transition": slew(related, CHECKS[arc.kind][1], arc.where),
                          "constrained_pin_transition": slew(port, edge, arc.where)}
            value, outside_index = table_value(library, arc.table, conditions, arc.where)
        else:
            if port not in loads:
                raise CheckError(f"{arc.where}: no load given for {port}")
            capacitance = capacitances[port] + loads[port]
            if arc.kind in EDGES:
                input_edges = [EDGES[arc.kind]]
            elif arc.sense == "positive_unate":
                input_edges = [edge]
            elif arc.sense == "negative_unate":
                input_edges = [OTHER_EDGE[edge]]
            else:
                input_edges = ["rise", "fall"]
            # A non-unate arc takes the worse of the two input edges.
            results = [table_value(library, arc.table, {"input_net_transition": slew(related, input_edge, arc.where),
                                                        "total_output_net_capacitance": capacitance}, arc.where)
                       for input_edge in input_edges]
            pick = min if name.endswith("_min") else max
            value = pick(result[0] for result in results)
            outside_index = any(result[1] for result in results)
        figures[arc.key] = value
        beyond += outside_index
    return figures, beyond


def read_rows(path, needed):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    if not rows or not needed <= set(rows[0]):
        raise CheckError(f"{path} has no rows with the columns {', '.join(sorted(needed))}")
    return rows


def number(path, line, text):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CheckError(f"{path}:{line}: unreadable value {text!r}")


def timing_figures(path, mode, corner):
    """{point: {(port, related, kind, edge): (value, estimate, endpoint)}}"""
    rows = read_rows(path, {"corner", "mode", "point", "port", "related", "kind", "edge", "value_ps", "sram", "endpoint"})
    figures = {}
    for line, row in enumerate(rows, 2):
        if (row["mode"], row["corner"]) != (mode, corner):
            raise CheckError(f"{path}:{line}: {row['mode']} {row['corner']}, not {mode} {corner}")
        key = (row["port"], row["related"], row["kind"], row["edge"])
        figures.setdefault(row["point"], {})[key] = (number(path, line, row["value_ps"]), row["sram"] == "1", row["endpoint"])
    return figures


def port_conditions(path, mode, corner):
    """{point: (slews {port: {edge: ps}}, loads {port: fF})}, in the order
    of the file."""
    rows = read_rows(path, {"corner", "mode", "point", "port", "slew_rise_ps", "slew_fall_ps", "load_ff"})
    points = {}
    for line, row in enumerate(rows, 2):
        if (row["mode"], row["corner"]) != (mode, corner):
            raise CheckError(f"{path}:{line}: {row['mode']} {row['corner']}, not {mode} {corner}")
        slews, loads = points.setdefault(row["point"], ({}, {}))
        if row["load_ff"]:
            loads[row["port"]] = number(path, line, row["load_ff"])
        else:
            slews[row["port"]] = {"rise": number(path, line, row["slew_rise_ps"]),
                                  "fall": number(path, line, row["slew_fall_ps"])}
    return points


def compare(model, measured, directions, tolerance):
    """Rows of (group, key, model, measured, difference, estimate, problem)."""
    rows = []
    for key in sorted(set(model) | set(measured)):
        port, related, kind, edge = key
        if kind in LISTED:
            if key in model:
                rows.append((port_group(port), key, model[key], None, None, False, None))
            continue
        if port not in directions:
            rows.append((port_group(port), key, None, measured[key][0], None, measured[key][1],
                         "port missing from the model"))
            continue
        if key not in model:
            rows.append((port_group(port), key, None, measured[key][0], None, measured[key][1],
                         "arc missing from the model"))
            continue
        if key not in measured:
            rows.append((port_group(port), key, model[key], None, None, False, "arc not found by static timing"))
            continue
        value, estimate, _ = measured[key]
        difference = model[key] - value
        problem = None if abs(difference) <= tolerance else f"differs by {difference:+.2f} ps"
        rows.append((port_group(port), key, model[key], value, difference, estimate, problem))
    return rows


def abstract_ports(path):
    """Signal and clock pins of the LEF abstract."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: {error}")
    if not re.search(r"^END LIBRARY", text, re.MULTILINE):
        raise CheckError(f"{path} ends before END LIBRARY")
    ports = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.MULTILINE)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            ports.append(name)
    if not ports:
        raise CheckError(f"{path} has no signal pins")
    return ports


def required_arcs(text):
    """PORT=KIND,KIND: every bit of the port must have these arcs."""
    if "=" not in text:
        raise CheckError(f"--require {text}: PORT=KIND[,KIND] expected")
    port, kinds = text.split("=", 1)
    kinds = kinds.split(",")
    for kind in kinds:
        if kind not in COMPARED:
            raise CheckError(f"--require {text}: {kind} is not a compared figure")
    return port, kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", action="append", nargs=5, required=True,
                        metavar=("MODE", "CORNER", "LIB", "TIMING", "CONDITIONS"),
                        help="a Liberty view, the port timing table and the port conditions of its mode and corner")
    parser.add_argument("--lef", required=True, help="the block's LEF abstract, for its pins")
    parser.add_argument("--require", action="append", default=[], metavar="PORT=KIND[,KIND]",
                        help="arcs that every bit of a port must have in every view")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference allowed, in ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    summary = []
    failures = []
    try:
        requirements = [required_arcs(text) for text in arguments.require]
        ports = abstract_ports(arguments.lef)
        for mode, corner, lib_path, timing_path, conditions_path in arguments.view:
            library, arcs, directions, capacitances = read_model(lib_path)
            measured = timing_figures(timing_path, mode, corner)
            points = port_conditions(conditions_path, mode, corner)
            if set(points) != set(measured):
                raise CheckError(f"{timing_path} and {conditions_path} name different points")
            view = f"{mode} {corner}"
            for port in ports:
                if port not in directions:
                    failures.append(f"{view} {port}: port missing from the model")
            for port in directions:
                if port not in ports:
                    failures.append(f"{view} {port}: the model has a port that the block lacks")
            for base, kinds in requirements:
                bits = [port for port in directions if re.fullmatch(rf"{re.escape(base)}(\[\d+\])?", port)]
                if not bits:
                    failures.append(f"{view} {base}: no such port in the model")
                for port in bits:
                    for kind in kinds:
                        if not any(arc.pin == port and arc.key[2] == kind for arc in arcs):
                            failures.append(f"{view} {port}: the model has no {kind} arc")
            rows_by_point = {}
            for point, (slews, loads) in points.items():
                model, beyond = model_figures(library, arcs, capacitances, slews, loads)
                rows = compare(model, measured[point], directions, arguments.tolerance)
                for group, key, model_value, value, difference, estimate, problem in rows:
                    if problem:
                        failures.append(f"{view} {point} {' '.join(key)}: {problem}")
                rows_by_point[point] = (rows, beyond)
                summary.append(point_summary(mode, corner, point, rows, beyond, arguments.tolerance))
            lines += view_report(mode, corner, rows_by_point, arguments.tolerance)
    except CheckError as error:
        print(f"liberty check: {error}", file=sys.stderr)
        return 2

    lines += ["", f"Largest differences (model minus static timing, ps; tolerance {arguments.tolerance:g} ps)", ""]
    lines.append(f"{'mode':<7}{'corner':<8}{'point':<13}{'values':>8}{'over':>6}"
                 + "".join(f"{title:>{max(len(title), 8) + 2}}" for title, _ in FAMILIES) + f"{'outside index':>15}")
    lines += summary
    lines.append("")
    if failures:
        lines.append(f"LIBERTY FAIL: {len(failures)} out of tolerance or missing")
        lines += [f"  {failure}" for failure in failures[:200]]
        if len(failures) > 200:
            lines.append(f"  and {len(failures) - 200} more")
    else:
        lines.append(f"LIBERTY PASS: every arc within {arguments.tolerance:g} ps at every point")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


# Columns of the closing summary, by the figures that they gather
FAMILIES = [("setup", ("setup",)), ("hold", ("hold",)),
            ("clock to output", ("clock_to_output_max", "clock_to_output_min")),
            ("input to output", ("combinational_max",))]


def point_summary(mode, corner, point, rows, beyond, tolerance):
    judged = [(key[2], difference) for _, key, _, _, difference, _, _ in rows if difference is not None]
    over = sum(abs(difference) > tolerance for _, difference in judged)
    line = f"{mode:<7}{corner:<8}{point:<13}{len(judged):>8}{over:>6}"
    for title, kinds in FAMILIES:
        differences = [difference for kind, difference in judged if kind in kinds]
        largest = f"{max(differences, key=abs):+.2f}" if differences else ""
        line += f"{largest:>{max(len(title), 8) + 2}}"
    return line + f"{beyond:>15}"


def view_report(mode, corner, rows_by_point, tolerance):
    lines = ["", f"{mode} mode, corner {corner} (model minus static timing, ps; tolerance {tolerance:g} ps)", ""]
    header = (f"{'group':<15}{'figure':<22}{'point':<13}{'values':>8}{'largest':>13}{'largest diff':>14}"
              f"{'estimates':>11}{'missing':>9}")
    lines.append(header)
    summary = {}
    points = list(rows_by_point)
    for point, (rows, _) in rows_by_point.items():
        for group, key, model_value, value, difference, estimate, problem in rows:
            kind = key[2]
            entry = summary.setdefault((group, kind, point),
                                       {"arcs": 0, "worst": None, "diff": 0.0, "estimates": 0, "missing": 0})
            entry["arcs"] += 1
            if model_value is not None:
                worst = entry["worst"]
                entry["worst"] = model_value if worst is None else max(worst, model_value)
            if difference is not None and abs(difference) > abs(entry["diff"]):
                entry["diff"] = difference
            entry["estimates"] += estimate
            entry["missing"] += bool(problem) and difference is None
    order = [group for group, _ in GROUPS] + ["other"]
    kinds = list(COMPARED) + list(LISTED)
    for (group, kind, point), entry in sorted(summary.items(), key=lambda item: (
            order.index(item[0][0]), kinds.index(item[0][1]), points.index(item[0][2]))):
        worst = "" if entry["worst"] is None else f"{entry['worst']:.2f}"
        difference = "not judged" if kind in LISTED else f"{entry['diff']:+.2f}"
        lines.append(f"{group:<15}{kind:<22}{point:<13}{entry['arcs']:>8}{worst:>13}{difference:>14}"
                     f"{entry['estimates']:>11}{entry['missing']:>9}")

    # Estimates
    # The SRAMs have a typical view only, so a figure whose worst path
    # passes one is no better than that view at SS and FF.
    lines.append("")
    estimates = [(point, key, model_value, value) for point, (rows, _) in rows_by_point.items()
                 for _, key, model_value, value, _, estimate, _ in rows if estimate]
    if not estimates:
        lines.append("estimates: no figure rests on a path through an SRAM")
    for point, key, model_value, value in estimates:
        shown = "" if model_value is None else f" model {model_value:.2f}"
        lines.append(f"estimate: {point} {' '.join(key)}{shown} static timing {value:.2f} (path through an SRAM)")
    for point, (_, beyond) in rows_by_point.items():
        if beyond:
            lines.append(f"{point}: {beyond} lookups lie outside a table's index and were extended along its end segments")
    return lines


if __name__ == "__main__":
    sys.exit(main())
