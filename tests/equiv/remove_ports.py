#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into internal "
                                                 "wires.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("ports", nargs="+", help="output ports, each by its base name")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if header is None:
        sys.exit(f"remove_ports: no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.ports:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of the module in {args.netlist}")
        names.remove(port)

    # PORT LIST
    port_list = ",\n    ".join(names)
    text = text[:header.start(1)] + port_list + text[header.end(1):]

    # DECLARATIONS
    # The nets stay as wires, so the cells and assignments that drove the ports keep their connections.
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port} in {args.netlist}")

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"remove_ports: {', '.join(args.ports)} removed from the ports of {args.output}")


if __name__ == "__main__":
    main()
