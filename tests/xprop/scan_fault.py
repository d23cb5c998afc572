#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_INPUT = re.compile(r"^(\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\([^;]*?\.SI\()([^()]*)(\))", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one scan fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", choices=["swap", "cut"], required=True,
                        help="swap the SI nets of two scan flops, or tie one SI low")
    parser.add_argument("--first", type=int, default=100, help="position of the first flop in the file")
    parser.add_argument("--second", type=int, default=3000, help="position of the second flop, for swap")
    arguments = parser.parse_args()

    with open(arguments.netlist, encoding="utf-8") as handle:
        text = handle.read()
    flops = list(SCAN_INPUT.finditer(text))
    needed = arguments.second if arguments.fault == "swap" else arguments.first
    if len(flops) <= needed:
        print(f"scan_fault: only {len(flops)} scan flops in {arguments.netlist}", file=sys.stderr)
        return 1

    first = flops[arguments.first]
    replacements = {}
    if arguments.fault == "swap":
        second = flops[arguments.second]
        if first.group(4).strip() == second.group(4).strip():
            print("scan_fault: both flops have the same SI net", file=sys.stderr)
            return 1
        replacements[first.start(4)] = (first.end(4), second.group(4))
        replacements[second.start(4)] = (second.end(4), first.group(4))
        print(f"scan_fault: SI nets of {first.group(3)} ({first.group(4)}) and {second.group(3)} "
              f"({second.group(4)}) swapped")
    else:
        replacements[first.start(4)] = (first.end(4), "1'b0")
        print(f"scan_fault: SI of {first.group(3)} ({first.group(4)}) tied low")

    pieces = []
    position = 0
    for start in sorted(replacements):
        end, value = replacements[start]
        pieces.append(text[position:start])
        pieces.append(value)
        position = end
    pieces.append(text[position:])
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("".join(pieces))
    return 0


if __name__ == "__main__":
    sys.exit(main())
