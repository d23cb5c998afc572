#!/usr/bin/env python3
import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][\w$]*)\s*(\([^)]*\))?\s*;", re.MULTILINE)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


def read(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def model_headers(paths):
    """Port order and directions of every module in the model files, by name."""
    headers = {}
    for path in paths:
        text = read(path)
        starts = [(match.start(), match) for match in MODULE.finditer(text)]
        for index, (start, match) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            ports = [port.strip() for port in (match.group(2) or "()").strip("()").split(",") if port.strip()]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            headers[match.group(1)] = (ports, directions)
    return headers


def main():
    parser = argparse.ArgumentParser(description="Wrap the RVT cell models under the LVT and SLVT names of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+", help="every model file the simulation reads")
    arguments = parser.parse_args()

    headers = model_headers(arguments.models)
    used = {match.group(1) for match in INSTANCE.finditer(read(arguments.netlist))} - KEYWORDS
    netlist_modules = {match.group(1) for match in MODULE.finditer(read(arguments.netlist))}

    lines = []
    missing = []
    aliased = 0
    for cell in sorted(used - netlist_modules - set(headers)):
        flavour = FLAVOUR.match(cell)
        target = flavour.group(1) + "R" if flavour else None
        if target not in headers:
            missing.append(cell)
            continue
        ports, directions = headers[target]
        undeclared = [port for port in ports if port not in directions]
        if undeclared:
            missing.append(f"{cell} (ports of {target} without a direction: {' '.join(undeclared)})")
            continue
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {target} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
        aliased += 1

    if missing:
        for cell in missing:
            print(f"cell_aliases: no model for {cell}", file=sys.stderr)
        return 1

    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("`timescale 1ns/10ps\n\n" + "\n".join(lines))
    print(f"cell_aliases: {aliased} LVT and SLVT cells mapped to RVT models, {len(used)} cell types in the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
