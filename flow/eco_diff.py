"""Gate-level difference between two synthesized netlists of the same design, written as an ECO plan.

Usage: eco_diff.py OLD.v NEW.v LAYOUT.v TARGETS PLAN.tcl PATCHED.v PREFIX LEF...

LAYOUT.v is the netlist of the database that the plan is for: an old gate serves only if it is there with its
function, since the flow sizes, clones and removes cells.

Every combinational cell gets a signature from its master's function (drive strength aside) and the signatures of the nets on its inputs, so that
equal logic over equal sources has equal signatures in both netlists. Buffers are transparent. Registers, macros,
pads and input ports are sources, known by name. A cell of the new netlist whose signature the old one has is
kept (the old cell serves); the others are added. Old cells whose signature the new netlist lacks are removed.
A register, macro or pad pin whose input signature changed is reconnected. The plan is a Tcl list of commands
for flow/eco1.tcl, with the ECO's size at its end.
"""

import collections
import hashlib
import os
import re
import sys

sys.setrecursionlimit(100000)

OUTPUT_DIRECTIONS = {"OUTPUT", "INOUT"}


def read_lef_pins(paths):
    """Output pins of each master in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].rstrip(";") in OUTPUT_DIRECTIONS:
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and the input ports."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            inputs.add(clean(name))
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "endmodule", "assign", "inout")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise SystemExit(f"eco_diff: cannot read the statement: {statement[:120]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                # A bus of a macro, most significant bit first
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    return instances, inputs


SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|sdl|lgcp|slgcp)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def function(master):
    """The master without its drive strength, since synthesis and repair size cells by timing."""
    return re.sub(r"_\d+$", "", master)


def kind(master):
    if not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad"):
        return "block"
    if SEQUENTIAL.match(master):
        return "register"
    if BUFFER.match(master):
        return "buffer"
    return "gate"


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.instances, self.inputs = read_netlist(path)
        self.output_ports = set()
        text = open(path).read()
        for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
            for port in match.group(2).split(","):
                self.output_ports.add(clean(port))
        self.loads = collections.defaultdict(list)
        self.outputs = outputs
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append(name)
        self.signature_of_net = {}
        self.signature_of_cell = {}

    def loads_of(self, net):
        return [(name, self.instances[name]) for name in self.loads.get(net, [])]

    def register_key(self, name):
        """A register is known by its instance name without the suffix that names its kind of flip-flop."""
        return name.split("$")[0]

    def net_signature(self, net):
        if net in self.signature_of_net:
            return self.signature_of_net[net]
        if net not in self.driver:
            signature = ("port", net) if net in self.inputs else ("undriven", net)
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            category = kind(master)
            if category == "buffer":
                signature = self.net_signature(pins["A"])
            elif category == "register":
                signature = ("register", self.register_key(name), pin)
            elif category == "block":
                signature = ("block", name, pin)
            else:
                signature = ("gate", self.cell_signature(name), pin)
        self.signature_of_net[net] = signature
        return signature

    def cell_signature(self, name):
        if name in self.signature_of_cell:
            return self.signature_of_cell[name]
        master, pins = self.instances[name]
        inputs = tuple(sorted((pin, self.net_signature(net)) for pin, net in pins.items()
                              if pin not in self.outputs.get(master, ())))
        digest = hashlib.sha1(repr((function(master), inputs)).encode()).hexdigest()
        self.signature_of_cell[name] = digest
        return digest

    def input_pins(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs.get(master, ())}


def glob(pattern):
    """A name pattern in which * is the only wildcard, as in the sign-off configuration."""
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def matches(name, patterns):
    return any(glob(pattern).match(name) for pattern in patterns)


def main():
    old_path, new_path, layout_path, targets_path, plan_path, patched_path, prefix = sys.argv[1:8]
    outputs = read_lef_pins(sys.argv[8:])
    layout_cells = {name: function(master) for name, (master, _) in read_netlist(layout_path)[0].items()}
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    patterns = [line.split("#")[0].strip() for line in open(targets_path)]
    patterns = [pattern for pattern in patterns if pattern]

    # REGISTERS
    old_registers = {old.register_key(name): name for name, (master, _) in old.instances.items()
                     if kind(master) == "register"}
    new_registers = {new.register_key(name): name for name, (master, _) in new.instances.items()
                     if kind(master) == "register"}
    added_registers = sorted(new_registers[key] for key in new_registers.keys() - old_registers.keys())
    removed_registers = sorted(old_registers[key] for key in old_registers.keys() - new_registers.keys())
    for key in new_registers.keys() & old_registers.keys():
        if function(old.instances[old_registers[key]][0]) != function(new.instances[new_registers[key]][0]):
            raise SystemExit(f"eco_diff: register {key} changed its function; not handled")
    targets = sorted(key for key in new_registers.keys() & old_registers.keys() if matches(key, patterns))
    for pattern in patterns:
        if not any(glob(pattern).match(key) for key in new_registers):
            raise SystemExit(f"eco_diff: the target {pattern} matches no register")
    blocks = [name for name, (master, _) in new.instances.items() if kind(master) == "block"]
    for name in blocks:
        if name not in old.instances:
            raise SystemExit(f"eco_diff: new block instance {name}; not handled")

    # GATES OF THE OLD NETLIST BY SIGNATURE
    old_gates = collections.defaultdict(list)
    for name, (master, pins) in old.instances.items():
        if kind(master) == "gate" and layout_cells.get(name) == function(master):
            old_gates[old.cell_signature(name)].append(name)

    # NEW CONES
    # The input cones of the target and new registers are taken from the new netlist down to registers, blocks,
    # ports and gates that the old netlist has with the same signature, which serve as they are.
    added = []
    reused = {}
    source_of_net = {}

    def old_pin(name, pin):
        """An old cell's output, with the name of its net for a layout in which the cell itself was replaced."""
        return ["old", name, pin, old.instances[name][1].get(pin, "")]

    def source(net):
        if net in source_of_net:
            return source_of_net[net]
        if net not in new.driver:
            if re.sub(r"\[\d+\]$", "", net) in new.inputs:
                result = ["port", net]
            else:
                raise SystemExit(f"eco_diff: net {net} has no driver")
        else:
            name, pin = new.driver[net]
            master, pins = new.instances[name]
            category = kind(master)
            if category == "buffer":
                result = source(pins["A"])
            elif category == "register":
                key = new.register_key(name)
                result = old_pin(old_registers[key], pin) if key in old_registers else ["new", name, pin]
            elif category == "block":
                result = old_pin(name, pin)
            else:
                signature = new.cell_signature(name)
                if name in reused:
                    result = old_pin(reused[name], pin)
                elif old_gates.get(signature):
                    reused[name] = old_gates[signature][0]
                    result = old_pin(reused[name], pin)
                else:
                    added.append(name)
                    result = ["new", prefix + name, pin]
                    for input_net in new.input_pins(name).values():
                        source(input_net)
        source_of_net[net] = result
        return result

    plan_connections = []
    for name in added_registers:
        for pin, net in sorted(new.input_pins(name).items()):
            plan_connections.append(["connect", name, pin] + source(net))
    reconnected = 0
    for key in targets:
        old_name = old_registers[key]
        old_inputs = old.input_pins(old_name)
        for pin, net in sorted(new.input_pins(new_registers[key]).items()):
            if pin not in old_inputs:
                raise SystemExit(f"eco_diff: register {key} pin {pin} is new")
            if new.net_signature(net) != old.net_signature(old_inputs[pin]):
                plan_connections.append(["reconnect", old_name, pin] + source(net))
                reconnected += 1
    for name in sorted(added):
        for pin, net in sorted(new.input_pins(name).items()):
            plan_connections.append(["connect", prefix + name, pin] + source(net))

    # Every other load keeps its old cone. Synthesis of the whole design restructures some cones without a change
    # of function; the equivalence check of the patched netlist shows that none of them changed.
    target_names = {old_registers[key] for key in targets}
    restructured = 0
    for key, name in new_registers.items():
        if key in old_registers and old_registers[key] not in target_names:
            old_inputs = old.input_pins(old_registers[key])
            for pin, net in new.input_pins(name).items():
                if new.net_signature(net) != old.net_signature(old_inputs[pin]):
                    restructured += 1
    for name in blocks:
        old_inputs = old.input_pins(name)
        for pin, net in new.input_pins(name).items():
            if pin not in old_inputs:
                raise SystemExit(f"eco_diff: block {name} pin {pin} is new; not handled")
            if new.net_signature(net) != old.net_signature(old_inputs[pin]):
                restructured += 1

    # OLD GATES THAT ONLY THE REPLACED LOGIC USED
    needed = set()

    def keep_cone(net):
        while True:
            if net not in old.driver:
                return
            name, pin = old.driver[net]
            master, pins = old.instances[name]
            category = kind(master)
            if category == "buffer":
                net = pins["A"]
                continue
            if category != "gate" or name in needed:
                return
            needed.add(name)
            for input_net in old.input_pins(name).values():
                keep_cone(input_net)
            return

    removed_names = set(removed_registers)
    for name, (master, _) in old.instances.items():
        if kind(master) in ("register", "block") and name not in target_names and name not in removed_names:
            for net in old.input_pins(name).values():
                keep_cone(net)
    for name in reused.values():
        needed.discard(name)
        keep_cone(old.instances[name][1][next(pin for pin in old.instances[name][1]
                                              if pin in outputs[old.instances[name][0]])])
    removed = sorted(name for name, (master, _) in old.instances.items()
                     if kind(master) in ("gate", "buffer") and name not in needed)
    # A buffer stays if anything it feeds stays
    removed = [name for name in removed if kind(old.instances[name][0]) == "gate" or not buffer_needed(old, name, needed)]

    # SIBLINGS
    # Each new register takes its clock, reset and scan enable from the tree leaf of an old register of the same
    # module with the same clock and reset, and follows it in its scan chain. A register fed by another new one
    # (a synchronizer stage) follows that one instead.
    siblings = {}
    used = collections.Counter()
    for name in added_registers:
        pins = new.instances[name][1]
        controls = {pin: new.net_signature(net) for pin, net in pins.items() if pin in ("CLK", "RESET_B")}
        feeder = new.driver.get(pins.get("D"))
        if feeder and feeder[0] in added_registers and feeder[0] != name:
            feeder_pins = new.instances[feeder[0]][1]
            if all(pin in feeder_pins and new.net_signature(feeder_pins[pin]) == signature
                   for pin, signature in controls.items()):
                siblings[name] = feeder[0]
                continue
        module = name
        candidates = []
        while not candidates and "." in module:
            module = module.rsplit(".", 1)[0]
            for key, old_name in old_registers.items():
                if old_name in removed_names or not old_name.startswith(module + "."):
                    continue
                old_pins = old.instances[old_name][1]
                if all(pin in old_pins and old.net_signature(old_pins[pin]) == signature
                       for pin, signature in controls.items()):
                    candidates.append(old_name)
        if not candidates:
            raise SystemExit(f"eco_diff: no old register shares the clock and reset of {name}")
        # The sibling with the longest common name spreads the new bits over the old ones
        best = max(candidates, key=lambda other: (len(os.path.commonprefix([other, name])), -used[other], other))
        used[best] += 1
        siblings[name] = best

    plan = [["remove", name] for name in removed_registers + removed]
    plan += [["add", name, new.instances[name][0], name] for name in added_registers]
    plan += [["add", prefix + name, new.instances[name][0], name] for name in sorted(added)]
    plan += plan_connections
    plan += [["sibling", name, siblings[name]] for name in added_registers]
    size = {
        "target_registers": len(targets),
        "registers_added": len(added_registers),
        "registers_removed": len(removed_registers),
        "gates_added": len(added),
        "gates_reused": len(set(reused.values())),
        "cells_removed": len(removed),
        "pins_reconnected": reconnected,
        "other_pins_restructured": restructured,
    }
    with open(plan_path, "w") as out:
        out.write(f"# ECO plan from {old_path} to {new_path}, written by flow/eco_diff.py\n")
        for command in plan:
            out.write(" ".join("{" + word + "}" for word in command) + "\n")
        for figure, value in size.items():
            out.write(f"# size {figure} {value}\n")
    write_patched(old, new, plan, patched_path)
    for figure, value in size.items():
        print(f"eco_diff: {figure} {value}")


def buffer_needed(old, name, needed):
    """A buffer is needed when one of the cells on its output net is needed or is not a gate."""
    master, pins = old.instances[name]
    net = pins["X"]
    for other, (other_master, other_pins) in old.loads_of(net):
        if kind(other_master) not in ("gate", "buffer") or other in needed:
            return True
        if kind(other_master) == "buffer" and buffer_needed(old, other, needed):
            return True
    return False


def write_patched(old, new, plan, path):
    """The old netlist with the plan applied, for an equivalence check before the layout is touched."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    output_net = {}
    for command in plan:
        if command[0] == "remove":
            del instances[command[1]]
        elif command[0] == "add":
            name, master, new_name = command[1:4]
            if name in instances:
                raise SystemExit(f"eco_diff: the added cell {name} has the name of an old one")
            pins = {pin: f"{name}_{pin}" for pin in old.outputs.get(master, ())
                    if pin in new.instances[new_name][1]}
            instances[name] = (master, pins)
    for command in plan:
        if command[0] in ("connect", "reconnect"):
            name, pin, origin = command[1], command[2], command[3:]
            if origin[0] == "port":
                net = origin[1]
            elif origin[0] == "old":
                net = old.instances[origin[1]][1][origin[2]]
            else:
                net = f"{origin[1]}_{origin[2]}"
            instances[name][1][pin] = net
    text = open(old.path).read()
    header = text[:text.index(");") + 2]
    nets = set()
    for master, pins in instances.values():
        nets.update(pins.values())
    with open(path, "w") as out:
        out.write(header + "\n")
        for match in re.finditer(r"^\s*(input|output|inout)\b[^;]*;", text, re.M):
            out.write(match.group(0).strip() + "\n")
        ports = set(old.inputs) | set(old.output_ports)
        for net in sorted(net for net in nets if re.sub(r"\[\d+\]$", "", net) not in ports):
            out.write(f"  wire {escape(net)} ;\n")
        for name, (master, pins) in instances.items():
            buses = collections.defaultdict(dict)
            plain = []
            for pin, net in pins.items():
                bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if bus:
                    buses[bus.group(1)][int(bus.group(2))] = net
                else:
                    plain.append(f".{pin}({escape(net, ports)})")
            for bus, bits in buses.items():
                plain.append(f".{bus}({{" + ", ".join(escape(bits[i], ports) for i in sorted(bits, reverse=True)) + "})")
            out.write(f"  {master} {escape(name)} (" + ", ".join(plain) + ");\n")
        out.write("endmodule\n")


def escape(name, ports=frozenset()):
    bit = re.match(r"^([A-Za-z_]\w*)\[\d+\]$", name)
    if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) or (bit and bit.group(1) in ports):
        return name
    return "\\" + name + " "


if __name__ == "__main__":
    main()
