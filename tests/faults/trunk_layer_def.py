#!/usr/bin/env python3
"""deliberate test bug: writes a copy of a routed DEF with one long M6 run of a trunk net moved down to M2."""

import re
import sys

# Via stack from M2 up to M6 at each end of the moved run, so the net stays connected
STACK = ("M2", "VIA23"), ("M3", "VIA34"), ("M4", "VIA45"), ("M5", "VIA56")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: trunk_layer_def.py GOOD.def TRUNK_NETS BAD.def")
    good, listing, bad = sys.argv[1:]
    trunk = {line.strip() for line in open(listing) if line.strip() and not line.startswith("#")}
    lines = open(good).read().split("\n")

    # Longest horizontal M6 wire among the listed trunk nets
    best = None
    net = None
    for number, line in enumerate(lines):
        head = re.match(r"\s*- (\S+) ", line)
        if head:
            net = head.group(1).replace("\\", "")
            continue
        wire = re.match(r"(\s*)NEW M6 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)\s*$", line)
        if wire and net in trunk:
            length = abs(int(wire.group(4)) - int(wire.group(2)))
            if best is None or length > best[0]:
                best = (length, number, net, wire)
    if best is None:
        sys.exit(f"trunk_layer_def: no M6 wire of a listed trunk net in {good}")

    length, number, net, wire = best
    indent, x0, y, x1 = wire.group(1), wire.group(2), wire.group(3), wire.group(4)
    moved = [f"{indent}NEW M2 ( {x0} {y} ) ( {x1} * )"]
    for x in (x0, x1):
        moved += [f"{indent}NEW {layer} ( {x} {y} ) {via}" for layer, via in STACK]
    lines[number:number + 1] = moved
    open(bad, "w").write("\n".join(lines))
    print(f"trunk_layer_def: {length / 1000:.2f} um of M6 on {net} moved to M2 at y {int(y) / 1000:.3f} um")


if __name__ == "__main__":
    main()
