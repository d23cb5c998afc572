#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Cells of the same pins and drive, with another function
SWAPS = {
    "AND2x2": "OR2x2", "AND2x4": "OR2x4", "AND2x6": "OR2x6",
    "OR2x2": "AND2x2", "OR2x4": "AND2x4", "OR2x6": "AND2x6",
    "AND3x1": "OR3x1", "AND3x2": "OR3x2", "AND3x4": "OR3x4",
    "OR3x1": "AND3x1", "OR3x2": "AND3x2", "OR3x4": "AND3x4",
    "AND4x1": "OR4x1", "AND4x2": "OR4x2",
    "OR4x1": "AND4x1", "OR4x2": "AND4x2",
    "NAND2x1": "NOR2x1", "NAND2x2": "NOR2x2", "NAND2xp5": "NOR2xp33",
    "NOR2x1": "NAND2x1", "NOR2x2": "NAND2x2", "NOR2xp33": "NAND2xp5",
    "XOR2x1": "XNOR2x1", "XOR2x2": "XNOR2x2", "XOR2xp5": "XNOR2xp5",
    "XNOR2x1": "XOR2x1", "XNOR2x2": "XOR2x2", "XNOR2xp5": "XOR2xp5",
}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign[ \t]+(\S+)[ \t]*=[ \t]*(\S+)[ \t]*;", re.MULTILINE)


def split_cell(cell):
    match = re.match(r"^(\w+?)(_ASAP7_75t_\w+)$", cell)
    return match.groups() if match else (cell, "")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with one gate in the fan-in of an output port "
                                                 "changed to another function.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--port", default="apb_prdata[0]", help="the output port whose fan-in is searched")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # DRIVERS
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (cell, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    aliases = dict(ASSIGN.findall(text))

    # FAN-IN SEARCH
    # Breadth first from the port, through combinational cells only, so the first gate found is the nearest.
    pending = collections.deque([aliases.get(args.port, args.port)])
    seen = set()
    while pending:
        net = pending.popleft()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        cell, pins, offset = instances[name]
        if "CLK" in pins:
            continue
        function, suffix = split_cell(cell)
        if function in SWAPS and suffix:
            replacement = SWAPS[function] + suffix
            broken = text[:offset] + replacement + text[offset + len(cell):]
            with open(args.output, "w") as stream:
                stream.write(broken)
            print(f"break_netlist: {name} in the fan-in of {args.port} changed from {cell} to {replacement}")
            return
        if not suffix:
            continue
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                pending.append(aliases.get(source, source))

    sys.exit(f"break_netlist: no gate to change in the fan-in of {args.port} in {args.netlist}")


if __name__ == "__main__":
    main()
