#!/usr/bin/env python3
"""Station regions, trunk layers and unbuffered trunk segments of the routed wgc block, against the bus plan."""

import argparse
import bisect
import glob
import heapq
import os
import re
import shlex
import sys
from fnmatch import fnmatchcase

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Bus plan, sections Station regions, Trunks and layers and Longest unbuffered segment
REGION_TOLERANCE_UM = 0.01
ROW_UM = 0.27
HORIZONTAL_PLAN = ("M4", "M6")
VERTICAL_PLAN = ("M5", "M7")
SIGNAL_TOP_LAYER = 7
# Trunk wire off the planned layers may stand within PIN_ACCESS_UM of the net's own pins,
# on the way down to the cell pins, and elsewhere in runs of at most JOG_UM, with which the
# router steps between tracks. Trunk nets whose pins span LOCAL_SPAN_UM or less (width
# plus height of the box round their centres) are local logic on the full signal range.
PIN_ACCESS_UM = 1.0
JOG_UM = 1.0
LOCAL_SPAN_UM = 20.0
SEGMENT_LIMIT_UM = {"M4": 100.0, "M5": 100.0, "M6": 140.0, "M7": 140.0}
# The plan gives no limit below M4, whose wires are thinner and slower, so they count at
# the lowest limit that it gives.
LOWER_LIMIT_UM = 100.0
# Speed grades with segment limits of their own (bus plan, section Speed grade: 1 GHz).
# The station boxes, layers and rules are those of the base plan.
GRADE_SEGMENT_LIMIT_UM = {"1ghz": {"M4": 80.0, "M5": 80.0, "M6": 100.0, "M7": 100.0}}
GRADE_LAYOUT = {"1ghz": os.path.join(ROOT, "build", "wgc_1ghz", "final.def")}
grade = None

BANK = "fakeregfile_128x64"
TABLE = "fakeram7_256x32"
SHARED = "fakeregfile_64x64"

# Station boxes of the bus plan, in um from the core origin. Bank j of a row stands in
# pair j // 2, on the west (0) or east (1) half of it.
PORT_BOXES = {0: (0.0, 82.7, 15.0, 94.7), 1: (0.0, 70.7, 15.0, 82.7),
              2: (0.0, 55.0, 15.0, 67.0), 3: (0.0, 43.0, 15.0, 55.0)}
PAIR_ORIGIN_UM = 29.96
PAIR_PITCH_UM = 56.77
BANK_HALF_UM = 27.305
NORTH_BANK_Y = (89.1, 137.7)
SOUTH_BANK_Y = (0.0, 48.6)
STATION_BOXES = {
    "west_arrival": (17.0, 48.6, 48.0, 89.1),
    "trunk_station": (125.7, 59.85, 149.7, 88.1),
    "readout_station": (194.0, 59.85, 218.0, 71.85),
    "lane_grant": (119.7, 48.6, 155.7, 59.85),
    "shared_input": (220.0, 48.6, 266.4, 89.1),
    "lane_output": (266.4, 38.0, 275.4, 104.1),
    "completion_input": (266.4, 28.0, 275.4, 38.0),
    "ahb_slave": (11.44, 107.7, 17.44, 137.7),
}
# Stations that the flow holds in a placement region of their own; the others are laid
# out in their boxes and have none.
REGION_STATIONS = ("trunk_station", "readout_station", "lane_output", "completion_input")
# Registers with no station: the configuration unit, the trace flag and the readout
# select of the launch unit, the lane output queues, the reset synchronizers, the banks'
# bin tables, bursts and chunk lists, and the spare flops of the spare cell islands
FREE_PATTERNS = ["u_config.*", "u_launch.trace_lane*", "u_launch.gen_readout*.u_readout.select*",
                 "u_launch.gen_queue*.u_queue.gen_slot*.held*", "u_launch.gen_queue*.u_queue.count*",
                 "u_launch.gen_queue*.u_queue.*_pointer*", "u_launch.gen_queue*.u_queue.taken*",
                 "u_core_reset.*", "u_fabric_reset.*", "g_bank*.u_bank.*", "spare_*"]
REGISTER = re.compile(r"(SDF|DFF)")

# Region, its Makefile variable, and for a port or a bank the variable of its instance
# and its number
STATION_VARIABLES = (
    [(f"port_{port}", "PORT_REGISTER_PATTERNS", "PORT_INSTANCE", port) for port in range(4)]
    + [("west_arrival", "WEST_ARRIVAL_PATTERNS", None, None),
       ("trunk_station", "TRUNK_STATION_PATTERNS", None, None)]
    + [(f"bank_{bank}", "BANK_REGISTER_PATTERNS", "BANK_INSTANCE", bank) for bank in range(16)]
    + [("lane_grant", "LANE_GRANT_PATTERNS", None, None),
       ("readout_station", "READOUT_STATION_PATTERNS", None, None),
       ("lane_output", "LANE_OUTPUT_PATTERNS", None, None),
       ("shared_input", "SHARED_INPUT_PATTERNS", None, None),
       ("completion_input", "COMPLETION_INPUT_PATTERNS", None, None),
       ("ahb_slave", "AHB_SLAVE_PATTERNS", None, None)]
)

# Trunk ends by register name. The station and lane output registers are those of the
# Makefile's patterns.
LOOKUP_PATTERNS = ["*u_ingress.coal_*", "*u_ingress.bcast_*"]
BANK_PATTERNS = ["g_bank*.u_bank.*"]
READ_DATA_PATTERNS = ["g_bank*.u_bank.read_data*"]
TRUNKS = [
    ("arrival west", LOOKUP_PATTERNS, "trunk_station"),
    ("arrival banks", "trunk_station", BANK_PATTERNS),
    ("readout banks", READ_DATA_PATTERNS, "readout_station"),
    ("readout lanes", "readout_station", "lane_output"),
]

SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG|ASYNC)")
SCAN_PINS = ("SI", "SE")

failures = 0
# Items that decide the exit status; all items are printed
JUDGED = ["*"]


def judged(item):
    return any(fnmatchcase(item, pattern) for pattern in JUDGED)


def report(passed, item, text):
    global failures
    if not passed and judged(item):
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item:22} {text}")


def not_evaluated(item, reason):
    global failures
    failures += judged(item)
    print(f"FAIL  {item:22} not evaluated: {reason}")


# Makefile station patterns, overridden by the environment as make does

def station_patterns(makefile):
    text = open(makefile).read()

    def value(variable):
        match = re.search(rf"^export {variable} \?= (.*)$", text, re.M)
        return os.environ.get(variable, match.group(1) if match else "")

    patterns = {}
    for region, variable, instance, number in STATION_VARIABLES:
        patterns[region] = shlex.split(value(variable))
        if instance:
            prefix = value(instance).replace("%", str(number))
            patterns[region] = [f"{prefix}.{pattern}" for pattern in patterns[region]] if prefix else []
    return patterns


# LEF: size, pin directions and pin shapes

class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = self.height = 0.0
        self.directions = {}
        self.shapes = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.cls = words[1]
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.shapes[pin] = []
            elif words[0] == "DIRECTION" and pin:
                master.directions[pin] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer and layer.startswith("M"):
                master.shapes[pin].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == master.name:
                    master = None
    return masters


# DEF: rows, regions, components, net connections and routes

class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        rows = [tuple(map(int, m)) for m in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
        self.regions = {name: [int(v) / self.units for v in box] for name, *box in re.findall(
            r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "REGIONS"), re.M)}
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                section(text, "COMPONENTS"), re.M):
            self.components[name.replace("\\", "")] = (master, int(x), int(y), orient)
        self.connections = {}
        self.routes = {}
        for statement in section(text, "NETS").split(";\n"):
            head = re.match(r"\s*- (\S+)", statement)
            if not head:
                continue
            net = head.group(1).replace("\\", "")
            body, _, routing = statement.partition("+ ROUTED")
            self.connections[net] = [(owner.replace("\\", ""), pin) for owner, pin in
                                     re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0][len(head.group(0)):])]
            self.routes[net] = routing
        # The core is the extent of the standard-cell rows
        self.core = (min(x for x, _, _, _ in rows) / self.units, min(y for _, y, _, _ in rows) / self.units,
                     max(x + count * step for x, _, count, step in rows) / self.units,
                     max(y for _, y, _, _ in rows) / self.units + ROW_UM)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def footprint(layout, masters, name):
    master, x, y, orient = layout.components[name]
    view = masters[master]
    width, height = (view.height, view.width) if orient in ("E", "W", "FE", "FW") else (view.width, view.height)
    x, y = x / layout.units, y / layout.units
    return (x, y, x + width, y + height)


def pin_rects(layout, masters, name, pin):
    master, x, y, orient = layout.components[name]
    view = masters[master]
    rects = []
    for layer, x0, y0, x1, y1 in view.shapes.get(pin, []):
        if orient in ("S", "FN"):
            x0, x1 = view.width - x1, view.width - x0
        if orient in ("S", "FS"):
            y0, y1 = view.height - y1, view.height - y0
        rects.append((layer, x + x0 * layout.units, y + y0 * layout.units, x + x1 * layout.units, y + y1 * layout.units))
    return rects


def matching(layout, patterns):
    return {name for name in layout.components for pattern in patterns if fnmatchcase(name, pattern)}


# Station regions: the plan's boxes against the layout's regions and registers

def plan_boxes(layout):
    x0, y0 = layout.core[:2]
    boxes = {}
    for region, _, _, number in STATION_VARIABLES:
        if region.startswith("port_"):
            box = PORT_BOXES[number]
        elif region.startswith("bank_"):
            pair, side = divmod(number % 8, 2)
            left = PAIR_ORIGIN_UM + pair * PAIR_PITCH_UM + side * BANK_HALF_UM
            bottom, top = NORTH_BANK_Y if number < 8 else SOUTH_BANK_Y
            box = (left, bottom, left + BANK_HALF_UM, top)
        else:
            box = STATION_BOXES[region]
        boxes[region] = (box[0] + x0, box[1] + y0, box[2] + x0, box[3] + y0)
    return boxes


def station_members(names, pattern):
    """Names that match a pattern, from the sorted names that start with its literal head."""
    head = re.split(r"[*?\[]", pattern, maxsplit=1)[0]
    found = []
    for name in names[bisect.bisect_left(names, head):]:
        if not name.startswith(head):
            break
        if fnmatchcase(name, pattern):
            found.append(name)
    return found


def check_stations(layout, masters, patterns):
    boxes = plan_boxes(layout)
    x0, y0 = layout.core[:2]
    names = sorted(layout.components)
    members = {}
    owner = {}
    for region, box in boxes.items():
        problems = []
        found = set()
        if not patterns.get(region):
            problems.append("no pattern in the Makefile")
        for pattern in patterns.get(region, []):
            matched = station_members(names, pattern)
            if not matched:
                problems.append(f"pattern {pattern} matches nothing")
            found.update(matched)
        registers = sorted(name for name in found if REGISTER.match(layout.components[name][0]))
        members[region] = set(registers)
        for name in registers:
            owner.setdefault(name, []).append(region)

        plan_text = f"({box[0] - x0:.2f}, {box[1] - y0:.2f}) to ({box[2] - x0:.2f}, {box[3] - y0:.2f}) in core"
        flow_box = layout.regions.get(region)
        if region not in REGION_STATIONS:
            pass
        elif flow_box is None:
            problems.append("the layout has no such region")
        elif max(abs(a - b) for a, b in zip(flow_box, box)) > REGION_TOLERANCE_UM:
            problems.append(f"the layout's region is ({flow_box[0] - x0:.2f}, {flow_box[1] - y0:.2f}) to "
                            f"({flow_box[2] - x0:.2f}, {flow_box[3] - y0:.2f})")
        outside = []
        area = 0.0
        for name in registers:
            cell = footprint(layout, masters, name)
            area += (cell[2] - cell[0]) * (cell[3] - cell[1])
            distance = max(box[0] - cell[0], box[1] - cell[1], cell[2] - box[2], cell[3] - box[3], 0.0)
            if distance > REGION_TOLERANCE_UM:
                outside.append((distance, name, cell))
        for distance, name, cell in sorted(outside, reverse=True)[:4]:
            problems.append(f"{name} at ({cell[0] - x0:.2f}, {cell[1] - y0:.2f}), {distance:.2f} um outside")
        if len(outside) > 4:
            problems.append(f"{len(outside) - 4} more outside")
        fill = 100.0 * area / ((box[2] - box[0]) * (box[3] - box[1]))
        report(bool(registers) and not problems, f"region {region}",
               f"{len(registers) - len(outside)} of {len(registers)} registers inside {plan_text}, "
               f"covering {fill:.0f}% of it" + "".join(f"; {p}" for p in problems))

    # Regions that the plan does not give, and registers of two stations or of none
    extra = sorted(set(layout.regions) - set(REGION_STATIONS))
    report(not extra, "regions", f"{len(layout.regions)} regions in the layout, {len(REGION_STATIONS)} in the plan"
           + (f"; not in the plan: {', '.join(extra)}" if extra else ""))
    free = set()
    for pattern in FREE_PATTERNS:
        free.update(station_members(names, pattern))
    registers = [name for name in names if REGISTER.match(layout.components[name][0])]
    twice = [name for name in registers if len(owner.get(name, [])) > 1]
    loose = [name for name in registers if name not in owner and name not in free]
    placed_free = [name for name in registers if name in free and name not in owner]
    problems = [f"{len(twice)} in two stations (first {twice[0]}: {', '.join(owner[twice[0]])})"] if twice else []
    problems += [f"{len(loose)} in no station and not free (first {loose[0]})"] if loose else []
    report(bool(registers) and not problems, "station registers",
           f"{len(registers)} registers: {len(owner)} in stations, {len(placed_free)} placed freely "
           f"({', '.join(FREE_PATTERNS)})" + "".join(f"; {p}" for p in problems))
    return members


# Trunk nets: every net on a path from the source registers to the data inputs of the sink
# registers, through logic but through no register

def build_graph(layout, masters):
    driver = {}
    loads = {}
    for net, connections in layout.connections.items():
        for owner, pin in connections:
            if owner == "PIN":
                continue
            direction = masters[layout.components[owner][0]].directions.get(pin, "")
            if direction.startswith("OUTPUT"):
                driver[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    pins_of = {}
    for net, connections in layout.connections.items():
        for owner, pin in connections:
            if owner != "PIN":
                pins_of.setdefault(owner, {})[pin] = net
    return driver, loads, pins_of


def is_sequential(layout, masters, name):
    master = layout.components[name][0]
    return bool(SEQUENTIAL.match(master)) or masters[master].cls == "BLOCK"


def trunk_nets(layout, masters, graph, sources, sinks):
    driver, loads, pins_of = graph
    forward = set()
    frontier = [net for name in sources for pin, net in pins_of.get(name, {}).items()
                if masters[layout.components[name][0]].directions.get(pin, "").startswith("OUTPUT")]
    while frontier:
        net = frontier.pop()
        if net in forward:
            continue
        forward.add(net)
        for owner, pin in loads.get(net, []):
            if is_sequential(layout, masters, owner):
                continue
            for out, next_net in pins_of[owner].items():
                if masters[layout.components[owner][0]].directions.get(out, "").startswith("OUTPUT"):
                    frontier.append(next_net)
    backward = set()
    frontier = [net for name in sinks for pin, net in pins_of.get(name, {}).items()
                if pin == "D" or (pin not in SCAN_PINS and pin != "CLK"
                                  and masters[layout.components[name][0]].directions.get(pin, "") == "INPUT")]
    while frontier:
        net = frontier.pop()
        if net in backward:
            continue
        backward.add(net)
        source = driver.get(net)
        if source is None or is_sequential(layout, masters, source[0]):
            continue
        for pin, next_net in pins_of[source[0]].items():
            if masters[layout.components[source[0]][0]].directions.get(pin, "") == "INPUT":
                frontier.append(next_net)
    return forward & backward


def net_span(layout, masters, net):
    """Width plus height of the box round the centres of the net's cell pins, in um."""
    centres = []
    for owner, pin in layout.connections.get(net, []):
        rects = pin_rects(layout, masters, owner, pin) if owner != "PIN" else []
        if rects:
            centres.append((sum(r[1] + r[3] for r in rects) / (2 * len(rects)),
                            sum(r[2] + r[4] for r in rects) / (2 * len(rects))))
    if not centres:
        return 0.0
    xs, ys = zip(*centres)
    return (max(xs) - min(xs) + max(ys) - min(ys)) / layout.units


def off_plan_runs(layout, masters, net, segments):
    """Connected runs of wire off the planned layers, each with its length beyond the
    pin-access distance of the net's own pins: (length, layers, first point)."""
    grow = PIN_ACCESS_UM * layout.units
    boxes = [(x0 - grow, y0 - grow, x1 + grow, y1 + grow)
             for owner, pin in layout.connections.get(net, []) if owner != "PIN"
             for _, x0, y0, x1, y1 in pin_rects(layout, masters, owner, pin)]
    pieces = []
    for layer, a, b in segments:
        if a == b:
            continue
        horizontal = a[1] == b[1]
        if layer in (HORIZONTAL_PLAN if horizontal else VERTICAL_PLAN):
            continue
        pieces.append((layer, a, b, outside_length(a, b, boxes, horizontal) / layout.units))

    # Pieces that share an end point, on one layer or through a via, form one run
    parent = list(range(len(pieces)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    seen = {}
    for i, (_, a, b, _) in enumerate(pieces):
        for point in (a, b):
            if point in seen:
                parent[root(i)] = root(seen[point])
            else:
                seen[point] = i
    runs = {}
    for i, (layer, a, _, length) in enumerate(pieces):
        run = runs.setdefault(root(i), [0.0, set(), a])
        run[0] += length
        run[1].add(layer)
    return [(length, layers, point) for length, layers, point in runs.values()]


def outside_length(a, b, boxes, horizontal):
    """Length of the axis-parallel segment a-b that lies in none of the boxes."""
    axis = 0 if horizontal else 1
    low, high = sorted((a[axis], b[axis]))
    covered = []
    for x0, y0, x1, y1 in boxes:
        across = (y0, y1) if horizontal else (x0, x1)
        if across[0] <= a[1 - axis] <= across[1]:
            along = (x0, x1) if horizontal else (y0, y1)
            start, end = max(low, along[0]), min(high, along[1])
            if end > start:
                covered.append((start, end))
    inside = 0
    reach = low
    for start, end in sorted(covered):
        if end > reach:
            inside += end - max(start, reach)
            reach = end
    return high - low - inside


# Routed wires of a net as a graph of points on layers

def wires(routing):
    segments = []
    vias = []
    for statement in re.split(r"\bNEW\b", routing):
        layer = re.match(r"\s*(M\d+)", statement)
        if not layer:
            continue
        layer = layer.group(1)
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement.split("RECT")[0]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for a, b in zip(points, points[1:]):
            segments.append((layer, a, b))
        via = re.search(r"\)\s+(\w+)\s*$", statement.split("RECT")[0].strip())
        if via and points and not via.group(1).startswith("M"):
            numbers = re.findall(r"\d", via.group(1))
            if len(numbers) >= 2:
                vias.append((points[-1], f"M{numbers[0]}", f"M{numbers[1]}"))
    return segments, vias


def route_graph(segments, vias):
    nodes = set()
    for layer, a, b in segments:
        nodes.add((layer, *a))
        nodes.add((layer, *b))
    for point, lower, upper in vias:
        nodes.add((lower, *point))
        nodes.add((upper, *point))
    by_layer = {}
    for node in nodes:
        by_layer.setdefault(node[0], []).append(node)
    edges = {node: [] for node in nodes}
    for layer, a, b in segments:
        (xa, ya), (xb, yb) = a, b
        on = sorted((n for n in by_layer[layer]
                     if min(xa, xb) <= n[1] <= max(xa, xb) and min(ya, yb) <= n[2] <= max(ya, yb)
                     and (n[1] - xa) * (yb - ya) == (n[2] - ya) * (xb - xa)),
                    key=lambda n: abs(n[1] - xa) + abs(n[2] - ya))
        for p, q in zip(on, on[1:]):
            length = abs(p[1] - q[1]) + abs(p[2] - q[2])
            edges[p].append((q, length))
            edges[q].append((p, length))
    for point, lower, upper in vias:
        edges[(lower, *point)].append(((upper, *point), 0))
        edges[(upper, *point)].append(((lower, *point), 0))
    return edges


def pin_nodes(edges, rects):
    inside = [n for n in edges for layer, x0, y0, x1, y1 in rects
              if n[0] == layer and x0 - 1 <= n[1] <= x1 + 1 and y0 - 1 <= n[2] <= y1 + 1]
    if inside or not rects:
        return inside, False
    cx = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
    cy = sum((r[2] + r[4]) / 2 for r in rects) / len(rects)
    return [min(edges, key=lambda n: abs(n[1] - cx) + abs(n[2] - cy))], True


def farthest_sink(layout, masters, net, routing):
    """Length of the routed path from the driver to its farthest sink, by layer."""
    segments, vias = wires(routing)
    if not segments:
        return None
    edges = route_graph(segments, vias)
    connections = [(o, p) for o, p in layout.connections[net] if o != "PIN"]
    outputs = [(o, p) for o, p in connections
               if masters[layout.components[o][0]].directions.get(p, "").startswith("OUTPUT")]
    sinks = [(o, p) for o, p in connections if (o, p) not in outputs and p not in SCAN_PINS]
    if len(outputs) != 1 or not sinks:
        return None

    # A pin's own shape joins the wires that land on it
    landings = {}
    for connection in connections:
        landings[connection] = pin_nodes(edges, pin_rects(layout, masters, *connection))
        for a, b in zip(landings[connection][0], landings[connection][0][1:]):
            edges[a].append((b, 0))
            edges[b].append((a, 0))

    start, guessed = landings[outputs[0]]
    distance = {node: 0 for node in start}
    previous = {}
    queue = [(0, node) for node in start]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance.get(node, float("inf")):
            continue
        for other, step in edges[node]:
            if length + step < distance.get(other, float("inf")):
                distance[other] = length + step
                previous[other] = node
                heapq.heappush(queue, (length + step, other))
    worst = None
    for sink in sinks:
        ends, fallback = landings[sink]
        guessed = guessed or fallback
        reached = [n for n in ends if n in distance]
        if not reached:
            return {"open": f"{sink[0]}/{sink[1]}"}
        end = min(reached, key=lambda n: distance[n])
        if worst is None or distance[end] > distance[worst[0]]:
            worst = (end, sink)
    layers = {}
    node = worst[0]
    while node in previous:
        before = previous[node]
        if before[0] == node[0]:
            layers[node[0]] = layers.get(node[0], 0.0) + (abs(node[1] - before[1]) + abs(node[2] - before[2])) / layout.units
        node = before
    return {"length": distance[worst[0]] / layout.units, "layers": layers, "sink": worst[1], "guessed": guessed}


def use_grade(name):
    global grade, LOWER_LIMIT_UM
    grade = name
    SEGMENT_LIMIT_UM.update(GRADE_SEGMENT_LIMIT_UM[name])
    LOWER_LIMIT_UM = min(SEGMENT_LIMIT_UM.values())


def segment_share(layers):
    return sum(length / SEGMENT_LIMIT_UM.get(layer, LOWER_LIMIT_UM) for layer, length in layers.items())


def check_trunks(layout, masters, members):
    graph = build_graph(layout, masters)
    for trunk, source, sink in TRUNKS:
        sources = members[source] if isinstance(source, str) else matching(layout, source)
        sinks = members[sink] if isinstance(sink, str) else matching(layout, sink)
        if not sources or not sinks:
            not_evaluated(f"{trunk} layers", f"no {'source' if not sources else 'sink'} registers found")
            not_evaluated(f"{trunk} segment", f"no {'source' if not sources else 'sink'} registers found")
            continue
        nets = trunk_nets(layout, masters, graph, sources, sinks)
        horizontal = {True: {}, False: {}}
        vertical = {True: {}, False: {}}
        unrouted = []
        held_count = 0
        runs = []
        for net in sorted(nets):
            segments, _ = wires(layout.routes.get(net, ""))
            if not segments:
                unrouted.append(net)
            held_net = net_span(layout, masters, net) > LOCAL_SPAN_UM
            if held_net:
                held_count += 1
                runs += [(length, layers, point, net) for length, layers, point
                         in off_plan_runs(layout, masters, net, segments) if length > 0]
            for layer, (xa, ya), (xb, yb) in segments:
                if ya == yb and xa != xb:
                    horizontal[held_net][layer] = horizontal[held_net].get(layer, 0.0) + abs(xb - xa) / layout.units
                elif xa == xb and ya != yb:
                    vertical[held_net][layer] = vertical[held_net].get(layer, 0.0) + abs(yb - ya) / layout.units

        # Layers: held trunk nets stay on the plan's layers beyond pin access and jogs
        both = lambda lengths: {l: lengths[True].get(l, 0.0) + lengths[False].get(l, 0.0)
                                for l in set(lengths[True]) | set(lengths[False])}
        share = lambda lengths, plan: (100.0 * sum(lengths.get(l, 0.0) for l in plan) / sum(lengths.values())
                                       if sum(lengths.values()) else 0.0)
        spread = lambda lengths: ", ".join(f"{l} {100.0 * v / sum(lengths.values()):.0f}%" for l, v in sorted(lengths.items())
                                           if v >= 0.005 * sum(lengths.values()))
        total = sum(both(horizontal).values()) + sum(both(vertical).values())
        if not nets or total == 0:
            not_evaluated(f"{trunk} layers", f"{len(nets)} trunk nets and no routed wire on them")
        elif not held_count:
            not_evaluated(f"{trunk} layers", f"none of {len(nets)} trunk nets spans over {LOCAL_SPAN_UM:.0f} um")
        else:
            high = sorted({layer for layer in both(horizontal) | both(vertical) if int(layer[1:]) > SIGNAL_TOP_LAYER})
            over = sorted((run for run in runs if run[0] > JOG_UM), key=lambda run: run[0], reverse=True)
            off = sum(run[0] for run in runs)
            x0, y0 = layout.core[:2]
            where = lambda run: (f"{run[0]:.2f} um on {'/'.join(sorted(run[1]))} of {run[3]} at "
                                 f"({run[2][0] / layout.units - x0:.2f}, {run[2][1] / layout.units - y0:.2f})")
            problems = [f"wires on {', '.join(high)}"] if high else []
            problems += [f"{len(unrouted)} nets unrouted (first {unrouted[0]})"] if unrouted else []
            problems += [f"{len(over)} runs off the planned layers longer than {JOG_UM:.0f} um beyond pin access, "
                         f"longest {where(over[0])}"] if over else []
            report(not problems, f"{trunk} layers",
                   f"{len(nets)} nets from {len(sources)} to {len(sinks)} registers, {held_count} held to the plan; "
                   f"held nets: horizontal {sum(horizontal[True].values()):.0f} um, {share(horizontal[True], HORIZONTAL_PLAN):.1f}% "
                   f"on M4/M6 ({spread(horizontal[True])}), vertical {sum(vertical[True].values()):.0f} um, "
                   f"{share(vertical[True], VERTICAL_PLAN):.1f}% on M5/M7 ({spread(vertical[True])}); "
                   f"off the plan beyond pin access {off:.1f} um in {len(runs)} runs"
                   + (f", longest {where(max(runs, key=lambda run: run[0]))}" if runs else "")
                   + f"; all {len(nets)} nets: horizontal {share(both(horizontal), HORIZONTAL_PLAN):.1f}% on M4/M6, "
                   f"vertical {share(both(vertical), VERTICAL_PLAN):.1f}% on M5/M7"
                   + "".join(f"; {p}" for p in problems))

        # Longest unbuffered segment
        longest = worst = None
        missing = []
        guessed = over = 0
        for net in sorted(nets):
            result = farthest_sink(layout, masters, net, layout.routes.get(net, ""))
            if result is None or "open" in result:
                missing.append((net, result["open"] if result else "no driver, sink or wire"))
                continue
            guessed += result["guessed"]
            result["share"] = segment_share(result["layers"])
            result["net"] = net
            over += result["share"] > 1.0
            if longest is None or result["length"] > longest["length"]:
                longest = result
            if worst is None or result["share"] > worst["share"]:
                worst = result
        if worst is None:
            not_evaluated(f"{trunk} segment", f"no trunk net could be measured ({len(nets)} nets)")
            continue
        describe = lambda r: (f"{r['length']:.1f} um on {r['net']} to {r['sink'][0]}/{r['sink'][1]} ("
                              + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(r["layers"].items()))
                              + f"), {100.0 * r['share']:.0f}% of its limit")
        problems = [f"{over} nets over their limit"] if over else []
        problems += [f"{len(missing)} nets not measured (first {missing[0][0]}: {missing[0][1]})"] if missing else []
        report(not problems, f"{trunk} segment",
               f"longest {describe(longest)}"
               + (f"; nearest to its limit {describe(worst)}" if worst is not longest else "")
               + f"; {len(nets) - len(missing)} nets measured, {guessed} with a pin taken at its nearest wire"
               + "".join(f"; {p}" for p in problems))
    print(f"      {'layer rule':22} trunk nets spanning over {LOCAL_SPAN_UM:.0f} um stay on M4/M6 horizontal and M5/M7 "
          f"vertical, beyond {PIN_ACCESS_UM:.0f} um of their pins and jogs of {JOG_UM:.0f} um")
    label = "segment limits" + (f" {grade}" if grade else "")
    print(f"      {label:22} M4 and M5 {SEGMENT_LIMIT_UM['M4']:.0f} um, M6 and M7 {SEGMENT_LIMIT_UM['M6']:.0f} um, "
          f"M1 to M3 counted at {LOWER_LIMIT_UM:.0f} um; a path on several layers uses the sum of its shares")


def main():
    parser = argparse.ArgumentParser(description="the routed design against the bus plan")
    parser.add_argument("--def", dest="layout", help="routed DEF (default: build/wgc/final.def, or the grade's "
                        "final.def with --grade)")
    parser.add_argument("--grade", choices=sorted(GRADE_SEGMENT_LIMIT_UM),
                        help="hold the trunks to this speed grade's segment limits")
    parser.add_argument("--makefile", default=os.path.join(ROOT, "Makefile"))
    parser.add_argument("--items", help="comma-separated item names or patterns that decide the verdict "
                        "(default: every item); the others are printed only")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()
    if args.grade:
        use_grade(args.grade)
    if not args.layout:
        args.layout = GRADE_LAYOUT[args.grade] if args.grade else os.path.join(ROOT, "build", "wgc", "final.def")
    if args.items:
        JUDGED[:] = [item.strip() for item in args.items.split(",") if item.strip()]

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(args.platform, "lef", f"{m}.lef") for m in (BANK, TABLE, SHARED)]
    missing = [path for path in lefs if not os.path.exists(path)]
    if len(lefs) < 4 or missing:
        print(f"FAIL  {'views':22} LEF missing under {args.platform}: {missing}")
        return 1
    if not os.path.exists(args.layout):
        print(f"FAIL  {'layout':22} {args.layout} is missing")
        return 1
    masters = read_lefs(lefs)
    layout = Layout(args.layout)
    unknown = {c[0] for c in layout.components.values()} - set(masters)
    if unknown:
        print(f"FAIL  {'views':22} no LEF for {sorted(unknown)[:5]}")
        return 1
    print(f"      {'layout':22} {args.layout}")

    members = check_stations(layout, masters, station_patterns(args.makefile))
    check_trunks(layout, masters, members)
    scope = "" if JUDGED == ["*"] else f" among those judged ({', '.join(JUDGED)})"
    label = "bus plan" + (f" {grade}" if grade else "")
    print(f"{'FAIL' if failures else 'PASS'}  {label:22} {failures} items failed{scope}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
