#!/usr/bin/env python3
"""Write the design file of a speed grade.

    grade_design.py DESIGN_JSON CLK_PERIOD_PS OUT_JSON

Copies the design file with the clk clock's period_ns and target_ns set to
the grade's core period, so that the bench and the power workload run at it
and the sign-off's target binds it. Every other field stays as it is. The
output is rewritten only when its content changes.
"""
import json
import sys
from pathlib import Path


def main(source, period_ps, out):
    try:
        period = float(period_ps)
    except ValueError:
        sys.exit(f"grade_design: CLK_PERIOD_PS must be a period in ps, not {period_ps!r}")
    if period <= 0:
        sys.exit(f"grade_design: CLK_PERIOD_PS must be positive, not {period_ps}")
    design = json.loads(Path(source).read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {source} holds {len(clocks)} clk entries, not one")
    period_ns = round(period / 1000.0, 6)
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    text = json.dumps(design, indent=2) + "\n"
    target = Path(out)
    if not target.exists() or target.read_text() != text:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
    print(f"grade_design: clk at {period_ns} ns in {out}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
