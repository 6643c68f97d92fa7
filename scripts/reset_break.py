#!/usr/bin/env python3
"""Copies of the RTL and the netlist in which fab_wr_valid's register is
never reset, for the four-state reset check.

usage: reset_break.py RTL_DIR NETLIST OUT_DIR
"""
import re
import shutil
import sys
from pathlib import Path

RESET_BRANCH = "      if (!fab_rst_n) begin\n        out_valid <= 1'b0;\n"
FLOP = "u_write_fifo.g_write_stream.out_valid$_DFFE_PP_"


def fail(message):
    sys.exit(f"reset_break: {message}")


def main(rtl_dir, netlist_path, out_dir):
    out = Path(out_dir)
    rtl_out = out / "rtl"
    if rtl_out.exists():
        shutil.rmtree(rtl_out)
    shutil.copytree(rtl_dir, rtl_out)

    # RTL: the reset branch keeps its if, loses the assignment
    fifo = rtl_out / "pdec_afifo.sv"
    text = fifo.read_text()
    if text.count(RESET_BRANCH) != 1:
        fail(f"expected one reset of out_valid in {fifo}, found {text.count(RESET_BRANCH)}")
    fifo.write_text(text.replace(RESET_BRANCH, "      if (!fab_rst_n) begin\n"))
    print("rtl: out_valid <= 1'b0 removed from the reset branch in pdec_afifo.sv")

    # Netlist: D from the flop's own QN
    text = Path(netlist_path).read_text()
    pattern = re.compile(r"(\s\\" + re.escape(FLOP) + r"\s+\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        fail(f"no flop {FLOP} in {netlist_path}")
    qn = re.search(r"\.QN\(([^()]*)\)", match.group(2))
    if not qn:
        fail(f"flop {FLOP} has no QN pin")
    body, count = re.subn(r"(\.D\()[^()]*(\))", lambda m: m.group(1) + qn.group(1).strip() + " " + m.group(2), match.group(2))
    if count != 1:
        fail(f"flop {FLOP} has {count} D pins")
    (out / "netlist.v").write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"netlist: D of {FLOP} connected to its QN")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    main(*sys.argv[1:])
