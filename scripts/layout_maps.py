#!/usr/bin/env python3
"""Pictures of the wgc block: the held trunk nets alone, the global-route congestion, the spare cell islands and the threshold map."""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_bus_plan as plan  # noqa: E402

LAYER_COLOURS = {"M4": (60, 120, 255), "M5": (255, 70, 70), "M6": (40, 220, 230), "M7": (255, 90, 220)}
OFF_PLAN = (150, 140, 60)
MACRO = (70, 70, 70)
BOX = (235, 235, 235)
CELL = (40, 60, 90)
REGION = (120, 200, 120)
ISLAND = (255, 200, 0)
REACH = (200, 80, 40)
SPARE_REACH_UM = 25.0
SPARE_USED = (255, 255, 255)
ECO_LAYER_COLOURS = dict(LAYER_COLOURS, M1=(150, 140, 60), M2=(120, 255, 120), M3=(0, 190, 0))
VT_COLOURS = {"R": (40, 60, 90), "L": (60, 160, 255), "SL": (255, 60, 60)}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, layout, scale):
        self.units = layout.units
        self.scale = scale
        self.x0, self.y0 = layout.core[0] - 2.16, layout.core[1] - 2.16
        width = layout.core[2] - layout.core[0] + 4.32
        height = layout.core[3] - layout.core[1] + 4.32
        self.image = numpy.zeros((int(height * scale) + 1, int(width * scale) + 1, 3), numpy.uint8)

    def pixel(self, x, y):
        """Column and row of a point in um."""
        return int((x - self.x0) * self.scale), self.image.shape[0] - 1 - int((y - self.y0) * self.scale)

    def fill(self, box, colour):
        c0, r1 = self.pixel(box[0], box[1])
        c1, r0 = self.pixel(box[2], box[3])
        self.image[max(r0, 0):r1 + 1, max(c0, 0):c1 + 1] = colour

    def outline(self, box, colour):
        c0, r1 = self.pixel(box[0], box[1])
        c1, r0 = self.pixel(box[2], box[3])
        self.image[r0, c0:c1 + 1] = colour
        self.image[r1, c0:c1 + 1] = colour
        self.image[r0:r1 + 1, c0] = colour
        self.image[r0:r1 + 1, c1] = colour

    def line(self, a, b, colour):
        (ca, ra), (cb, rb) = self.pixel(*a), self.pixel(*b)
        self.image[min(ra, rb):max(ra, rb) + 1, min(ca, cb):max(ca, cb) + 1] = colour


def floor_plan(canvas, layout, masters):
    for name, (master, x, y, orient) in layout.components.items():
        if masters[master].cls == "BLOCK":
            canvas.fill(plan.footprint(layout, masters, name), MACRO)
    for box in plan.plan_boxes(layout).values():
        canvas.outline(box, BOX)


def trunk_picture(layout, masters, canvas):
    import contextlib
    import io
    with contextlib.redirect_stdout(io.StringIO()):
        members = plan.check_stations(layout, masters, plan.station_patterns(os.path.join(plan.ROOT, "Makefile")))
    graph = plan.build_graph(layout, masters)
    held = set()
    for _, source, sink in plan.TRUNKS:
        sources = members[source] if isinstance(source, str) else plan.matching(layout, source)
        sinks = members[sink] if isinstance(sink, str) else plan.matching(layout, sink)
        held |= {net for net in plan.trunk_nets(layout, masters, graph, sources, sinks)
                 if plan.net_span(layout, masters, net) > plan.LOCAL_SPAN_UM}
    floor_plan(canvas, layout, masters)
    off_plan = []
    for net in sorted(held):
        segments, _ = plan.wires(layout.routes.get(net, ""))
        for layer, a, b in segments:
            a = (a[0] / layout.units, a[1] / layout.units)
            b = (b[0] / layout.units, b[1] / layout.units)
            if layer in LAYER_COLOURS:
                canvas.line(a, b, LAYER_COLOURS[layer])
            else:
                off_plan.append((a, b))
    # Wire below M4, nearly all of it pin access, is drawn last in a dim colour
    for a, b in off_plan:
        canvas.line(a, b, OFF_PLAN)
    return len(held)


def congestion_picture(report, layout, masters, canvas):
    text = open(report).read()
    found = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                       r"\(([\d.]+), ([\d.]+)\)", text)
    floor_plan(canvas, layout, masters)
    heat = {}
    for capacity, usage, congestion, *box in found:
        key = tuple(float(v) for v in box)
        heat[key] = heat.get(key, 0) + int(congestion)
    for box, value in heat.items():
        level = min(value, 6) / 6.0
        canvas.fill(box, (255, int(200 * (1 - level)), 0))
    return len(found), sum(heat.values())


def spares_picture(layout, masters, canvas):
    floor_plan(canvas, layout, masters)
    islands = {}
    for name, (master, x, y, orient) in layout.components.items():
        view = masters[master]
        if view.cls == "BLOCK" or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        box = plan.footprint(layout, masters, name)
        match = re.match(r"spare_(\d+)_", name)
        if match:
            old = islands.get(match.group(1), box)
            islands[match.group(1)] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        else:
            canvas.fill(box, CELL)
    for box in layout.regions.values():
        canvas.outline(box, REGION)
    # Each island's reach is drawn as a circle, and the island itself at least 2 um across.
    angles = numpy.linspace(0.0, 2.0 * numpy.pi, 720)
    for box in islands.values():
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for angle in angles:
            x, y = cx + SPARE_REACH_UM * numpy.cos(angle), cy + SPARE_REACH_UM * numpy.sin(angle)
            column, row = canvas.pixel(x, y)
            if 0 <= row < canvas.image.shape[0] and 0 <= column < canvas.image.shape[1]:
                canvas.image[row, column] = REACH
    for box in islands.values():
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half_x, half_y = max((box[2] - box[0]) / 2, 1.0), max((box[3] - box[1]) / 2, 1.0)
        canvas.fill((cx - half_x, cy - half_y, cx + half_x, cy + half_y), ISLAND)
    return len(islands)


def eco_picture(layout, masters, canvas, nets):
    """The nets that a metal-only change routed, and its spare cells, used and unused."""
    floor_plan(canvas, layout, masters)
    for name, (master, x, y, orient) in layout.components.items():
        view = masters[master]
        if view.cls == "BLOCK" or re.match(r"(TAPCELL|FILLER|DECAP)", master) or name.startswith("spare_"):
            continue
        canvas.fill(plan.footprint(layout, masters, name), CELL)
    for net in nets:
        segments, _ = plan.wires(layout.routes.get(net, ""))
        for layer, a, b in segments:
            a = (a[0] / layout.units, a[1] / layout.units)
            b = (b[0] / layout.units, b[1] / layout.units)
            canvas.line(a, b, ECO_LAYER_COLOURS.get(layer, OFF_PLAN))
    used = set()
    for net, connections in layout.connections.items():
        if not net.startswith("spare_"):
            used |= {owner for owner, pin in connections if owner.startswith("spare_") and pin != "CLK"}
    # unused spare cells first, so that the used ones stay visible on top
    for in_use in (False, True):
        for name in layout.components:
            if name.startswith("spare_") and (name in used) == in_use:
                box = plan.footprint(layout, masters, name)
                cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                canvas.fill((cx - 0.8, cy - 0.8, cx + 0.8, cy + 0.8), SPARE_USED if in_use else ISLAND)
    return len(used)


def vt_picture(layout, masters, canvas):
    """Logic cells by threshold: RVT dark, LVT blue, SLVT red; fill, taps and decaps left out."""
    floor_plan(canvas, layout, masters)
    counts = {vt: 0 for vt in VT_COLOURS}
    # RVT first, so that the faster thresholds stay visible on top
    for vt in ("R", "L", "SL"):
        for name, (master, x, y, orient) in layout.components.items():
            if masters[master].cls == "BLOCK" or re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            if not master.endswith(f"_ASAP7_75t_{vt}"):
                continue
            canvas.fill(plan.footprint(layout, masters, name), VT_COLOURS[vt])
            counts[vt] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default=os.path.join(plan.ROOT, "build", "wgc", "final.def"))
    parser.add_argument("--congestion", help="global-route congestion report of the route stage")
    parser.add_argument("--trunks-png", help="picture of the held trunk nets")
    parser.add_argument("--congestion-png", help="picture of the congested gcell edges")
    parser.add_argument("--spares-png", help="picture of the spare cell islands over the placement")
    parser.add_argument("--eco-png", help="picture of the nets that an ECO routed and its spare cells")
    parser.add_argument("--eco-nets", help="the ECO's changed nets, one a line")
    parser.add_argument("--vt-png", help="picture of the logic cells by threshold")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(args.platform, "lef", f"{m}.lef") for m in (plan.BANK, plan.TABLE, plan.SHARED)]
    masters = plan.read_lefs(lefs)
    layout = plan.Layout(args.layout)
    if args.trunks_png:
        canvas = Canvas(layout, args.scale)
        count = trunk_picture(layout, masters, canvas)
        if not count:
            sys.exit("no held trunk net found")
        write_png(args.trunks_png, canvas.image)
        print(f"{args.trunks_png}: {count} held trunk nets")
    if args.congestion_png:
        if not args.congestion or not os.path.exists(args.congestion):
            sys.exit(f"congestion report missing: {args.congestion}")
        canvas = Canvas(layout, args.scale)
        edges, overflow = congestion_picture(args.congestion, layout, masters, canvas)
        write_png(args.congestion_png, canvas.image)
        print(f"{args.congestion_png}: {edges} congested gcell edges, {overflow} tracks over")
    if args.eco_png:
        nets = [line.split()[0] for line in open(args.eco_nets) if line.strip()]
        canvas = Canvas(layout, args.scale)
        count = eco_picture(layout, masters, canvas, nets)
        if not count:
            sys.exit("no spare cell in use")
        write_png(args.eco_png, canvas.image)
        print(f"{args.eco_png}: {len(nets)} routed nets, {count} spare cells in use")
    if args.vt_png:
        canvas = Canvas(layout, args.scale)
        counts = vt_picture(layout, masters, canvas)
        if not sum(counts.values()):
            sys.exit("no logic cell found")
        write_png(args.vt_png, canvas.image)
        print(f"{args.vt_png}: " + ", ".join(f"{vt}VT {count}" for vt, count in counts.items()) + " logic cells")
    if args.spares_png:
        canvas = Canvas(layout, args.scale)
        count = spares_picture(layout, masters, canvas)
        if not count:
            sys.exit("no spare cell island found")
        write_png(args.spares_png, canvas.image)
        print(f"{args.spares_png}: {count} spare cell islands")


if __name__ == "__main__":
    main()
