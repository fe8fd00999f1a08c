"""Checks that no register outside a soft reset can take a value from a register that the reset clears.

Each soft reset (CTRL.DP_RUN = 0, ING_RST, EGA_RST, EGB_RST) clears its registers through the reset
synchronizers' asynchronous clear, on paths that no timing check covers. Every register that the reset does
not clear, and every SRAM input, must then see the cleared registers only through a mask that the reset's own
CTRL bit drives, which is timed. The RTL is read flat; every register becomes a cut point, with its output as
an input and its next state (its clear, its clock gate's enable, then its D) as an output; the reset's CTRL
bit, test_mode, scan_en and rst_n are tied to their values in that reset, and the logic is simplified. An
output that still depends on a register that the reset clears, on the same clock, fails the check.

Usage: check_soft_resets.py DESIGN.json WORK_DIR
"""

import json
import os
import subprocess
import sys
from collections import defaultdict

TOP = "xlt_core"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# The registers of each reset's domains are those cleared by these reset synchronizers (and the
# synchronizers' own stages). The CTRL bit and its value while the reset is held come with them.
RESETS = {
    "DP_RUN": (0, 0, ["u_dp_rst", "u_ing_fifo_rd_rst", "u_ing_rst", "u_ega_fifo_wr_rst", "u_egb_fifo_wr_rst",
                      "u_ega_rst", "u_egb_rst"]),
    "ING_RST": (1, 1, ["u_ing_fifo_rd_rst", "u_ing_rst"]),
    "EGA_RST": (2, 1, ["u_ega_fifo_wr_rst", "u_ega_rst"]),
    "EGB_RST": (3, 1, ["u_egb_fifo_wr_rst", "u_egb_rst"]),
}
CTRL = "u_csr.ctrl"

# Registers that may see a cleared register, with the reason
ALLOWED = {
    ("DP_RUN", "dp_gate_window_q"): "samples the datapath reset itself, one edge into the reset, and drives only "
                                    "the enables of clock gates whose banks that reset clears",
}


def fail(message):
    print(f"check_soft_resets: FAIL {message}")
    sys.exit(1)


def read_design(design_path, work):
    design = json.load(open(design_path))
    # A file names its path from the working folder, as a build's design.json does, or else from the design's
    base = os.path.dirname(os.path.abspath(design_path))
    files = [path if os.path.isabs(path) or os.path.isfile(path) else os.path.join(base, path)
             for path in design["files"]]
    libs = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    libs += [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in design["macros"]]
    for path in files + libs:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    script = "".join(f"read_liberty -lib {lib}\n" for lib in libs)
    script += f"read_slang {' '.join(files)} --top {TOP}\n"
    script += f"hierarchy -top {TOP}\nproc\nflatten\nopt_clean\nwrite_json {work}/rtl.json\n"
    run_yosys(script, work, "rtl")
    return json.load(open(f"{work}/rtl.json"))["modules"][TOP]


def run_yosys(script, work, name):
    with open(f"{work}/{name}.ys", "w") as out:
        out.write(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{name}.log", f"{work}/{name}.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped on {name}.ys: {result.stderr.strip()[-300:]}")


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or (net.get("hide_name", 0), len(name)) <
                                         (module["netnames"][names[bit]].get("hide_name", 0), len(names[bit]))):
                names[bit] = name
    return names


def check_reset(module, reset, work):
    ctrl_bit, held_value, syncs = RESETS[reset]
    cells = module["cells"]
    names = net_names(module)
    cleared_nets = set()
    drivers = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell_name
    # The clear net of each synchronizer is its bypass mux's output; its stages clear on clear_n.
    for sync in syncs:
        bypass = f"{sync}.u_bypass"
        if bypass not in cells:
            fail(f"{reset}: no reset synchronizer {sync}")
        cleared_nets.add(cells[bypass]["connections"]["X"][0])
        cleared_nets.add(f"{sync}.clear_n")

    # CLOCK ROOTS
    def clock_root(bit, depth=0):
        if depth > 20 or not isinstance(bit, int):
            return str(bit)
        cell_name = drivers.get(bit)
        if cell_name is None:
            return names.get(bit, str(bit))
        cell = cells[cell_name]
        if cell["type"] == "sg13g2_slgcp_1":
            return clock_root(cell["connections"]["CLK"][0], depth + 1)
        if cell["type"] == "sg13g2_mux2_2":
            return clock_root(cell["connections"]["A0"][0], depth + 1)
        return names.get(bit, str(bit))

    registers = [(name, cell) for name, cell in cells.items() if cell["type"] in ("$aldff", "$adff", "$dff")]
    if not registers:
        fail(f"{reset}: the design has no register")
    tied = {}
    for port, value in (("test_mode", "0"), ("scan_en", "0"), ("rst_n", "1")):
        if port in module["ports"]:
            for bit in module["ports"][port]["bits"]:
                tied[bit] = value
    ctrl = [cell for _, cell in registers if names.get(cell["connections"]["Q"][0]) == CTRL]
    if len(ctrl) != 1:
        fail(f"{reset}: no single register {CTRL}")
    tied[ctrl[0]["connections"]["Q"][ctrl_bit]] = str(held_value)

    next_bit = max(bit for cell in cells.values() for bits in cell["connections"].values()
                   for bit in bits if isinstance(bit, int)) + 1
    new_cells = {}
    ports = {}
    source_info = {}
    endpoint_info = {}
    counts = defaultdict(int)

    def tie(bits):
        return [tied.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]

    def mux(select, low, high):
        nonlocal next_bit
        out = list(range(next_bit, next_bit + len(low)))
        next_bit += len(low)
        new_cells[f"mux{next_bit}"] = {
            "type": "$mux", "parameters": {"WIDTH": len(low)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": low, "B": high, "S": select, "Y": out}}
        return out

    for cell_name, cell in cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in ("$aldff", "$adff", "$dff"):
            reset_bits = pins.get("ALOAD", pins.get("ARST"))
            reset_net = reset_bits[0] if reset_bits else None
            cleared = reset_net in cleared_nets or names.get(reset_net) in cleared_nets
            register = names.get(pins["Q"][0], cell_name)
            clock_bit = pins["CLK"][0]
            clock = clock_root(clock_bit)
            port = f"q{len(ports)}"
            ports[port] = {"direction": "input", "bits": pins["Q"]}
            source_info[port] = (cleared, register, clock)
            counts["cleared" if cleared else "kept"] += 1
            if cleared:
                continue
            following = pins["D"]
            gate = drivers.get(clock_bit)
            if gate is not None and cells[gate]["type"] == "sg13g2_slgcp_1":
                following = mux(cells[gate]["connections"]["GATE"], pins["Q"], following)
            if reset_bits and kind == "$aldff":
                active_low = int(cell["parameters"]["ALOAD_POLARITY"], 2) == 0
                value = pins["AD"]
                following = mux(reset_bits, value, following) if active_low else mux(reset_bits, following, value)
            elif reset_bits:
                width = len(pins["Q"])
                value = [str((int(cell["parameters"]["ARST_VALUE"], 2) >> i) & 1) for i in range(width)]
                active_low = int(cell["parameters"]["ARST_POLARITY"], 2) == 0
                following = mux(reset_bits, value, following) if active_low else mux(reset_bits, following, value)
            endpoint = f"d{len(ports)}"
            ports[endpoint] = {"direction": "output", "bits": following}
            endpoint_info[endpoint] = (register, clock)
        elif kind.startswith("RM_IHPSG13"):
            clock = clock_root(pins["A_CLK"][0])
            for pin, bits in pins.items():
                if cell["port_directions"][pin] == "output":
                    port = f"q{len(ports)}"
                    ports[port] = {"direction": "input", "bits": bits}
                    source_info[port] = (False, f"{cell_name}/{pin}", clock)
                elif "CLK" not in pin:
                    endpoint = f"d{len(ports)}"
                    ports[endpoint] = {"direction": "output", "bits": bits}
                    endpoint_info[endpoint] = (f"{cell_name}/{pin}", clock)
        elif kind == "sg13g2_slgcp_1":
            port = f"q{len(ports)}"
            ports[port] = {"direction": "input", "bits": pins["GCLK"]}
            source_info[port] = (False, f"{cell_name}/GCLK", "")
        elif kind == "sg13g2_mux2_2":
            new_cells[cell_name] = {
                "type": "$mux", "parameters": {"WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": pins["A0"], "B": pins["A1"], "S": pins["S"], "Y": pins["X"]}}
        elif kind == "sg13g2_tielo":
            for bit in pins["L_LO"]:
                tied[bit] = "0"
        elif kind.startswith("$"):
            new_cells[cell_name] = cell
        else:
            fail(f"{reset}: no rule for cell {cell_name} of type {kind}")
    if counts["cleared"] == 0 or counts["kept"] == 0:
        fail(f"{reset}: {counts['cleared']} registers cleared and {counts['kept']} kept")
    for name, port in module["ports"].items():
        if port["direction"] == "input" and name not in ("test_mode", "scan_en", "rst_n"):
            ports[f"p_{name}"] = {"direction": "input", "bits": port["bits"]}
            source_info[f"p_{name}"] = (False, name, name)

    for cell in new_cells.values():
        cell["connections"] = {pin: tie(bits) for pin, bits in cell["connections"].items()}
    for name, port in list(ports.items()):
        if port["direction"] == "output":
            port["bits"] = tie(port["bits"])
        else:
            kept = [bit for bit in port["bits"] if bit not in tied]
            if kept:
                port["bits"] = kept
            else:
                del ports[name]

    cut = {"modules": {"cut": {"ports": ports, "cells": new_cells, "netnames": {}}}}
    with open(f"{work}/{reset}_cut.json", "w") as out:
        json.dump(cut, out)
    run_yosys(f"read_json {work}/{reset}_cut.json\nhierarchy -top cut\nopt -full\nopt_clean -purge\n"
              f"write_json {work}/{reset}_simplified.json\n", work, f"{reset}_simplified")
    simplified = json.load(open(f"{work}/{reset}_simplified.json"))["modules"]["cut"]

    # CONES
    driver_cell = {}
    for cell_name, cell in simplified["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    driver_cell[bit] = cell_name
    source_of = {}
    for name, port in simplified["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                source_of[bit] = name
    cones = {}

    def cone(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in cones:
            return cones[bit]
        cones[bit] = frozenset()
        if bit in source_of:
            info = source_info.get(source_of[bit])
            result = frozenset([source_of[bit]]) if info and info[0] else frozenset()
        elif bit in driver_cell:
            cell = simplified["cells"][driver_cell[bit]]
            result = set()
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for other in bits:
                        result |= cone(other)
            result = frozenset(result)
        else:
            result = frozenset()
        cones[bit] = result
        return result

    found = defaultdict(set)
    crossings = defaultdict(set)
    suspects = defaultdict(list)
    for name, port in simplified["ports"].items():
        if port["direction"] != "output" or name not in endpoint_info:
            continue
        register, clock = endpoint_info[name]
        for bit in port["bits"]:
            for source in cone(bit):
                _, source_register, source_clock = source_info[source]
                if source_clock != clock:
                    crossings[register].add(source_register)
                elif name not in suspects[register]:
                    suspects[register].append(name)

    # PROOF
    # An output that still reaches a cleared register may be masked by logic that the simplification does
    # not see through, such as a clock gate's enable that the register's own clear makes 0. A miter of two
    # copies that share every input but the cleared registers proves it independent, or shows a case.
    if suspects:
        pair_ports = {}
        a_pins = {}
        b_pins = {}
        next_id = 2 + max([bit for port in simplified["ports"].values() for bit in port["bits"]
                           if isinstance(bit, int)] + [1])
        for name, port in simplified["ports"].items():
            width = len(port["bits"])
            if port["direction"] == "input":
                shared = list(range(next_id, next_id + width))
                next_id += width
                a_pins[name] = shared
                if source_info.get(name, (False,))[0]:
                    other = list(range(next_id, next_id + width))
                    next_id += width
                    b_pins[name] = other
                    pair_ports[f"{name}_a"] = {"direction": "input", "bits": shared}
                    pair_ports[f"{name}_b"] = {"direction": "input", "bits": other}
                else:
                    b_pins[name] = shared
                    pair_ports[name] = {"direction": "input", "bits": shared}
        pair_cells = {}
        checks = []
        for register, outputs in suspects.items():
            for name in outputs:
                width = len(simplified["ports"][name]["bits"])
                a_pins[name] = list(range(next_id, next_id + width))
                next_id += width
                b_pins[name] = list(range(next_id, next_id + width))
                next_id += width
                diff = [next_id]
                next_id += 1
                pair_cells[f"ne_{name}"] = {
                    "type": "$ne", "parameters": {"A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1,
                                                  "A_SIGNED": 0, "B_SIGNED": 0},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": a_pins[name], "B": b_pins[name], "Y": diff}}
                pair_ports[f"diff_{name}"] = {"direction": "output", "bits": diff}
                checks.append((register, name))
        directions = {name: port["direction"] for name, port in simplified["ports"].items()}
        for copy, pins in (("copy_a", a_pins), ("copy_b", b_pins)):
            pair_cells[copy] = {"type": "cut", "parameters": {},
                                "port_directions": {name: directions[name] for name in pins},
                                "connections": pins}
        miter = {"modules": {"cut": simplified, "pair": {"ports": pair_ports, "cells": pair_cells, "netnames": {}}}}
        with open(f"{work}/{reset}_pair.json", "w") as out:
            json.dump(miter, out)
        script = f"read_json {work}/{reset}_pair.json\nhierarchy -top pair\nflatten\nopt_clean\n"
        for index, (_, name) in enumerate(checks):
            script += f"tee -q -o {work}/{reset}_proof_{index}.txt sat -prove diff_{name} 0 -timeout 60\n"
        run_yosys(script, work, f"{reset}_proof")
        for index, (register, name) in enumerate(checks):
            text = open(f"{work}/{reset}_proof_{index}.txt").read()
            if "no model found: SUCCESS!" in text:
                continue
            if "model found: FAIL!" not in text:
                fail(f"{reset}: the proof for {register} ended undecided")
            for bit in simplified["ports"][name]["bits"]:
                for source in cone(bit):
                    if source_info[source][2] == endpoint_info[name][1]:
                        found[register].add(source_info[source][1])
    return counts, found, crossings


def main():
    sys.setrecursionlimit(200000)
    if len(sys.argv) != 3:
        fail("usage: check_soft_resets.py DESIGN.json WORK_DIR")
    design_path, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    module = read_design(design_path, work)
    failures = 0
    for reset in RESETS:
        counts, found, crossings = check_reset(module, reset, work)
        print(f"check_soft_resets: {reset}: {counts['cleared']} registers cleared, {counts['kept']} kept")
        for register in sorted(crossings):
            print(f"  crossing, judged by the crossing check: {register} <- {', '.join(sorted(crossings[register]))}")
        for register in sorted(found):
            sources = sorted(found[register])
            reason = ALLOWED.get((reset, register))
            if reason:
                print(f"  allowed: {register} <- {', '.join(sources[:4])}: {reason}")
                continue
            failures += 1
            more = f" and {len(sources) - 4} more" if len(sources) > 4 else ""
            print(f"  FAIL {register} takes {', '.join(sources[:4])}{more}")
    if failures:
        fail(f"{failures} registers or SRAM pins outside a soft reset take a value from registers that it clears")
    print("check_soft_resets: PASS")


if __name__ == "__main__":
    main()
