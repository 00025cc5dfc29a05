#!/usr/bin/env python3
"""Horizontal wire demand of a routed wgc layout at vertical cuts, by layer, region and net source."""

import argparse
import glob
import os
import re
import sys

import check_bus_plan as plan

HORIZONTAL = ("M2", "M4", "M6")
# Bank rows and the band between them, in um from the core origin
REGIONS = (("north row", 104.1, 137.7), ("band", 33.6, 104.1), ("south row", 0.0, 33.6))
SOURCES = ("arrival trunk", "readout from banks", "readout to lanes", "shared input", "lane queues",
           "clock", "others")
TRUNK_SOURCE = {"arrival west": "arrival trunk", "arrival banks": "arrival trunk",
                "readout banks": "readout from banks", "readout lanes": "readout to lanes"}
MAX_VOTING_PINS = 40
VOTING_ROUNDS = 8
ADJUSTMENT = 0.25


def tracks(text, units):
    """Horizontal track positions of each layer, in um."""
    found = {}
    for start, count, step, layer in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if layer in HORIZONTAL:
            found.setdefault(layer, set()).update((int(start) + i * int(step)) / units for i in range(int(count)))
    return {layer: sorted(values) for layer, values in found.items()}


def special_shapes(text, units):
    """Horizontal supply wires as (layer, x0, x1, y0, y1), in um."""
    shapes = []
    body = plan.section(text, "SPECIALNETS")
    for layer, width, xa, ya, xb in re.findall(
            r"(M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (?:\*|\4) \)", body):
        if layer in HORIZONTAL:
            half = int(width) / 2.0
            shapes.append((layer, min(int(xa), int(xb)) / units, max(int(xa), int(xb)) / units,
                           (int(ya) - half) / units, (int(ya) + half) / units))
    return shapes


def macro_blockages(layout, masters):
    """Footprints of the macros, which block M2 to M4."""
    return [plan.footprint(layout, masters, name) for name, (master, *_) in layout.components.items()
            if masters[master].cls == "BLOCK"]


def main():
    parser = argparse.ArgumentParser(description="horizontal wire demand at vertical cuts")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--cuts", default="160:240:5", help="first:last:step in um from the core origin")
    parser.add_argument("--makefile", default=os.path.join(plan.ROOT, "Makefile"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--detail", action="store_true", help="print every cut, not only the worst")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(args.platform, "lef", f"{m}.lef") for m in (plan.BANK, plan.TABLE, plan.SHARED)]
    if len(lefs) < 4 or not all(os.path.exists(path) for path in lefs):
        sys.exit(f"cut_demand: LEFs missing under {args.platform}")
    masters = plan.read_lefs(lefs)
    layout = plan.Layout(args.layout)
    text = open(args.layout).read()
    core_x, core_y = layout.core[:2]
    track_y = tracks(text, layout.units)
    if set(track_y) != set(HORIZONTAL):
        sys.exit(f"cut_demand: horizontal tracks found only for {sorted(track_y)}")
    supplies = special_shapes(text, layout.units)
    if not supplies:
        sys.exit("cut_demand: no supply wires in the layout")
    macros = macro_blockages(layout, masters)

    # Net sources
    patterns = plan.station_patterns(args.makefile)
    members = {region: {name for name in plan.matching(layout, patterns[region])
                        if plan.REGISTER.match(layout.components[name][0])}
               for region, *_ in plan.STATION_VARIABLES}
    graph = plan.build_graph(layout, masters)
    driver = graph[0]
    source_of = {}
    for trunk, source, sink in plan.TRUNKS:
        sources = members[source] if isinstance(source, str) else plan.matching(layout, source)
        sinks = members[sink] if isinstance(sink, str) else plan.matching(layout, sink)
        if not sources or not sinks:
            sys.exit(f"cut_demand: trunk {trunk} has no {'source' if not sources else 'sink'} registers")
        for net in plan.trunk_nets(layout, masters, graph, sources, sinks):
            source_of.setdefault(net, TRUNK_SOURCE[trunk])

    # Cells that synthesis or repair named without a module take the module of most of
    # their named neighbours, over a few rounds.
    def module(name):
        if name.startswith("u_shared_input."):
            return "shared input"
        if name.startswith("u_launch.gen_queue"):
            return "lane queues"
        return "others" if "." in name else None

    label = {name: module(name) for name in layout.components}
    cells_of = {}
    for net, connections in layout.connections.items():
        if net.startswith("clknet") or len(connections) > MAX_VOTING_PINS:
            continue
        cells_of[net] = [owner for owner, _ in connections if owner != "PIN"]
    nets_of = {}
    for net, owners in cells_of.items():
        for owner in owners:
            nets_of.setdefault(owner, []).append(net)
    for _ in range(VOTING_ROUNDS):
        found = {}
        for name, kind in label.items():
            if kind is not None:
                continue
            votes = {}
            for net in nets_of.get(name, []):
                for owner in cells_of[net]:
                    if label.get(owner):
                        votes[label[owner]] = votes.get(label[owner], 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        label.update(found)

    def origin(net):
        if net.startswith("clknet"):
            return "clock"
        owner = driver.get(net)
        if owner is None:
            return "others"
        master = layout.components[owner[0]][0]
        if master.startswith("ICG"):
            return "clock"
        return label.get(owner[0]) or "others"

    # Crossings of horizontal wire at each cut
    first, last, step = (float(v) for v in args.cuts.split(":"))
    cuts = [first + i * step for i in range(int(round((last - first) / step)) + 1)]
    count = {}
    for net, routing in layout.routes.items():
        segments, _ = plan.wires(routing)
        kind = None
        for layer, (xa, ya), (xb, yb) in segments:
            if ya != yb or layer not in HORIZONTAL:
                continue
            low, high = sorted((xa / layout.units - core_x, xb / layout.units - core_x))
            y = ya / layout.units - core_y
            for cut in cuts:
                if low < cut < high:
                    region = next((r for r, y0, y1 in REGIONS if y0 <= y < y1), None)
                    if region is None:
                        continue
                    kind = kind or source_of.get(net) or origin(net)
                    key = (cut, layer, region)
                    count.setdefault(key, {}).setdefault(kind, 0)
                    count[key][kind] += 1

    # Free tracks at each cut: supply wires and macros taken out
    def free(cut, layer, region):
        _, y0, y1 = next(r for r in REGIONS if r[0] == region)
        x = cut + core_x
        total = blocked = 0
        for y in track_y[layer]:
            yc = y - core_y
            if not y0 <= yc < y1:
                continue
            total += 1
            if any(l == layer and a <= x <= b and c <= y <= d for l, a, b, c, d in supplies):
                blocked += 1
            elif layer in ("M2", "M4") and any(a <= x <= b and c <= y <= d for a, c, b, d in macros):
                blocked += 1
        return total, total - blocked

    print(f"cut_demand: {args.layout}, cuts at x {first:g} to {last:g} um every {step:g} um")
    print("columns: cut x, region, layer, tracks, free tracks, free after the 25% adjustment, crossings, "
          "use of free tracks, crossings by source (" + ", ".join(SOURCES) + ")")
    worst = {}
    for region, *_ in REGIONS:
        for layer in HORIZONTAL:
            for cut in cuts:
                total, open_tracks = free(cut, layer, region)
                by_source = count.get((cut, layer, region), {})
                used = sum(by_source.values())
                share = 100.0 * used / open_tracks if open_tracks else (0.0 if not used else float("inf"))
                row = (cut, region, layer, total, open_tracks, int(open_tracks * (1 - ADJUSTMENT)), used, share,
                       [by_source.get(s, 0) for s in SOURCES])
                if args.detail:
                    print_row(row)
                if (region, layer) not in worst or share > worst[(region, layer)][7]:
                    worst[(region, layer)] = row
    print("worst cut of each region and layer:")
    for row in worst.values():
        print_row(row)


def print_row(row):
    cut, region, layer, total, open_tracks, adjusted, used, share, sources = row
    print(f"  x {cut:6.1f}  {region:9s}  {layer}  {total:5d}  {open_tracks:5d}  {adjusted:5d}  {used:5d}  "
          f"{share:5.1f}%  " + " ".join(f"{v:5d}" for v in sources))


if __name__ == "__main__":
    main()
