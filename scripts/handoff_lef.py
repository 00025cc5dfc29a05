#!/usr/bin/env python3
"""LEF abstract of the block: signal pins as placed, supply straps on M8 and M9 as pins, M1 to M7 blocked."""

import argparse
import re
import sys

SUPPLY_LAYERS = ("M8", "M9")
BLOCKED_LAYERS = tuple(f"M{index}" for index in range(1, 8))


def read_def(path):
    """Die, signal pins and supply straps of the final DEF, in database units."""
    die = None
    units = None
    pins = {}
    straps = {}
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("SPECIALNETS "):
                section = "special"
            elif line.startswith("END PINS") or line.startswith("END SPECIALNETS"):
                section = None
                if line.startswith("END SPECIALNETS"):
                    break
            elif section == "pins":
                start = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", line)
                if start:
                    net = start.group(1)
                    pins[net] = {"use": "SIGNAL", "shapes": [], "placed": None}
                    use = re.search(r"\+\s+USE\s+(\w+)", start.group(3))
                    if use:
                        pins[net]["use"] = use.group(1)
                    continue
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if layer and net:
                    pins[net]["shapes"].append((layer.group(1), *[int(value) for value in layer.groups()[1:]]))
                placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if placed and net:
                    pins[net]["placed"] = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
            elif section == "special":
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if wire and wire.group(1) in SUPPLY_LAYERS and int(wire.group(2)) > 0:
                    layer, width = wire.group(1), int(wire.group(2))
                    x1, y1 = int(wire.group(3)), int(wire.group(4))
                    x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                    y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                    half = width // 2
                    if y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    elif x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        raise ValueError(f"diagonal strap on {net}: {line.strip()}")
                    straps.setdefault(net, {}).setdefault(layer, set()).add(box)
    if die is None or units is None:
        raise ValueError(f"{path} has no DIEAREA or UNITS")
    return units, die, pins, straps


def um(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def split_macro(text):
    """The written abstract in three parts: up to the supply pins, the signal pins, the rest."""
    head = text.index("  PIN ")
    obs = text.index("\n  OBS")
    return text[:head], text[head:obs + 1], text[obs + 1:]


def pin_blocks(text):
    return re.findall(r"(  PIN (\S+)\n.*?\n  END \2\n)", text, re.S)


def supply_pin(name, use, layers, units):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        for box in sorted(layers.get(layer, ())):
            lines.append("        RECT  " + " ".join(um(value, units) for value in box) + " ;")
    lines += ["    END", f"  END {name}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    units, die, def_pins, straps = read_def(args.def_file)
    with open(args.lef) as file:
        text = file.read()
    lines = text.splitlines(keepends=True)
    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    text = "".join(lines)
    head, pins_text, tail = split_macro(text)

    # Size
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", head)
    die_size = (um(die[2] - die[0], units), um(die[3] - die[1], units))
    if not size or (size.group(1), size.group(2)) != die_size:
        failures.append(f"SIZE {size.groups() if size else 'missing'} is not the die's {die_size}")

    # Signal pins as placed
    blocks = pin_blocks(pins_text)
    written = {name: block for block, name in blocks}
    signals = []
    for name, pin in sorted(def_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        block = written.get(name)
        if block is None:
            failures.append(f"pin {name} is missing")
            continue
        x, y, orientation = pin["placed"]
        if orientation != "N":
            failures.append(f"pin {name} is placed {orientation}, which this script does not turn")
            continue
        for layer, left, bottom, right, top in pin["shapes"]:
            rect = " ".join(um(value, units) for value in (x + left, y + bottom, x + right, y + top))
            found = re.search(rf"LAYER {layer} ;\s*\n\s*RECT\s+{re.escape(rect)} ;", block)
            if not found:
                failures.append(f"pin {name}: no {layer} shape at {rect}")
        signals.append(block)
    extra = sorted(set(written) - set(def_pins))
    if extra:
        failures.append(f"pins not in the DEF: {' '.join(extra[:4])}")

    # Supply straps as pins
    supplies = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = straps.get(name, {})
        for layer in SUPPLY_LAYERS:
            if not layers.get(layer):
                failures.append(f"{name} has no strap on {layer}")
        supplies.append(supply_pin(name, use, layers, units))

    # Blockages over the signal layers
    die_rect = " ".join(um(value, units) for value in die)
    obs = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        obs += [f"    LAYER {layer} ;", f"     RECT  {die_rect} ;"]
    obs.append("  END")
    if not re.fullmatch(r"\s*OBS\n.*?\n  END\nEND \S+\n(END LIBRARY\n?)?", tail, re.S):
        failures.append("the abstract does not end with one OBS group and the macro's END")
    macro_end = re.search(r"\nEND (\S+)\n", "\n" + tail)

    if failures:
        for failure in failures:
            print(f"FAIL  abstract            {failure}")
        return 1

    out = ["# Generated by scripts/handoff_lef.py from the abstract of the final layout\n", head]
    out += signals + supplies
    out.append("\n".join(obs) + "\n")
    out.append(f"END {macro_end.group(1)}\n\nEND LIBRARY\n")
    with open(args.out, "w") as file:
        file.write("".join(out))
    counts = {name: sum(len(boxes) for boxes in straps.get(name, {}).values()) for name in ("VDD", "VSS")}
    print(f"PASS  abstract            size {die_size[0]} x {die_size[1]} um, {len(signals)} signal pins as placed, "
          f"VDD {counts['VDD']} and VSS {counts['VSS']} straps on M8 and M9 as pins, M1 to M7 blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
