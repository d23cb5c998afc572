#!/usr/bin/env python3
"""Count the wiring shapes that differ between two DEF files of one design, layer by layer."""
import argparse
import collections
import re
import sys


def via_layers(tech_lef, def_text):
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = []
        elif name and len(words) >= 2 and words[0] == "LAYER":
            layers[name].append(words[1])
        elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if found:
                layers[match.group(1)] = list(found.groups())
            else:
                layers[match.group(1)] = sorted(set(re.findall(r"\+ RECT (\S+)", entry)))
    return layers


# NET BLOCKS
# Each net's text from '-' to ';', keyed by section and name. Nets with the same text are not parsed.
def net_blocks(def_text, section):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (section, section), def_text, re.S | re.M)
    if not match:
        raise SystemExit("no %s section" % section)
    blocks = {}
    for block in re.split(r"\n(?=\s*- )", match.group(1)):
        block = block.strip()
        if not block:
            continue
        name = block.split()[1]
        if name in blocks:
            raise SystemExit("net %s twice in %s" % (name, section))
        blocks[name] = block
    return blocks


TOKEN = re.compile(r"\([^)]*\)|[^\s()]+")
SKIP_WITH_VALUE = {"SHAPE", "MASK", "STYLE", "TAPERRULE"}


def shapes(block, vias):
    """Shapes of one net as (layer, key) pairs: wire segments, patches, and each via on every layer it has."""
    found = []
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD \S+)\s", block.rstrip(";"))
    for part in parts[1:]:
        part = re.split(r"\s\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", " " + part)[0]
        for statement in re.split(r"\sNEW\s", " " + part):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            layer = tokens[0]
            width = ""
            x = y = None
            previous = None
            skip = False
            for index, token in enumerate(tokens[1:]):
                if skip:
                    skip = False
                    continue
                if token.startswith("("):
                    values = token.strip("()").split()
                    if len(values) == 4:
                        found.append((layer, ("rect", x, y, tuple(values))))
                        continue
                    if len(values) not in (2, 3):
                        raise ValueError("unreadable point %s" % token)
                    x = values[0] if values[0] != "*" else x
                    y = values[1] if values[1] != "*" else y
                    point = (x, y, values[2] if len(values) == 3 else "")
                    if previous is not None:
                        found.append((layer, ("wire", width, previous, point)))
                    previous = point
                elif token in SKIP_WITH_VALUE:
                    skip = True
                elif token in ("+", "RECT", "VIRTUAL"):
                    continue
                elif re.fullmatch(r"-?\d+", token):
                    if index == 0:
                        width = token
                elif token in vias:
                    for via_layer in vias[token]:
                        found.append((via_layer, ("via", token, x, y)))
                else:
                    raise ValueError("unknown word %s in a route of layer %s" % (token, layer))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that may not change")
    parser.add_argument("--nets", help="file for the names of the nets whose wiring changed")
    parser.add_argument("--changed-pins", help="names of the nets whose pins changed; no other net may be rewired")
    args = parser.parse_args()

    before_text = open(args.before).read()
    after_text = open(args.after).read()
    vias = via_layers(args.tech_lef, before_text)
    vias.update(via_layers(args.tech_lef, after_text))

    removed = collections.Counter()
    added = collections.Counter()
    nets_changed = collections.defaultdict(set)
    for section in ("SPECIALNETS", "NETS"):
        before = net_blocks(before_text, section)
        after = net_blocks(after_text, section)
        for name in sorted(set(before) | set(after)):
            old = before.get(name, "")
            new = after.get(name, "")
            if old == new:
                continue
            old_shapes = collections.Counter(shapes(old, vias)) if old else collections.Counter()
            new_shapes = collections.Counter(shapes(new, vias)) if new else collections.Counter()
            for (layer, _), count in (old_shapes - new_shapes).items():
                removed[layer] += count
                nets_changed[layer].add(name)
            for (layer, _), count in (new_shapes - old_shapes).items():
                added[layer] += count
                nets_changed[layer].add(name)

    layers = sorted(set(removed) | set(added), key=lambda name: (len(name), name))
    with open(args.report, "w") as report:
        report.write("layer shapes_removed shapes_added nets\n")
        for layer in layers:
            report.write("%s %d %d %d\n" % (layer, removed[layer], added[layer], len(nets_changed[layer])))
        report.write("nets_changed %d\n" % len(set().union(*nets_changed.values())))
        unchanged = [layer for layer in args.held if layer not in layers]
        report.write("held_unchanged %s\n" % " ".join(unchanged))
        untouched = []
        if args.changed_pins:
            expected = set(open(args.changed_pins).read().split())
            untouched = sorted(set().union(*nets_changed.values()) - expected)
            report.write("untouched_nets_rerouted %d %s\n" % (len(untouched), " ".join(untouched[:20])))
    if args.nets:
        with open(args.nets, "w") as names:
            names.write("".join(name + "\n" for name in sorted(set().union(*nets_changed.values()))))
    print(open(args.report).read(), end="")
    broken = [layer for layer in args.held if layer in layers]
    if broken:
        print("layers that must not change did: %s" % " ".join(broken))
        return 1
    if untouched:
        print("nets whose pins did not change were rerouted: %s" % " ".join(untouched[:20]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
