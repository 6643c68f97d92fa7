"""Gate netlists for the metal-only ECO: Liberty functions, the synthesized
Verilog and the routed DEF, and bit-parallel simulation of either."""

import gzip
import random
import re
from pathlib import Path


class EcoError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Liberty

CELL = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)')
ITEM = re.compile(
    r'\b(?P<kind>pin|bus)\s*\(\s*"?(?P<pin>[^)"]+?)"?\s*\)'
    r'|\bdirection\s*:\s*"?(?P<direction>\w+)'
    r'|\bfunction\s*:\s*"(?P<function>[^"]*)"'
    r'|\bff\s*\(\s*"?(?P<ff1>\w+)"?\s*,\s*"?(?P<ff2>\w+)"?\s*\)'
    r'|\blatch\s*\((?P<latch>)'
    r'|\bnext_state\s*:\s*"(?P<next>[^"]*)"'
    r'|\bclock_gating_integrated_cell\s*:(?P<icg>)'
    r'|\bclock_gate_(?P<gate>enable|test|clock|out)_pin\s*:\s*true')


class Cell:
    """One Liberty cell: kind is comb, ff, icg or box."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.latch = False
        self.icg = False
        self.gate_pins = {}

    @property
    def kind(self):
        if self.icg:
            return "icg"
        if self.state:
            return "ff"
        if self.latch or any(function is None for function in self.outputs.values()):
            return "box"
        return "comb"


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = Cell(name)
            pin = None
            for match in ITEM.finditer(text, start, end):
                if match.group("kind"):
                    pin = match.group("pin")
                elif match.group("direction") and pin:
                    if match.group("direction") == "input":
                        cell.inputs.append(pin)
                    elif match.group("direction") == "output":
                        cell.outputs.setdefault(pin, None)
                elif match.group("function") is not None and pin in cell.outputs:
                    cell.outputs[pin] = match.group("function")
                elif match.group("ff1"):
                    cell.state = match.group("ff1")
                    pin = None
                elif match.group("latch") is not None:
                    cell.latch = True
                    pin = None
                elif match.group("next"):
                    cell.next_state = match.group("next")
                elif match.group("icg") is not None:
                    cell.icg = True
                elif match.group("gate") and pin:
                    cell.gate_pins[match.group("gate")] = pin
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise EcoError(f"no Liberty model for {', '.join(missing)}")
    return cells


# Boolean functions of Liberty, compiled to Python over integers used as bit
# vectors. NOT is written as an exclusive or with the all-ones mask M.

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens).replace(" ", "") != text.replace(" ", ""):
        raise EcoError(f"Liberty function not understood: {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise EcoError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise EcoError(f"Liberty function not understood: {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    node = either()
    if position != len(tokens):
        raise EcoError(f"Liberty function not understood: {text!r}")
    return node


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


def python_source(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M^{python_source(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_source(node[1], names)}{operator}{python_source(node[2], names)})"


def verilog_source(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_source(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_source(node[1], names)} {operator} {verilog_source(node[2], names)})"


class Function:
    """A compiled Liberty function: pins in order and a callable."""

    def __init__(self, text):
        self.text = text
        self.tree = parse_function(text)
        self.pins = variables(self.tree)
        names = {pin: f"v{index}" for index, pin in enumerate(self.pins)}
        arguments = ", ".join(["M"] + [names[pin] for pin in self.pins])
        self.call = eval(f"lambda {arguments}: {python_source(self.tree, names)}")

    def verilog(self, nets):
        return verilog_source(self.tree, nets)


class Model:
    """What the simulator needs of each cell."""

    def __init__(self, cell):
        self.cell = cell
        self.kind = cell.kind
        self.outputs = {}
        if self.kind == "comb":
            self.outputs = {pin: Function(text) for pin, text in cell.outputs.items()}
        if self.kind == "ff":
            if not cell.next_state:
                raise EcoError(f"{cell.name}: flip-flop without next_state")
            self.next_state = Function(cell.next_state)
            # The state variable may hold the complement of the data pin
            # (ASAP7 keeps IQN); inverted is True then.
            probe = {pin: 0 for pin in self.next_state.pins}
            probe["D"] = 1
            self.inverted = self.next_state.call(1, *[probe[pin] for pin in self.next_state.pins]) == 0
            self.output_functions = {pin: text for pin, text in cell.outputs.items()}
        if self.kind == "icg":
            for role in ("enable", "clock", "out"):
                if role not in cell.gate_pins:
                    raise EcoError(f"{cell.name}: clock gate without its {role} pin")


# Verilog from synthesis: one flat module of cell instances

def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise EcoError(f"{path}: {len(modules)} modules, one flat module expected")
    netlist = Netlist(Path(path).name)
    widths = {}
    statements = text.split(";")
    for statement in statements:
        words = statement.strip()
        if not words or words.startswith("module") or words.startswith("endmodule"):
            continue
        match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", words, re.DOTALL)
        if match:
            kind = match.group(1)
            names = [unescape(name.strip()) for name in match.group(5).split(",") if name.strip()]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    widths[name] = (high, low)
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if kind in ("input", "output", "inout"):
                    for bit in bits:
                        netlist.ports[bit] = kind
            continue
        if words.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|[\w$.\[\]]+)\s*=\s*(\\\S+|[\w$.\[\]']+)\s*$", words)
            if not match:
                raise EcoError(f"{path}: assign statement not understood: {words[:80]}")
            netlist.aliases[unescape(match.group(1))] = net_name(match.group(2), widths)
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", words, re.DOTALL)
        if not match:
            raise EcoError(f"{path}: statement not understood: {words[:80]}")
        master, instance, body = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", body, re.DOTALL):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [item.strip() for item in value.strip("{} \n").split(",")]
                for bit, item in enumerate(reversed(items)):
                    connections[f"{pin}[{bit}]"] = net_name(item, widths)
            else:
                connections[pin] = net_name(value, widths)
        netlist.add_cell(instance, master, connections)
    return netlist


def net_name(item, widths):
    item = item.strip()
    if item in ("1'b0", "1'h0"):
        return "1'b0"
    if item in ("1'b1", "1'h1"):
        return "1'b1"
    if re.match(r"^\\?\S+\[\d+:\d+\]$", item):
        raise EcoError(f"bus slice in a pin connection is not read: {item}")
    return unescape(item)


# DEF after routing: components, pins and the connections of each net

def read_def(path):
    netlist = Netlist(Path(path).name)
    text = Path(path).read_text()

    def section(name):
        start = re.search(rf"^{name} \d+ ;", text, re.MULTILINE)
        end = re.search(rf"^END {name}", text[start.end():] if start else "", re.MULTILINE)
        if not start or not end:
            raise EcoError(f"{path}: no {name} section")
        return text[start.end():start.end() + end.start()]

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    netlist.units = int(match.group(1)) if match else 1000
    for statement in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.DOTALL)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        instance = unescape(match.group(1))
        netlist.add_cell(instance, match.group(2), {})
        if place:
            netlist.places[instance] = (int(place.group(1)), int(place.group(2)))
    for statement in section("PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.DOTALL)
        if not match or "+ SPECIAL" in match.group(3):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(3))
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction.group(1) if direction else "", "inout")
        netlist.ports[unescape(match.group(1))] = kind
        netlist.port_nets[unescape(match.group(1))] = unescape(match.group(2))
    for statement in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.DOTALL)
        if not match:
            continue
        net = unescape(match.group(1))
        head = match.group(2).split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                continue
            netlist.connect(unescape(instance), unescape(pin), net)
        netlist.nets.add(net)
    # Ports name their nets in the DEF; the simulator reads port values from
    # the net, so each port net takes the port's name as an alias.
    return netlist


class Netlist:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.ports = {}
        self.port_nets = {}
        self.places = {}
        self.aliases = {}
        self.nets = set()
        self.units = 1000

    def add_cell(self, instance, master, connections):
        if instance in self.cells:
            raise EcoError(f"{self.name}: instance {instance} twice")
        self.cells[instance] = [master, dict(connections)]
        self.nets.update(connections.values())

    def connect(self, instance, pin, net):
        if instance not in self.cells:
            raise EcoError(f"{self.name}: net {net} names a missing instance {instance}")
        self.cells[instance][1][pin] = net

    def port_net(self, port):
        return self.port_nets.get(port, port)

    def masters(self):
        return {master for master, _ in self.cells.values()}


def register_key(instance):
    """A register's name without the suffix that synthesis gives its kind."""
    return instance.split("$", 1)[0]


class Simulation:
    """Bit-parallel simulation of one netlist over WIDTH patterns.

    Leaves are the input ports, the registers' states (by register_key, in
    the data's own polarity), the outputs of boxes (SRAMs) and latches, and
    tie cells. Clock gates give each register an enable."""

    def __init__(self, netlist, models, constants=None, tie_override=None):
        if netlist.aliases:
            raise EcoError(f"{netlist.name}: assign statements are not simulated")
        self.netlist = netlist
        self.models = models
        self.constants = constants or {}
        self.tie_override = tie_override or {}
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        for instance, (master, connections) in netlist.cells.items():
            model = models.get(master)
            if model is None:
                continue
            for pin, net in connections.items():
                base = pin.split("[", 1)[0]
                if pin in model.cell.outputs or base in model.cell.outputs:
                    if net in self.drivers:
                        raise EcoError(f"{netlist.name}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            if model.kind == "ff":
                self.registers[register_key(instance)] = instance
        self.port_of_net = {netlist.port_net(port): port for port in netlist.ports}

    def leaves(self, width, seed):
        """Random leaf values: a quarter of the patterns uniform, the rest
        with a bias drawn for each leaf, so that wide decodes are reached."""
        return LeafValues(seed, width, (1 << width) - 1, self.constants)

    def run(self, leaves):
        values = {"1'b0": 0, "1'b1": leaves.mask}
        mask = leaves.mask
        order = self.order()
        for instance in order:
            master, connections = self.netlist.cells[instance]
            model = self.models[master]
            if model.kind == "comb":
                if master.startswith("TIE"):
                    for pin, function in model.outputs.items():
                        if pin in connections:
                            value = function.call(mask)
                            if instance in self.tie_override:
                                value = mask if self.tie_override[instance] else 0
                            values[connections[pin]] = value
                    continue
                for pin, function in model.outputs.items():
                    if pin in connections:
                        arguments = [self.value(values, connections.get(name), leaves) for name in function.pins]
                        values[connections[pin]] = function.call(mask, *arguments)
        return values

    def value(self, values, net, leaves):
        if net is None:
            return 0
        if net in values:
            return values[net]
        driver = self.drivers.get(net)
        if driver is None:
            port = self.port_of_net.get(net)
            if port is None:
                value = 0
            else:
                value = leaves.get(("port", port))
        else:
            instance, pin = driver
            master, connections = self.netlist.cells[instance]
            model = self.models[master]
            if model.kind == "ff":
                state = leaves.get(("register", register_key(instance)))
                value = self.ff_output(model, pin, state, leaves.mask)
            elif model.kind == "icg":
                value = leaves.get(("clock", instance))
            else:
                value = leaves.get(("box", instance, pin))
        values[net] = value
        return value

    @staticmethod
    def ff_output(model, pin, state, mask):
        text = model.output_functions.get(pin, "").replace(" ", "")
        stored = state ^ mask if model.inverted else state
        if text in (model.cell.state,):
            return stored
        if text in ("!" + model.cell.state, f"({model.cell.state})'"):
            return stored ^ mask
        raise EcoError(f"{model.cell.name}: output {pin} = {text!r} is not read")

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        pending = {}
        users = {}
        for instance, (master, connections) in self.netlist.cells.items():
            model = self.models.get(master)
            if model is None or model.kind != "comb":
                continue
            count = 0
            for pin, net in connections.items():
                if pin in model.cell.outputs:
                    continue
                driver = self.drivers.get(net)
                if driver and self.models[self.netlist.cells[driver[0]][0]].kind == "comb":
                    count += 1
                    users.setdefault(driver[0], []).append(instance)
            pending[instance] = count
        ready = [instance for instance, count in pending.items() if count == 0]
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in users.get(instance, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise EcoError(f"{self.netlist.name}: combinational loop through {len(pending) - len(order)} cells")
        self._order = order
        return order

    def clock_path(self, instance, pin):
        """Root port, inverted flag and the clock gates on the way."""
        net = self.netlist.cells[instance][1].get(pin)
        gates = []
        inverted = False
        for _ in range(200):
            if net is None:
                raise EcoError(f"{self.netlist.name}: {instance} has an open clock pin")
            driver = self.drivers.get(net)
            if driver is None:
                port = self.port_of_net.get(net)
                if port is None:
                    raise EcoError(f"{self.netlist.name}: clock net {net} of {instance} has no driver")
                return port, inverted, gates
            source, out_pin = driver
            master, connections = self.netlist.cells[source]
            model = self.models[master]
            if model.kind == "icg":
                gates.append(source)
                net = connections.get(model.cell.gate_pins["clock"])
            elif model.kind == "comb" and len(model.outputs[out_pin].pins) == 1:
                function = model.outputs[out_pin]
                if function.call(1, 1) == 0:
                    inverted = not inverted
                net = connections.get(function.pins[0])
            else:
                raise EcoError(f"{self.netlist.name}: clock of {instance} passes {source} ({master})")
        raise EcoError(f"{self.netlist.name}: clock path of {instance} too deep")

    def gates_of(self, instance):
        cache = self.__dict__.setdefault("_gates", {})
        if instance not in cache:
            model = self.models[self.netlist.cells[instance][0]]
            clock_pin = [pin for pin in model.cell.inputs if pin in ("CLK", "clk")]
            if not clock_pin:
                raise EcoError(f"{self.netlist.name}: no clock pin on {instance}")
            cache[instance] = self.clock_path(instance, clock_pin[0])
        return cache[instance][2]

    def enable(self, gates, values, leaves):
        mask = leaves.mask
        enable = mask
        for gate in gates:
            master, connections = self.netlist.cells[gate]
            model = self.models[master]
            term = self.value(values, connections.get(model.cell.gate_pins["enable"]), leaves)
            test = model.cell.gate_pins.get("test")
            if test:
                term |= self.value(values, connections.get(test), leaves)
            enable &= term
        return enable

    def next_states(self, values, leaves, keys=None):
        """Next state of each register: enable ? next : state."""
        result = {}
        mask = leaves.mask
        for key, instance in self.registers.items():
            if keys is not None and key not in keys:
                continue
            master, connections = self.netlist.cells[instance]
            model = self.models[master]
            function = model.next_state
            arguments = [self.value(values, connections.get(name), leaves) for name in function.pins]
            data = function.call(mask, *arguments)
            if model.inverted:
                data ^= mask
            gates = self.gates_of(instance)
            enable = self.enable(gates, values, leaves)
            state = leaves.get(("register", key))
            result[key] = (enable & data) | (enable ^ mask) & state
        return result


class LeafValues:
    """Random values of the leaves, drawn from the seed and the leaf's own
    name, so that every netlist sees the same value at the same leaf."""

    def __init__(self, seed, width, mask, constants):
        self.seed = seed
        self.width = width
        self.mask = mask
        self.constants = constants
        self.values = {}
        self.quarter = width // 4

    def get(self, key):
        if key in self.values:
            return self.values[key]
        if key[0] == "port" and key[1] in self.constants:
            value = self.mask if self.constants[key[1]] else 0
        else:
            generator = random.Random(f"{self.seed}|{key!r}")
            uniform = generator.getrandbits(self.quarter)
            rest = self.width - self.quarter
            word = generator.getrandbits(rest)
            for _ in range(generator.choice((0, 1, 2, 3))):
                if generator.random() < 0.5:
                    word &= generator.getrandbits(rest)
                else:
                    word |= generator.getrandbits(rest)
            value = uniform | (word << self.quarter)
        self.values[key] = value
        return value
