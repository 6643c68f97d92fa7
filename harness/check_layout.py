#!/usr/bin/env python3
"""Checks of the routed harness: block pins, reserved-track nets and supply straps."""

import argparse
import collections
import re
import sys

from plan import MIRRORED, Plan, Unreadable

CHECKS = ("pins", "tracks", "straps")
SUPPLIES = ("VDD", "VSS")
BUCKET = 2000


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


class Layout:
    def __init__(self, path):
        self.terms = collections.defaultdict(list)
        self.wires = collections.defaultdict(list)
        self.vias = collections.defaultdict(lambda: collections.defaultdict(list))
        self.die = self.block = None
        self.off_grid = {}
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split()
            try:
                kind = words[0]
                if kind == "die":
                    self.die = tuple(map(int, words[1:5]))
                elif kind == "block":
                    self.orientation = words[1]
                    self.block = tuple(map(int, words[2:6]))
                elif kind == "term":
                    self.terms[words[1]].append((words[2], words[3], tuple(map(int, words[4:8]))))
                elif kind == "wire":
                    self.wires[words[1]].append((words[2], tuple(map(int, words[3:7]))))
                elif kind == "off_grid":
                    self.off_grid[words[1]] = (words[2], int(words[3]))
                elif kind == "via":
                    self.vias[words[2]][words[1]].append((words[3], tuple(map(int, words[4:8]))))
                elif kind != "cell":
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: unreadable line: {line.strip()}")
        if not self.die or not self.block or not self.terms:
            raise Unreadable(f"{path} has no die, block or terminals")

    def metal(self, net):
        """Wire and via shapes of a net as (node, layer, box), one node per wire or via."""
        shapes = [(("wire", index), layer, box) for index, (layer, box) in enumerate(self.wires.get(net, []))]
        for group, boxes in self.vias.get(net, {}).items():
            shapes += [(("via", group), layer, box) for layer, box in boxes]
        return shapes


def components(shapes):
    """Connected groups of (node, layer, box): shapes on one layer that touch are joined."""
    parent = {}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    buckets = collections.defaultdict(list)
    for node, layer, box in shapes:
        parent.setdefault(node, node)
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                buckets[(layer, bx, by)].append((node, box))
    for members in buckets.values():
        for index, (node, box) in enumerate(members):
            for other, other_box in members[index + 1:]:
                if touches(box, other_box):
                    root, other_root = find(node), find(other)
                    if root != other_root:
                        parent[root] = other_root
    return find


def read_violations(report, log):
    """Violations of the router's check, each as its type, its sources and its layer."""
    try:
        with open(report) as handle:
            text = handle.read()
        with open(log) as handle:
            told = re.findall(r"check_drc: (\d+) violations", handle.read())
    except OSError as error:
        raise Unreadable(str(error))
    if not told:
        raise Unreadable(f"{log} has no count of the router's check")
    violations = []
    entry = re.compile(r"violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\n?")
    at = 0
    for match in entry.finditer(text):
        if text[at:match.start()].strip():
            raise Unreadable(f"{report}: unparsed text before offset {match.start()}")
        at = match.end()
        kind, sources, *corners, layer = match.groups()
        violations.append((kind.strip(), sources.split(), tuple(float(value) for value in corners), layer))
    if text[at:].strip():
        raise Unreadable(f"{report}: unparsed text at its end")
    if len(violations) != int(told[-1]):
        raise Unreadable(f"{report} lists {len(violations)} violations, the log {told[-1]}")
    return violations


def owner(sources):
    nets = [source[4:] for source in sources if source.startswith("net:")]
    if any(net.startswith("track_") for net in nets):
        return "tracks"
    if any(net in SUPPLIES for net in nets):
        return "straps"
    return "pins"


def chip_edge(edge, orientation):
    return MIRRORED[edge] if orientation == "MY" else edge


def edges_of(box, block):
    return {edge for edge, touching in (("west", box[0] <= block[0]), ("east", box[2] >= block[2]),
                                        ("south", box[1] <= block[1]), ("north", box[3] >= block[3])) if touching}


def beyond(box, edge, block):
    return {"west": box[2] <= block[0], "east": box[0] >= block[2],
            "south": box[3] <= block[1], "north": box[1] >= block[3]}[edge]


def check_pins(plan, layout, say):
    block = layout.block
    pins = collections.defaultdict(list)
    for net, terms in layout.terms.items():
        for name, layer, box in terms:
            if name.startswith("u_pdec/") and net not in SUPPLIES:
                pins[(name[7:], net)].append((layer, box))
    faults = collections.Counter()
    reached = collections.Counter()
    for (pin, net), boxes in sorted(pins.items()):
        planned = plan.port(pin)
        if not planned:
            say(f"  {pin}: no edge in the plan")
            faults["unplanned"] += 1
            continue
        edge = chip_edge(planned[0], layout.orientation)
        found = set().union(*(edges_of(box, block) for _, box in boxes))
        problems = []
        if edge not in found:
            problems.append(f"on the {'/'.join(sorted(found)) or 'inside'} edge, planned {edge}")
            faults["edge"] += 1
        if pin in layout.off_grid:
            layer, distance = layout.off_grid[pin]
            problems.append(f"{distance:+d} nm off the chip's {layer} tracks")
            faults["off_grid"] += 1

        terms = layout.terms[net]
        shapes = [(("term", name), layer, box) for name, layer, box in terms] + layout.metal(net)
        find = components(shapes)
        if len({find(("term", name)) for name, _, _ in terms}) != 1:
            problems.append("not connected")
            faults["open"] += 1
        strays = [name for name, _, box in terms if not name.startswith("u_pdec/") and not beyond(box, edge, block)]
        if strays:
            problems.append(f"harness terminal {strays[0]} not beyond the {edge} edge")
            faults["terminal"] += 1
        for _, layer, box in layout.metal(net):
            if overlaps(box, block):
                cut = (max(box[0], block[0]), max(box[1], block[1]), min(box[2], block[2]), min(box[3], block[3]))
                if not any(layer == pin_layer and inside(cut, pin_box) for pin_layer, pin_box in boxes):
                    problems.append(f"{layer} metal over the block at {cut}")
                    faults["inside"] += 1
                    break
        if problems:
            say(f"  {pin}: " + ", ".join(problems))
        else:
            reached[edge] += 1
    say(f"pins_checked {len(pins)}")
    for edge in ("west", "east", "north", "south"):
        say(f"pins_reached_{edge} {reached[edge]}")
    for fault in ("unplanned", "edge", "off_grid", "open", "terminal", "inside"):
        say(f"pins_fault_{fault} {faults[fault]}")
    return not faults and sum(reached.values()) == len(pins) and len(pins) > 0


def check_tracks(plan, layout, say):
    offset, pitch, share, width = plan.track
    block = layout.block
    reserved = pitch * share
    first = -(-(block[0] + width // 2 - offset) // reserved)
    last = (block[2] - width // 2 - offset) // reserved
    expected = {f"track_{index}": offset + index * reserved for index in range(first, last + 1)}
    present = {net for net in set(layout.terms) | set(layout.wires) if re.fullmatch(r"track_\d+", net)}
    straight = 0
    faults = collections.Counter()
    for net in sorted(present - set(expected)):
        say(f"  {net}: not on a reserved track over the block")
        faults["unplanned"] += 1
    for net, x in sorted(expected.items(), key=lambda item: item[1]):
        if net not in present:
            say(f"  {net}: missing")
            faults["missing"] += 1
            continue
        terms = layout.terms[net]
        shapes = [(("term", name), layer, box) for name, layer, box in terms] + layout.metal(net)
        find = components(shapes)
        problems = []
        if len(terms) != 2 or len({find(("term", name)) for name, _, _ in terms}) != 1:
            problems.append("not connected from north to south")
            faults["open"] += 1
        spans = []
        for node, layer, box in layout.metal(net):
            if not overlaps(box, block):
                continue
            if node[0] != "wire" or layer != "M7" or (box[0], box[2]) != (x - width // 2, x + width // 2):
                problems.append(f"{layer} metal over the block off its track at {box}")
                faults["off_track"] += 1
                break
            spans.append((box[1], box[3]))
        covered = block[1]
        for low, high in sorted(spans):
            if low > covered:
                break
            covered = max(covered, high)
        if covered < block[3]:
            problems.append(f"its M7 wire on x = {x} nm stops at y = {covered} nm")
            faults["gap"] += 1
        if problems:
            say(f"  {net}: " + ", ".join(problems))
        else:
            straight += 1
    say(f"tracks_reserved_over_block {len(expected)}")
    say(f"tracks_nets {len(present)}")
    say(f"tracks_straight {straight}")
    for fault in ("unplanned", "missing", "open", "off_track", "gap"):
        say(f"tracks_fault_{fault} {faults[fault]}")
    return not faults and straight == len(expected) > 0


def check_straps(plan, layout, say):
    block = layout.block
    height = block[3] - block[1]
    passed = True
    straps = {}
    for net in SUPPLIES:
        straps[net] = sorted(box for name, layer, box in layout.terms.get(net, [])
                             if name == "u_pdec/" + net and layer == "M7" and box[3] - box[1] == height)
    for net in SUPPLIES:
        first, pitch, count, width = plan.straps[net]
        planned = []
        for index in range(count):
            centre = round((first + index * pitch) * 1000)
            planned.append(block[0] + (block[2] - block[0] - centre if layout.orientation == "MY" else centre))

        # The ring is the part of the net's own metal that holds its widest M6 side
        metal = layout.metal(net)
        if not metal:
            say(f"straps_{net}: no ring or stubs")
            passed = False
            continue
        find = components(metal)
        widest = max((shape for shape in metal if shape[1] == "M6"), key=lambda shape: shape[2][2] - shape[2][0])
        ring = find(widest[0])
        stubs = [box for node, layer, box in metal
                 if node[0] == "wire" and layer == "M7" and find(node) == ring and box[2] - box[0] == round(width * 1000)]

        reached = 0
        for strap in straps[net]:
            ends = [(strap[0], block[3] - 32, strap[2], block[3]), (strap[0], block[1], strap[2], block[1] + 32)]
            if all(any(overlaps(stub, end) and stub[0] >= strap[0] and stub[2] <= strap[2] for stub in stubs)
                   for end in ends):
                reached += 1
            else:
                say(f"  {net} strap at x = {(strap[0] + strap[2]) / 2000:.3f} um: an end is not reached")
        stray = 0
        for stub in stubs:
            if not any(overlaps(stub, strap) for strap in straps[net]):
                stray += 1
                say(f"  {net} stub at x = {(stub[0] + stub[2]) / 2000:.3f} um, y = {stub[1] / 1000:.3f} to "
                    f"{stub[3] / 1000:.3f} um: lands on no {net} strap")
        shorts = 0
        other = [strap for name in SUPPLIES if name != net for strap in straps[name]]
        for stub in stubs:
            if any(overlaps(stub, strap) for strap in other):
                shorts += 1
        lined_up = sum(1 for x in planned if any(strap[0] <= x <= strap[2] for strap in straps[net]))
        say(f"straps_{net}_declared {len(straps[net])}")
        say(f"straps_{net}_planned {count}")
        say(f"straps_{net}_on_plan {lined_up}")
        say(f"straps_{net}_reached {reached}")
        say(f"straps_{net}_stubs_on_nothing {stray}")
        say(f"straps_{net}_stubs_on_other_rail {shorts}")
        if not (len(straps[net]) == count == lined_up == reached) or stray or shorts:
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--shapes", required=True, help="shapes.txt of harness/layout.tcl")
    parser.add_argument("--drc", required=True, help="report of the router's check")
    parser.add_argument("--log", required=True, help="log of the layout session")
    parser.add_argument("--check", action="append", choices=CHECKS, help="checks to run; all by default")
    parser.add_argument("--report", help="file that gets a copy of the output")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    try:
        plan = Plan(arguments.plan)
        layout = Layout(arguments.shapes)
        violations = read_violations(arguments.drc, arguments.log)
    except Unreadable as error:
        print(f"harness layout check: {error}", file=sys.stderr)
        return 2

    by_check = collections.Counter(owner(sources) for _, sources, _, _ in violations)
    say(f"orientation {layout.orientation}")
    say(f"drc_violations {len(violations)}")
    verdicts = []
    for check in arguments.check or CHECKS:
        say(f"[{check}]")
        passed = {"pins": check_pins, "tracks": check_tracks, "straps": check_straps}[check](plan, layout, say)
        say(f"{check}_drc_violations {by_check[check]}")
        for kind, sources, corners, layer in violations:
            if owner(sources) == check:
                say(f"  {kind} on {layer} at ({corners[0]:.3f}, {corners[1]:.3f}) - "
                    f"({corners[2]:.3f}, {corners[3]:.3f}): {' '.join(sources)}")
        passed = passed and by_check[check] == 0
        say(f"harness_{check} {'PASS' if passed else 'FAIL'}")
        verdicts.append(passed)

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if all(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
