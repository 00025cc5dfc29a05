#!/usr/bin/env python3
"""Pin lists of the block by interface, from the final DEF, netlist and integration constraints."""

import argparse
import csv
import glob
import os
import re
import sys

LISTS = [
    ("pins_export_crossbar.csv", "export crossbar, west edge", r"in_"),
    ("pins_dispatcher.csv", "workgroup dispatcher, east edge", r"(lane_|cpl_)"),
    ("pins_ahb.csv", "AHB-Lite slave, north edge", r"ahb_"),
    ("pins_scan.csv", "scan chains and test control", r"scan_"),
    ("pins_clocks_resets.csv", "clocks and resets", r"(core|fabric)_(clk|rst_n)$"),
]
COLUMNS = ["pin", "direction", "edge", "layer", "x_um", "y_um", "clock", "mode", "budget_ps", "budget_pct",
           "cells", "reaches"]
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")


def read_def_pins(path):
    units, die, pins, name = None, None, {}, None
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)(.*)", line)
                if start:
                    name = start.group(1)
                    use = re.search(r"\+\s+USE\s+(\w+)", start.group(3))
                    pins[name] = {"direction": start.group(2).lower(), "use": use.group(1) if use else "SIGNAL"}
                    continue
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if layer and name:
                    left, bottom, right, top = (int(value) for value in layer.groups()[1:])
                    pins[name].update(layer=layer.group(1), offset=((left + right) / 2, (bottom + top) / 2))
                placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and name:
                    pins[name]["placed"] = (int(placed.group(2)), int(placed.group(3)))
    if not pins or units is None or die is None:
        raise ValueError(f"no pins, units or die area in {path}")
    signals = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if "placed" not in pin or "layer" not in pin:
            raise ValueError(f"pin {name} has no placed shape in {path}")
        x = (pin["placed"][0] + pin["offset"][0]) / units
        y = (pin["placed"][1] + pin["offset"][1]) / units
        width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        signals[name] = dict(direction=pin["direction"], layer=pin["layer"], x=x, y=y, edge=min(gaps, key=gaps.get))
    return signals


def read_lef_directions(paths):
    """Pin directions and classes of the cells, by master."""
    masters = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            block = bool(re.search(r"^\s*CLASS\s+BLOCK", body, re.M))
            pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", body, re.M))
            masters[name] = (block, {pin: direction.lower() for pin, direction in pins.items()})
    return masters


def read_netlist(path, masters):
    with open(path) as file:
        text = file.read()
    drivers, loads, cells = {}, {}, {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        if master not in masters:
            raise ValueError(f"{path}: no LEF view of {master} ({name})")
        block, directions = masters[master]
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        cells[name] = (master, block, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if directions.get(pin) == "output":
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    return cells, drivers, loads


def kind_of(master, block):
    if block:
        return "macro"
    if CLOCK_GATE.match(master):
        return "clock gate"
    if SEQUENTIAL.match(master):
        return "flop"
    return None


class Cones:
    """Cells between a port and the first register, macro or clock gate, each way."""

    def __init__(self, cells, drivers, loads, masters):
        self.cells, self.drivers, self.loads, self.masters = cells, drivers, loads, masters
        self.forward_memo, self.backward_memo = {}, {}

    def outputs(self, name):
        master, _, pins = self.cells[name]
        directions = self.masters[master][1]
        return [net for pin, net in pins.items() if directions.get(pin) == "output" and net]

    def inputs(self, name):
        master, _, pins = self.cells[name]
        directions = self.masters[master][1]
        return [net for pin, net in pins.items() if directions.get(pin) != "output" and net]

    @staticmethod
    def merge(results, step):
        low, high, kinds = None, None, set()
        for result in results:
            if result is None:
                continue
            low = result[0] + step if low is None else min(low, result[0] + step)
            high = result[1] + step if high is None else max(high, result[1] + step)
            kinds |= result[2]
        return None if low is None else (low, high, kinds)

    def forward(self, net, trail=()):
        if net in self.forward_memo:
            return self.forward_memo[net]
        if net in trail:
            raise ValueError(f"combinational loop through {net}")
        results = []
        for name in self.loads.get(net, []):
            master, block, _ = self.cells[name]
            kind = kind_of(master, block)
            if kind:
                results.append((0, 0, {kind}))
            else:
                results.append(self.merge([self.forward(out, trail + (net,)) for out in self.outputs(name)], 1))
        result = self.merge(results, 0)
        self.forward_memo[net] = result
        return result

    def backward(self, net, trail=()):
        if net in self.backward_memo:
            return self.backward_memo[net]
        if net in trail:
            raise ValueError(f"combinational loop through {net}")
        name = self.drivers.get(net)
        if name is None:
            result = (0, 0, {"input port"})
        else:
            master, block, _ = self.cells[name]
            kind = kind_of(master, block)
            if kind:
                result = (0, 0, {kind})
            elif TIE.match(master):
                result = (1, 1, {"constant"})
            else:
                result = self.merge([self.backward(source, trail + (net,)) for source in self.inputs(name)], 1)
        self.backward_memo[net] = result
        return result


def read_sdc(path):
    """Clock periods, and each port's clock and external delays, from a stand-alone SDC."""
    with open(path) as file:
        text = re.sub(r"\\\n\s*", " ", file.read())
    periods, delays, bounds, static = {}, {}, {}, set()
    for line in text.splitlines():
        clock = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
        delay = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{([^}]+)\}\]$", line)
        if delay:
            side = "min" if " -min" in delay.group(4) else "max" if " -max" in delay.group(4) else "both"
            for word in delay.group(5).split():
                entry = delays.setdefault(word, {"clock": delay.group(3)})
                if side in ("max", "both"):
                    entry["max"] = float(delay.group(2))
                if side in ("min", "both"):
                    entry["min"] = float(delay.group(2))
        bound = re.match(r"set_max_delay .*-(from|to) \[get_ports \{([^}]+)\}\] (\S+)$", line)
        if bound:
            for word in bound.group(2).split():
                bounds[word] = float(bound.group(3))
        case = re.match(r"set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", line)
        if case:
            static.update(case.group(1).split())
    return periods, delays, bounds, static


def expand(table, pins):
    """Port words with NAME[*] opened into the bits of the DEF."""
    expanded = {}
    for word, value in table.items() if isinstance(table, dict) else ((word, True) for word in table):
        if word.endswith("[*]"):
            base = word[:-3]
            for pin in pins:
                if pin.startswith(base + "["):
                    expanded[pin] = value
        else:
            expanded[word] = value
    return expanded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"), required=True, help="stand-alone SDC of each mode")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--out", required=True, help="folder for the lists")
    parser.add_argument("--same-place-as", metavar="FOLDER",
                        help="lists whose placement columns the new ones must equal (a drop-in layout)")
    args = parser.parse_args()

    pins = read_def_pins(args.def_file)
    masters = read_lef_directions(sorted(set(path for pattern in args.lef for path in glob.glob(pattern))))
    cells, drivers, loads = read_netlist(args.netlist, masters)
    cones = Cones(cells, drivers, loads, masters)
    modes = {}
    for mode, path in zip(("func", "shift"), args.sdc):
        periods, delays, bounds, static = read_sdc(path)
        modes[mode] = (periods, expand(delays, pins), expand(bounds, pins), expand(static, pins))

    listed = set()
    os.makedirs(args.out, exist_ok=True)
    for file_name, title, pattern in LISTS:
        rows = []
        for pin in sorted(pins, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
            if not re.match(pattern, pin):
                continue
            listed.add(pin)
            data = pins[pin]
            mode = "shift" if pin.startswith("scan_in") or pin.startswith("scan_out") else "func"
            periods, delays, bounds, static = modes[mode]
            clock, budget, share = "", "", ""
            if pin in periods:
                clock, budget = pin, "clock"
            elif pin in static:
                budget = "static"
            elif pin in delays:
                clock = delays[pin]["clock"]
                if pin in bounds and delays[pin].get("max", 0.0) == 0.0:
                    budget = f"asynchronous, within {bounds[pin]:.0f}"
                else:
                    budget = f"{delays[pin].get('max', 0.0):.0f}"
                    share = f"{100 * delays[pin].get('max', 0.0) / periods[clock]:.1f}"
            if pin in periods:
                cone = None
            elif data["direction"] == "input":
                cone = cones.forward(pin)
            else:
                cone = cones.backward(pin)
            if pin in periods:
                cells_text, reaches = "", "clock tree"
            elif cone is None:
                cells_text, reaches = "", "nothing (unread)"
            else:
                low, high, kinds = cone
                cells_text = str(low) if low == high else f"{low}-{high}"
                reaches = " and ".join(sorted(kinds))
            rows.append([pin, data["direction"], data["edge"], data["layer"], f"{data['x']:.3f}", f"{data['y']:.3f}",
                         clock, mode, budget, share, cells_text, reaches])
        with open(os.path.join(args.out, file_name), "w", newline="") as file:
            file.write(f"# Generated by scripts/pin_list.py from the final layout: {title}\n")
            file.write("# Budget: the constraints' external delay from the mean register clock arrival; "
                       "cells: between the pin and the first register, macro or clock gate\n")
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(COLUMNS)
            writer.writerows(rows)
        print(f"{file_name}: {len(rows)} pins")

    unlisted = sorted(set(pins) - listed)
    if unlisted:
        print(f"FAIL  pin lists          {len(unlisted)} pins in no list, such as {unlisted[0]}")
        return 1
    print(f"PASS  pin lists          {len(pins)} pins in {len(LISTS)} lists")
    if args.same_place_as:
        return same_place(args.out, args.same_place_as)
    return 0


def same_place(folder, reference):
    """Pin, direction, edge, layer and position columns, in order, equal to the reference lists."""
    place_columns = COLUMNS[:6]
    for file_name, _, _ in LISTS:
        tables = []
        for path in (os.path.join(folder, file_name), os.path.join(reference, file_name)):
            with open(path, newline="") as file:
                rows = list(csv.reader(line for line in file if not line.startswith("#")))
            if rows[0][:6] != place_columns:
                print(f"FAIL  pin places         {path} has columns {rows[0][:6]}")
                return 1
            tables.append([row[:6] for row in rows[1:]])
        built, wanted = tables
        if built != wanted:
            differ = [row for row, other in zip(built, wanted) if row != other] or ["count"]
            print(f"FAIL  pin places         {file_name}: {len(built)} pins against {len(wanted)}, first change {differ[0]}")
            return 1
    print(f"PASS  pin places         pin, edge, layer and position of every list equal those in {reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
