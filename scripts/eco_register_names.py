#!/usr/bin/env python3
"""Name the new registers of the resynthesized netlist after the spare flops that implement them."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--edits", required=True, help="the ECO's edit list")
parser.add_argument("--netlist", required=True, help="netlist synthesized from the patched RTL")
parser.add_argument("--out", required=True)
args = parser.parse_args()

pairs = re.findall(r"^# register (\S+) (\S+)$", open(args.edits).read(), re.M)
if not pairs:
    sys.exit(f"{args.edits}: no register line")
text = open(args.netlist).read()
for register, spare in pairs:
    pattern = re.compile(r"\\" + re.escape(register) + r"\$\S* ")
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"{args.netlist}: {len(found)} instances named {register}, not one")
    text = pattern.sub(spare + " ", text)
    print(f"{register} is named {spare}")
open(args.out, "w").write(text)
