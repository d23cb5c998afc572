"""Write the design file of the ECO revision: the patched checkout's design.json with its paths moved into the copy."""
import argparse
import json
import os

MOVED = ("rtl/", "tb/", "model/", "doc/", "tests/")


def moved(path, root):
    if path.startswith(MOVED):
        return os.path.join(root, path)
    return path


parser = argparse.ArgumentParser()
parser.add_argument("source", help="design.json of the patched copy")
parser.add_argument("root", help="folder of the patched copy, relative to the project")
parser.add_argument("output")
args = parser.parse_args()

with open(args.source) as stream:
    design = json.load(stream)

design["files"] = [moved(path, args.root) for path in design["files"]]
design["inc"] = [moved(path, args.root) for path in design.get("inc", [])]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path, args.root) for path in bench.get(key, [])]
for key in ("spec", "model"):
    design[key] = moved(design[key], args.root)

missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["spec"], design["model"]]
           if not os.path.exists(path)]
if missing:
    raise SystemExit(f"eco_design: missing in the patched copy: {' '.join(missing)}")

with open(args.output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
