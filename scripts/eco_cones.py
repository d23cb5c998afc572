#!/usr/bin/env python3

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


# LIBRARY PINS
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


FUNCTION_TEXT = {}


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        expression = "ONES" if text == "1" else "0"
                    else:
                        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}.{pin}", "eval")
                    FUNCTION_TEXT[(cell, pin)] = expression
    return functions


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.ports = {}        # bit name -> input or output
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin bit: net}
        self.driver = {}       # net -> (instance, pin), or (None, port) for an input port
        self.loads = defaultdict(list)
        self.directions = directions
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        widths = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            declaration = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                direction, _, msb, lsb, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    if msb is None:
                        self.ports[name] = direction
                        widths[name] = None
                    else:
                        bits = range(int(lsb), int(msb) + 1) if int(msb) >= int(lsb) else range(int(msb), int(lsb) + 1)
                        widths[name] = (int(msb), int(lsb))
                        for bit in bits:
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                sys.exit(f"eco_cones: cannot read '{statement[:80]}'")
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            self.cells[name] = master
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
                nets = self.expand(expression, widths)
                if len(nets) == 1 and not expression.startswith("{"):
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.pins[name] = pins
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(name, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def expand(expression, widths):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = [part.strip() for part in expression[1:-1].split(",")]
        else:
            parts = [expression]
        nets = []
        for part in parts:
            if part == "":
                nets.append(None)
            elif re.match(r"^\d+'b[01]+$", part):
                nets.extend(f"const_{bit}" for bit in part.split("'b")[1])
            elif part in widths and widths[part] is not None:
                msb, lsb = widths[part]
                step = -1 if msb >= lsb else 1
                nets.extend(f"{part}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                nets.append(part)
        return nets

    def direction(self, instance, pin):
        master = self.cells[instance]
        base_pin = pin.split("[")[0]
        pins = self.directions.get(master)
        if pins is None:
            sys.exit(f"eco_cones: no LEF for {master}")
        if pin in pins:
            return pins[pin]
        if f"{base_pin}[0]" in pins or base_pin in pins:
            return pins.get(f"{base_pin}[0]", pins.get(base_pin))
        sys.exit(f"eco_cones: {master} has no pin {pin}")

    def is_macro(self, instance):
        return self.cells[instance].startswith("fake")

    # ENDPOINTS
    def endpoints(self):
        found = {}
        for name, pins in self.pins.items():
            sequential = SEQUENTIAL.match(self.cells[name])
            if not (sequential or self.is_macro(name)):
                continue
            for pin, net in pins.items():
                if pin in ("CLK", "clk", "rclk", "wclk") or self.direction(name, pin) == "output" or net is None:
                    continue
                found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[(None, port)] = port
        return found

    # SIMULATION
    def leaf_value(self, net, width):
        if net.startswith("const_"):
            return (1 << width) - 1 if net == "const_1" else 0
        if net not in self.driver:
            return 0
        instance, pin = self.driver[net]
        key = f"port:{pin}" if instance is None else f"pin:{instance}/{pin}"
        draw = random.Random(key).getrandbits
        # Quarters of the patterns with ones at a density of 1/2, 1/8, 7/8 and 1/32, so that decoders of
        # addresses and states find their rare values too
        quarter = width // 4
        sparse = draw(quarter) & draw(quarter) & draw(quarter)
        dense = draw(quarter) | draw(quarter) | draw(quarter)
        rare = sparse & draw(quarter) & draw(quarter)
        return draw(quarter) | sparse << quarter | dense << 2 * quarter | rare << 3 * quarter

    def is_leaf_net(self, net):
        if net.startswith("const_") or net not in self.driver:
            return True
        instance, _ = self.driver[net]
        return instance is None or bool(SEQUENTIAL.match(self.cells[instance])) or self.is_macro(instance)

    def simulate(self, nets, functions, width):
        """Values of nets for the same random values at the leaves of both netlists, one bit a pattern."""
        mask = (1 << width) - 1
        values = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if self.is_leaf_net(net):
                    values[net] = self.leaf_value(net, width)
                    stack.pop()
                    continue
                instance, output = self.driver[net]
                inputs = {pin: input_net for pin, input_net in self.pins[instance].items()
                          if self.direction(instance, pin) != "output"}
                pending = [input_net for input_net in inputs.values() if input_net is not None and input_net not in values]
                if pending:
                    stack.extend(pending)
                    continue
                function = functions.get((self.cells[instance], output))
                if function is None:
                    sys.exit(f"eco_cones: no function for {self.cells[instance]} {output}")
                arguments = {pin: values[input_net] if input_net is not None else 0 for pin, input_net in inputs.items()}
                for pin in self.pins[instance]:
                    if self.direction(instance, pin) == "output" and self.pins[instance][pin] is not None:
                        pin_function = functions[(self.cells[instance], pin)]
                        values[self.pins[instance][pin]] = eval(pin_function, {"ONES": mask}, arguments) & mask
                stack.pop()
        return values

    def cone(self, nets, stops=()):
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.is_leaf_net(net) or net in stops:
                continue
            seen.add(net)
            instance, _ = self.driver[net]
            gates.add(instance)
            for pin, input_net in self.pins[instance].items():
                if input_net is not None and self.direction(instance, pin) != "output":
                    stack.append(input_net)
        return gates


def tcl_word(text):
    return "{" + text + "}"


# GATES AS VERILOG
def gate_assigns(netlist, gates, names):
    """One Verilog assignment for each output of the gates, over the names given to their nets."""
    lines = []
    for gate in gates:
        master = netlist.cells[gate]
        pins = netlist.pins[gate]
        for pin, net in pins.items():
            if net is None or netlist.direction(gate, pin) != "output":
                continue
            text = FUNCTION_TEXT.get((master, pin))
            if text is None:
                sys.exit(f"eco_cones: no function for {master} {pin}")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                lambda match: names[pins[match.group(1)]] if match.group(1) in pins else match.group(1), text)
            lines.append(f"  assign {names[net]} = {expression.replace('ONES', '1' + chr(39) + 'b1')};")
    return lines


# SPARE MAPPING
# The cone between the cut and the endpoints is written as one module of assignments, mapped onto the spare
# types by the mapping command, and read back as gates.
def write_cone(path, eco, gates, inputs, outputs):
    names = {net: f"in_{index}" for index, net in enumerate(inputs)}
    names.update({net: f"out_{index}" for index, net in enumerate(outputs)})
    wires = []
    for gate in gates:
        for pin, net in eco.pins[gate].items():
            if net is not None and net not in names:
                names[net] = f"w_{len(names)}"
                wires.append(names[net])
    lines = ["module eco_cone ("]
    lines.append(",\n".join([f"  input {names[net]}" for net in inputs] + [f"  output {names[net]}" for net in outputs]))
    lines.append(");")
    lines.extend(f"  wire {wire};" for wire in wires)
    lines.extend(gate_assigns(eco, gates, names))
    lines.append("endmodule")
    with open(path, "w") as cone:
        cone.write("\n".join(lines) + "\n")
    return names


# CUT PROOF
# A cut net is taken from the base layout because its value equalled a layout net's on the random patterns. Each
# such pair is proved equal over the leaves that both netlists share (register outputs, ports and macro outputs,
# named alike in both), and a pair without a proof is dropped.
def leaf_key(netlist, net):
    if net.startswith("const_"):
        return net
    if net not in netlist.driver:
        return "const_0"
    instance, pin = netlist.driver[net]
    return f"port:{pin}" if instance is None else f"pin:{instance}/{pin}"


def prove_pairs(pairs, base, eco, folder, prover):
    """The pairs (eco net, base net) that the prover shows equal. Each pair is a folder with the new netlist's cone
    (golden.v) and the base layout's (candidate.v), both as a module cut over the same leaves. The prover command
    takes the two paths and exits 0 for equal and 1 for different; anything else stops the script."""
    proved = set()
    for index, (eco_net, base_net) in enumerate(pairs):
        leaves = {"const_0": "1'b0", "const_1": "1'b1"}
        bodies = {}
        for side, netlist, net in (("golden", eco, eco_net), ("candidate", base, base_net)):
            gates = sorted(netlist.cone([net]))
            names = {}
            wires = []
            for gate in gates:
                for pin, pin_net in netlist.pins[gate].items():
                    if pin_net is None or pin_net in names:
                        continue
                    if netlist.is_leaf_net(pin_net):
                        key = leaf_key(netlist, pin_net)
                        leaves.setdefault(key, f"l_{len(leaves)}")
                        names[pin_net] = leaves[key]
                    else:
                        names[pin_net] = f"w_{len(names)}"
                        wires.append(names[pin_net])
            if net not in names:
                key = leaf_key(netlist, net)
                leaves.setdefault(key, f"l_{len(leaves)}")
                names[net] = leaves[key]
            bodies[side] = [f"  wire {wire};" for wire in wires] + gate_assigns(netlist, gates, names) + \
                           [f"  assign y = {names[net]};"]
        inputs = [name for key, name in leaves.items() if not key.startswith("const_")]
        pair_folder = os.path.join(folder, f"pair_{index}")
        os.makedirs(pair_folder, exist_ok=True)
        with open(os.path.join(pair_folder, "nets.txt"), "w") as nets:
            nets.write(f"golden {eco_net}\ncandidate {base_net}\n")
            nets.writelines(f"{name} {key}\n" for key, name in leaves.items() if not key.startswith("const_"))
        for side, body in bodies.items():
            with open(os.path.join(pair_folder, f"{side}.v"), "w") as verilog:
                verilog.write("module cut (" + ", ".join([f"input {name}" for name in inputs] + ["output y"]) + ");\n")
                verilog.write("\n".join(body) + "\nendmodule\n")
        result = subprocess.run(prover.split() + [os.path.join(pair_folder, "golden.v"),
                                                  os.path.join(pair_folder, "candidate.v")],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(pair_folder, "prover.log"), "w") as log:
            log.write(result.stdout)
        if result.returncode == 0:
            proved.add((eco_net, base_net))
        elif result.returncode != 1:
            sys.exit(f"eco_cones: no answer for cut pair {eco_net} = {base_net} (exit {result.returncode}), "
                     f"see {pair_folder}/prover.log")
    return proved


def read_mapped(path):
    """Gates of the mapped cone as (name, master, {pin: net}), and assignments of one net to another."""
    with open(path) as source:
        text = re.sub(r"//.*", "", re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S))
    gates = []
    assigns = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire")):
            continue
        match = re.match(r"^assign (\S+) = (\S+)$", statement)
        if match:
            assigns[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^(\S+) (\\?\S+) \((.*)\)$", statement)
        if not match:
            sys.exit(f"eco_cones: cannot read mapped '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", connections))
        gates.append((name.lstrip("\\"), master, pins))
    return gates, assigns


def main():
    parser = argparse.ArgumentParser(description="Cones of the endpoints that the new netlist changes, as odb edits")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=1 << 16)
    parser.add_argument("--tcl", required=True, help="edits for flow/eco.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-cells", type=int, default=400)
    parser.add_argument("--cone", help="folder for the cone and its mapping onto the spare types")
    parser.add_argument("--map-command", help="maps CONE.v onto the spare types as MAPPED.v, given both paths")
    parser.add_argument("--layout", help="the base revision's final netlist, whose nets alone can be tapped")
    parser.add_argument("--prover", help="command that proves two cut modules equal, given their paths")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    base = Netlist(arguments.base, directions)
    eco = Netlist(arguments.eco, directions)

    # CHANGED ENDPOINTS
    base_endpoints = base.endpoints()
    eco_endpoints = eco.endpoints()
    functions = read_functions(arguments.liberty)
    base_values = base.simulate(base_endpoints.values(), functions, arguments.patterns)
    eco_values = eco.simulate(eco_endpoints.values(), functions, arguments.patterns)
    removed = sorted(set(base_endpoints) - set(eco_endpoints), key=str)
    if removed:
        sys.exit(f"eco_cones: endpoints missing from the new netlist: {removed[:10]}")
    changed = []
    for key, net in sorted(eco_endpoints.items(), key=str):
        if key not in base_endpoints:
            changed.append((key, "new"))
        elif eco_values[net] != base_values[base_endpoints[key]]:
            changed.append((key, "changed"))

    # NEW REGISTERS
    new_registers = sorted(name for name, master in eco.cells.items()
                           if SEQUENTIAL.match(master) and name not in base.cells)
    for name in new_registers:
        if not eco.cells[name].startswith("DFFHQN"):
            sys.exit(f"eco_cones: new register {name} is a {eco.cells[name]}, not a plain flop")
        clock = eco.pins[name]["CLK"]
        if eco.driver.get(clock, (0, 0))[0] is not None:
            sys.exit(f"eco_cones: new register {name} is clocked through {eco.driver.get(clock)}")

    # CUT
    # With a cone folder, a net of the new netlist whose value equals a net of the base layout on the same
    # patterns is taken from that layout, so the cone stops there. The layout's netlist is read, not the
    # synthesized one, since placement and timing repair rename, remove and rewire gates. Registers, ports and
    # macros are preferred as sources.
    mask = (1 << arguments.patterns) - 1
    layout = None
    base_sources = {}
    if arguments.cone:
        if not arguments.layout or not arguments.prover:
            sys.exit("eco_cones: a cone folder needs the base layout's netlist (--layout) and a prover (--prover)")
        layout = Netlist(arguments.layout, directions)
        layout_values = layout.simulate(sorted(layout.driver), functions, arguments.patterns)
        for net, value in sorted(layout_values.items(), key=lambda item: (not layout.is_leaf_net(item[0]), item[0])):
            if value in (0, mask) or net.startswith("const_") or net not in layout.driver:
                continue
            base_sources.setdefault(value, []).append(net)
    cut = {}
    roots = [eco_endpoints[key] for key, _ in changed]
    if arguments.cone:
        for net, value in eco_values.items():
            if not eco.is_leaf_net(net) and value in base_sources:
                cut[net] = base_sources[value]

    # CONES
    # Only the cut nets at the cones' edge are proved. A net that loses every base partner leaves the cut, and the
    # cone grows through it to the next cut nets, which are proved in the next round.
    proved = set()
    refuted = []
    rounds = 0
    if arguments.cone:
        for name in os.listdir(arguments.cone) if os.path.isdir(arguments.cone) else []:
            if name.startswith("proof_"):
                shutil.rmtree(os.path.join(arguments.cone, name))
    while True:
        gates = sorted(eco.cone(roots, cut))
        edge = sorted({net for gate in gates for pin, net in eco.pins[gate].items()
                       if net in cut and eco.direction(gate, pin) != "output"} | {net for net in roots if net in cut})
        pairs = [(net, base_net) for net in edge for base_net in cut[net][:20] if (net, base_net) not in proved]
        if not pairs:
            break
        rounds += 1
        equal = prove_pairs(pairs, layout, eco, os.path.join(arguments.cone, f"proof_{rounds}"), arguments.prover)
        proved |= equal
        for net in edge:
            kept = [base_net for base_net in cut[net][:20] if (net, base_net) in proved]
            refuted.extend((net, base_net) for base_net in cut[net][:20] if (net, base_net) not in proved)
            if kept:
                cut[net] = kept
            else:
                del cut[net]
    if any(SEQUENTIAL.match(eco.cells[gate]) or eco.is_macro(gate) for gate in gates):
        sys.exit("eco_cones: a cone holds a register or macro")
    if len(gates) + len(new_registers) > arguments.max_cells:
        sys.exit(f"eco_cones: {len(gates)} gates and {len(new_registers)} registers, over {arguments.max_cells}")

    changed_keys = {key for key, _ in changed}

    # A net of the new netlist becomes a net of the database: an existing pin's net at a leaf or at the cut, a
    # changed output port's net, or a new net named after its source.
    def reference(net):
        if net.startswith("const_"):
            sys.exit(f"eco_cones: constant {net} at a cone's edge")
        if net in cut:
            # Every proved driver of the base layout is offered in this order, and the stage takes the first.
            choices = [f"{{port {tcl_word(pin)}}}" if instance is None else f"{{pin {tcl_word(instance)} {pin}}}"
                       for instance, pin in (layout.driver[base_net] for base_net in cut[net][:20])]
            return "any " + " ".join(choices)
        if (None, net) in changed_keys:
            return f"net {tcl_word('eco_net_' + re.sub(r'[^0-9A-Za-z]+', '_', net).strip('_'))}"
        instance, pin = eco.driver[net]
        if instance is None:
            return f"port {tcl_word(pin)}"
        if eco.is_leaf_net(net):
            return f"pin {tcl_word(instance)} {pin}"
        return f"net {tcl_word('eco_net_' + net.strip('_'))}"

    # Gates as (name, master, [(pin, reference)] inputs, outputs)
    edits = []
    if arguments.cone:
        os.makedirs(arguments.cone, exist_ok=True)
        inputs = []
        for gate in gates:
            for pin, net in sorted(eco.pins[gate].items()):
                if net is not None and eco.direction(gate, pin) != "output" and net not in inputs and \
                        (eco.is_leaf_net(net) or net in cut):
                    inputs.append(net)
        outputs = sorted({net for net in roots if not eco.is_leaf_net(net) and net not in cut})
        cone_path = os.path.join(arguments.cone, "cone.v")
        mapped_path = os.path.join(arguments.cone, "mapped.v")
        names = write_cone(cone_path, eco, gates, inputs, outputs)
        if os.path.exists(mapped_path):
            os.remove(mapped_path)
        result = subprocess.run(arguments.map_command.split() + [cone_path, mapped_path],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(arguments.cone, "map.log"), "w") as log:
            log.write(result.stdout)
        if result.returncode != 0 or not os.path.exists(mapped_path):
            sys.exit(f"eco_cones: mapping the cone failed, see {arguments.cone}/map.log")
        port_reference = {names[net]: reference(net) for net in inputs + outputs}
        mapped, assigns = read_mapped(mapped_path)
        # A net passed straight through would need no spare, and the stage has no edit for it.
        if assigns:
            wire, source = next(iter(assigns.items()))
            sys.exit(f"eco_cones: mapped cone assigns {wire} = {source}")
        def mapped_reference(wire):
            return port_reference.get(wire, f"net {tcl_word('eco_net_map_' + wire.strip(chr(92)).strip('_'))}")
        for name, master, pins in mapped:
            if master not in directions:
                sys.exit(f"eco_cones: no LEF for mapped {master}")
            ins = [(pin, mapped_reference(wire)) for pin, wire in sorted(pins.items()) if directions[master][pin] != "output"]
            outs = [(pin, mapped_reference(wire)) for pin, wire in sorted(pins.items()) if directions[master][pin] == "output"]
            edits.append((f"eco_map_{name.strip('_')}", master, ins, outs))
        root_reference = {net: port_reference[names[net]] if net in outputs else reference(net) for net in roots}
    else:
        for gate in gates:
            ins = [(pin, reference(net)) for pin, net in sorted(eco.pins[gate].items())
                   if net is not None and eco.direction(gate, pin) != "output"]
            outs = [(pin, reference(net)) for pin, net in sorted(eco.pins[gate].items())
                    if net is not None and eco.direction(gate, pin) == "output"]
            edits.append((f"eco_{gate.strip('_')}", eco.cells[gate], ins, outs))
        root_reference = {net: reference(net) for net in roots}

    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Written by scripts/eco_cones.py from {arguments.base} and {arguments.eco}, cut on {arguments.layout}\n")
        tcl.write("set eco_registers {\n")
        for name in new_registers:
            tcl.write(f"    {{{tcl_word(name)} {eco.cells[name]} {eco.pins[name]['CLK']}}}\n")
        tcl.write("}\nset eco_gates {\n")
        for name, master, ins, outs in edits:
            connections = " ".join(f"{pin} {{{ref}}}" for pin, ref in ins)
            results = " ".join(f"{pin} {{{ref}}}" for pin, ref in outs)
            tcl.write(f"    {{{name} {master} {{{connections}}} {{{results}}}}}\n")
        tcl.write("}\nset eco_endpoints {\n")
        for (instance, pin), kind in changed:
            ref = root_reference[eco_endpoints[(instance, pin)]]
            if instance is None:
                tcl.write(f"    {{port {tcl_word(pin)} {{{ref}}} {kind}}}\n")
            else:
                tcl.write(f"    {{pin {tcl_word(instance)} {pin} {{{ref}}} {kind}}}\n")
        tcl.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"endpoints compared {len(eco_endpoints)}\n")
        report.write(f"endpoints changed {sum(1 for _, kind in changed if kind == 'changed')}\n")
        report.write(f"endpoints new {sum(1 for _, kind in changed if kind == 'new')}\n")
        report.write(f"registers new {len(new_registers)}\n")
        report.write(f"cone gates {len(gates)}\n")
        masters = Counter(re.sub(r"_ASAP7.*$", "", eco.cells[gate]) for gate in gates)
        report.write("cone masters " + " ".join(f"{master}:{count}" for master, count in sorted(masters.items())) + "\n")
        if arguments.cone:
            report.write(f"cut nets {sum(1 for net in set(inputs) | set(roots) if net in cut)}\n")
            report.write(f"cut pairs proved {len(proved)}\n")
            report.write(f"cut pairs refuted {len(refuted)}\n")
            for net, base_net in refuted:
                report.write(f"cut refuted {net} {base_net}\n")
            report.write(f"mapped gates {len(edits)}\n")
            masters = Counter(re.sub(r"_ASAP7.*$", "", master) for _, master, _, _ in edits)
            report.write("mapped masters " + " ".join(f"{master}:{count}" for master, count in sorted(masters.items())) + "\n")
        for (instance, pin), kind in changed:
            report.write(f"endpoint {kind} {instance + '/' + pin if instance else pin}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
