#!/usr/bin/env python3
"""deliberate test bug: writes a copy of a routed DEF with one trunk station register moved out of its region."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: station_moved_def.py GOOD.def BAD.def")
    good, bad = sys.argv[1:]
    text = open(good).read()

    # The first slot register of the trunk station goes to the west arrival region, 100 um
    # west of its box
    pattern = r"^(\s*- u_arrival\.g_station\\\[0\\\]\.entry_q\\\[0\\\]\S* \S+ \+ PLACED \( )(\d+) (\d+)( \) \S+ ;)"
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"station_moved_def: no trunk station register in {good}")
    x = int(match.group(2)) - 100000
    changed = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]
    open(bad, "w").write(changed)
    print(f"station_moved_def: {match.group(0).split()[1]} moved from x {int(match.group(2)) / 1000:.3f} to {x / 1000:.3f} um")


if __name__ == "__main__":
    main()
