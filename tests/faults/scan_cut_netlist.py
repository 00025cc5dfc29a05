#!/usr/bin/env python3
"""deliberate test bug: writes a copy of a netlist in which one scan chain is cut halfway."""

import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_cut_netlist.py GOOD.v BAD.v [CHAIN]")
    good, bad = sys.argv[1:3]
    chain = int(sys.argv[3]) if len(sys.argv) == 4 else 5
    text = open(good).read()

    cells = {}
    driver = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        cells[match.group(2)] = (match.group(1), pins, match.span(3))
        for pin in ("Y", "QN"):
            if pin in pins:
                driver[pins[pin]] = match.group(2)

    # Flops of the chain, from scan_out back to scan_in
    members = []
    net = f"scan_out[{chain}]"
    while net in driver:
        master, pins, _ = cells[driver[net]]
        if master.startswith("SDFH"):
            members.append(driver[net])
            net = pins["SI"]
        else:
            net = pins.get("A", "")
    if not members:
        sys.exit(f"scan_cut_netlist: chain {chain} has no flops in {good}")

    # The scan input of the middle flop is left open
    victim = members[len(members) // 2]
    start, end = cells[victim][2]
    body = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI()", text[start:end])
    open(bad, "w").write(text[:start] + body + text[end:])
    print(f"scan_cut_netlist: chain {chain} cut at {victim}, {len(members) // 2} flops from scan_out")


if __name__ == "__main__":
    main()
