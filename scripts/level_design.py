"""Write a level's design file: the block's design.json with the period, the lane count or the memories of that
level."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="the block's design.json")
parser.add_argument("output")
parser.add_argument("--config", required=True, help="the level's flow settings")
parser.add_argument("--period-ps", type=int, help="core_clk period of a speed grade")
parser.add_argument("--lanes", type=int, help="lane count of a derivative, set by the define PVF_NUM_LANES")
parser.add_argument("--interval", type=int, help="a derivative's claimed cycles between event starts")
parser.add_argument("--data", nargs="+", help="a derivative's bench data files at its lane count")
parser.add_argument("--replace-file", nargs="+", metavar="FILE",
                    help="a memory derivative's RTL: the block's file that it replaces, then the files in its place")
parser.add_argument("--macros", nargs="+", help="a memory derivative's macros")
args = parser.parse_args()
if (args.lanes is None) != (args.interval is None) or (args.lanes is None) != (args.data is None):
    parser.error("--lanes, --interval and --data go together")
if (args.replace_file is None) != (args.macros is None):
    parser.error("--replace-file and --macros go together")

design = json.load(open(args.source))
design["flow"]["config"] = args.config

if args.period_ps is not None:
    clock = design["clocks"][0]
    assert clock["port"] == "core_clk"
    clock["period_ns"] = clock["target_ns"] = args.period_ps / 1000

if args.lanes is not None:
    define = f"PVF_NUM_LANES={args.lanes}"
    design["defines"] = [define]
    design["bench"]["defines"] = [define]
    design["bench"]["data"] = args.data
    assert design["goal"]["figure"] == "bench_event_interval_cycles"
    design["goal"]["claimed"] = args.interval

if args.replace_file is not None:
    old, *new = args.replace_file
    if not new:
        parser.error("--replace-file needs the files that stand in the replaced one's place")
    files = design["files"]
    if files.count(old) != 1:
        parser.error(f"{old} is not once in the block's file list")
    at = files.index(old)
    design["files"] = files[:at] + new + files[at + 1:]
    design["macros"] = args.macros

with open(args.output, "w") as stream:
    stream.write(json.dumps(design, indent=2) + "\n")
