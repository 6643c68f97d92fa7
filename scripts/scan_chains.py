#!/usr/bin/env python3
"""Trace the scan chains of a netlist and compare them with the chain list.

usage: scan_chains.py NETLIST CHAINS.tsv PLUSARGS_OUT
"""
import re
import sys

CHAIN_CLOCKS = {**{index: "clk" for index in range(8)}, 8: "fab_clk", 9: "rp_clk"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
LOCKUP = re.compile(r"^DFFLQN")
TIE_LOW = re.compile(r"^TIELO")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "H", "L"}
SPARE = "spare_"


def fail(message):
    sys.exit(f"scan_chains: {message}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    loads = {}
    drivers = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = net_name(name)
        pins = {}
        for pin, net in pin_pattern.findall(body):
            net = net_name(net)
            pins[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        cells[name] = (master, pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells, loads, drivers


def read_chain_list(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != ["chain", "domain", "position", "instance"]:
        fail(f"{path} has no chain, domain, position, instance header")
    for row in rows[1:]:
        if len(row) != 4 or not row[0].isdigit() or not row[2].isdigit():
            fail(f"{path}: unreadable line {row}")
        chain, domain, position, instance = int(row[0]), row[1], int(row[2]), row[3]
        members = chains.setdefault(chain, (domain, []))[1]
        if position != len(members):
            fail(f"{path}: chain {chain} position {position} out of order")
        members.append(instance)
    return chains


def next_stage(net, cells, loads, lockups):
    """Scan inputs and scan outputs reached from a net through repeaters and
    falling-edge lockup flops, each with the number of inversions passed on
    the way. Lockups passed are added to lockups."""
    reached = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            reached.append((net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                reached.append((name, inversions))
            elif REPEATER.match(master) and pin == "A":
                queue.append((pins["Y"], inversions + bool(INVERTER.match(master))))
            elif LOCKUP.match(master) and pin == "D":
                lockups.append(name)
                queue.append((pins["QN"], inversions + 1))
    return reached


def clock_port(net, cells, drivers):
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if CLOCK_GATE.match(master):
            net = pins["CLK"]
        elif REPEATER.match(master):
            net = pins["A"]
        else:
            return f"{name}/{pin}"
    return net


def source(net, cells, drivers):
    """Where a net comes from through repeaters, and how many inverters."""
    inversions = 0
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if not REPEATER.match(master):
            return f"{name}/{pin}", inversions
        inversions += bool(INVERTER.match(master))
        net = pins["A"]
    return net, inversions


def trace(cells, loads, drivers):
    chains = {}
    for chain, clock in CHAIN_CLOCKS.items():
        members = []
        inverters = 0
        lockups = []
        net = f"scan_in[{chain}]"
        while True:
            reached = next_stage(net, cells, loads, lockups)
            if len(reached) != 1:
                where = members[-1] if members else net
                found = ", ".join(name for name, _ in reached) or "nothing"
                fail(f"chain {chain} after {where} reaches {found}")
            name, inversions = reached[0]
            inverters += inversions
            if name == f"scan_out[{chain}]":
                break
            if name.startswith("scan_out["):
                fail(f"chain {chain} ends at {name} after {len(members)} flops")
            if name in members:
                fail(f"chain {chain} loops at {name}")
            members.append(name)
            master, pins = cells[name]
            domain = clock_port(pins["CLK"], cells, drivers)
            if domain != clock:
                fail(f"chain {chain} flop {name} is clocked from {domain}, not {clock}")
            net = pins["QN"]
        for name in lockups:
            domain = clock_port(cells[name][1]["CLK"], cells, drivers)
            if domain != clock:
                fail(f"chain {chain} lockup {name} is clocked from {domain}, not {clock}")
        chains[chain] = (members, inverters, len(lockups))
    return chains


def main(netlist_path, chains_path, plusargs_path):
    cells, loads, drivers = read_netlist(netlist_path)
    listed = read_chain_list(chains_path)
    traced = trace(cells, loads, drivers)

    # Traced chains against the list
    if sorted(listed) != sorted(traced):
        fail(f"{chains_path} lists chains {sorted(listed)}, the netlist has {sorted(traced)}")
    mismatches = 0
    for chain, (members, inverters, _) in traced.items():
        domain, expected = listed[chain]
        if domain != CHAIN_CLOCKS[chain]:
            print(f"chain {chain}: listed in {domain}, planned in {CHAIN_CLOCKS[chain]}")
            mismatches += 1
        if members != expected:
            mismatches += 1
            if len(members) != len(expected):
                print(f"chain {chain}: {len(members)} flops in the netlist, {len(expected)} listed")
            for position, (got, want) in enumerate(zip(members, expected)):
                if got != want:
                    print(f"chain {chain} position {position}: netlist has {got}, list has {want}")
                    break

    # Scan flops left out. Spare flops must be: D, SI and SE tied low, QN open.
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    spare_flops = {name for name in scan_flops if name.startswith(SPARE)}
    scan_flops -= spare_flops
    chained = {name for members, _, _ in traced.values() for name in members}
    for name in sorted(scan_flops - chained)[:10]:
        print(f"scan flop {name} is on no chain")
    spares_chained = spare_flops & chained
    for name in sorted(spares_chained)[:10]:
        print(f"spare flop {name} is on a chain")
    spares_loose = set()
    for name in sorted(spare_flops):
        pins = cells[name][1]
        for pin in ("D", "SI", "SE"):
            origin, _ = source(pins.get(pin, ""), cells, drivers)
            driver = cells.get(origin.split("/")[0], ("", {}))[0]
            if not (origin.endswith("/L") and TIE_LOW.match(driver)):
                spares_loose.add(name)
                if len(spares_loose) <= 10:
                    print(f"spare flop {name}: {pin} comes from {origin or 'nothing'}, not a TIELO")
        if loads.get(pins.get("QN", ""), []):
            spares_loose.add(name)
            print(f"spare flop {name}: QN drives {len(loads[pins['QN']])} loads")

    # Every clock gate must open in shift
    clock_gates = [name for name, (master, _) in cells.items() if CLOCK_GATE.match(master)]
    closed_gates = 0
    for name in clock_gates:
        origin, inversions = source(cells[name][1].get("SE", ""), cells, drivers)
        if origin != "scan_en" or inversions % 2:
            closed_gates += 1
            if closed_gates <= 10:
                print(f"clock gate {name}: SE comes from {origin or 'nothing'}, not scan_en")

    for chain, (members, inverters, _) in traced.items():
        print(f"scan_chain{chain}_flops {len(members)}")
    print(f"scan_inverters_between_stages {sum(inverters for _, inverters, _ in traced.values())}")
    print(f"scan_lockups {sum(lockups for _, _, lockups in traced.values())}")
    print(f"scan_flops {len(scan_flops)}")
    print(f"scan_flops_unchained {len(scan_flops - chained)}")
    print(f"scan_spare_flops {len(spare_flops)} (off the chains, D, SI and SE tied low, QN open)")
    print(f"scan_spare_flops_chained {len(spares_chained)}")
    print(f"scan_spare_flops_not_tied {len(spares_loose)}")
    print(f"scan_chain_mismatches {mismatches}")
    print(f"scan_clock_gates {len(clock_gates)}")
    print(f"scan_clock_gates_off_scan_en {closed_gates}")
    if mismatches or scan_flops - chained or spares_chained or spares_loose or closed_gates:
        sys.exit(1)

    # Lengths and parities for the flush
    with open(plusargs_path, "w") as out:
        for chain, (members, inverters, _) in traced.items():
            out.write(f"+length{chain}={len(members)} +inverts{chain}={(len(members) + inverters) % 2}\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    main(*sys.argv[1:])
