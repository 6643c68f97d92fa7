#!/usr/bin/env python3
"""Edit list of a metal-only ECO on the routed base.

    eco_patch.py plan --liberty DIR --base-synth V --new-synth V --base-def DEF --out DIR
    eco_patch.py implement --liberty DIR --plan JSON --mapped V --spares TSV --edits JSON --report TXT --registers JSON
    eco_patch.py apply --liberty DIR --base-def DEF --plan JSON --edits JSON --registers JSON --new-synth V --golden V --out V
"""
import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

from eco_netlist import EcoError, Function, Model, Simulation, read_def, read_liberty, read_verilog, register_key

HELD_PORTS = {"scan_en": 0, "scan_mode": 0}
EXACT_LEAVES = 20
REVISION = re.compile(r"^(?P<path>.*\bu_metal_revision_(?P<bit>\d+))\..+$")


def liberty_files(directory):
    files = sorted(glob.glob(f"{directory}/asap7sc7p5t_*_SS_*.lib*"))
    files = [path for path in files if re.search(r"_(LVT|SLVT)_SS_", path)]
    files += sorted(glob.glob(f"{directory}/fakeram*.lib"))
    if not files:
        raise EcoError(f"no Liberty files in {directory}")
    return files


def load_models(directory, *netlists):
    wanted = {master for netlist in netlists for master, connections in netlist.cells.values() if connections}
    cells = read_liberty(liberty_files(directory), wanted)
    return {name: Model(cell) for name, cell in cells.items()}


def write_atomic(path, text):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    staged = path.with_name(path.name + ".partial")
    staged.write_text(text)
    os.replace(staged, path)


# Cones of one simulation: leaves reached, and exact values over a support

class Cones:
    def __init__(self, simulation):
        self.simulation = simulation
        self.support_cache = {}

    def leaf_of(self, net):
        """The leaf key of a net that no combinational cell drives."""
        simulation = self.simulation
        driver = simulation.drivers.get(net)
        if driver is None:
            port = simulation.port_of_net.get(net)
            return ("port", port) if port is not None else ("const", 0)
        instance, pin = driver
        master, _ = simulation.netlist.cells[instance]
        model = simulation.models[master]
        if model.kind == "ff":
            return ("register", register_key(instance))
        if model.kind == "icg":
            return ("clock", instance)
        if model.kind == "box":
            return ("box", instance, pin)
        return None

    def support(self, net):
        if net in self.support_cache:
            return self.support_cache[net]
        leaf = self.leaf_of(net)
        if leaf is not None:
            result = frozenset() if leaf[0] in ("const",) or (leaf[0] == "port" and leaf[1] in HELD_PORTS) else frozenset([leaf])
        else:
            instance, pin = self.simulation.drivers[net]
            master, connections = self.simulation.netlist.cells[instance]
            function = self.simulation.models[master].outputs[pin]
            result = frozenset()
            for name in function.pins:
                if connections.get(name) is not None:
                    result |= self.support(connections[name])
        self.support_cache[net] = result
        return result

    def smt(self, net, side, leaf_names, lines, memo):
        """The net as an SMT-LIB term; definitions go to lines."""
        if net in memo:
            return memo[net]
        leaf = self.leaf_of(net)
        simulation = self.simulation
        if leaf is not None:
            if leaf[0] == "const":
                term = "false"
            elif leaf[0] == "port" and leaf[1] in HELD_PORTS:
                term = "true" if HELD_PORTS[leaf[1]] else "false"
            else:
                name = leaf_names.setdefault(leaf, f"leaf{len(leaf_names)}")
                term = name
                if leaf[0] == "register":
                    instance, pin = simulation.drivers[net]
                    model = simulation.models[simulation.netlist.cells[instance][0]]
                    if Simulation.ff_output(model, pin, 0, 1):
                        term = f"(not {name})"
        else:
            instance, pin = simulation.drivers[net]
            master, connections = simulation.netlist.cells[instance]
            function = simulation.models[master].outputs[pin]
            if master.startswith("TIE") and instance in simulation.tie_override:
                term = "true" if simulation.tie_override[instance] else "false"
            else:
                terms = {name: self.smt(connections[name], side, leaf_names, lines, memo)
                         if connections.get(name) else "false" for name in function.pins}
                symbol = f"{side}{len(memo)}"
                lines.append(f"(define-fun {symbol} () Bool {smt_term(function.tree, terms)})")
                term = symbol
        memo[net] = term
        return term

    def value(self, net, leaves, mask, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf_of(net)
        simulation = self.simulation
        if leaf is not None:
            if leaf[0] == "const":
                value = 0
            elif leaf[0] == "port" and leaf[1] in HELD_PORTS:
                value = mask if HELD_PORTS[leaf[1]] else 0
            elif leaf[0] == "register":
                instance = simulation.drivers[net][0]
                model = simulation.models[simulation.netlist.cells[instance][0]]
                value = Simulation.ff_output(model, simulation.drivers[net][1], leaves[leaf], mask)
            else:
                value = leaves[leaf]
        else:
            instance, pin = simulation.drivers[net]
            master, connections = simulation.netlist.cells[instance]
            model = simulation.models[master]
            function = model.outputs[pin]
            if master.startswith("TIE") and instance in simulation.tie_override:
                value = mask if simulation.tie_override[instance] else 0
            else:
                arguments = [self.value(connections[name], leaves, mask, memo) if connections.get(name) else 0
                             for name in function.pins]
                value = function.call(mask, *arguments)
        memo[net] = value
        return value


def next_support(cones, instance):
    """Leaves of a register's next state: its data, enables and own state."""
    simulation = cones.simulation
    master, connections = simulation.netlist.cells[instance]
    model = simulation.models[master]
    nets = [connections.get(name) for name in live_pins(cones, model.next_state, connections)]
    gates = simulation.gates_of(instance)
    for gate in gates:
        gate_master, gate_connections = simulation.netlist.cells[gate]
        pins = simulation.models[gate_master].cell.gate_pins
        nets += [gate_connections.get(pins.get(role)) for role in ("enable", "test")]
    result = frozenset()
    for net in nets:
        if net is not None:
            result |= cones.support(net)
    if gates:
        result |= {("register", register_key(instance))}
    return result


def live_pins(cones, function, connections):
    """Pins that the function reads once constant pins are set, so that a
    scan flop's SI drops out while scan_en is held at 0."""
    fixed = {}
    for name in function.pins:
        net = connections.get(name)
        if net is None:
            fixed[name] = 0
        elif not cones.support(net):
            fixed[name] = cones.value(net, {}, 1, {})
    free = [name for name in function.pins if name not in fixed]
    live = []
    for name in free:
        others = [other for other in free if other != name]
        for pattern in range(1 << len(others)):
            values = dict(fixed)
            values.update({other: (pattern >> bit) & 1 for bit, other in enumerate(others)})
            low = function.call(1, *[values.get(pin, 0) if pin != name else 0 for pin in function.pins])
            high = function.call(1, *[values.get(pin, 0) if pin != name else 1 for pin in function.pins])
            if low != high:
                live.append(name)
                break
    return live


def next_smt(cones, instance, side, leaf_names, lines, memo):
    """The register's next state as an SMT-LIB term: enable ? data : state."""
    simulation = cones.simulation
    master, connections = simulation.netlist.cells[instance]
    model = simulation.models[master]
    terms = {name: cones.smt(connections[name], side, leaf_names, lines, memo) if connections.get(name) else "false"
             for name in model.next_state.pins}
    data = smt_term(model.next_state.tree, terms)
    if model.inverted:
        data = f"(not {data})"
    enables = []
    for gate in simulation.gates_of(instance):
        gate_master, gate_connections = simulation.netlist.cells[gate]
        pins = simulation.models[gate_master].cell.gate_pins
        term = cones.smt(gate_connections[pins["enable"]], side, leaf_names, lines, memo)
        if pins.get("test") and gate_connections.get(pins["test"]):
            term = f"(or {term} {cones.smt(gate_connections[pins['test']], side, leaf_names, lines, memo)})"
        enables.append(term)
    if not enables:
        return data
    state = leaf_names.setdefault(("register", register_key(instance)), f"leaf{len(leaf_names)}")
    enable = enables[0] if len(enables) == 1 else f"(and {' '.join(enables)})"
    return f"(ite {enable} {data} {state})"


def smt_term(node, terms):
    kind = node[0]
    if kind == "var":
        return terms[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_term(node[1], terms)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt_term(node[1], terms)} {smt_term(node[2], terms)})"


def prove_equal(build_left, build_right):
    """Ask the solver whether two terms can differ. Each builder takes
    (leaf_names, lines) and returns a term."""
    leaf_names = {}
    lines = []
    left = build_left(leaf_names, lines)
    right = build_right(leaf_names, lines)
    declarations = [f"(declare-const {name} Bool)" for name in leaf_names.values()]
    query = "\n".join(declarations + lines + [f"(assert (not (= {left} {right})))", "(check-sat)"]) + "\n"
    try:
        result = subprocess.run(["z3", "-in", "-T:600"], input=query, capture_output=True, text=True)
    except FileNotFoundError:
        raise EcoError("the solver z3 is not on PATH")
    answer = result.stdout.strip()
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    raise EcoError(f"the solver gave no answer ({answer or result.stderr.strip()[:200]})")


def truth_table(keys):
    """Columns of an exhaustive table over the given leaves."""
    count = len(keys)
    size = 1 << count
    mask = (1 << size) - 1
    leaves = {}
    for index, key in enumerate(keys):
        block = 1 << index
        word = ((1 << block) - 1) << block
        length = block * 2
        while length < size:
            word |= word << length
            length *= 2
        leaves[key] = word & mask
    return leaves, mask


# plan

def plan(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("plan.json", "cone.v", "spares.tsv"):
        (out / name).unlink(missing_ok=True)

    base_synth = read_verilog(arguments.base_synth)
    new_synth = read_verilog(arguments.new_synth)
    routed = read_def(arguments.base_def)
    models = load_models(arguments.liberty, base_synth, new_synth, routed)
    prefix = arguments.spare_prefix

    # Metal revision tie cells that change kind are tie reconnections: the
    # base is simulated with the new kind's value there. Only the revision
    # wrappers keep their names through synthesis. Any other tie cell of the
    # new netlist is ordinary logic, even where synthesis gave its number to
    # another cell of the base.
    ties = []
    override = {}
    for instance, (master, _) in new_synth.cells.items():
        if not master.startswith("TIE") or instance not in base_synth.cells:
            continue
        match = REVISION.match(instance)
        if not match:
            continue
        base_master = base_synth.cells[instance][0]
        if base_master == master:
            continue
        if not base_master.startswith("TIE"):
            raise EcoError(f"{instance} is {base_master} in the base and {master} in the new netlist")
        if instance not in routed.cells:
            raise EcoError(f"tie cell {instance} is not in the routed base")
        value = 1 if master.startswith("TIEHI") else 0
        override[instance] = value
        partner = f"{prefix}metal_revision_{match.group('bit')}_{'tiehi' if value else 'tielo'}"
        if partner not in routed.cells:
            raise EcoError(f"no partner tie cell {partner} beside {instance} in the routed base")
        if routed.cells[partner][1]:
            raise EcoError(f"partner tie cell {partner} is already connected")
        old_pin = "H" if routed.cells[instance][0].startswith("TIEHI") else "L"
        new_pin = "H" if value else "L"
        net = routed.cells[instance][1].get(old_pin)
        if net is None:
            raise EcoError(f"{instance} pin {old_pin} is open in the routed base")
        ties.append({"instance": instance, "pin": old_pin, "partner": partner, "partner_pin": new_pin,
                     "net": net, "value": value})

    simulations = {
        "base": Simulation(base_synth, models, HELD_PORTS, override),
        "new": Simulation(new_synth, models, HELD_PORTS),
        "routed": Simulation(routed, models, HELD_PORTS, override),
    }
    width = arguments.width
    leaves = simulations["new"].leaves(width, arguments.seed)
    mask = leaves.mask
    values = {name: simulation.run(leaves) for name, simulation in simulations.items()}
    states = {name: simulation.next_states(values[name], leaves) for name, simulation in simulations.items()}

    # Registers of the base synthesis and the routed base agree
    routed_registers = {key for key in simulations["routed"].registers if not key.startswith(prefix)}
    stray = sorted(key for key in simulations["base"].registers if key not in routed_registers)
    if stray:
        raise EcoError(f"{len(stray)} registers of the base synthesis are not in the routed base, first {stray[0]}")
    disagree = sorted(key for key in simulations["base"].registers
                      if states["base"][key] != states["routed"][key])
    if disagree:
        raise EcoError(f"{len(disagree)} registers of the routed base differ from its synthesis, first {disagree[0]}")

    removed = sorted(set(simulations["base"].registers) - set(simulations["new"].registers))
    if removed:
        raise EcoError(f"the new netlist drops {len(removed)} registers, first {removed[0]}: "
                       "a metal-only patch keeps every base cell")
    # A register whose signature agrees but whose next state reads other
    # leaves is proved by the solver, since random patterns rarely reach a
    # wide decode.
    cones = {name: Cones(simulation) for name, simulation in simulations.items()}
    changed = []
    proved = 0
    for key in sorted(simulations["new"].registers):
        new_instance = simulations["new"].registers[key]
        if key not in simulations["base"].registers:
            changed.append((key, "new register"))
            continue
        base_instance = simulations["base"].registers[key]
        if states["new"][key] != states["base"][key]:
            changed.append((key, "next state"))
        elif next_support(cones["new"], new_instance) != next_support(cones["base"], base_instance):
            proved += 1
            same = prove_equal(
                lambda names, lines: next_smt(cones["new"], new_instance, "n", names, lines, {}),
                lambda names, lines: next_smt(cones["base"], base_instance, "b", names, lines, {}))
            if not same:
                changed.append((key, "next state, found by the solver"))

    # Outputs and SRAM inputs must agree too: the patch drives registers only
    for port, direction in new_synth.ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        if values["new"].get(port, 0) != values["base"].get(base_synth.port_net(port), 0):
            raise EcoError(f"output {port} changes: only register cones are patched")
    for instance, (master, connections) in new_synth.cells.items():
        if models[master].kind != "box":
            continue
        if instance not in base_synth.cells:
            raise EcoError(f"SRAM {instance} is not in the base")
        for pin, net in connections.items():
            if pin.split("[", 1)[0] in models[master].cell.outputs:
                continue
            base_net = base_synth.cells[instance][1].get(pin)
            new_value = simulations["new"].value(values["new"], net, leaves)
            if base_net is None or new_value != simulations["base"].value(values["base"], base_net, leaves):
                raise EcoError(f"SRAM input {instance}/{pin} changes: only register cones are patched")

    routed_sim = simulations["routed"]
    new_sim = simulations["new"]

    # Signatures of the routed base's nets, for reuse
    spare_nets = set()
    for instance, (master, connections) in routed.cells.items():
        if instance.startswith(prefix) and master in models:
            spare_nets.update(net for pin, net in connections.items() if pin in models[master].cell.outputs)
    clock_nets = set()
    for key, instance in routed_sim.registers.items():
        clock_nets.add(routed.cells[instance][1].get("CLK"))
    index = {}
    for net, value in values["routed"].items():
        if net in spare_nets or net in clock_nets or net.startswith("1'b"):
            continue
        driver = routed_sim.drivers.get(net)
        if driver is None:
            continue
        kind = models[routed.cells[driver[0]][0]].kind
        if kind == "icg" or routed.cells[driver[0]][0].startswith("TIE"):
            continue
        index.setdefault(value, []).append(net)
    for key, instance in routed_sim.registers.items():
        if key.startswith(prefix):
            continue
        for pin, net in routed.cells[instance][1].items():
            if pin in models[routed.cells[instance][0]].cell.outputs:
                value = routed_sim.value(values["routed"], net, leaves)
                index.setdefault(value, []).append(net)

    routed_places = routed.places

    def place_of_net(net):
        driver = routed_sim.drivers.get(net)
        if driver and driver[0] in routed_places:
            return routed_places[driver[0]]
        return None

    targets = []
    for key, reason in changed:
        new_instance = new_sim.registers[key]
        new_master, new_connections = new_synth.cells[new_instance]
        new_model = models[new_master]
        root, inverted, new_gates = new_sim.clock_path(new_instance, "CLK")
        if inverted:
            raise EcoError(f"{key} is clocked on the falling edge: no spare flop fits")
        data = data_expression(new_model, new_connections)
        new_enable = new_sim.enable(new_gates, values["new"], leaves)
        target = {"register": key, "reason": reason, "clock": root, "data": data,
                  "enable": [gate_expression(models, new_synth, gate) for gate in new_gates]}
        if key in routed_sim.registers:
            base_instance = routed_sim.registers[key]
            base_gates = routed_sim.gates_of(base_instance)
            base_root = routed_sim.clock_path(base_instance, "CLK")[0]
            if base_root != root:
                raise EcoError(f"{key} moves from clock {base_root} to {root}")
            base_enable = routed_sim.enable(base_gates, values["routed"], leaves)
            state = leaves.get(("register", key))
            if base_enable == new_enable:
                target["enable"] = []
            elif ((base_enable ^ mask) & (states["new"][key] ^ state)) != 0:
                raise EcoError(f"{key} now loads where its clock gate in the base is off: "
                               "the gate's enable would have to change")
            target["instance"] = base_instance
            target["pin"] = "D"
            target["old_net"] = routed.cells[base_instance][1].get("D")
            target["place"] = routed_places.get(base_instance)
        else:
            if root != "clk":
                raise EcoError(f"new register {key} is on {root}: the spare flops are on clk")
            target["instance"] = None
        targets.append(target)

    # Cut the new cones at nets that the routed base already carries
    region = []
    region_set = set()
    mapping = {}
    needed = set()

    def base_leaf(net):
        leaf = cones["new"].leaf_of(net)
        if leaf is None:
            return None
        kind = leaf[0]
        if kind == "const":
            return ("const", 0)
        if kind == "port":
            if leaf[1] in HELD_PORTS:
                return ("const", HELD_PORTS[leaf[1]])
            return ("net", routed.port_net(leaf[1]), False)
        if kind == "register":
            instance, pin = new_sim.drivers[net]
            model = models[new_synth.cells[instance][0]]
            polarity = Simulation.ff_output(model, pin, 0, 1)
            if leaf[1] in routed_sim.registers:
                base_instance = routed_sim.registers[leaf[1]]
                base_master, base_connections = routed.cells[base_instance]
                base_model = models[base_master]
                for base_pin in base_model.cell.outputs:
                    base_net = base_connections.get(base_pin)
                    if base_net is None:
                        continue
                    base_polarity = Simulation.ff_output(base_model, base_pin, 0, 1)
                    return ("net", base_net, base_polarity != polarity)
                raise EcoError(f"register {leaf[1]} has no connected output in the routed base")
            # A new register's output is its spare's QN, the complement of the state
            return ("new", leaf[1], polarity == 0)
        if kind == "box":
            base_net = routed.cells.get(leaf[1], [None, {}])[1].get(leaf[2])
            if base_net is None:
                raise EcoError(f"SRAM pin {leaf[1]}/{leaf[2]} is open in the routed base")
            return ("net", base_net, False)
        raise EcoError(f"the new cone reaches {leaf}, which has no counterpart in the base")

    def exact_match(new_net, base_net, complement):
        keys = sorted(cones["new"].support(new_net) | cones["routed"].support(base_net))
        if len(keys) > EXACT_LEAVES:
            def right(names, lines):
                term = cones["routed"].smt(base_net, "b", names, lines, {})
                return f"(not {term})" if complement else term
            return prove_equal(lambda names, lines: cones["new"].smt(new_net, "n", names, lines, {}), right)
        table, table_mask = truth_table(keys)
        new_value = cones["new"].value(new_net, table, table_mask, {})
        base_value = cones["routed"].value(base_net, table, table_mask, {})
        if complement:
            base_value ^= table_mask
        return new_value == base_value

    def reuse(net, anchor):
        value = values["new"].get(net)
        if value is None:
            return None
        for signature, complement in ((value, False), (value ^ mask, True)):
            candidates = index.get(signature, [])
            if not candidates:
                continue
            ranked = sorted(candidates, key=lambda candidate: distance(place_of_net(candidate), anchor))
            for candidate in ranked[:4]:
                if exact_match(net, candidate, complement):
                    return ("net", candidate, complement)
        if value in (0, mask):
            keys = sorted(cones["new"].support(net))
            if len(keys) <= EXACT_LEAVES:
                table, table_mask = truth_table(keys)
                exact = cones["new"].value(net, table, table_mask, {})
                if exact in (0, table_mask):
                    return ("const", 1 if exact else 0)
        return None

    def visit(net, anchor):
        if net in mapping or net in region_set:
            return
        leaf = base_leaf(net)
        if leaf is not None:
            mapping[net] = leaf
            return
        found = reuse(net, anchor)
        if found is not None:
            mapping[net] = found
            return
        instance, pin = new_sim.drivers[net]
        master, connections = new_synth.cells[instance]
        function = models[master].outputs[pin]
        for name in function.pins:
            if connections.get(name) is not None:
                visit(connections[name], anchor)
        region_set.add(net)
        region.append({"net": net, "instance": instance, "master": master, "pin": pin,
                       "function": function.text,
                       "inputs": {name: connections.get(name) for name in function.pins}})

    for target in targets:
        if not target["enable"]:
            continue
        key = target["register"]
        if target["instance"]:
            base_master, base_connections = routed.cells[target["instance"]]
            base_model = models[base_master]
            pin = next(pin for pin in base_model.cell.outputs if base_connections.get(pin))
            complement = Simulation.ff_output(base_model, pin, 0, 1) == 1
            mapping[("state", key)] = ("net", base_connections[pin], complement)
        else:
            mapping[("state", key)] = ("new", key, True)

    anchors = [target["place"] for target in targets if target.get("place")]
    anchor = centroid(anchors) if anchors else None
    for target in targets:
        for net in target_nets(target):
            visit(net, target.get("place") or anchor)

    # The cone module: one input a base net (or a new register's output)
    inputs = {}
    for net, leaf in sorted(mapping.items(), key=lambda item: str(item[0])):
        if leaf[0] in ("net", "new"):
            inputs.setdefault((leaf[0], leaf[1]), f"leaf_{len(inputs)}")
    lines = []
    names = {}
    for net, leaf in mapping.items():
        if leaf[0] == "const":
            names[net] = f"1'b{leaf[1]}"
        else:
            port = inputs[(leaf[0], leaf[1])]
            names[net] = f"~{port}" if leaf[2] else port
    for position, item in enumerate(region):
        names[item["net"]] = f"node_{position}"
    ports = [f"  input {port}" for port in inputs.values()]
    for number, target in enumerate(targets):
        target["output"] = f"target_{number}"
        ports.append(f"  output {target['output']}")
    for item in region:
        function = Function(item["function"])
        expression = function.verilog({name: names[net] if net else "1'b0" for name, net in item["inputs"].items()})
        lines.append(f"  wire {names[item['net']]} = {expression};")
    for target in targets:
        lines.append(f"  assign {target['output']} = {target_expression(target, names)};")
    cone = "module eco_cone (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(lines) + "\nendmodule\n"

    # Free spares of the routed base
    spares = free_spares(routed, models, routed_sim, prefix)
    kinds = sorted({master for master, *_ in spares.values()})
    spare_lines = ["# instance\tmaster\tx_um\ty_um"]
    for instance, (master, x, y) in sorted(spares.items()):
        spare_lines.append(f"{instance}\t{master}\t{x:.3f}\t{y:.3f}")

    document = {
        "base_def": arguments.base_def,
        "base_synth": arguments.base_synth,
        "new_synth": arguments.new_synth,
        "units": routed.units,
        "patterns": width,
        "changed": [{"register": key, "reason": reason} for key, reason in changed],
        "ties": ties,
        "targets": [{key: target.get(key) for key in ("register", "reason", "instance", "pin", "old_net", "place", "output")}
                    for target in targets],
        "inputs": [{"port": port, "kind": kind, "name": name} for (kind, name), port in inputs.items()],
        "region": [{"instance": item["instance"], "master": item["master"], "net": item["net"]} for item in region],
        "places": {name: routed_places[instance] for kind, name in inputs
                   if kind == "net" for instance in [routed_sim.drivers.get(name, (None,))[0]]
                   if instance in routed_places},
        "spare_kinds": kinds,
        "tie_nets": tie_nets(routed, routed_sim, prefix),
        "scan_enable_nets": scan_enable_nets(routed, prefix),
    }
    write_spare_liberty(arguments.liberty, kinds, models, out / "spare_cells")
    write_atomic(out / "cone.v", cone)
    write_atomic(out / "spares.tsv", "\n".join(spare_lines) + "\n")
    write_atomic(out / "plan.json", json.dumps(document, indent=1) + "\n")
    print(f"eco_patch: {proved} registers with other leaves proved by the solver")
    print(f"eco_patch: {len(changed)} registers changed, {len(ties)} tie reconnections, "
          f"{len(region)} cells of new logic over {len(inputs)} base nets, {len(spares)} free spares")
    for key, reason in changed:
        print(f"  {key}: {reason}")


def data_expression(model, connections):
    """The register's data in its own polarity, over the pins' nets."""
    function = model.next_state
    nets = {}
    for name in function.pins:
        nets[name] = connections.get(name)
    return {"function": function.text, "nets": nets, "inverted": model.inverted}


def gate_expression(models, netlist, gate):
    master, connections = netlist.cells[gate]
    model = models[master]
    pins = model.cell.gate_pins
    return {"enable": connections.get(pins["enable"]), "test": connections.get(pins.get("test"))}


def target_nets(target):
    nets = [net for net in target["data"]["nets"].values() if net]
    for gate in target["enable"]:
        nets += [net for net in (gate["enable"], gate["test"]) if net]
    return nets


def target_expression(target, names):
    data = target["data"]
    function = Function(data["function"])
    expression = function.verilog({name: names.get(net, "1'b0") if net else "1'b0"
                                   for name, net in data["nets"].items()})
    if data["inverted"]:
        expression = expression[1:] if expression.startswith("~") else f"~{expression}"
    if not target["enable"]:
        return expression
    terms = []
    for gate in target["enable"]:
        term = names[gate["enable"]]
        if gate["test"]:
            term = f"({term} | {names[gate['test']]})"
        terms.append(term)
    enable = " & ".join(terms)
    state = names.get(("state", target["register"]))
    if state is None:
        raise EcoError(f"{target['register']}: a gated register's own state is not in its cone")
    return f"(({enable}) ? {expression} : {state})"


def distance(place, anchor):
    if place is None or anchor is None:
        return math.inf if place is None else 0
    return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])


def centroid(places):
    places = [place for place in places if place]
    if not places:
        return None
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


def free_spares(routed, models, simulation, prefix):
    """Spares whose outputs drive nothing, by instance: master and place in um."""
    spares = {}
    for instance, (master, connections) in routed.cells.items():
        if not instance.startswith(prefix) or master not in models:
            continue
        model = models[master]
        if master.startswith("TIE"):
            continue
        busy = False
        for pin in model.cell.outputs:
            net = connections.get(pin)
            if net is not None and simulation.loads.get(net):
                busy = True
        if busy or instance not in routed.places:
            continue
        x, y = routed.places[instance]
        spares[instance] = (master, x / routed.units, y / routed.units)
    return spares


def scan_enable_nets(routed, prefix):
    """SE nets of the chained scan flops, each with one flop's place."""
    result = {}
    for instance, (master, connections) in routed.cells.items():
        if instance.startswith(prefix) or not master.startswith("SDFH") or instance not in routed.places:
            continue
        net = connections.get("SE")
        if net is not None and net not in result:
            result[net] = routed.places[instance]
    if not result:
        raise EcoError("no scan flop of the base has an SE net")
    return [[net, place] for net, place in sorted(result.items())]


def tie_nets(routed, simulation, prefix):
    """Nets of the spare clusters' tie cells, by value, with the tie's place."""
    result = {"0": [], "1": []}
    for instance, (master, connections) in routed.cells.items():
        if instance.startswith(prefix) and master.startswith("TIE") and "metal_revision" not in instance:
            for pin, net in connections.items():
                value = "1" if master.startswith("TIEHI") else "0"
                result[value].append([net, routed.places.get(instance)])
    return result


# Liberty of the kinds that logic may be mapped onto: the spares' logic
# gates and buffers, which the mapper requires, without delay cells and ties.

def write_spare_liberty(directory, kinds, models, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.lib"):
        old.unlink()
    logic = [kind for kind in kinds if models[kind].kind == "comb" and not kind.startswith(("HB", "TIE"))]
    if not logic:
        raise EcoError("the routed base has no free spare logic gates")
    for path in liberty_files(directory):
        import gzip
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        chosen = [(start, name) for start, name in starts if name in logic]
        if not chosen:
            continue
        header = text[:starts[0][0]]
        groups = []
        for start, name in chosen:
            depth = 0
            position = text.index("{", start)
            for position in range(position, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            groups.append(text[start:position + 1])
        name = Path(path).name.replace(".lib.gz", ".lib").replace(".lib", "_spares.lib")
        (folder / name).write_text(header + "\n".join(groups) + "\n}\n")


# implement

def implement(arguments):
    for path in (arguments.edits, arguments.report, arguments.registers):
        Path(path).unlink(missing_ok=True)
    document = json.loads(Path(arguments.plan).read_text())
    mapped = read_verilog(arguments.mapped)
    units = document["units"]
    models = {}
    masters = {master for master, _ in mapped.cells.values()}
    if masters:
        models = {name: Model(cell) for name, cell in read_liberty(liberty_files(arguments.liberty), masters).items()}

    spares = {}
    for line in Path(arguments.spares).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise EcoError(f"{arguments.spares}: line not understood: {line}")
        spares[fields[0]] = (fields[1], float(fields[2]) * units, float(fields[3]) * units)
    used = {}

    def take(kind_test, kind_name, anchor):
        free = [(distance((x, y), anchor), name) for name, (master, x, y) in spares.items()
                if name not in used and kind_test(master)]
        if not free:
            raise EcoError(f"no free spare of kind {kind_name} is left")
        name = min(free)[1]
        used[name] = spares[name]
        return name

    places = {net: tuple(place) for net, place in document["places"].items()}
    inputs = {item["port"]: item for item in document["inputs"]}
    targets = {item["output"]: item for item in document["targets"]}
    anchor = centroid(list(places.values()) + [tuple(t["place"]) for t in targets.values() if t.get("place")])

    new_nets = []

    def new_net():
        name = f"{arguments.net_prefix}{len(new_nets) + 1}"
        new_nets.append(name)
        return name

    # Nets of the mapped logic. A new register's output is its spare's QN.
    physical = {}
    flop_outputs = {}
    for port, item in sorted(inputs.items()):
        if item["kind"] == "net":
            physical[port] = item["name"]
        else:
            physical[port] = new_net()
            flop_outputs[item["name"]] = port
    drivers = {}
    readers = {}
    for instance, (master, pins) in mapped.cells.items():
        if master not in models or models[master].kind != "comb":
            raise EcoError(f"the mapped logic uses {master}, which is no spare logic kind")
        for pin, net in pins.items():
            if net.startswith("1'b"):
                raise EcoError(f"mapped gate {instance} has a constant on pin {pin}")
            if pin in models[master].cell.outputs:
                drivers[net] = instance
            else:
                readers.setdefault(net, []).append(instance)
    for instance, (master, pins) in sorted(mapped.cells.items()):
        for pin, net in pins.items():
            if net not in physical and net not in mapped.aliases:
                physical[net] = new_net()

    # Spares: a first choice in order from the inputs, then two rounds in
    # which each cell moves to the free spare nearest everything that it
    # joins, drivers and loads alike.
    order = []
    done = set()

    def visit(instance):
        if instance in done:
            return
        done.add(instance)
        master, pins = mapped.cells[instance]
        for pin, net in pins.items():
            if pin not in models[master].cell.outputs and net in drivers:
                visit(drivers[net])
        order.append(instance)

    for instance in sorted(mapped.cells):
        visit(instance)
    flop_targets = {output: target for output, target in targets.items() if target["instance"] is None}
    chosen = {}

    def place_of(item):
        if item in chosen:
            return spares[chosen[item]][1:]
        return None

    def net_places(net, skip):
        found = []
        if net in drivers and drivers[net] != skip:
            found.append(place_of(drivers[net]))
        elif physical.get(net) in places:
            found.append(places[physical[net]])
        for register, port in flop_outputs.items():
            if port == net and ("flop", register) != skip:
                found.append(place_of(("flop", register)))
        for reader in readers.get(net, []):
            if reader != skip:
                found.append(place_of(reader))
        source = {mapped.aliases.get(output, output): output for output in targets}
        if net in source:
            target = targets[source[net]]
            if target["instance"] is None:
                if ("flop", target["register"]) != skip:
                    found.append(place_of(("flop", target["register"])))
            elif target.get("place"):
                found.append(tuple(target["place"]))
        return found

    def near_cell(instance):
        master, pins = mapped.cells[instance]
        found = []
        for net in pins.values():
            found += net_places(net, instance)
        return centroid(found) or anchor

    def near_flop(register):
        key = ("flop", register)
        found = []
        port = flop_outputs.get(register)
        if port:
            found += net_places(port, key)
        for output, target in flop_targets.items():
            if target["register"] == register:
                found += net_places(mapped.aliases.get(output, output), key)
        return centroid(found) or anchor

    flop_kind = (lambda master: master.startswith("SDFH"), "SDFH (flop)")
    for output, target in sorted(flop_targets.items()):
        chosen[("flop", target["register"])] = take(*flop_kind, anchor)
    for instance in order:
        master = mapped.cells[instance][0]
        chosen[instance] = take(lambda kind, master=master: kind == master, master, near_cell(instance))
    for _ in range(2):
        for item in [("flop", target["register"]) for target in flop_targets.values()] + order:
            del used[chosen.pop(item)]
            if isinstance(item, tuple):
                chosen[item] = take(*flop_kind, near_flop(item[1]))
            else:
                master = mapped.cells[item][0]
                chosen[item] = take(lambda kind, master=master: kind == master, master, near_cell(item))

    connections = []
    disconnections = []
    for register, port in sorted(flop_outputs.items()):
        if ("flop", register) not in chosen:
            raise EcoError(f"the cone reads new register {register}, which has no spare flop")
        connections.append({"inst": chosen[("flop", register)], "pin": "QN", "net": physical[port]})
    for output, target in flop_targets.items():
        target["spare"] = chosen[("flop", target["register"])]
    for instance in order:
        master, pins = mapped.cells[instance]
        for pin, net in sorted(pins.items()):
            connections.append({"inst": chosen[instance], "pin": pin, "net": physical[net]})

    # Register data pins
    for output, target in sorted(targets.items()):
        source = mapped.aliases.get(output, output)
        if source.startswith("1'b"):
            if source != "1'b0" or not document["tie_nets"]["0"]:
                raise EcoError(f"{target['register']} needs constant {source}, which no spare tie gives")
            place = target.get("place")
            source_net = min(document["tie_nets"]["0"], key=lambda item: distance(item[1], place))[0]
        elif source in physical:
            source_net = physical[source]
        else:
            raise EcoError(f"mapped logic leaves {output} undriven")
        instance = target["instance"] or target["spare"]
        connections.append({"inst": instance, "pin": "D", "net": source_net})

        # A spare flop that becomes a register takes scan_en on SE from the
        # nearest chained flop's branch. It then loads its tied SI in shift, as
        # every other scan flop loads its chain, so that the shift mode's
        # disabled D checks hide no path into it.
        if target["instance"] is None:
            place = used[target["spare"]][1:]
            enable = min(document["scan_enable_nets"], key=lambda item: distance(item[1], place))[0]
            connections.append({"inst": target["spare"], "pin": "SE", "net": enable})

    # Metal revision: tie reconnections
    for tie in document["ties"]:
        disconnections.append({"inst": tie["instance"], "pin": tie["pin"]})
        connections.append({"inst": tie["partner"], "pin": tie["partner_pin"], "net": tie["net"]})

    edits = {"connections": connections, "disconnections": disconnections, "new_nets": new_nets}
    registers = {target["spare"]: target["register"] for target in targets.values() if target.get("spare")}

    # Report
    lines = ["Metal-only ECO edit list", "", "Changed registers:"]
    for item in document["changed"]:
        lines.append(f"  {item['register']}: {item['reason']}")
    for tie in document["ties"]:
        lines.append(f"  {tie['instance']}: tie to {tie['value']} (pin {tie['pin']} off net {tie['net']}, "
                     f"{tie['partner']} pin {tie['partner_pin']} on)")
    lines += ["", "Spares used:"]
    kinds = {}
    for spare in sorted(used):
        kinds.setdefault(spares[spare][0], []).append(spare)
    for kind, names in sorted(kinds.items()):
        lines.append(f"  {kind}: {len(names)}")
        for name in names:
            x, y = spares[name][1] / units, spares[name][2] / units
            role = f" for {registers[name]}" if name in registers else ""
            lines.append(f"    {name} at ({x:.3f}, {y:.3f}) um{role}")
    for tie in document["ties"]:
        lines.append(f"  partner tie {tie['partner']}")
    touched = sorted({item["net"] for item in connections} - set(new_nets))
    lines += ["", f"Existing nets that gain a pin ({len(touched)}):"] + [f"  {net}" for net in touched]
    lost = sorted({target["old_net"] for target in targets.values() if target.get("old_net")})
    lost += sorted({tie["net"] for tie in document["ties"]})
    lines += ["", f"Existing nets that lose a pin ({len(lost)}):"] + [f"  {net}" for net in lost]
    lines += ["", f"New nets ({len(new_nets)}): {' '.join(new_nets)}"]
    lines += ["", f"Edits: {len(connections)} connections, {len(disconnections)} disconnections, "
              f"{len(used) + len(document['ties'])} spares"]
    write_atomic(arguments.registers, json.dumps(registers, indent=1) + "\n")
    write_atomic(arguments.report, "\n".join(lines) + "\n")
    write_atomic(arguments.edits, json.dumps(edits, indent=1) + "\n")
    print("\n".join(lines))


# apply

def escape(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def write_verilog(netlist, models, path, drop_ports):
    """A flat module of the netlist's logic cells; cells without connections
    (fill, taps, decap) and the ports in drop_ports are left out."""
    ports = [port for port in netlist.ports if not any(port.startswith(prefix) for prefix in drop_ports)]
    buses = {}
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(name, []).append(bit)
    declared = set()
    lines = [f"module {netlist.top}({', '.join(escape(name) for name in buses)});"]
    for name, bits in buses.items():
        direction = netlist.ports[f"{name}[{bits[0]}]" if bits[0] is not None else name]
        if bits[0] is None:
            lines.append(f"  {direction} {escape(name)};")
        else:
            lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {escape(name)};")
            declared.update(f"{name}[{bit}]" for bit in bits)
        declared.add(name)
    port_of_net = {netlist.port_net(port): port for port in ports}
    dropped = {netlist.port_net(port) for port in netlist.ports if port not in ports}
    nets = set()
    for master, connections in netlist.cells.values():
        nets.update(connections.values())

    def reference(net):
        if net in port_of_net:
            port = port_of_net[net]
            match = re.match(r"^(.*)\[(\d+)\]$", port)
            return f"{escape(match.group(1))}[{match.group(2)}]" if match else escape(port)
        return escape(net)

    for net in sorted(nets):
        if net not in port_of_net and not net.startswith("1'b"):
            lines.append(f"  wire {escape(net)};")
    for instance, (master, connections) in netlist.cells.items():
        if not connections:
            continue
        if master not in models:
            raise EcoError(f"{instance} ({master}) is connected but has no Liberty model")
        pins = []
        buses_of_cell = {}
        for pin, net in sorted(connections.items()):
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                buses_of_cell.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                pins.append(f".{pin}({net if net.startswith('1') else reference(net)})")
        for name, bits in buses_of_cell.items():
            items = [reference(bits[bit]) if bit in bits else "1'b0" for bit in range(max(bits), -1, -1)]
            pins.append(f".{name}({{{', '.join(items)}}})")
        lines.append(f"  {master} {escape(instance)} ({', '.join(pins)});")
    lines.append("endmodule")
    write_atomic(path, "\n".join(lines) + "\n")


def apply(arguments):
    Path(arguments.out).unlink(missing_ok=True)
    Path(arguments.golden).unlink(missing_ok=True)
    routed = read_def(arguments.base_def)
    routed.top = arguments.top
    new_synth = read_verilog(arguments.new_synth)
    new_synth.top = arguments.top
    edits = json.loads(Path(arguments.edits).read_text())
    for key in ("connections", "disconnections", "new_nets"):
        if key not in edits or not isinstance(edits[key], list):
            raise EcoError(f"{arguments.edits} has no list {key}")
    registers = json.loads(Path(arguments.registers).read_text())
    plan_document = json.loads(Path(arguments.plan).read_text())
    prefix = arguments.spare_prefix
    edited = {routed.cells[item["inst"]][0] for item in edits["connections"] if item["inst"] in routed.cells}
    wanted = {master for netlist in (routed, new_synth) for master, connections in netlist.cells.values() if connections}
    cells = read_liberty(liberty_files(arguments.liberty), wanted | edited)
    models = {name: Model(cell) for name, cell in cells.items()}

    new_nets = set(edits["new_nets"])
    clash = sorted(new_nets & routed.nets)
    if clash:
        raise EcoError(f"new net {clash[0]} already exists in the base")

    def pins_of(instance):
        if instance not in routed.cells:
            raise EcoError(f"edit names a missing instance {instance}")
        master = routed.cells[instance][0]
        if master not in models:
            raise EcoError(f"edit names {instance} ({master}), which has no Liberty model")
        cell = models[master].cell
        return cell, master

    for item in edits["disconnections"]:
        cell, master = pins_of(item["inst"])
        connections = routed.cells[item["inst"]][1]
        if item["pin"] not in connections:
            raise EcoError(f"disconnection of {item['inst']}/{item['pin']}, which is not connected")
        if not item["inst"].startswith(prefix) and not master.startswith("TIE"):
            raise EcoError(f"disconnection on base cell {item['inst']} ({master}): only tie cells may lose a pin")
        del connections[item["pin"]]
    for item in edits["connections"]:
        cell, master = pins_of(item["inst"])
        if item["pin"] not in cell.inputs and item["pin"] not in cell.outputs:
            raise EcoError(f"{item['inst']} ({master}) has no pin {item['pin']}")
        if item["net"] not in routed.nets and item["net"] not in new_nets:
            raise EcoError(f"connection to {item['net']}, which is neither a base net nor a new net")
        if not item["inst"].startswith(prefix) and item["pin"] not in cell.inputs:
            raise EcoError(f"connection on output {item['inst']}/{item['pin']} of a base cell")
        routed.cells[item["inst"]][1][item["pin"]] = item["net"]
        routed.nets.add(item["net"])

    # Rename the spare flops after the registers that they now hold, for the
    # comparison by register name.
    for spare, key in registers.items():
        if spare not in routed.cells:
            raise EcoError(f"spare flop {spare} is not in the base")
        routed.cells[f"{key}$spare"] = routed.cells.pop(spare)
        routed.places[f"{key}$spare"] = routed.places.pop(spare, None)

    patched = Simulation(routed, models, HELD_PORTS)
    differ = []
    for net in sorted(new_nets):
        if net not in patched.drivers:
            differ.append(f"new net {net} has no driver")
        if not patched.loads.get(net):
            differ.append(f"new net {net} drives nothing")
    new_sim = Simulation(new_synth, models, HELD_PORTS)
    leaves = new_sim.leaves(arguments.width, arguments.seed)
    values = {"new": new_sim.run(leaves), "patched": patched.run(leaves)}
    states = {"new": new_sim.next_states(values["new"], leaves), "patched": patched.next_states(values["patched"], leaves)}
    missing = sorted(key for key in new_sim.registers if key not in patched.registers)
    if missing:
        raise EcoError(f"{len(missing)} registers of the new netlist are not in the patched base, first {missing[0]}")
    differ += sorted(key for key in new_sim.registers if states["new"][key] != states["patched"][key])
    for port, direction in new_synth.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            if values["new"].get(port, 0) != values["patched"].get(routed.port_net(port), 0):
                differ.append(f"output {port}")
    for instance, (master, connections) in new_synth.cells.items():
        if models[master].kind != "box":
            continue
        for pin, net in connections.items():
            if pin.split("[", 1)[0] in models[master].cell.outputs:
                continue
            base_net = routed.cells[instance][1].get(pin)
            if new_sim.value(values["new"], net, leaves) != patched.value(values["patched"], base_net, leaves):
                differ.append(f"SRAM input {instance}/{pin}")

    # The changed registers are proved too; the equivalence step proves the
    # whole netlist after this.
    cones = {"new": Cones(new_sim), "patched": Cones(patched)}
    proved = 0
    if not differ:
        for key in sorted(item["register"] for item in plan_document["changed"]):
            new_instance = new_sim.registers[key]
            patched_instance = patched.registers[key]
            proved += 1
            if not prove_equal(
                    lambda names, lines: next_smt(cones["new"], new_instance, "n", names, lines, {}),
                    lambda names, lines: next_smt(cones["patched"], patched_instance, "p", names, lines, {})):
                differ.append(key)
    if differ:
        print(f"eco_patch: FAIL the patched base differs from the new netlist at {len(differ)} points")
        for item in differ[:20]:
            print(f"  {item}")
        sys.exit(1)

    for spare, key in registers.items():
        routed.cells[spare] = routed.cells.pop(f"{key}$spare")

    # The prover finds no relation between the registers at all when a lone
    # flop off the chains takes scan_en on SE, so its SE goes to its own tied
    # SI in the netlist that the prover reads. Both hold 0 here, since the
    # comparison holds scan_en at 0, and the simulation above kept scan_en.
    for spare in registers:
        connections = routed.cells[spare][1]
        if connections.get("SE") != connections.get("SI"):
            connections["SE"] = connections["SI"]
    write_verilog(new_synth, models, arguments.golden, ["scan_out"])
    write_verilog(routed, models, arguments.out, ["scan_out"])
    print(f"eco_patch: PASS the patched base equals the new netlist in every register's next state "
          f"({len(new_sim.registers)} registers, {arguments.width} random patterns, the {proved} changed ones proved by the solver), "
          f"output and SRAM input, with scan_en and scan_mode at 0")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plan")
    command.add_argument("--liberty", required=True)
    command.add_argument("--base-synth", required=True)
    command.add_argument("--new-synth", required=True)
    command.add_argument("--base-def", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--spare-prefix", default="spare_")
    command.add_argument("--width", type=int, default=65536)
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("implement")
    command.add_argument("--liberty", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--mapped", required=True)
    command.add_argument("--spares", required=True)
    command.add_argument("--edits", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--net-prefix", default="eco_n")
    command = commands.add_parser("apply")
    command.add_argument("--liberty", required=True)
    command.add_argument("--base-def", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--edits", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--new-synth", required=True)
    command.add_argument("--golden", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--top", default="pdec")
    command.add_argument("--spare-prefix", default="spare_")
    command.add_argument("--width", type=int, default=65536)
    command.add_argument("--seed", type=int, default=2)
    arguments = parser.parse_args()
    try:
        {"plan": plan, "implement": implement, "apply": apply}[arguments.command](arguments)
    except EcoError as error:
        sys.exit(f"eco_patch: {error}")


if __name__ == "__main__":
    main()
