"""The chip plan of harness/plan.txt, and the pins of the abstract."""

import re

EDGES = ("west", "east", "north", "south")
MIRRORED = {"west": "east", "east": "west", "north": "north", "south": "south"}


class Unreadable(Exception):
    pass


class Plan:
    def __init__(self, path):
        self.ports = []
        self.untimed = []
        self.no_hold = []
        self.setup_margins = {}
        self.straps = {}
        self.track = None
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                self._read(words)
            except (ValueError, IndexError, re.error):
                raise Unreadable(f"{path}:{number}: unreadable line: {line.strip()}")
        if not self.ports or set(self.straps) != {"VDD", "VSS"} or not self.track:
            raise Unreadable(f"{path} lacks ports, both straps or the track grid")

    def _read(self, words):
        kind = words[0]
        if kind == "port":
            _, pattern, edge, clock = words
            if edge not in EDGES:
                raise ValueError(edge)
            self.ports.append((re.compile(pattern), edge, clock))
        elif kind == "untimed":
            _, pattern, reason, *modes = words
            if len(modes) > 1:
                raise ValueError(words)
            self.untimed.append((re.compile(pattern), reason, modes[0] if modes else None))
        elif kind == "no_hold":
            self.no_hold.append(re.compile(words[1]))
        elif kind == "setup_margin":
            self.setup_margins[words[1]] = float(words[2])
        elif kind == "strap":
            _, net, first, pitch, count, width = words
            self.straps[net] = (float(first), float(pitch), int(count), float(width))
        elif kind == "track":
            self.track = tuple(int(value) for value in words[1:5])
            if len(self.track) != 4:
                raise ValueError(words)
        else:
            raise ValueError(kind)

    def port(self, name):
        """Block edge and clock of a port, or None if the plan has no place for it."""
        for pattern, edge, clock in self.ports:
            if pattern.fullmatch(name):
                return edge, clock
        return None

    def untimed_reason(self, name, mode):
        for pattern, reason, only in self.untimed:
            if pattern.fullmatch(name) and only in (None, mode):
                return reason
        return None

    def hold_free(self, name):
        return any(pattern.fullmatch(name) for pattern in self.no_hold)


def read_abstract_pins(path):
    """Signal pins of the abstract: name, direction and edge of each."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size or not re.search(r"^END LIBRARY", text, re.MULTILINE):
        raise Unreadable(f"{path} holds no SIZE or ends before END LIBRARY")
    width, height = (round(float(value) * 1000) for value in size.groups())
    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.MULTILINE | re.DOTALL):
        name, body = block.groups()
        use = re.search(r"USE (\w+) ;", body)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        if not use or not direction:
            raise Unreadable(f"{path}: pin {name} has no USE or DIRECTION")
        if use.group(1) != "SIGNAL":
            continue
        edges = set()
        for box in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body):
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in box)
            edges.update(edge for edge, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                                    ("south", y0 <= 0), ("north", y1 >= height)) if touches)
        pins[name] = (direction.group(1), edges)
    if not pins:
        raise Unreadable(f"{path} has no signal pin")
    return pins, width, height
