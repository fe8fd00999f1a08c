"""Turns the copied design.json of release 1.4 into the derivative's: the 1024-word wrappers and macros, and the
bench runs of d2k/bench_runs.txt where that file is given.

Usage: design_2k.py DESIGN.json [RUNS.txt]
"""

import json
import sys

path = sys.argv[1]
design = json.load(open(path))

files = design["files"]
anchor = files.index("rtl/sram_512x32.sv") + 1
files[anchor:anchor] = ["rtl/sram_1024x64.sv", "rtl/sram_1024x32.sv"]
design["macros"] += ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"]

if len(sys.argv) > 2:
    runs = [line.strip() for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]
    if not runs:
        sys.exit(f"design_2k.py: {sys.argv[2]} lists no bench run")
    design["bench"]["plusargs"] = runs

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
