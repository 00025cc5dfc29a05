#!/usr/bin/env python3
"""Floorplan and scan targets of the wgc block, on the flow's DEF files and settings."""

import argparse
import glob
from fnmatch import fnmatchcase
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets from the requirements (section Physical) and the plan (sections Outline,
# Floorplan and Scan)
UTILIZATION = 46.0
# Outline fixed at RTL freeze (specification and plan, section Outline), in um
DIE = (0.0, 0.0, 279.72, 142.02)
CORE = (2.16, 2.16, 277.56, 139.86)
OUTLINE_TOLERANCE_UM = 0.0005
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
HALO_UM = 2.0
CHANNEL_DENSITY = 65.0
SCAN_CHAINS = 32
CHAIN_FLOPS = 1000
# scan_en counts as buffered when its port drives no more loads than one leaf buffer of the tree
PORT_FANOUT = 24
SIGNAL_TOP_LAYER = 7
# Spare cell islands: every row point within reach of one, sampled every step along each row
SPARE_PREFIX = "spare_"
SPARE_REACH_UM = 25.0
SPARE_STEP_UM = 1.0
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
EDGE_UM = 1.0
ROW_UM = 0.27
FLUSH_UM = ROW_UM

BANK = "fakeregfile_128x64"
TABLE = "fakeram7_256x32"
SHARED = "fakeregfile_64x64"
DATA_PINS = ("rdata_out", "wdata_in", "rd_out", "wd_in")

# Expected side of each port, first match wins
PIN_SIDES = [
    ("scan_in*", "west"), ("scan_en", "west"), ("scan_mode", "west"),
    ("scan_out*", "east"), ("in_*", "west"), ("lane_*", "east"), ("cpl_*", "east"),
    ("ahb_*", "north"), ("fabric_clk", "north"), ("fabric_rst_n", "north"),
    ("core_clk", "south"), ("core_rst_n", "south"),
]
NORTH_WEST_THIRD = ("ahb_*", "fabric_clk", "fabric_rst_n")
SOUTH_CENTRE = ("core_clk", "core_rst_n")
CENTRE_FRACTION = 0.10

failures = 0


def report(passed, item, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item:18} {text}")


def not_evaluated(item, reason, excused):
    global failures
    if not excused:
        failures += 1
    verdict = "SKIP" if excused else "FAIL"
    print(f"{verdict}  {item:18} not evaluated: {reason}")


# LEF views: size, class and pins of each master

class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = self.height = 0.0
        self.outputs = set()
        self.pins = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.cls = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = []
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                master.outputs.add(pin)
            elif words[0] == "RECT" and pin:
                x0, y0, x1, y1 = map(float, words[1:5])
                master.pins[pin].append(((x0 + x1) / 2, (y0 + y1) / 2))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


# DEF: die, rows, components, pins, blockages and nets

class Design:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.units = 1000.0
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.regions = {}
        self.nets = {}
        self.special_layers = set()
        self.net_layers = set()
        self.read()

    def read(self):
        text = open(self.path).read().replace("\\", "")
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, across, up, step_x, step_y = map(int, match.groups())
            self.rows.append((x, y, across * step_x or step_x, up))
        self.components = {
            name: (master, status, int(x) / self.units if x else None, int(y) / self.units if y else None, orient)
            for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?)?",
                self.section(text, "COMPONENTS"), re.M)}
        for statement in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", statement)
            if not name:
                continue
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            position = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None
            special = "+ SPECIAL" in statement or re.search(r"USE (POWER|GROUND)", statement)
            self.pins[name.group(1)] = (position, layers, bool(special))
        for statement in self.section(text, "BLOCKAGES").split(";"):
            if "- PLACEMENT" in statement and "DENSITY" not in statement and "PARTIAL" not in statement:
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    self.blockages.append([int(value) / self.units for value in rect])
        for name, *box in re.findall(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     self.section(text, "REGIONS"), re.M):
            self.regions[name] = [int(value) / self.units for value in box]
        for statement in self.section(text, "SPECIALNETS").split(";"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON) (M\d+)", statement))
        for statement in self.section(text, "NETS").split(";"):
            name = re.match(r"\s*- (\S+)", statement)
            if name:
                self.nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
                self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""


def box_of(design, masters, name):
    master, _, x, y, _ = design.components[name]
    return (x, y, x + masters[master].width, y + masters[master].height)


def transform(point, orient, width, height):
    x, y = point
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}[orient]


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3], 0.0)


def row_boxes(design):
    return [(x / design.units, y / design.units, (x + width) / design.units, y / design.units + ROW_UM * up)
            for x, y, width, up in design.rows]


def core_box(design):
    # The core is the extent of the standard-cell rows, which cover it before the cuts
    boxes = row_boxes(design)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# Items

def check_utilization(design, masters):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for master, *_ in design.components.values():
        view = masters[master]
        area = view.width * view.height
        if view.cls.startswith("BLOCK"):
            macros += area
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{utilization:.1f}% at the floorplan (cells {cells:.0f} um2, macros {macros:.0f} um2, "
           f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um; target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f})")


def check_outline(design):
    core = core_box(design)
    off = max(abs(a - b) for a, b in zip(list(design.die) + list(core), DIE + CORE))
    report(off <= OUTLINE_TOLERANCE_UM, "outline",
           f"die ({', '.join(f'{v:.2f}' for v in design.die)}), core ({', '.join(f'{v:.2f}' for v in core)}); "
           f"fixed die ({', '.join(f'{v:.2f}' for v in DIE)}), core ({', '.join(f'{v:.2f}' for v in CORE)}); "
           f"largest difference {off:.4f} um")


def check_aspect(design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    aspect = width / height
    report(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE, "die aspect",
           f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 west to east (target 2:1 +- {100 * ASPECT_TOLERANCE:.0f}%)")


def macro_rows(design, masters, core):
    north, south, other = [], [], []
    for name, (master, *_) in design.components.items():
        if not masters[master].cls.startswith("BLOCK"):
            continue
        if design.components[name][2] is None:
            other.append(name)
            continue
        box = box_of(design, masters, name)
        if abs(box[3] - core[3]) <= FLUSH_UM:
            north.append(name)
        elif abs(box[1] - core[1]) <= FLUSH_UM:
            south.append(name)
        else:
            other.append(name)
    by_x = lambda name: design.components[name][2]
    return sorted(north, key=by_x), sorted(south, key=by_x), other


def pin_side(design, masters, name):
    master, _, _, _, orient = design.components[name]
    view = masters[master]
    points = [transform(p, orient, view.width, view.height)
              for pin, shapes in view.pins.items() if pin not in ("VDD", "VSS") for p in shapes]
    data = [transform(p, orient, view.width, view.height)
            for pin, shapes in view.pins.items() if pin.split("[")[0] in DATA_PINS for p in shapes]
    east = sum(p[0] for p in points) / len(points) > view.width / 2
    north = sum(p[1] for p in data) / len(data) > view.height / 2
    return ("east" if east else "west"), ("north" if north else "south")


def clear_span(design, masters, core, name, side):
    box = box_of(design, masters, name)
    span = core[2] - box[2] if side == "east" else box[0] - core[0]
    for other, (master, *_) in design.components.items():
        if other == name or not masters[master].cls.startswith("BLOCK"):
            continue
        wall = box_of(design, masters, other)
        if wall[1] >= box[3] or wall[3] <= box[1]:
            continue
        if side == "east" and wall[0] >= box[2]:
            span = min(span, wall[0] - box[2])
        if side == "west" and wall[2] <= box[0]:
            span = min(span, box[0] - wall[2])
    return span


def check_macros(design, masters, core):
    north, south, other = macro_rows(design, masters, core)
    kind = lambda names, master: [n for n in names if design.components[n][0] == master]
    problems = [f"{name} is {'flush with neither core edge' if design.components[name][2] is not None else 'not placed'}"
                for name in other]
    counts = {master: sum(1 for c in design.components.values() if c[0] == master) for master in (BANK, TABLE, SHARED)}
    if counts != {BANK: 16, TABLE: 4, SHARED: 1}:
        problems.append(f"found {counts[BANK]} banks, {counts[TABLE]} node tables, {counts[SHARED]} shared stores")
    for row_name, row in (("north", north), ("south", south)):
        banks, tables = kind(row, BANK), kind(row, TABLE)
        if len(banks) != 8 or len(tables) != 2:
            problems.append(f"{row_name} row holds {len(banks)} banks and {len(tables)} node tables, not 8 and 2")
        if banks and tables and max(row.index(t) for t in tables) > min(row.index(b) for b in banks):
            problems.append(f"{row_name} row: a node table stands east of a bank")
    shared = kind(south, SHARED)
    if len(shared) != 1 or (kind(south, BANK) and south.index(shared[0]) < south.index(kind(south, BANK)[-1])):
        problems.append("the shared store is not at the east end of the south row")
    report(not problems, "macro placement",
           f"{len(north)} north, {len(south)} south, {len(other)} elsewhere" + "".join(f"; {p}" for p in problems[:6]))
    return north, south


def check_orientation(design, masters, core, north, south):
    # Pin edges face the logic beside the macro, and the data pins the band between the rows
    facing_back, data_away = [], []
    mirror = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
    for row_name, row in (("north", north), ("south", south)):
        band = "south" if row_name == "north" else "north"
        for name in row:
            if pin_side(design, masters, name)[1] != band:
                data_away.append(f"{name} ({design.components[name][4]})")
        banks = [n for n in row if design.components[n][0] == BANK]
        for west, east in zip(banks[0::2], banks[1::2]):
            if pin_side(design, masters, west)[0] != "east" or pin_side(design, masters, east)[0] != "west":
                facing_back.append(f"{west} and {east} do not face their channel")
            if mirror.get(design.components[west][4]) != design.components[east][4]:
                facing_back.append(f"{west} and {east} are not mirrored")
        for name in row:
            if design.components[name][0] == BANK:
                continue
            facing = pin_side(design, masters, name)[0]
            back = "west" if facing == "east" else "east"
            front_span = clear_span(design, masters, core, name, facing)
            back_span = clear_span(design, masters, core, name, back)
            if front_span <= back_span:
                facing_back.append(f"{name} faces {front_span:.1f} um to the {facing}, its back has {back_span:.1f} um")
    report(north and south and not facing_back and not data_away, "macro orientation",
           f"{len(north) + len(south)} macros: {len(facing_back)} pin edges off their logic"
           + "".join(f"; {p}" for p in facing_back[:4])
           + f"; {len(data_away)} with data pins away from the band"
           + "".join(f"; {p}" for p in data_away[:3]))


def check_halos(design, masters):
    rows = row_boxes(design)
    smallest, worst = None, ""
    for name, (master, *_) in design.components.items():
        if not masters[master].cls.startswith("BLOCK"):
            continue
        box = box_of(design, masters, name)
        halo = HALO_UM
        for row in rows:
            distance = gap(box, row)
            if distance >= halo:
                continue
            overlap = (max(row[0], box[0] - HALO_UM), max(row[1], box[1] - HALO_UM),
                       min(row[2], box[2] + HALO_UM), min(row[3], box[3] + HALO_UM))
            if any(b[0] <= overlap[0] and b[1] <= overlap[1] and b[2] >= overlap[2] and b[3] >= overlap[3]
                   for b in design.blockages):
                continue
            halo = distance
        if smallest is None or halo < smallest:
            smallest, worst = halo, name
    if smallest is None:
        report(False, "halos", "no macro found")
        return
    report(smallest >= HALO_UM - 1e-6, "halos",
           f"rows keep at least {smallest:.2f} um from every macro (least at {worst}; target {HALO_UM:.1f} um)")


def check_pins(design, core):
    x0, y0, x1, y1 = design.die
    problems = []
    checked = 0
    for name, (position, _, special) in sorted(design.pins.items()):
        if special:
            continue
        checked += 1
        expected = next((side for pattern, side in PIN_SIDES if fnmatchcase(name, pattern)), None)
        if expected is None:
            problems.append(f"{name} has no side in the plan")
            continue
        if position is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = position
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        if distances[side] > EDGE_UM:
            side = "inside"
        if side != expected:
            problems.append(f"{name} on the {side} edge, not {expected}")
        elif any(fnmatchcase(name, p) for p in NORTH_WEST_THIRD) and x > core[0] + (core[2] - core[0]) / 3:
            problems.append(f"{name} at x {x:.1f}, east of the west third")
        elif any(fnmatchcase(name, p) for p in SOUTH_CENTRE) and abs(x - (x0 + x1) / 2) > CENTRE_FRACTION * (x1 - x0):
            problems.append(f"{name} at x {x:.1f}, off the centre {(x0 + x1) / 2:.1f}")
    report(checked > 0 and not problems, "pin sides",
           f"{checked} signal pins, {len(problems)} misplaced" + "".join(f"; {p}" for p in problems[:8]))


def check_channels(design, masters, core, north, south):
    channels = []
    for row in (north, south):
        banks = [n for n in row if design.components[n][0] == BANK]
        for west, east in zip(banks[0::2], banks[1::2]):
            a, b = box_of(design, masters, west), box_of(design, masters, east)
            channels.append((west, (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))))
    if len(channels) != 8:
        report(False, "channel density", f"found {len(channels)} bank channels, not 8")
        return
    used = [0.0] * len(channels)
    for name, (master, status, x, y, _) in design.components.items():
        view = masters[master]
        # filler and decaps of a routed layout fill the rows and are no placement density
        if view.cls.startswith("BLOCK") or x is None or re.match(r"(FILLER|DECAP)", master):
            continue
        cell = (x, y, x + view.width, y + view.height)
        for index, (_, box) in enumerate(channels):
            width = min(cell[2], box[2]) - max(cell[0], box[0])
            height = min(cell[3], box[3]) - max(cell[1], box[1])
            if width > 0 and height > 0:
                used[index] += width * height
    densities = [100.0 * area / ((box[2] - box[0]) * (box[3] - box[1])) for area, (_, box) in zip(used, channels)]
    worst = max(range(len(channels)), key=lambda i: densities[i])
    report(densities[worst] <= CHANNEL_DENSITY, "channel density",
           f"highest {densities[worst]:.1f}% beside {channels[worst][0]}, all: "
           + ", ".join(f"{d:.0f}" for d in densities) + f" % (limit {CHANNEL_DENSITY:.0f}%)")


def spares_in_use(design):
    """Spare cells that a metal-only change has connected to the design's nets."""
    used = set()
    for net, connections in design.nets.items():
        if net.startswith(SPARE_PREFIX):
            continue
        for owner, pin in connections:
            if owner != "PIN" and owner.startswith(SPARE_PREFIX) and pin != "CLK":
                used.add(owner)
    return used


def check_scan(design, masters):
    driver = {}
    loads = {}
    pin_net = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    loads.setdefault(net, []).append((owner, pin))
                else:
                    driver[net] = (owner, pin)
            elif pin in masters[design.components[owner][0]].outputs:
                driver[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    master_of = lambda inst: design.components[inst][0]
    flops = [n for n, c in design.components.items() if re.match(r"(SDF|DFF|DHL|DLL)", c[0])]
    plain = [n for n in flops if not master_of(n).startswith("SDF")]

    domains = {}

    def domain(net, depth=0):
        if net in domains:
            return domains[net]
        source = driver.get(net)
        result = "unknown"
        if source and source[0] == "PIN":
            result = source[1]
        elif source and depth < 64:
            master = master_of(source[0])
            through = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None
            if through and (source[0], through) in pin_net:
                result = domain(pin_net[(source[0], through)], depth + 1)
        domains[net] = result
        return result

    problems = []
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops (first {plain[0]})")
    chains = []
    on_chain = set()
    outputs = sorted((p for p in design.pins if p.startswith("scan_out")), key=lambda p: int(re.sub(r"\D", "", p) or 0))
    for port in outputs:
        index = port[len("scan_out"):]
        net = pin_net.get(("PIN", port))
        members = []
        end = source = None
        while net is not None and len(members) <= len(flops):
            source = driver.get(net)
            if source is None:
                break
            if source[0] == "PIN":
                end = source[1]
                break
            master = master_of(source[0])
            if master.startswith("SDF"):
                members.append(source[0])
                net = pin_net.get((source[0], "SI"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((source[0], "A"))
            else:
                break
        if end != "scan_in" + index:
            problems.append(f"{port} does not trace back to scan_in{index} (stops at {end or (source and source[0]) or 'an undriven net'})")
        clocks = {domain(pin_net.get((m, "CLK"))) for m in members} or {"none"}
        if len(clocks) > 1 or "unknown" in clocks:
            problems.append(f"{port} mixes clocks {sorted(clocks)}")
        chains.append((port, len(members), "/".join(sorted(clocks))))
        on_chain.update(members)
    if len(chains) != SCAN_CHAINS:
        problems.append(f"{len(chains)} chains, not {SCAN_CHAINS}")
    longest = max(chains, key=lambda c: c[1]) if chains else ("none", 0, "")
    if longest[1] > CHAIN_FLOPS:
        problems.append(f"{longest[0]} holds {longest[1]} flops, over {CHAIN_FLOPS}")
    spares = [n for n in flops if n.startswith(SPARE_PREFIX)]
    off_chain = [n for n in flops if n not in on_chain and master_of(n).startswith("SDF") and n not in spares]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain (first {off_chain[0]})")
    in_use = spares_in_use(design)
    chained_spares = [n for n in spares if n in on_chain and n not in in_use]
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops on a chain (first {chained_spares[0]})")
    per_domain = {}
    for _, count, clock in chains:
        per_domain[clock] = per_domain.get(clock, 0) + 1
    report(not problems, "scan chains",
           f"{len(chains)} chains ({', '.join(f'{v} on {k}' for k, v in sorted(per_domain.items()))}), "
           f"longest {longest[1]} flops (limit {CHAIN_FLOPS}), {len(spares)} spare flops, "
           f"{len([n for n in spares if n in on_chain])} of them in use on a chain"
           + "".join(f"; {p}" for p in problems[:6]))

    # scan_en reaches every scan enable through buffers, or inverters in pairs
    # a spare flop's enable is tied low inside its island, so scan_en reaching it is a fault
    in_use = spares_in_use(design)
    enables = {(n, "SE") for n, c in design.components.items()
               if c[0].startswith(("SDF", "ICG")) and (not n.startswith(SPARE_PREFIX) or n in in_use)}
    root = pin_net.get(("PIN", "scan_en"))
    problems = []
    reached, buffers, depth = set(), 0, 0
    frontier = [(root, False)] if root else []
    if not root:
        problems.append("scan_en drives no net")
    while frontier:
        depth += 1
        following = []
        for net, inverted in frontier:
            for owner, pin in loads.get(net, []):
                master = master_of(owner) if owner != "PIN" else "PIN"
                if (owner, pin) in enables:
                    if inverted:
                        problems.append(f"{owner} takes an inverted scan_en")
                    reached.add((owner, pin))
                elif re.match(r"(BUF|HB|INV|CKINV)", master):
                    buffers += 1
                    flip = inverted != master.startswith(("INV", "CKINV"))
                    following += [(pin_net[(owner, out)], flip) for out in masters[master].outputs if (owner, out) in pin_net]
                else:
                    problems.append(f"scan_en reaches {owner}/{pin} ({master})")
        frontier = following
    if enables - reached:
        problems.append(f"{len(enables - reached)} scan enables not on the scan_en tree")
    if len(loads.get(root, [])) > PORT_FANOUT:
        problems.append(f"the port drives {len(loads.get(root, []))} loads, over {PORT_FANOUT}")
    report(not problems, "scan enable",
           f"{len(reached)} of {len(enables)} enables behind {buffers} buffers in {max(depth - 1, 0)} levels, "
           f"port fanout {len(loads.get(root, []))}" + "".join(f"; {p}" for p in problems[:6]))


def check_spares(design, masters):
    islands = {}
    for name, (master, status, x, y, _) in design.components.items():
        match = re.match(rf"{SPARE_PREFIX}(\d+)_", name)
        if match:
            islands.setdefault(int(match.group(1)), []).append(name)
    if not islands:
        report(False, "spare cells", f"no instance named {SPARE_PREFIX}*")
        return
    problems = []

    # the same mix in every island, ties included
    mixes = {number: sorted(design.components[name][0] for name in names) for number, names in islands.items()}
    first = min(mixes)
    odd = [number for number, mix in mixes.items() if mix != mixes[first]]
    if odd:
        problems.append(f"{len(odd)} islands differ from island {first} (first {odd[0]})")
    if not any(m.startswith("TIEHI") for m in mixes[first]) or not any(m.startswith("TIELO") for m in mixes[first]):
        problems.append(f"island {first} has no TIEHI or no TIELO")

    # fixed, clear of the station regions and the macro halos
    macros = [box_of(design, masters, n) for n, c in design.components.items()
              if masters[c[0]].cls.startswith("BLOCK") and c[2] is not None]
    boxes = {}
    for number, names in islands.items():
        for name in names:
            status = design.components[name][1]
            if status != "FIXED":
                problems.append(f"{name} is {status or 'unplaced'}, not FIXED")
                continue
            cell = box_of(design, masters, name)
            for region, box in design.regions.items():
                if cell[0] < box[2] and box[0] < cell[2] and cell[1] < box[3] and box[1] < cell[3]:
                    problems.append(f"{name} stands in region {region}")
            if any(gap(cell, macro) < HALO_UM - 1e-6 for macro in macros):
                problems.append(f"{name} stands in a macro halo")
            old = boxes.get(number, cell)
            boxes[number] = (min(old[0], cell[0]), min(old[1], cell[1]), max(old[2], cell[2]), max(old[3], cell[3]))
    centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in boxes.values()]

    # reach from every row point to the nearest island centre
    worst, worst_at = 0.0, None
    for x0, y0, x1, y1 in row_boxes(design):
        y = (y0 + y1) / 2
        near = [c for c in centres if abs(c[1] - y) <= SPARE_REACH_UM * 2]
        if not near:
            worst, worst_at = float("inf"), (x0, y)
            continue
        steps = int((x1 - x0) / SPARE_STEP_UM)
        for x in [x0 + SPARE_STEP_UM * k for k in range(steps + 1)] + [x1]:
            distance = min(((cx - x) ** 2 + (cy - y) ** 2) ** 0.5 for cx, cy in near)
            if distance > worst:
                worst, worst_at = distance, (x, y)
    if worst > SPARE_REACH_UM:
        problems.append(f"the row point ({worst_at[0]:.1f}, {worst_at[1]:.1f}) is {worst:.1f} um from the nearest island")

    in_use = spares_in_use(design)
    untouched = [boxes[number] for number, names in islands.items()
                 if number in boxes and not any(name in in_use for name in names)]
    untouched_reach = 0.0
    if in_use:
        centres_free = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in untouched]
        for x0, y0, x1, y1 in row_boxes(design):
            y = (y0 + y1) / 2
            steps = int((x1 - x0) / SPARE_STEP_UM)
            for x in [x0 + SPARE_STEP_UM * k for k in range(steps + 1)] + [x1]:
                distance = min((((cx - x) ** 2 + (cy - y) ** 2) ** 0.5 for cx, cy in centres_free), default=float("inf"))
                untouched_reach = max(untouched_reach, distance)
    spare_count = sum(len(names) for names in islands.values())
    placed = sum(1 for name, c in design.components.items()
                 if not masters[c[0]].cls.startswith("BLOCK") and not PHYSICAL_ONLY.match(c[0])
                 and not name.startswith(SPARE_PREFIX))
    kinds = ", ".join(f"{count} {master.split('_')[0]}" for master, count in
                      sorted({m: mixes[first].count(m) for m in mixes[first]}.items()))
    report(not problems, "spare cells",
           f"{spare_count} in {len(islands)} islands of {len(mixes[first])} ({kinds}), "
           f"{100.0 * spare_count / placed:.2f}% of the {placed} other placed cells; farthest row point "
           f"{worst:.1f} um from an island (limit {SPARE_REACH_UM:.0f} um)"
           + (f"; {len(in_use)} in use and {spare_count - len(in_use)} unused, {len(untouched)} islands untouched, "
              f"farthest row point {untouched_reach:.1f} um from an untouched island" if in_use else "")
           + "".join(f"; {p}" for p in problems[:6]))


def check_layers(design, flow_dir):
    problems = []
    settings = 0
    used = set()
    for path in sorted(glob.glob(os.path.join(flow_dir, "**", "*.tcl"), recursive=True)):
        for number, line in enumerate(open(path), 1):
            line = line.split("#")[0]
            where = f"{os.path.relpath(path, flow_dir)}:{number}"
            layers = []
            if "set_routing_layers" in line:
                settings += 1
                layers += re.findall(r"-(?:signal|clock)\s+M\d+-(M\d+)", line) or ["unread"]
            if "place_pins" in line:
                settings += 1
                layers += re.findall(r"M\d+", line) or ["unread"]
            layers += re.findall(r"-(?:top_routing_layer|max_routing_layer|max_layer)\s+(M\d+)", line)
            for layer in layers:
                if layer == "unread":
                    problems.append(f"{where} sets layers that this check can't read")
                    continue
                used.add(int(layer[1:]))
                if int(layer[1:]) > SIGNAL_TOP_LAYER:
                    problems.append(f"{where} routes signals on {layer}")
    if not settings:
        problems.append("no set_routing_layers or place_pins found in the flow")
    for name, (_, layers, special) in design.pins.items():
        high = [layer for layer in layers if int(layer[1:]) > SIGNAL_TOP_LAYER]
        if high and not special:
            problems.append(f"pin {name} on {high[0]}")
    high = sorted(layer for layer in design.net_layers if int(layer[1:]) > SIGNAL_TOP_LAYER)
    if high:
        problems.append(f"signal wires on {', '.join(high)}")
    report(not problems, "routing layers",
           f"{settings} flow settings reach M{max(used, default=0)} (limit M{SIGNAL_TOP_LAYER}), "
           f"supply on {', '.join(sorted(design.special_layers)) or 'no layer'}" + "".join(f"; {p}" for p in problems[:6]))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed design")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "wgc"))
    parser.add_argument("--flow", default=os.path.join(ROOT, "flow"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--layout", help="placed or routed DEF to check in place of BUILD/place.def")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place",
                        help="last stage run; items of later stages are then excused")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")) + \
        [os.path.join(args.platform, "lef", f"{m}.lef") for m in (BANK, TABLE, SHARED)]
    missing = [path for path in lefs if not os.path.exists(path)]
    if len(lefs) < 4 or missing:
        print(f"FAIL  {'views':18} LEF missing under {args.platform}: {missing}")
        return 1
    masters = read_lefs(lefs)

    def load(stage):
        path = os.path.join(args.build, f"{stage}.def")
        if not os.path.exists(path):
            return None
        design = Design(path)
        unknown = {c[0] for c in design.components.values()} - set(masters)
        if unknown:
            sys.exit(f"FAIL  {'views':18} no LEF for {sorted(unknown)[:5]}")
        return design

    # Utilization is the flow's starting figure, before taps, scan flops and repair
    floorplan = load("floorplan")
    if floorplan:
        check_utilization(floorplan, masters)
    else:
        not_evaluated("utilization", f"{args.build}/floorplan.def is missing", False)

    if args.layout:
        design = Design(args.layout)
    else:
        design = load(args.stage) if args.stage == "place" else floorplan
    later = ("channel density", "scan chains", "scan enable", "spare cells")
    if design is None:
        for item in ("outline", "die aspect", "macro placement", "macro orientation", "halos", "pin sides", "routing layers") + later:
            not_evaluated(item, f"{args.build}/{args.stage}.def is missing", False)
    else:
        print(f"      {'layout':18} {design.path}")
        core = core_box(design)
        check_outline(design)
        check_aspect(design)
        north, south = check_macros(design, masters, core)
        check_orientation(design, masters, core, north, south)
        check_halos(design, masters)
        check_pins(design, core)
        check_layers(design, args.flow)
        if args.stage == "place":
            check_channels(design, masters, core, north, south)
            check_scan(design, masters)
            check_spares(design, masters)
        else:
            for item in later:
                not_evaluated(item, "needs the placed design with its chains stitched, and --stage floorplan was given", True)
    print(f"{'FAIL' if failures else 'PASS'}  {'floorplan':18} {failures} items failed")
    return 1 if failures else 0

if __name__ == "__main__":
    sys.exit(main())
