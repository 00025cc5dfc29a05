#!/usr/bin/env python3
"""deliberate test bug: writes a build folder whose DEF files break one floorplan, scan or frozen-layout target."""

import os
import re
import sys

KINDS = ("utilization", "aspect", "macro_moved", "macro_flipped", "halo", "pin_moved",
         "channel", "scan_cut", "enable_cut", "pin_layer", "spares_thinned", "spare_in_region",
         "spare_moved", "spare_resized", "m8_shape", "cell_added", "m5_shape")

# Changes to a routed layout that a metal-only change must not make; they act on final.def only
ROUTED_KINDS = ("spare_moved", "spare_resized", "m8_shape", "cell_added", "m5_shape")

# Bank macro size from its LEF, in DEF units
BANK_WIDTH = 8360
BANK_HEIGHT = 33600


def bank_channel(text):
    banks = [(int(x), int(y)) for x, y in re.findall(r"fakeregfile_128x64 \+ \w+ \( (\d+) (\d+) \)", text)]
    top = max(y for _, y in banks)
    west, east = sorted(x for x, y in banks if y == top)[:2]
    return west + BANK_WIDTH, top, east, top + BANK_HEIGHT


def crowd_channel(text):
    x0, y0, x1, y1 = bank_channel(text)
    spots = [(x, y) for y in range(y0 + 540, y1 - 540, 270) for x in range(x0 + 500, x1 - 1500, 400)]
    moved = iter(spots)

    def move(match):
        spot = next(moved, None)
        if spot is None or "TAPCELL" in match.group(0):
            return match.group(0)
        return f"{match.group(1)}PLACED ( {spot[0]} {spot[1]} ) N ;"

    return re.sub(r"^(\s*- \S+ \w+_ASAP7_75t_\w+ (?:\+ SOURCE \w+ )?\+ )PLACED \( -?\d+ -?\d+ \) \w+ ;", move, text, flags=re.M)


def break_def(kind, text, stage):
    mirror = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
    if kind == "utilization" and stage == "floorplan":
        lines = text.split("\n")
        cells = [i for i, line in enumerate(lines) if re.match(r"\s*- \S+ \w+_ASAP7_75t_", line)]
        return "\n".join(line for i, line in enumerate(lines) if i not in set(cells[::2]))
    if kind == "aspect":
        return re.sub(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", lambda m: f"DIEAREA ( 0 0 ) ( {m.group(1)} {m.group(1)} )", text)
    if kind == "macro_moved":
        return re.sub(r"(fakeregfile_64x64 \+ \w+ )\( \d+ \d+ \)", r"\1( 140000 60000 )", text)
    if kind == "macro_flipped":
        return re.sub(r"(fakeregfile_128x64 \+ \w+ \( \d+ \d+ \) )(\w+)", lambda m: m.group(1) + mirror[m.group(2)], text, count=1)
    if kind == "halo":
        x, y = re.search(r"fakeregfile_128x64 \+ \w+ \( (\d+) (\d+) \)", text).groups()
        return text.replace("\nROW ", f"\nROW ROW_fault asap7sc7p5t {x} {y} N DO 20 BY 1 STEP 54 0 ;\nROW ", 1)
    if kind == "pin_moved":
        width = re.search(r"DIEAREA \( 0 0 \) \( (\d+)", text).group(1)
        return re.sub(r"(- in_valid\\?\[0\\?\] \+ NET .*?\+ PLACED \( )\d+", rf"\g<1>{width}", text, count=1, flags=re.S)
    if kind == "pin_layer":
        return re.sub(r"(- in_valid\\?\[1\\?\] \+ NET .*?\+ LAYER )M\d+", r"\1M8", text, count=1, flags=re.S)
    if kind == "channel" and stage == "place":
        return crowd_channel(text)
    if kind == "scan_cut" and stage == "place":
        return re.sub(r" \( PIN scan_out\\?\[5\\?\] \)", "", text, count=1)
    if kind == "spares_thinned" and stage == "place":
        # every second island gone, as if the grid pitch had doubled
        lines = re.sub(r" \( spare_\d*[13579]_\S+ \w+ \)", "", text).split("\n")
        return "\n".join(line for line in lines
                         if not re.match(r"\s*- spare_\d*[13579]_\S+ \w+ \+ FIXED", line))
    if kind == "spare_in_region" and stage == "place":
        x, y = re.search(r"^\s*- trunk_station \( (-?\d+) (-?\d+) \)", text, re.M).groups()
        return re.sub(r"(- spare_00_sdfh_0 \w+ \+ FIXED \( )-?\d+ -?\d+", rf"\g<1>{int(x) + 1080} {int(y) + 1080}", text, count=1)
    if kind == "enable_cut" and stage == "place":
        return re.sub(r" \( \S+ SE \)", "", text, count=1)
    if kind == "spare_moved" and stage == "final":
        # one unused spare inverter, two sites east
        return re.sub(r"(- spare_02_inv_0 \w+ \+ FIXED \( )(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 108}", text, count=1)
    if kind == "spare_resized" and stage == "final":
        return re.sub(r"(- spare_02_inv_1 )INVx2_ASAP7_75t_R", r"\1INVx3_ASAP7_75t_R", text, count=1)
    if kind == "m8_shape" and stage == "final":
        # a short VDD stripe on M8 beside the first one of the mesh
        return re.sub(r"^(\s*)NEW M8 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( -?\d+ -?\d+ \)$",
                      lambda m: f"{m.group(0)}\n{m.group(1)}NEW M8 {m.group(2)} + SHAPE STRIPE ( {m.group(3)} {int(m.group(4)) - 5400} ) ( {int(m.group(3)) + 20000} {int(m.group(4)) - 5400} )",
                      text, count=1, flags=re.M)
    if kind == "m5_shape" and stage == "final":
        # the first signal wire on M5 made one track longer at its end
        return re.sub(r"^(\s*NEW M5 \( -?\d+ -?\d+ \) \( \* )(-?\d+)( \))$",
                      lambda m: f"{m.group(1)}{int(m.group(2)) + 144}{m.group(3)}", text, count=1, flags=re.M)
    if kind == "cell_added" and stage == "final":
        x, y, orient = re.search(r"- spare_02_inv_1 \w+ \+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", text).groups()
        count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count + 1} ;", text, count=1, flags=re.M)
        return text.replace("\nEND COMPONENTS",
                            f"\n    - fault_added_inv INVx2_ASAP7_75t_R + PLACED ( {x} {int(y) + 1080} ) {orient} ;\nEND COMPONENTS", 1)
    return text


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        sys.exit(f"usage: bad_def.py {{{'|'.join(KINDS)}}} GOOD_BUILD BAD_BUILD")
    kind, good, bad = sys.argv[1:]
    os.makedirs(bad, exist_ok=True)
    for stage in ("final",) if kind in ROUTED_KINDS else ("floorplan", "place"):
        text = open(os.path.join(good, f"{stage}.def")).read()
        changed = break_def(kind, text, stage)
        with open(os.path.join(bad, f"{stage}.def"), "w") as out:
            out.write(changed)
        print(f"{kind}: {stage}.def {'changed' if changed != text else 'unchanged'}")


if __name__ == "__main__":
    main()
