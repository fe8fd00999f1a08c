"""Power of a sign-off run by group, module and register bank, as reStructuredText tables.

Usage: power_breakdown.py REPORT.json INSTANCES.tsv [BANKS [LEAST_MODULE_MW]]
"""

import collections
import csv
import json
import re
import sys

report_path, instances_path = sys.argv[1:3]
bank_rows = int(sys.argv[3]) if len(sys.argv) > 3 else 25
least_module_mw = float(sys.argv[4]) if len(sys.argv) > 4 else 0.0
figures = json.load(open(report_path))["figures"]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# GROUPS
groups = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]
rows = [[name, "%.3f" % figures[name + "_power_mw"]] for name in groups]
rows.append(["total", "%.3f" % figures["power_mw"]])
rows.append(["design (total less pad)", "%.3f" % (figures["power_mw"] - figures["pad_power_mw"])])
print(table(["group", "mW"], rows))
print()

# MODULES
# A cell belongs to the unit instance that its name starts with; clock tree, repair and fill cells have names of
# their own and are counted apart.
flop = re.compile(r"sg13g2_s?dfrbp")
gate = re.compile(r"sg13g2_s?lgcp")
modules = collections.defaultdict(lambda: collections.Counter())
banks = collections.defaultdict(lambda: [0, 0.0, ""])
for row in csv.DictReader(open(instances_path), delimiter="\t"):
    name = row["instance"]
    cell = row["cell"]
    watts = float(row["total_w"])
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        module = "u_core." + re.sub(r"\$.*", "", parts[1])
    elif cell.startswith("sg13g2_IOPad"):
        module = "pads"
    elif cell.startswith("RM_IHPSG13"):
        module = "u_core." + parts[1] if len(parts) > 1 else name
    else:
        module = "cells without a unit name (clock tree, logic, repair)"
    kind = "flop" if flop.match(cell) else "gate" if gate.match(cell) else "macro" if cell.startswith("RM_") else "other"
    modules[module][kind + "_w"] += watts
    modules[module][kind] += 1
    if kind == "flop":
        register = re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name))
        enable = "enable" if "DFFE" in name else "every edge"
        bank = banks[register]
        bank[0] += 1
        bank[1] += watts
        bank[2] = enable if bank[2] in ("", enable) else "mixed"
        modules[module]["held"] += "DFFE" in name

rows = []
for module, counts in sorted(modules.items(), key=lambda item: -sum(v for k, v in item[1].items() if k.endswith("_w"))):
    total = sum(value for key, value in counts.items() if key.endswith("_w"))
    if total * 1e3 < least_module_mw:
        continue
    rows.append([module, counts["flop"], counts["held"], counts["gate"], "%.3f" % (counts["flop_w"] * 1e3),
                 "%.3f" % ((counts["other_w"] + counts["gate_w"]) * 1e3), "%.3f" % (counts["macro_w"] * 1e3),
                 "%.3f" % (total * 1e3)])
print(table(["module", "flops", "with enable", "gates", "flops mW", "other cells mW", "macros mW", "total mW"], rows))
print()

# REGISTER BANKS
rows = [[register, count, enable, "%.1f" % (watts * 1e6)]
        for register, (count, watts, enable) in sorted(banks.items(), key=lambda item: -item[1][1])[:bank_rows]]
print(table(["register", "flops", "clocked", "uW"], rows))
