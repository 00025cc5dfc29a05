#!/usr/bin/env python3
"""deliberate test bug: copies a routed DEF with the loads of one hold buffer's output net cut off."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_cut_def.py GOOD.def BAD.def")
    good, bad = sys.argv[1:]
    text = open(good).read()

    # connections of each net stand ahead of its first '+'
    start = text.index("\nNETS ")
    for match in re.finditer(r"^(\s*- \S+ )((?:\(\s*\S+\s+\S+\s*\)\s*)+)", text[start:], re.M):
        driver = re.search(r"\(\s*(hold\d+) Y\s*\)", match.group(2))
        if driver:
            break
    else:
        sys.exit(f"hold_cut_def: no hold buffer drives a net in {good}")
    begin = start + match.start(2)
    end = start + match.end(2)
    with open(bad, "w") as out:
        out.write(text[:begin] + f"( {driver.group(1)} Y ) " + text[end:])
    print(f"hold_cut_def: output net of {driver.group(1)} cut in {bad}")


if __name__ == "__main__":
    main()
