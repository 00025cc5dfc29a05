#!/usr/bin/env python3
"""Stand-alone constraints for integration, from the constraints as the timer holds them."""

import argparse
import re
import sys

from port_groups import NAMES, group_of

PORT_COMMANDS = ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups",
              "set_disable_timing", "set_case_analysis")
SECTIONS = [
    ("Clocks", ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_clock_latency", "set_clock_transition")),
    ("Test mode", ("set_case_analysis",)),
    ("OCV derates", ("set_timing_derate",)),
    ("Drivers and loads", ("set_driving_cell", "set_load")),
    ("Port budgets", ("set_input_delay", "set_output_delay")),
    ("Exceptions", ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups",
                    "set_disable_timing")),
]
RESETS = re.compile(r"^(core|fabric)_rst_n$")
SCAN = re.compile(r"^scan_(in|out)\[")
TEST = re.compile(r"^scan_(en|mode)$")


def commands(text):
    """Whole commands of a write_sdc file, comments left out."""
    joined = re.sub(r"\\\n\s*", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield re.sub(r"\s+", " ", line)


def def_ports(path):
    ports = []
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if found:
                    ports.append(found.group(1))
    if not ports:
        raise ValueError(f"no pins in {path}")
    return ports


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_list(names, buses):
    """Port names with every whole bus written as NAME[*]."""
    names = set(names)
    words = []
    for base, bits in sorted(buses.items()):
        if len(bits) > 1 and bits <= names:
            words.append(f"{base}[*]")
            names -= bits
    words += sorted(names, key=natural)
    return " ".join(sorted(words, key=natural))


def flatten_lists(command, buses):
    """[list [get_ports {a}] [get_ports {b}]] and single [get_ports {a}] become one port list."""
    def merge(match):
        names = re.findall(r"\[get_ports \{([^}]+)\}\]", match.group(0))
        return f"[get_ports {{{port_list(names, buses)}}}]"
    command = re.sub(r"\[list (\[get_ports \{[^}]+\}\] ?)+\]", merge, command)
    return command


def reason(command, mode):
    """The written reason for an exception, from what it names."""
    if command.startswith("set_case_analysis"):
        if mode == "func":
            return "Functional mode: scan shift is off and the reset synchronizers are in use."
        return "Shift mode: every scan flop takes its scan input, every clock gate is open and the reset synchronizers are bypassed."
    clocks = re.findall(r"\[get_clocks \{([^}]+)\}\]", command)
    ports = []
    for names in re.findall(r"\[get_ports \{([^}]+)\}\]", command):
        ports += names.split()
    if clocks and not ports:
        return ("AHB crossing, a toggle handshake with held data: only the wire and logic delay matters, "
                "so it is bounded by one core period and has no hold check.")
    kinds = []
    if any(RESETS.match(port) for port in ports):
        kinds.append("Asynchronous resets reach their synchronizers and, through the scan-mode bypass, the registers "
                     "they clear: bounded by one period of their clock, with no hold check.")
    if any(SCAN.match(port) for port in ports):
        kinds.append("Scan ports in functional mode reach only a deselected scan input or leave from a chain's last "
                     "flop: bounded by one period of their clock, with the hold check kept.")
    if any(not RESETS.match(port) and not SCAN.match(port) and not TEST.match(port) for port in ports):
        if mode != "shift":
            return None
        kinds.append("Functional ports in shift mode, whose flops shift and whose data inputs are deselected: "
                     "bounded by one shift period, with the hold check kept.")
    return " ".join(kinds) or None


def wrap(line, width=100):
    """A long command broken between words, with continuation lines."""
    if len(line) <= width:
        return line
    words = line.split(" ")
    lines, current = [], words[0]
    for word in words[1:]:
        if len(current) + 1 + len(word) > width:
            lines.append(current + " \\")
            current = "    " + word
        else:
            current += " " + word
    lines.append(current)
    return "\n".join(lines)


def comment(text, width=92):
    lines, line = [], "#"
    for word in text.split():
        if len(line) + 1 + len(word) > width:
            lines.append(line)
            line = "#"
        line += " " + word
    lines.append(line)
    return lines


def compact(raw, mode, ports):
    buses = {}
    for port in ports:
        bit = re.match(r"^(\w+)\[\d+\]$", port)
        if bit:
            buses.setdefault(bit.group(1), set()).add(port)

    grouped = {}
    order = []
    for command in commands(raw):
        word = command.split()[0]
        if word == "current_design":
            continue
        if word == "set_driving_cell":
            command = re.sub(r" -library \S+", "", command)
            command = re.sub(r" -input_transition_(rise|fall) 0\.0+\b", "", command)
        single = re.match(r"^(.*) \[get_ports \{([^}]+)\}\]$", command)
        if word in PORT_COMMANDS and single and " " not in single.group(2):
            key = (word, single.group(1))
            if key not in grouped:
                grouped[key] = []
                order.append(key)
            grouped[key].append(single.group(2))
            continue
        command = flatten_lists(command, buses)
        key = (word, command)
        if key not in grouped:
            grouped[key] = None
            order.append(key)

    # Sections, with each exception under its reason and each reason written once
    sections = {name: {} for name, _ in SECTIONS}
    for word, head in order:
        names = grouped[(word, head)]
        line = head if names is None else f"{head} [get_ports {{{port_list(names, buses)}}}]"
        section = next((name for name, words in SECTIONS if word in words), None)
        if section is None:
            raise ValueError(f"no section for '{word}'")
        text = ""
        if word in EXCEPTIONS:
            text = reason(line, mode)
            if text is None:
                raise ValueError(f"no written reason for: {line}")
        sections[section].setdefault(text, []).append(wrap(line))

    out = [f"# Generated by scripts/handoff_sdc.py from the block constraints on the final layout, mode {mode}",
           "# Times in ps, capacitances in fF", "", "set_units -time ps -capacitance fF"]
    for name, _ in SECTIONS:
        if not sections[name]:
            continue
        out += ["", f"# {name}"]
        if name == "Port budgets":
            out += comment("Each budget counts from the clock's arrival at the reference pin, a register clock pin "
                           "near the mean arrival of the tree at both corners, as the block was signed off.")
        for text, lines in sections[name].items():
            if text and len(sections[name]) > 1 and out[-1] != f"# {name}":
                out.append("")
            out += comment(text) if text else []
            out += lines
    return "\n".join(out) + "\n"


def read_slacks(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("port\t"):
        raise ValueError(f"{path} has no header")
    return {tuple(fields[:4]): float(fields[4]) for fields in (line.split("\t") for line in lines[1:])}


def compare(original_path, standalone_path, limit_ps):
    try:
        original = read_slacks(original_path)
        standalone = read_slacks(standalone_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  stand-alone SDC     port slacks unreadable: {error}")
        return 1
    missing = sorted(set(original) ^ set(standalone))
    worst = max(((abs(original[key] - standalone[key]), key) for key in original if key in standalone), default=(0.0, None))
    if missing:
        print(f"FAIL  stand-alone SDC     {len(missing)} port checks differ in kind, such as {' '.join(missing[0])}")
        return 1
    passed = worst[0] <= limit_ps
    where = " ".join(worst[1]) if worst[1] else "none"
    print(f"{'PASS' if passed else 'FAIL'}  stand-alone SDC     {len(original)} port slacks as with the block constraints, "
          f"largest difference {worst[0]:.2f} ps at {where} (allowed {limit_ps})")
    return 0 if passed else 1


def slack_report(path, mode):
    """Worst slack of each port group, check and corner, as text."""
    slacks = read_slacks(path)
    worst = {}
    for (port, _, corner, check), slack in slacks.items():
        key = (group_of(port) or "other", check, corner)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, port)
    columns = [("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")]
    lines = [f"Port slacks (ps), mode {mode}: worst over each group's ports under the block's budgets, "
             "extracted parasitics, both corners in one session", "",
             f"{'group':<15} " + " ".join(f"{check + ' ' + corner:>9}" for check, corner in columns) + "  worst hold at FF"]
    for group in NAMES + ["other"]:
        if not any(key[0] == group for key in worst):
            continue
        cells = [f"{worst[(group, check, corner)][0]:9.1f}" if (group, check, corner) in worst else f"{'-':>9}"
                 for check, corner in columns]
        hold = worst.get((group, "hold", "FF"))
        lines.append(f"{group:<15} " + " ".join(cells) + (f"  {hold[1]}" if hold else ""))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", help="constraints written by the timer")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the port list")
    parser.add_argument("--mode", choices=("func", "shift"))
    parser.add_argument("--out", help="stand-alone SDC to write")
    parser.add_argument("--compare", nargs=2, metavar=("ORIGINAL", "STANDALONE"),
                        help="port slacks with the block constraints and with the stand-alone SDC")
    parser.add_argument("--limit", type=float, default=0.01, help="largest slack difference allowed, ps")
    parser.add_argument("--report", help="with --compare and --mode: slacks by port group, to write")
    args = parser.parse_args()

    if args.compare:
        status = compare(*args.compare, args.limit)
        if args.report:
            try:
                text = slack_report(args.compare[0], args.mode)
            except (OSError, ValueError, IndexError) as error:
                print(f"FAIL  port slacks         {error}")
                return 1
            with open(args.report, "w") as file:
                file.write(text)
            print(text, end="")
        return status
    if not (args.raw and args.def_file and args.mode and args.out):
        parser.error("--raw, --def, --mode and --out are needed")
    with open(args.raw) as file:
        raw = file.read()
    try:
        text = compact(raw, args.mode, def_ports(args.def_file))
    except ValueError as error:
        print(f"FAIL  stand-alone SDC     {error}")
        return 1
    with open(args.out, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
