"""Write a derivative's design file: the block's design.json with the lane count set by a define."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="the block's design.json")
parser.add_argument("output")
parser.add_argument("--lanes", type=int, required=True)
parser.add_argument("--config", required=True, help="the derivative's flow settings")
parser.add_argument("--interval", type=int, required=True, help="claimed cycles between event starts")
parser.add_argument("--data", nargs="+", required=True, help="the bench's data files at this lane count")
args = parser.parse_args()

design = json.load(open(args.source))
define = f"PVF_NUM_LANES={args.lanes}"
design["defines"] = [define]
design["bench"]["defines"] = [define]
design["bench"]["data"] = args.data
design["flow"]["config"] = args.config
assert design["goal"]["figure"] == "bench_event_interval_cycles"
design["goal"]["claimed"] = args.interval

with open(args.output, "w") as stream:
    stream.write(json.dumps(design, indent=2) + "\n")
