#!/usr/bin/env python3
"""Point the patched copy's design.json at the copy's sources."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
prefix = args.prefix.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
design["model"] = prefix + design["model"]
json.dump(design, open(args.design, "w"), indent=2)
open(args.design, "a").write("\n")
