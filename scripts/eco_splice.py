"""Put the routed nets of the held route into the edited DEF, and check that nothing else differs."""
import argparse
import re
import sys


def nets_section(text):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("eco_splice: no NETS section")
    return match


def blocks(section):
    found = {}
    for block in re.split(r"\n(?=\s*- )", section):
        if block.strip():
            found[block.split()[1]] = block
    return found


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("edited", help="DEF after the edits, the changed nets without wires")
parser.add_argument("routed", help="DEF of the held route")
parser.add_argument("nets", help="names of the changed nets")
parser.add_argument("output")
args = parser.parse_args()

edited = open(args.edited).read()
routed = open(args.routed).read()
names = open(args.nets).read().split()
section = nets_section(edited)
edited_blocks = blocks(section.group(1))
routed_blocks = blocks(nets_section(routed).group(1))

def pin_count(block):
    return len(re.findall(r"\( \S+ \S+ \)", block.split("+ USE")[0]))


# The held route writes the changed nets as ordinary nets and every other net as special wiring. A net left with
# one pin, such as a displaced driver's, has nothing to route.
missing = [name for name in names if name not in routed_blocks or
           ("ROUTED" not in routed_blocks[name] and pin_count(routed_blocks[name]) > 1)]
if missing:
    sys.exit(f"eco_splice: {len(missing)} changed nets not routed, first {missing[:5]}")
extra = sorted(set(routed_blocks) - set(names))
unrouted_extra = [name for name in extra if "ROUTED" in routed_blocks[name]]
if unrouted_extra:
    sys.exit(f"eco_splice: the route wired nets that were held, first {unrouted_extra[:5]}")

spliced = []
for name, block in edited_blocks.items():
    if name in names:
        connections = block.split("+ USE")[0].split()
        if routed_blocks[name].split("+ USE")[0].split() != connections:
            sys.exit(f"eco_splice: net {name} has other pins in the held route")
        spliced.append(routed_blocks[name])
    else:
        spliced.append(block)
body = "\n".join(spliced)
if not body.endswith("\n"):
    body += "\n"
with open(args.output, "w") as stream:
    stream.write(edited[:section.start(1)] + body + edited[section.end(1):])
print(f"eco_splice: {len(names)} routed nets put into {len(edited_blocks)}")
