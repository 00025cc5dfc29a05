#!/usr/bin/env python3
"""Liberty models of the block against its own port timing on the extracted parasitics."""

import argparse
import os
import re
import subprocess
import sys

from port_groups import NAMES, group_of

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("SS", "FF")

CHECKS = ("setup", "hold", "output_max", "output_min")

# The specification's OCV, which the top applies to the model's delay arcs as to any cell
OCV = 0.05

# Tolerance
# The model's tables are sampled at input slews and output loads that bracket the block's
# operating point (no driver, 10 fF), so the model is read by interpolation and its values
# are rounded to 0.01 ps. Linear interpolation of a buffer's delay between 5.76 and 46 fF
# is off by well under a picosecond, so a difference of 2 ps or 1% means a wrong model,
# and 2 ps is a fifth of the hold uncertainty that the top will add.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

failures = 0


def report(passed, item, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item:<26} {text}")


def read_rows(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("port\t"):
        raise ValueError(f"{path} has no header")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            raise ValueError(f"{path}: unreadable line '{line}'")
        port, direction, check, clock, figure, register, latency = fields
        rows[(port, check, clock)] = (float(figure), register, float(latency))
    return rows


def model_ports(liberty):
    """Ports of the model's cell, as (name, direction, lowest bit, highest bit)."""
    ports = {}
    for name, direction in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', liberty, re.M):
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        low, high = ports.get(base, (direction, index, index))[1:]
        if index is not None:
            low, high = min(low, index), max(high, index)
        ports[base] = (direction, low, high)
    return ports


def model_ports_flat(liberty):
    return re.findall(r'^\s*pin\("([^"]+)"\)', liberty, re.M)


def write_shell(liberty, path):
    ports = model_ports(liberty)
    if not ports:
        raise ValueError("the model has no pins")
    lines = [f"module wgc_shell ({', '.join(sorted(ports))});"]
    for base, (direction, low, high) in sorted(ports.items()):
        width = "" if low is None else f" [{high}:{low}]"
        lines.append(f"  {direction}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(ports))
    lines += [f"  wgc u_block ({connections});", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return len(ports)


def clock_tree_paths(liberty, clock):
    """The model's smallest and largest clock insertion at zero input slew, rising edge."""
    start = liberty.find(f'pin("{clock}")')
    if start < 0:
        return None
    end = liberty.find("\n    pin(", start + 1)
    text = liberty[start:end if end > 0 else len(liberty)]
    found = {}
    pattern = r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"\s*([-\d.eE]+)"
    for kind, value in re.findall(pattern, text):
        found[kind] = float(value)
    return found if len(found) == 2 else None


def read_insertion(path):
    with open(path) as file:
        lines = file.read().splitlines()
    table = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 9:
            raise ValueError(f"{path}: unreadable line '{line}'")
        table[(fields[0], fields[1])] = [float(value) for value in fields[2:]]
    if not table:
        raise ValueError(f"{path} holds no sinks")
    return table


def insertion_table(tables):
    """Clock insertion by clock, corner and kind of sink, as text."""
    lines = [f"Clock insertion (ps): rising edge at the register and macro clock pins, extracted parasitics, "
             f"{100 * OCV:.0f}% OCV",
             "",
             f"{'clock':<11} {'corner':<6} {'sinks':<7} {'count':>6} {'early min':>9} {'late max':>9} "
             f"{'mid min':>8} {'mid max':>8} {'skew':>6}"]
    for corner in CORNERS:
        for (clock, kind), values in sorted(tables.get(corner, {}).items()):
            count, early_min, _, _, late_max, mid_min, mid_max = values
            lines.append(f"{clock:<11} {corner:<6} {kind + 's':<7} {count:>6.0f} {early_min:9.1f} {late_max:9.1f} "
                         f"{mid_min:8.1f} {mid_max:8.1f} {mid_max - mid_min:6.1f}")
    lines += ["", "Early and late arrivals carry the OCV derate; mid is their mean, and skew is the spread of mid."]
    return "\n".join(lines) + "\n"


def run_model(handoff, work, corner):
    liberty_path = os.path.join(handoff, f"wgc_{corner.lower()}.lib")
    with open(liberty_path) as file:
        liberty = file.read()
    shell = os.path.join(work, f"shell_{corner}.v")
    write_shell(liberty, shell)
    out = os.path.join(work, f"model_ports_{corner}.tsv")
    log = os.path.join(work, f"model_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, MODEL_LIBERTY=os.path.abspath(liberty_path), MODEL_SHELL=os.path.abspath(shell),
                       MODEL_CONTEXT=os.path.abspath(os.path.join(handoff, "work", f"port_context_{corner}.tsv")),
                       MODEL_BLOCK=os.path.abspath(os.path.join(handoff, "work", f"block_ports_{corner}.tsv")),
                       MODEL_OUT=os.path.abspath(out), MODEL_OCV=str(OCV))
    command = ["make", "-s", "-f", "tools/handoff.mk", "model-session",
               f"MODEL_SCRIPT={os.path.join(ROOT, 'flow', 'handoff', 'model.tcl')}", f"MODEL_LOG={os.path.abspath(log)}"]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(out):
        tail = ""
        if os.path.exists(log):
            with open(log) as file:
                tail = " | ".join(file.read().splitlines()[-3:])
        raise RuntimeError(f"the model's timing session failed ({tail or result.stderr.strip()})")
    return liberty, read_rows(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff", help="folder of the built views and block timing")
    args = parser.parse_args()
    handoff = os.path.join(ROOT, args.handoff) if not os.path.isabs(args.handoff) else args.handoff
    work = os.path.join(handoff, "work", "model_check")
    os.makedirs(work, exist_ok=True)

    # Clock insertion table
    tables = {}
    for corner in CORNERS:
        try:
            tables[corner] = read_insertion(os.path.join(handoff, "work", f"clock_insertion_{corner}.tsv"))
        except (OSError, ValueError, IndexError) as error:
            report(False, f"insertion {corner}", str(error))
    text = insertion_table(tables)
    print(text)
    with open(os.path.join(handoff, "clock_insertion.txt"), "w") as file:
        file.write(text)

    table_rows = []
    latency_rows = []
    for corner in CORNERS:
        if corner not in tables:
            continue
        insertion = tables[corner]
        try:
            block = read_rows(os.path.join(handoff, "work", f"block_ports_{corner}.tsv"))
            liberty, model = run_model(handoff, work, corner)
        except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
            report(False, f"model {corner}", str(error))
            continue

        # Every port in a group
        strays = sorted({port for port, _, _ in block if group_of(port) is None})
        report(not strays, f"groups {corner}", f"{len(strays)} ports in no group {' '.join(strays[:4])}".strip())

        # Each port's figure, model against block
        worst = {}
        for key, (figure, register, latency) in block.items():
            port, check, clock = key
            group = group_of(port)
            entry = worst.setdefault((group, check, clock), {"block": None, "model": None, "excess": None, "missing": []})
            if key not in model:
                entry["missing"].append(port)
                continue
            modelled = model[key][0]
            entry["block"] = figure if entry["block"] is None else max(entry["block"], figure)
            entry["model"] = modelled if entry["model"] is None else max(entry["model"], modelled)
            gap = abs(modelled - figure)
            allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(figure))
            if entry["excess"] is None or gap - allowed > entry["excess"]:
                entry.update(excess=gap - allowed, gap=gap, allowed=allowed, port=port)
            if check.startswith("output"):
                latency_rows.append((corner, group, check, clock, port, latency, modelled - (figure - latency)))

        order = sorted(worst, key=lambda key: (NAMES.index(key[0]) if key[0] else 99, CHECKS.index(key[1]), key[2]))
        for group, check, clock in order:
            entry = worst[(group, check, clock)]
            item = f"{corner} {check} {group}"
            if entry["missing"]:
                report(False, item, f"the model has no {check} arc on {clock} for {len(entry['missing'])} ports, "
                                    f"such as {entry['missing'][0]}")
                continue
            report(entry["excess"] <= 0, item,
                   f"block {entry['block']:.1f} ps, model {entry['model']:.1f} ps; largest gap {entry['gap']:.2f} ps "
                   f"at {entry['port']} (allowed {entry['allowed']:.1f}), {clock}")
            table_rows.append((group, check, clock, corner, entry["block"], entry["model"], entry["gap"]))

        # Model arcs that the block leaves to its exceptions (set_max_delay bounds), not compared
        extra = {}
        for port, check, clock in model:
            if (port, check, clock) not in block:
                extra.setdefault(f"{check} {group_of(port)}", []).append(port)
        for kind, ports in sorted(extra.items()):
            print(f"note  {corner} {kind}: {len(ports)} ports under a set_max_delay bound in the block, not compared")
        timed = {port for port, _, _ in block}
        clocks = {port for port in re.findall(r'pin\("(\w+)"\)\s*\{[^{}]*?clock\s*:\s*true', liberty)}
        untimed = sorted(set(model_ports_flat(liberty)) - timed - clocks)
        if untimed:
            print(f"note  {corner}: {len(untimed)} ports have no port timing in the block and are not compared: "
                  f"{' '.join(untimed)}")

        # Clock insertion of the model against the measured table
        # The model's clock tree paths are written without the derate, so with it they give
        # the earliest and latest arrival over all sinks.
        for clock in sorted({key[0] for key in insertion}):
            sinks = [values for (name, _), values in insertion.items() if name == clock]
            early_min = min(values[1] for values in sinks)
            late_max = max(values[4] for values in sinks)
            paths = clock_tree_paths(liberty, clock)
            if paths is None:
                report(False, f"{corner} insertion {clock}", "the model has no clock tree path arcs")
                continue
            early = paths["min"] * (1 - OCV)
            late = paths["max"] * (1 + OCV)
            agree = abs(early - early_min) <= TOLERANCE_PS and abs(late - late_max) <= TOLERANCE_PS
            report(agree, f"{corner} insertion {clock}",
                   f"model {early:.1f} to {late:.1f} ps with OCV, sinks {early_min:.1f} (early) to {late_max:.1f} ps (late)")

    # Clock part of the model's clock-to-output
    if latency_rows:
        print()
        print("Clock part of clock-to-output: latency at the launching register, and the model's "
              "clock-to-output less the block's data delay")
        summary = {}
        for corner, group, check, clock, port, clock_part, implied in latency_rows:
            key = (corner, group, check)
            gap = abs(implied - clock_part)
            if key not in summary or gap > summary[key][2]:
                summary[key] = (clock_part, implied, gap, port)
        for (corner, group, check), (clock_part, implied, gap, port) in sorted(summary.items()):
            print(f"      {corner} {check:<10} {group:<15} register {clock_part:6.1f} ps, model {implied:6.1f} ps at {port}")

    # Model against block, by group
    print()
    print(f"{'group':<15} {'check':<10} {'clock':<10} "
          + " ".join(f"{corner + ' block':>9} {corner + ' model':>9}" for corner in CORNERS))
    merged = {}
    for group, check, clock, corner, block_figure, model_figure, gap in table_rows:
        merged.setdefault((group, check, clock), {})[corner] = (block_figure, model_figure)
    for (group, check, clock), figures in merged.items():
        cells = " ".join(f"{figures[c][0]:9.1f} {figures[c][1]:9.1f}" if c in figures else f"{'-':>9} {'-':>9}"
                         for c in CORNERS)
        print(f"{group:<15} {check:<10} {clock:<10} {cells}")

    print()
    print(f"{'PASS' if failures == 0 else 'FAIL'}  model check          {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
