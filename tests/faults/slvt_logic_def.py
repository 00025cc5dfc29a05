#!/usr/bin/env python3
"""deliberate test bug: copies a DEF with two in five logic cells made SLVT, fill, tap and decap cells left alone."""

import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+b?|TAPCELL|TAPCELL_WITH_FILLER)$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slvt_logic_def.py GOOD.def BAD.def")
    good, bad = sys.argv[1:]
    logic = 0
    changed = 0
    inside = False
    with open(good) as source, open(bad, "w") as out:
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            match = re.match(r"(\s*- \S+ )(\w+)_ASAP7_75t_(?:R|L|SL)( .*)", line, re.S) if inside else None
            if match and not PHYSICAL.match(match.group(2)):
                if logic % 5 < 2:
                    line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
                    changed += 1
                logic += 1
            out.write(line)
    print(f"slvt_logic_def: {changed} of {logic} logic cells made SLVT in {bad}")


if __name__ == "__main__":
    main()
