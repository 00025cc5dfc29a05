#!/usr/bin/env python3
"""Repeaters for routed trunk nets that come near the bus plan's longest unbuffered segment."""

import argparse
import contextlib
import glob
import heapq
import io
import os
import sys

import check_bus_plan as plan

# A net is split once its path reaches MARGIN of its limit, so that the new routes keep
# room below it. The repeater goes where the path's share is halved, moved along the path
# as far as PART_TARGET allows when that point lies over a macro or a station region.
MARGIN = 0.9
PART_TARGET = 0.75
STEP_UM = 0.5
MACRO_HALO_UM = 2.0
# A held net that leaves the planned layers for longer than the plan allows is routed
# again, with every net whose M3 to M5 wire passes within this distance beyond the run,
# so that the router can give its pin a track on M4 or M5.
JOG_WINDOW_UM = 1.0


def measure(layout, masters):
    """Every trunk net of the check's four trunks with its farthest-sink result."""
    patterns = plan.station_patterns(os.path.join(plan.ROOT, "Makefile"))
    with contextlib.redirect_stdout(io.StringIO()):
        members = plan.check_stations(layout, masters, patterns)
    graph = plan.build_graph(layout, masters)
    results = {}
    unmeasured = []
    for trunk, source, sink in plan.TRUNKS:
        sources = members[source] if isinstance(source, str) else plan.matching(layout, source)
        sinks = members[sink] if isinstance(sink, str) else plan.matching(layout, sink)
        nets = plan.trunk_nets(layout, masters, graph, sources, sinks)
        if not sources or not sinks or not nets:
            sys.exit(f"trunk_repeaters: {trunk}: {len(sources)} source and {len(sinks)} sink registers, "
                     f"{len(nets)} nets")
        for net in sorted(nets):
            result = plan.farthest_sink(layout, masters, net, layout.routes.get(net, ""))
            if result is None:
                sys.exit(f"trunk_repeaters: {trunk}: {net} has no driver, sink or wire")
            if "open" in result:
                # The route stage's detailed route may leave a few opens for the next round
                # to close; such a net is measured by the check on the final layout.
                unmeasured.append(f"{net} ({result['open']})")
                continue
            result["share"] = plan.segment_share(result["layers"])
            results[net] = (trunk, result)
    if unmeasured:
        print(f"trunk_repeaters: {len(unmeasured)} trunk nets open in this route, not measured: "
              + ", ".join(unmeasured[:5]) + (" and more" if len(unmeasured) > 5 else ""))
    return results


def routed_tree(layout, masters, net):
    """Shortest routed paths from the driver: the route graph, the landing nodes of each
    pin, and the predecessor of every node reached."""
    segments, vias = plan.wires(layout.routes.get(net, ""))
    edges = plan.route_graph(segments, vias)
    connections = [(owner, pin) for owner, pin in layout.connections[net] if owner != "PIN"]
    landings = {}
    for connection in connections:
        landings[connection] = plan.pin_nodes(edges, plan.pin_rects(layout, masters, *connection))[0]
        for a, b in zip(landings[connection], landings[connection][1:]):
            edges[a].append((b, 0))
            edges[b].append((a, 0))
    driver = [c for c in connections
              if masters[layout.components[c[0]][0]].directions.get(c[1], "").startswith("OUTPUT")][0]
    distance = {node: 0 for node in landings[driver]}
    previous = {}
    queue = [(0, node) for node in landings[driver]]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for other, step in edges[node]:
            if length + step < distance.get(other, float("inf")):
                distance[other] = length + step
                previous[other] = node
                heapq.heappush(queue, (length + step, other))
    return driver, landings, distance, previous


def chain(end, previous):
    nodes = [end]
    while nodes[-1] in previous:
        nodes.append(previous[nodes[-1]])
    return nodes[::-1]


def keep_out(layout, masters):
    """Boxes where no repeater may go: macros with a halo, and the station regions."""
    boxes = list(layout.regions.values())
    for name, (master, *_) in layout.components.items():
        if masters[master].cls == "BLOCK":
            x0, y0, x1, y1 = plan.footprint(layout, masters, name)
            boxes.append((x0 - MACRO_HALO_UM, y0 - MACRO_HALO_UM, x1 + MACRO_HALO_UM, y1 + MACRO_HALO_UM))
    return boxes


def blocked(layout, boxes, point):
    x, y = point[0] / layout.units, point[1] / layout.units
    core = layout.core
    if not (core[0] + 1 < x < core[2] - 1 and core[1] + 1 < y < core[3] - 1):
        return True
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def split(layout, masters, boxes, net, result):
    """Repeater point on the path to the farthest sink and the loads behind it."""
    driver, landings, distance, previous = routed_tree(layout, masters, net)
    end = min((n for n in landings[result["sink"]] if n in distance), key=lambda n: distance[n])
    path = chain(end, previous)

    # Points along the path, each with the share behind it and the next node
    points = []
    share = 0.0
    for before, node in zip(path, path[1:]):
        if before[0] != node[0]:
            continue
        length = (abs(node[1] - before[1]) + abs(node[2] - before[2])) / layout.units
        limit = plan.SEGMENT_LIMIT_UM.get(node[0], plan.LOWER_LIMIT_UM)
        steps = max(1, int(length / STEP_UM))
        for k in range(1, steps + 1):
            t = k / steps
            point = (before[1] + t * (node[1] - before[1]), before[2] + t * (node[2] - before[2]))
            points.append((share + t * length / limit, point, node))
        share += length / limit
    if abs(share - result["share"]) > 1e-6:
        sys.exit(f"trunk_repeaters: {net}: path share {share:.4f} differs from the check's {result['share']:.4f}")

    free = [p for p in points if max(p[0], share - p[0]) <= PART_TARGET and not blocked(layout, boxes, p[1])]
    if not free:
        free = [p for p in points if not blocked(layout, boxes, p[1])]
    if not free:
        return None
    ahead, point, node = min(free, key=lambda p: abs(p[0] - share / 2))

    # Loads whose own shortest path passes the point move behind the repeater
    behind = []
    for connection, nodes in landings.items():
        if connection == driver:
            continue
        reached = [n for n in nodes if n in distance]
        if reached and node in chain(min(reached, key=lambda n: distance[n]), previous):
            behind.append(connection)
    return {"point": point, "ahead": ahead, "behind_share": share - ahead, "loads": behind}


def jogs(layout, masters, window):
    """Held trunk nets with wire off the planned layers beyond the plan's allowance, and
    the nets whose M3 to M5 wires pass near each such run."""
    patterns = plan.station_patterns(os.path.join(plan.ROOT, "Makefile"))
    with contextlib.redirect_stdout(io.StringIO()):
        members = plan.check_stations(layout, masters, patterns)
    graph = plan.build_graph(layout, masters)
    windows = []
    found = []
    for trunk, source, sink in plan.TRUNKS:
        sources = members[source] if isinstance(source, str) else plan.matching(layout, source)
        sinks = members[sink] if isinstance(sink, str) else plan.matching(layout, sink)
        for net in sorted(plan.trunk_nets(layout, masters, graph, sources, sinks)):
            if plan.net_span(layout, masters, net) <= plan.LOCAL_SPAN_UM:
                continue
            segments, _ = plan.wires(layout.routes.get(net, ""))
            for length, layers, point in plan.off_plan_runs(layout, masters, net, segments):
                if length > plan.JOG_UM:
                    reach = (length + window) * layout.units
                    windows.append((point[0] - reach, point[1] - reach, point[0] + reach, point[1] + reach))
                    found.append((net, length, point))
    neighbours = set()
    if windows:
        for net, routing in layout.routes.items():
            segments, _ = plan.wires(routing)
            for layer, a, b in segments:
                if layer not in ("M3", "M4", "M5"):
                    continue
                if any(max(a[0], b[0]) >= x0 and min(a[0], b[0]) <= x1 and max(a[1], b[1]) >= y0
                       and min(a[1], b[1]) <= y1 for x0, y0, x1, y1 in windows):
                    neighbours.add(net)
                    break
    return found, neighbours


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="trunk nets near their segment limit, and where to split them")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", help="write the repeaters to this file, one Tcl list a line")
    parser.add_argument("--reroute", help="write the held nets off the planned layers, and their neighbours, "
                        "to this file, one net a line")
    # The grade's layout stages pass their grade in the environment
    parser.add_argument("--grade", default=os.environ.get("FLOW_BUS_GRADE") or None,
                        help="measure against this speed grade's segment limits "
                        f"({', '.join(sorted(plan.GRADE_SEGMENT_LIMIT_UM))}; default: FLOW_BUS_GRADE, else the base plan)")
    parser.add_argument("--window", type=float, default=JOG_WINDOW_UM,
                        help="um beyond a run off the planned layers within which nets are routed again")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()
    if args.grade:
        if args.grade not in plan.GRADE_SEGMENT_LIMIT_UM:
            sys.exit(f"trunk_repeaters: no speed grade {args.grade}")
        plan.use_grade(args.grade)

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(args.platform, "lef", f"{m}.lef") for m in (plan.BANK, plan.TABLE, plan.SHARED)]
    missing = [path for path in lefs if not os.path.exists(path)]
    if len(lefs) < 4 or missing:
        sys.exit(f"trunk_repeaters: LEF missing under {args.platform}: {missing}")
    masters = plan.read_lefs(lefs)
    layout = plan.Layout(args.layout)
    results = measure(layout, masters)
    boxes = keep_out(layout, masters)
    x0, y0 = layout.core[:2]

    near = sorted((net for net, (_, r) in results.items() if r["share"] > MARGIN),
                  key=lambda net: -results[net][1]["share"])
    over = [net for net in near if results[net][1]["share"] > 1.0]
    highest = max(results, key=lambda net: results[net][1]["share"])
    grade = f" at the {args.grade} limits" if args.grade else ""
    print(f"trunk_repeaters: {args.layout}{grade}: {len(results)} trunk nets, {len(near)} over "
          f"{100 * MARGIN:.0f}% of their limit, {len(over)} over it; highest "
          f"{100 * results[highest][1]['share']:.1f}% on {highest}")

    entries = []
    unsplit = 0
    for net in near:
        trunk, result = results[net]
        text = (f"  {trunk:14} {net:14} {100 * result['share']:4.0f}% {result['length']:6.1f} um to "
                f"{result['sink'][0]}/{result['sink'][1]}")
        if not args.plan:
            print(text)
            continue
        cut = split(layout, masters, boxes, net, result)
        if cut is None or not cut["loads"]:
            unsplit += 1
            print(f"{text}, no place for a repeater on its path")
            continue
        x, y = (value / layout.units for value in cut["point"])
        print(f"{text}, repeater at ({x - x0:.1f}, {y - y0:.1f}) after {100 * cut['ahead']:.0f}%, "
              f"{100 * cut['behind_share']:.0f}% and {len(cut['loads'])} loads behind it")
        pins = [f"{odb_name(owner)}/{pin}" for owner, pin in cut["loads"]]
        entries.append(" ".join(["{" + odb_name(net) + "}", f"{x:.3f}", f"{y:.3f}"] + ["{" + p + "}" for p in pins]))

    if args.reroute:
        found, neighbours = jogs(layout, masters, args.window)
        for net, length, point in found:
            print(f"  {net:14} {length:.2f} um off the planned layers at "
                  f"({point[0] / layout.units - x0:.2f}, {point[1] / layout.units - y0:.2f})")
        with open(args.reroute, "w") as out:
            out.write(f"# Nets to route again for {args.layout}, written by scripts/trunk_repeaters.py\n")
            out.write("".join(f"{odb_name(net)}\n" for net in sorted(neighbours)))
        print(f"trunk_repeaters: {len(found)} held nets off the planned layers, "
              f"{len(neighbours)} nets to route again written to {args.reroute}")

    if args.plan:
        with open(args.plan, "w") as out:
            out.write(f"# Trunk repeaters for {args.layout}, written by scripts/trunk_repeaters.py\n")
            out.write("".join(f"{entry}\n" for entry in entries))
        print(f"trunk_repeaters: {len(entries)} repeaters written to {args.plan}, {unsplit} nets left unsplit")
        return 0
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
