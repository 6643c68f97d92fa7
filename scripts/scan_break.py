#!/usr/bin/env python3
"""Broken copies of a scan-stitched netlist for the shift checks.

usage: scan_break.py NETLIST CHAINS.tsv OUT_DIR
"""
import re
import sys
from pathlib import Path


GATE = "u_write_fifo.g_write_stream.g_storage[0].u_entry_gate.gate_cell"


def fail(message):
    sys.exit(f"scan_break: {message}")


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "chain":
            continue
        chains.setdefault(int(fields[0]), []).append(fields[3])
    return chains


def cell_pattern(name):
    return re.compile(r"(\s\\?" + re.escape(name) + r"\s+\()(.*?)(\);)", re.S)


def pin(text, name, pin_name):
    match = cell_pattern(name).search(text)
    if not match:
        fail(f"no cell {name}")
    found = re.search(r"\." + pin_name + r"\(([^()]*)\)", match.group(2))
    if not found:
        fail(f"cell {name} has no pin {pin_name}")
    return found.group(1).strip()


def connect(text, name, pin_name, net):
    pattern = cell_pattern(name)
    match = pattern.search(text)
    if not match:
        fail(f"no cell {name}")
    body, count = re.subn(r"(\." + pin_name + r"\()[^()]*(\))", lambda m: m.group(1) + net + " " + m.group(2), match.group(2))
    if count != 1:
        fail(f"cell {name} has {count} {pin_name} pins")
    return text[:match.start(2)] + body + text[match.end(2):]


def main(netlist_path, chains_path, out_dir):
    text = Path(netlist_path).read_text()
    chains = read_chains(chains_path)
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    # Open scan input
    # The net is declared and left undriven, so the flop shifts in z.
    flop = chains[0][len(chains[0]) // 2]
    cut = connect(text, flop, "SI", "scan_cut_open")
    declaration = " output [9:0] scan_out;\n"
    if declaration not in cut:
        fail("no scan_out declaration to put the open net behind")
    cut = cut.replace(declaration, declaration + " wire scan_cut_open;\n", 1)
    (out / "cut.v").write_text(cut)
    print(f"cut.v: SI of {flop} (chain 0, position {len(chains[0]) // 2}) left open")

    # Two chains crossed
    first, second = chains[2][500], chains[3][500]
    first_net, second_net = pin(text, first, "SI"), pin(text, second, "SI")
    swap = connect(connect(text, first, "SI", second_net), second, "SI", first_net)
    (out / "swap.v").write_text(swap)
    print(f"swap.v: SI of {first} (chain 2) and {second} (chain 3) exchanged")

    # One flop bypassed
    # The skipped flop takes its own output, as an unstitched flop does.
    skipped, after = chains[5][300], chains[5][301]
    short = connect(text, after, "SI", pin(text, skipped, "SI"))
    short = connect(short, skipped, "SI", pin(text, skipped, "QN"))
    (out / "short.v").write_text(short)
    print(f"short.v: {skipped} (chain 5, position 300) bypassed, chain 5 has {len(chains[5]) - 1} flops")

    # A functional flop taken off its chain and tied like a spare flop
    # Only its name tells it from a spare, so the checks must still miss it.
    tie = pin(text, "spare_c00_tielo_0", "L")
    loose, after = chains[6][200], chains[6][201]
    unchained = connect(text, after, "SI", pin(text, loose, "SI"))
    for pin_name in ("D", "SI", "SE"):
        unchained = connect(unchained, loose, pin_name, tie)
    (out / "loose.v").write_text(unchained)
    print(f"loose.v: {loose} (chain 6, position 200) off its chain, D, SI and SE on {tie}")

    # Clock gate closed in shift
    gate = connect(text, GATE, "SE", "1'b0")
    (out / "gate.v").write_text(gate)
    print(f"gate.v: SE of {GATE} tied low")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    main(*sys.argv[1:])
