#!/usr/bin/env python3
"""Short excerpts of a sign-off run's own reports, for the run records."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

from port_groups import NAMES, group_of

# Port lines: mode, group, check side
PORT_LINES = [("func", name, side) for name in NAMES for side in ("max", "min")]
PORT_LINES += [("shift", name, side) for name in ("scan inputs", "scan outputs") for side in ("max", "min")]

CHECK = {"max": "setup", "min": "hold"}
PORTS = re.compile(r"ports:([^\s{}]+)")
CLOCKS = re.compile(r"clocks:([^\s{}]+)")
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CROSSINGS_HEADER = ["mode", "from", "clock", "to", "clock", "entry"]


class Unreadable(Exception):
    pass


def read_text(folder, relative):
    try:
        with open(os.path.join(folder, relative), errors="replace") as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"can't read {relative}: {error.strerror}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


class Timing:
    """The rows of one sta.tsv that the excerpts quote."""

    def __init__(self, folder, mode, corner):
        self.mode, self.corner = mode, corner
        self.name = f"timing/{mode}/{corner}/sta.tsv"
        self.slacks = []
        self.ports = {}
        self.clock_of = {}
        self.worst = {}
        self.input_delays = {}
        self.output_delays = {}
        self.max_delays = {}
        self.clock_bounds = {}
        self.hold_false = []
        self.hold_false_ports = set()
        ended = False
        try:
            file = open(os.path.join(folder, self.name))
        except OSError as error:
            raise Unreadable(f"can't read {self.name}: {error.strerror}")
        with file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind not in ("slack", "sink", "port", "sdc", "worst", "end"):
                    continue
                try:
                    if kind == "slack":
                        side, role, to_port, slack, endpoint, startpoint = fields[1:]
                        if side not in CHECK or to_port not in ("0", "1") or not endpoint or not startpoint:
                            raise ValueError
                        self.slacks.append((side, role, to_port == "1", float(slack), endpoint, startpoint))
                    elif kind == "sink":
                        clock, pin, arrival = fields[1:]
                        float(arrival)
                        self.clock_of[instance(pin) or pin] = clock
                    elif kind == "port":
                        name, direction, tied, constant, is_clock = fields[1:6]
                        if direction not in ("input", "output", "inout") or constant not in ("0", "1"):
                            raise ValueError
                        self.ports[name] = (direction, constant == "1", is_clock == "1")
                    elif kind == "worst":
                        side, slack = fields[1:]
                        self.worst[side] = float(slack)
                    elif kind == "sdc":
                        self.constraint(fields[1], fields[2:])
                    else:
                        ended = True
                except (ValueError, IndexError):
                    raise Unreadable(f"{self.name}, line {number}: can't parse this {kind} row: {line.strip()[:120]}")
        if not ended:
            raise Unreadable(f"{self.name} has no end row (cut short?)")
        for kind, found in (("slack", self.slacks), ("port", self.ports), ("sink", self.clock_of)):
            if not found:
                raise Unreadable(f"{self.name} has no {kind} rows")
        for side in CHECK:
            if side not in self.worst:
                raise Unreadable(f"{self.name} has no worst {side} row")

    def constraint(self, command, tokens):
        if command not in ("set_input_delay", "set_output_delay", "set_max_delay", "set_false_path"):
            return
        flags, words = {}, []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("-clock", "-reference_pin", "-from", "-to", "-through"):
                flags[token] = tokens[index + 1]
                index += 2
                continue
            if token.startswith("-") and not NUMBER.match(token):
                flags[token] = True
            else:
                words.append(token)
            index += 1

        if command == "set_false_path":
            if "-hold" in flags:
                self.hold_false.append(" ".join(tokens))
                self.hold_false_ports.update(PORTS.findall(flags.get("-from", "")))
            return

        value = float(words[0])
        if command == "set_max_delay":
            from_clocks = CLOCKS.findall(flags.get("-from", ""))
            to_clocks = CLOCKS.findall(flags.get("-to", ""))
            for source in from_clocks:
                for target in to_clocks:
                    self.clock_bounds[(source, target)] = (value, " ".join(tokens))
            latency = " ignoring latency" if "-ignore_clock_latency" in flags else ""
            for port in PORTS.findall(flags.get("-from", "")):
                self.max_delays[("from", port)] = f"{value:.3f}{latency}"
            for port in PORTS.findall(flags.get("-to", "")):
                self.max_delays[("to", port)] = f"{value:.3f}{latency}"
            return

        # Port delays, counted from the reference pin's clock arrival
        clock = CLOCKS.findall(flags.get("-clock", ""))
        reference = flags.get("-reference_pin", "")
        delays = self.input_delays if command == "set_input_delay" else self.output_delays
        sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
        ports = [port for word in words[1:] for port in PORTS.findall(word)]
        if not ports or not clock:
            raise ValueError
        for port in ports:
            for side in sides:
                delays[(port, side)] = (value, clock[0], reference.removeprefix("pins:"))

    def budget(self, port, direction, side):
        way = "from" if direction == "input" else "to"
        if side == "max" and (way, port) in self.max_delays:
            return f"max delay {self.max_delays[(way, port)]}"
        delays = self.input_delays if direction == "input" else self.output_delays
        if (port, side) not in delays:
            raise Unreadable(f"{self.name} has no {side} {direction} delay for {port}")
        value, clock, _ = delays[(port, side)]
        return f"{direction} delay {side} {value:.3f} {clock}"

    def references(self):
        found = {}
        for delays in (self.input_delays, self.output_delays):
            for value, clock, reference in delays.values():
                found.setdefault(clock, set()).add(reference or "(none)")
        return found


def worst_path(folder, relative, worst):
    """The path with the least slack in a report, as printed, and its clocks."""
    text = read_text(folder, relative)
    blocks = [block for block in re.split(r"(?m)^(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        raise Unreadable(f"{relative} holds no path")
    paths = []
    for index, block in enumerate(blocks, 1):
        slack = re.search(r"^\s*(-?\d+\.(\d+))\s+slack \((MET|VIOLATED)\)", block, re.M)
        start = re.match(r"Startpoint: (\S+)\s+\(([^)]*)\)", block)
        end = re.search(r"^Endpoint: (\S+)\s+\(([^)]*)\)", block, re.M)
        if not (slack and start and end and re.search(r"^Path Group: ", block, re.M)):
            raise Unreadable(f"{relative}: path {index} of {len(blocks)} lacks its start, end, group or slack line")
        clocks = [re.search(r"clocked by (\S+)", point.group(2)) for point in (start, end)]
        paths.append({
            "slack": float(slack.group(1)),
            "digits": len(slack.group(2)),
            "text": block[:slack.end()].rstrip(),
            "clocks": tuple(match.group(1) if match else None for match in clocks),
            "index": index,
        })
    chosen = min(paths, key=lambda path: path["slack"])
    if worst is not None and abs(chosen["slack"] - worst) > 0.5 * 10 ** -chosen["digits"] + 1e-9:
        raise Unreadable(f"{relative}: its worst path has {chosen['slack']} ns, "
                         f"but sta.tsv's worst slack is {worst} ns")
    return chosen, paths


def port_line(timings, mode, group, side):
    """Worst path of one port group and check over the corners of a mode."""
    best = None
    constant = cut = True
    for timing in timings:
        members = [name for name in timing.ports if group_of(name) == group]
        if not members:
            raise Unreadable(f"{timing.name} has no port of the group {group}")
        constant &= all(timing.ports[name][1] for name in members)
        cut &= side == "min" and all(name in timing.hold_false_ports for name in members)
        direction = timing.ports[members[0]][0]
        if direction == "input":
            rows = [row for row in timing.slacks if row[0] == side and row[5] in timing.ports
                    and group_of(row[5]) == group]
            seen = {row[5] for row in rows}
        else:
            rows = [row for row in timing.slacks if row[0] == side and row[2] and group_of(row[4]) == group]
            seen = {row[4] for row in rows}
        if rows:
            row = min(rows, key=lambda row: row[3])
            if best is None or row[3] < best[1][3]:
                best = (timing, row, direction, len(seen), len(members))
    check = f"{direction} {CHECK[side]}"
    head = f"{mode:<5}  {group:<14}  {check:<12}"
    if best is None and constant:
        return f"{head}  every port is held constant, so no path"
    if best is None and cut:
        return f"{head}  no hold check (set_false_path -hold from these ports)"
    if best is None:
        corners = ", ".join(timing.corner for timing in timings)
        raise Unreadable(f"no {CHECK[side]} path of the {group} in mode {mode} at {corners}")
    timing, row, direction, seen, count = best
    port = row[5] if direction == "input" else row[4]
    return (f"{head}  {timing.corner:<6}  {row[3]:>8.4f}  {timing.budget(port, direction, side):<34}  "
            f"{seen:>3}/{count:<3}  {row[5]} -> {row[4]}")


def crossing_lines(folder, timings):
    lines = []
    worst = {}
    counts = {}
    for timing in timings:
        for row in timing.slacks:
            start, end = instance(row[5]), instance(row[4])
            launch, capture = timing.clock_of.get(start), timing.clock_of.get(end)
            if not (launch and capture) or launch == capture:
                continue
            key = (row[0], launch, capture)
            counts.setdefault((timing.corner, row[0]), set()).add(row[4])
            if key not in worst or row[3] < worst[key][1][3]:
                worst[key] = (timing, row)
    pairs = sorted({key[1:] for key in worst if key[0] == "max"})
    if not pairs:
        raise Unreadable("no setup slack row between two clocks in mode func")

    lines.append(f"{'check':<5}  {'launch':<10}  {'capture':<10}  {'corner':<6}  {'slack':>8}  {'bound':>6}  path")
    for side, launch, capture in sorted(worst):
        timing, row = worst[(side, launch, capture)]
        bound = "-"
        if side == "max":
            if (launch, capture) not in timing.clock_bounds:
                raise Unreadable(f"{timing.name} has no set_max_delay from {launch} to {capture}")
            bound = f"{timing.clock_bounds[(launch, capture)][0]:.3f}"
        lines.append(f"{CHECK[side]:<5}  {launch:<10}  {capture:<10}  {timing.corner:<6}  {row[3]:>8.4f}  {bound:>6}  "
                     f"{row[5]} -> {row[4]}")
    lines.append("The bounds as read: " + "; ".join(f"set_max_delay {timings[0].clock_bounds[pair][1]}"
                                                   for pair in pairs if pair in timings[0].clock_bounds))
    for side in CHECK:
        lines.append(f"Endpoints with a {CHECK[side]} row between the clocks: " + ", ".join(
            f"{timing.corner} {len(counts.get((timing.corner, side), ()))}" for timing in timings))
    hold_false = [line for line in timings[0].hold_false if "clocks:" in line]
    if hold_false:
        lines.append("Hold between the clocks is cut by: " + "; ".join(f"set_false_path {line}" for line in hold_false))

    # Structural list of the crossings, to compare the count
    rows = list(csv.reader(read_text(folder, "crossings/crossings.tsv").splitlines(), delimiter="\t"))
    if not rows or rows[0] != CROSSINGS_HEADER:
        raise Unreadable("crossings/crossings.tsv does not start with its header row")
    for number, fields in enumerate(rows[1:], 2):
        if len(fields) != len(CROSSINGS_HEADER):
            raise Unreadable(f"crossings/crossings.tsv, line {number}: can't parse {' '.join(fields)[:120]}")
    clocks = set(timings[0].clock_of.values())
    clocked = [fields for fields in rows[1:] if fields[0] == "func" and fields[2] != fields[4]
               and fields[2] in clocks and fields[4] in clocks]
    lines.append(f"crossings/crossings.tsv lists {len(clocked)} crossings between the clocks in func.")
    return lines


def rail_line(folder, name):
    log = read_text(folder, f"ir/{name}.log")
    values = {}
    for label in ("Net", "Supply voltage", "Worstcase voltage", "Worstcase IR drop", "Percentage drop"):
        match = re.search(rf"^{label}\s*:\s*(\S+)", log, re.M)
        if not match:
            raise Unreadable(f"ir/{name}.log has no '{label}' line")
        values[label] = match.group(1)
    if values["Net"] != name:
        raise Unreadable(f"ir/{name}.log reports the net {values['Net']}")
    try:
        supply = float(values["Supply voltage"])
        drop = float(values["Worstcase IR drop"])
        percent = float(values["Percentage drop"])
    except ValueError:
        raise Unreadable(f"ir/{name}.log: can't parse its supply, worst drop or percentage")

    relative = f"ir/{name}.voltage.csv"
    try:
        file = open(os.path.join(folder, relative), newline="")
    except OSError as error:
        raise Unreadable(f"can't read {relative}: {error.strerror}")
    worst, ties = None, 0
    with file:
        reader = csv.reader(file)
        if next(reader, None) != VOLTAGE_HEADER:
            raise Unreadable(f"{relative} does not start with its header row")
        for number, fields in enumerate(reader, 2):
            try:
                cell, terminal, layer, x, y, voltage = fields
                node = (abs(float(voltage) - supply), cell.replace("\\", ""), layer, float(x), float(y), float(voltage))
            except ValueError:
                raise Unreadable(f"{relative}, line {number}: can't parse {','.join(fields)[:120]}")
            if worst is None or node[0] > worst[0]:
                worst, ties = node, 1
            elif node[0] == worst[0]:
                ties += 1
    if worst is None:
        raise Unreadable(f"{relative} has no node")
    # The log prints three significant digits, so allow half a unit of the last
    if abs(worst[0] - drop) > 0.005 * abs(drop) + 1e-6:
        raise Unreadable(f"{relative}: its worst node drops {worst[0] * 1e3:.3f} mV, but ir/{name}.log gives "
                         f"{drop * 1e3:.3f} mV")
    more = f", {ties} nodes at this voltage" if ties > 1 else ""
    return (f"{name:<4}  {supply:>6.3f}  {drop * 1e3:>7.1f}  {percent:>5.2f}  {worst[5]:.6f}  "
            f"{worst[1]} at ({worst[3]:.3f}, {worst[4]:.3f}) on {worst[2]}{more}")


def excerpts(folder):
    try:
        with open(os.path.join(folder, "report.json")) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise Unreadable(f"can't read report.json: {error}")
    for key in ("name", "version", "verdict", "figures", "checks", "inputs", "not_run"):
        if key not in report:
            raise Unreadable(f"report.json has no '{key}'")
    figures, checks = report["figures"], report["checks"]

    # Modes and corners that the run timed
    corners = {}
    for key in figures:
        match = re.fullmatch(r"setup_slack_([a-z]+)_([A-Za-z0-9]+)_ns", key)
        if match:
            corners.setdefault(match.group(1), []).append(match.group(2))
    for mode, corner in (("func", "SS"), ("func", "FF"), ("shift", "FF")):
        if corner not in corners.get(mode, []):
            raise Unreadable(f"report.json has no setup slack figure for mode {mode} at {corner}")
    timing = {mode: [Timing(folder, mode, corner) for corner in corners[mode]] for mode in ("func", "shift")}
    by_corner = {(item.mode, item.corner): item for items in timing.values() for item in items}

    # Title
    statuses = [check.get("status") for check in checks.values()]
    counted = ", ".join(f"{statuses.count(status)} {status}" for status in ("pass", "fail", "n/a")
                        if statuses.count(status))
    # the run's own layout: a frozen start is an input too
    layouts = [(path, digest) for path, digest in report["inputs"].items() if path.endswith("final.def")]
    own = [digest for path, digest in layouts if f"/{report['name']}/" in path]
    layout = (own or [digest for _, digest in layouts] or [None])[0]
    quoted = [f"{name} {figures[name]:.6g}" for name in ("setup_slack_ns", "hold_slack_ns", "ir_drop_pct")
             if name in figures]
    title = (f"# Generated by scripts/signoff_excerpts.py from the sign-off run of {report['name']} "
             f"(signoff {report['version']}, report.json sha256 {sha256(os.path.join(folder, 'report.json'))[:12]}"
             + (f", final.def sha256 {layout[:12]}" if layout else "")
             + f"): SIGNOFF {report['verdict']}, checks {counted}, " + ", ".join(quoted))
    lines = [title, ""]
    lines.append("Each part below is quoted from the sign-off output folder, in the file named in its heading.")
    lines.append("Times are in ns. Checks not run: " + (", ".join(report["not_run"]) or "none") + ".")
    for name in ("slack", "ir"):
        for note in checks.get(name, {}).get("notes", []):
            lines.append(f"Sign-off note ({name}): {note}.")

    # Worst paths
    shown = {}
    for mode, corner, report_name, side in (("func", "SS", "setup", "max"), ("func", "FF", "hold", "min"),
                                             ("shift", "FF", "hold", "min")):
        relative = f"timing/{mode}/{corner}/{report_name}.rpt"
        path, paths = worst_path(folder, relative, by_corner[(mode, corner)].worst[side])
        lines += ["", f"== Worst {report_name} path, mode {mode}, corner {corner} ({relative}, "
                  f"path {path['index']} of {len(paths)})", ""]
        if path["text"] in shown:
            lines.append(f"The same path, printed line for line as in {shown[path['text']]} above.")
        else:
            lines += path["text"].splitlines()
            shown[path["text"]] = relative

    # Port groups
    lines += ["", "== Port groups against their budgets (timing/MODE/CORNER/sta.tsv, slack and sdc rows)", ""]
    lines.append("Input and output delays count from the clock pin of a reference register (-reference_pin),")
    lines.append("not from the clock port. The reference pins in the constraints as read:")
    places = {}
    for item in by_corner.values():
        found = ", ".join(f"{clock} {' '.join(sorted(pins))}" for clock, pins in sorted(item.references().items()))
        places.setdefault(found, []).append(f"{item.mode} {item.corner}")
    for found, where in places.items():
        lines.append(f"  {', '.join(where)}: {found}")
    lines.append("Each line is the worst of the mode's corners. sta.tsv keeps the worst path of each endpoint in each")
    lines.append("path group, so a port path that is not the worst into its endpoint is not listed. 'ports' counts")
    lines.append("the group's ports that start or end a listed path at that corner.")
    lines.append("")
    lines.append(f"{'mode':<5}  {'group':<14}  {'check':<12}  {'corner':<6}  {'slack':>8}  {'budget':<34}  "
                 f"{'ports':<7}  path")
    for mode, group, side in PORT_LINES:
        lines.append(port_line(timing[mode], mode, group, side))

    # Clock crossings
    lines += ["", "== Clock crossings, mode func (timing/func/CORNER/sta.tsv slack rows; crossings/crossings.tsv)", ""]
    printed = []
    for item in timing["func"]:
        relative = f"timing/func/{item.corner}/setup.rpt"
        _, paths = worst_path(folder, relative, None)
        printed += [(relative, path) for path in paths if None not in path["clocks"]
                    and path["clocks"][0] != path["clocks"][1]]
    if printed:
        relative, path = min(printed, key=lambda entry: entry[1]["slack"])
        lines.append(f"Worst crossing path printed in full ({relative}, path {path['index']}):")
        lines += [""] + path["text"].splitlines() + [""]
    else:
        lines.append("No setup.rpt of mode func prints a crossing path in full, so only the slack rows of sta.tsv")
        lines.append("are given here.")
    lines += crossing_lines(folder, timing["func"])

    # Static IR drop
    lines += ["", "== Static IR drop per rail (ir/RAIL.log; worst node from ir/RAIL.voltage.csv)", ""]
    items = checks.get("ir", {}).get("items", [])
    rails = [item["name"].split("/", 1)[1] for item in items if item.get("name", "").startswith("drop/")]
    if not rails:
        raise Unreadable("report.json has no drop item in its ir check")
    lines.append(f"{'rail':<4}  {'supply':>6}  {'drop mV':>7}  {'%':>5}  {'worst V':<8}  worst instance, place in um")
    for rail in rails:
        lines.append(rail_line(folder, rail))
    for item in items:
        lines.append(f"Sign-off item ir {item['name']}: {item.get('status')}, {item.get('text')}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff/wgc", help="output folder of a whole sign-off run")
    parser.add_argument("--out", default="build/signoff_excerpts.txt")
    args = parser.parse_args()

    # An old file must not outlive a failed run
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        lines = excerpts(args.signoff)
    except Unreadable as error:
        print(f"FAIL  excerpts  {error}")
        return 1
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"PASS  excerpts  {len(lines)} lines in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
