#!/usr/bin/env python3
"""Cells and cell area of a flat wgc netlist, by RTL unit."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, deque

UNITS = [
    ("wgc_ingress", re.compile(r"g_ingress\[\d+\]\.u_ingress\.")),
    ("wgc_arrival", re.compile(r"u_arrival\.")),
    ("wgc_bank", re.compile(r"g_bank\[\d+\]\.u_bank\.")),
    ("wgc_launch", re.compile(r"u_launch\.")),
    ("wgc_shared_input", re.compile(r"u_shared_input\.")),
    ("wgc_config", re.compile(r"u_config\.")),
    ("wgc_ahb", re.compile(r"u_ahb\.")),
    ("top", re.compile(r"(u_core_reset|u_fabric_reset|u_test|bank_credit_return_mid|shared_credit_return_mid)")),
    ("spare cells", re.compile(r"spare_\d+_")),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts)")
BUFFER_MASTER = re.compile(r"^(BUF|HB\dx)")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"area": 0.0, "outputs": set(), "block": False}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[master]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[master]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                masters[master]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name.lstrip("\\")] = (master, connections)
    return cells


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


def attribute(cells, masters):
    # Anonymous logic belongs to the unit whose named cells it reaches first, forwards,
    # and failing that backwards.
    loads, drivers = {}, {}
    for name, (master, connections) in cells.items():
        outputs = masters[master]["outputs"]
        for pin, net in connections.items():
            (drivers if pin in outputs else loads).setdefault(net, []).append(name)
    units = {name: unit_of(name) for name in cells}

    def search(start, forward):
        seen = {start}
        queue = deque([start])
        while queue:
            level = []
            for _ in range(len(queue)):
                name = queue.popleft()
                master, connections = cells[name]
                outputs = masters[master]["outputs"]
                for pin, net in connections.items():
                    if (pin in outputs) != forward:
                        continue
                    for other in (loads if forward else drivers).get(net, []):
                        if other in seen:
                            continue
                        seen.add(other)
                        if units[other]:
                            level.append(units[other])
                        else:
                            queue.append(other)
            if level:
                return Counter(level).most_common(1)[0][0]
        return None

    for name, (master, _) in cells.items():
        if units[name] or PHYSICAL.match(master):
            continue
        if CLOCK_TREE.match(name):
            units[name] = "clock tree"
            continue
        units[name] = search(name, True) or search(name, False) or "unattributed"
    return units


def main():
    parser = argparse.ArgumentParser(description="cells of a flat netlist by unit")
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
        sorted(glob.glob(os.path.join(args.platform, "lef", "fake*.lef")))
    if not os.path.exists(args.netlist) or len(lefs) < 4:
        print(f"FAIL  size by unit: {args.netlist} or the LEF views are missing")
        return 1
    masters = read_lefs(lefs)
    cells = read_netlist(args.netlist)
    unknown = {master for master, _ in cells.values()} - set(masters)
    if unknown or not cells:
        print(f"FAIL  size by unit: no LEF for {sorted(unknown)[:5]}" if unknown else "FAIL  no cell read")
        return 1
    units = attribute(cells, masters)

    rows = {}
    for name, (master, _) in cells.items():
        view = masters[master]
        if view["block"]:
            continue
        unit = "physical only" if PHYSICAL.match(master) else units[name]
        row = rows.setdefault(unit, [0, 0.0, 0])
        row[0] += 1
        row[1] += view["area"]
        row[2] += bool(BUFFER_MASTER.match(master))
    # Spare cells and physical-only cells stand apart from the design's own size.
    apart = ("spare cells", "physical only")
    order = [unit for unit, _ in UNITS if unit not in apart] + ["clock tree", "unattributed"]
    print(f"# generated by scripts/size_by_unit.py from {os.path.basename(args.netlist)}")
    print(f"{'unit':18} {'cells':>8} {'buffers':>8} {'area_um2':>10}")
    total = [0, 0.0, 0]
    for unit in order:
        if unit not in rows:
            continue
        cells_count, area, buffers = rows[unit]
        print(f"{unit:18} {cells_count:8d} {buffers:8d} {area:10.1f}")
        total = [total[0] + cells_count, total[1] + area, total[2] + buffers]
    print(f"{'total, logic':18} {total[0]:8d} {total[2]:8d} {total[1]:10.1f}")
    for unit in apart:
        if unit in rows:
            cells_count, area, buffers = rows[unit]
            print(f"{unit:18} {cells_count:8d} {buffers:8d} {area:10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
