#!/usr/bin/env python3
"""Write the design file of the ECO's patched copy.

    eco_design.py SOURCE_JSON COPY_DIR CLK_PERIOD_PS OUT_JSON

The copy's own design file names its sources from the project root, so each
path that the copy holds is moved under COPY_DIR. The clk clock follows the
grade as in scripts/grade_design.py.
"""
import json
import sys
from pathlib import Path

from grade_design import main as grade_design


def moved(path, copy):
    return f"{copy}/{path}" if (Path(copy) / path).exists() else path


def main(source, copy, period_ps, out):
    design = json.loads(Path(source).read_text())
    missing = [path for path in design["files"] if not (Path(copy) / path).exists()]
    if missing:
        sys.exit(f"eco_design: {copy} lacks {', '.join(missing)}")
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["inc"] = [moved(path, copy) for path in design.get("inc", [])]
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path, copy) for path in bench[key]]
    if "model" in design:
        design["model"] = moved(design["model"], copy)
    staged = Path(out).with_suffix(".staged.json")
    staged.write_text(json.dumps(design, indent=2) + "\n")
    grade_design(str(staged), period_ps, out)
    staged.unlink()


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
