#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's sources, with its own clocks and constraints."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="a clock's period and target in ns")
parser.add_argument("--sdc", action="append", default=[], help="constraints in place of the design's")
args = parser.parse_args()

design = json.load(open(args.design))
prefix = args.prefix.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
design["model"] = prefix + design["model"]
for setting in args.clock:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"eco_design.py: no clock {port} in {args.design}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
if args.sdc:
    design["flow"]["sdc"] = args.sdc
json.dump(design, open(args.design, "w"), indent=2)
open(args.design, "a").write("\n")
