#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF, against the specification's ceiling."""

import re
import sys

LIMIT_PCT = 35.0

# ASAP7 cell names end in the threshold flavour: _R, _L or _SL
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not components:
            sys.exit(f"FAIL  slvt  no COMPONENTS section in {path}")
        return re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//.*", "", text)
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_slvt.py NETLIST.v|LAYOUT.def")
    path = sys.argv[1]
    try:
        names = masters(path)
    except OSError as error:
        print(f"FAIL  slvt  can't read {path}: {error}")
        return 1
    flavours = [CELL.search(name).group(1) for name in names if CELL.search(name)]
    if not flavours:
        print(f"FAIL  slvt  no ASAP7 standard cell found in {path}")
        return 1
    share = 100.0 * flavours.count("SL") / len(flavours)
    counts = ", ".join(f"{flavour} {flavours.count(flavour)}" for flavour in ("SL", "L", "R"))
    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}  slvt  {share:.1f}% of {len(flavours)} cells ({counts}; limit {LIMIT_PCT:.0f}%) in {path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
