#!/usr/bin/env python3
"""Hold buffers of a routed layout, counted by the loads that their chains feed and by their source."""

import os
import re
import sys
from collections import Counter

# The timing repair names every hold buffer it inserts hold<N>
HOLD = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w+_ASAP7_75t_(SL|L|R)$")
MACRO = re.compile(r"^(fakeram7|fakeregfile)_\d+x\d+$")
SEQUENTIAL = re.compile(r"^(SDF[HL]|DFF\w*|DFH\w*|DHL|DLL)x\w+_ASAP7_75t_(SL|L|R)$")

# Driving pins of the kit's cells and macros
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

INGRESS_PORTS = re.compile(r"^(in_record|in_node)\[\d+\]$")

INTO_ROWS = ("flop data", "scan", "macro", "port", "other")
INTO_LABELS = {
    "flop data": "into flop data pins",
    "scan": "into scan inputs (chain hops)",
    "macro": "into macro data, address and enable pins",
    "port": "into output ports",
    "other": "into other logic",
}
FROM_ROWS = ("ingress", "other ports", "flops", "cells")
FROM_LABELS = {
    "ingress": "from ingress record and node pins",
    "other ports": "from other input ports",
    "flops": "from flop outputs",
    "cells": "from other cells",
}


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    directions = {}
    nets = []
    declared = {}
    section = None
    net = None
    pin = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS) (\d+) ;$", stripped)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if stripped == f"END {section}":
                section = None
                continue

            # components and pins
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)", stripped)
                if match:
                    masters[unescape(match.group(1))] = match.group(2)
                continue
            if section == "PINS":
                match = re.match(r"- (\S+) ", stripped)
                if match:
                    pin = unescape(match.group(1))
                match = re.search(r"\+ DIRECTION (\w+)", stripped)
                if match and pin is not None:
                    directions[pin] = match.group(1)
                continue

            # Connections come before the first '+' of a net; the routing after it holds
            # coordinate pairs in the same brackets.
            if stripped.startswith("- "):
                net = []
                nets.append(net)
                words = stripped[2:].split(None, 1)
                text = words[1] if len(words) > 1 else ""
            elif net is None:
                continue
            else:
                text = stripped
            connections, plus, _ = text.partition("+")
            for instance, terminal in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                net.append((unescape(instance), unescape(terminal)))
            if plus or text.endswith(";"):
                net = None
    for section, found in (("COMPONENTS", masters), ("PINS", directions), ("NETS", nets)):
        if section not in declared:
            raise LayoutError(f"no {section} section")
        if len(found) != declared[section]:
            raise LayoutError(f"{section} declares {declared[section]} but {len(found)} were read")
    return masters, directions, nets


def is_driver(connection, masters, directions):
    instance, terminal = connection
    if instance == "PIN":
        return directions.get(terminal) == "INPUT"
    if MACRO.match(masters.get(instance, "")):
        return terminal.endswith("_out")
    return terminal in CELL_OUTPUTS


def load_kind(connection, masters):
    instance, terminal = connection
    if instance == "PIN":
        return "port"
    master = masters[instance]
    if MACRO.match(master):
        return "macro"
    if SEQUENTIAL.match(master):
        if terminal == "D":
            return "flop data"
        if terminal == "SI":
            return "scan"
    return "other"


def classify(path):
    masters, directions, nets = read_def(path)
    holds = sorted(name for name in masters if HOLD.match(name))
    if not holds:
        raise LayoutError("no hold buffer")
    for name in holds:
        if not BUFFER.match(masters[name]):
            raise LayoutError(f"hold buffer {name} is a {masters[name]}, not a buffer")
    hold_set = set(holds)

    # net of every connection
    net_of = {}
    for index, net in enumerate(nets):
        for connection in net:
            if connection[0] != "PIN" and connection[0] not in masters:
                raise LayoutError(f"a net names instance {connection[0]}, which is not placed")
            if connection in net_of:
                raise LayoutError(f"{' '.join(connection)} is on two nets")
            net_of[connection] = index

    def driver_of(index):
        drivers = [connection for connection in nets[index] if is_driver(connection, masters, directions)]
        if len(drivers) != 1:
            raise LayoutError(f"net of {' '.join(nets[index][0])} has {len(drivers)} drivers")
        return drivers[0]

    # Every hold buffer drives its own net
    for name in holds:
        for terminal in ("A", "Y"):
            if (name, terminal) not in net_of:
                raise LayoutError(f"hold buffer {name} has no {'input' if terminal == 'A' else 'output'} net")
        if driver_of(net_of[(name, "Y")]) != (name, "Y"):
            raise LayoutError(f"output net of hold buffer {name} has another driver")

    # Loads below a buffer, over every branch and through port buffers and repeaters,
    # which the chains of the timing repair also pass
    reach = {}

    def kinds_below(name, path_seen):
        if name in reach:
            return reach[name]
        if name in path_seen:
            raise LayoutError(f"buffers loop through {name}")
        if (name, "Y") not in net_of:
            raise LayoutError(f"buffer {name} below a hold buffer has no output net")
        kinds = Counter()
        for instance, terminal in nets[net_of[(name, "Y")]]:
            if (instance, terminal) == (name, "Y"):
                continue
            if instance != "PIN" and BUFFER.match(masters[instance]) and terminal == "A":
                kinds.update(kinds_below(instance, path_seen | {name}))
            else:
                kinds[load_kind((instance, terminal), masters)] += 1
        if not kinds:
            raise LayoutError(f"buffer {name} on a hold buffer's chain drives nothing")
        reach[name] = kinds
        return kinds

    # A buffer ahead of a branch into loads of several kinds takes the row of the timing
    # endpoint (flop, macro or port pin) with most loads, the first row on a tie. Other
    # logic comes last, because hold is checked only at the endpoints behind it.
    sys.setrecursionlimit(10000)
    into = Counter()
    mixed = Counter()
    for name in holds:
        kinds = kinds_below(name, frozenset())
        if len(kinds) > 1:
            mixed[tuple(sorted(kinds, key=INTO_ROWS.index))] += 1
        present = [kind for kind in INTO_ROWS if kinds[kind]]
        into[max(present, key=lambda kind: (kind != "other", kinds[kind], -INTO_ROWS.index(kind)))] += 1

    # Source: up the chain and through any port buffer or repeater to the first pin or
    # cell that isn't a buffer
    source = Counter()
    for name in holds:
        instance = name
        seen = set()
        while True:
            if (instance, "A") not in net_of:
                raise LayoutError(f"buffer {instance} ahead of hold buffer {name} has no input net")
            instance, terminal = driver_of(net_of[(instance, "A")])
            if instance == "PIN" or not BUFFER.match(masters[instance]):
                break
            if instance in seen:
                raise LayoutError(f"buffers loop through {instance}")
            seen.add(instance)
        if instance == "PIN":
            source["ingress" if INGRESS_PORTS.match(terminal) else "other ports"] += 1
        elif SEQUENTIAL.match(masters[instance]):
            source["flops"] += 1
        else:
            source["cells"] += 1

    for rows, counts in (("into", into), ("from", source)):
        if sum(counts.values()) != len(holds):
            raise LayoutError(f"the {rows} rows place {sum(counts.values())} of {len(holds)} hold buffers")
    return len(holds), into, source, mixed


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: hold_causes.py LAYOUT.def ...")
    status = 0
    columns = []
    for path in sys.argv[1:]:
        try:
            columns.append((path, classify(path)))
        except (OSError, LayoutError, UnicodeDecodeError) as error:
            print(f"FAIL  hold_causes  {path}: {error}")
            status = 1
    if not columns:
        return 1

    # one column a layout, named by its build folder
    names = [os.path.basename(os.path.dirname(os.path.abspath(path))) for path, _ in columns]
    width = max(len(label) for label in list(INTO_LABELS.values()) + list(FROM_LABELS.values())) + 2
    column = max(12, max(len(name) + 2 for name in names))
    print("hold buffers by cause".ljust(width) + "".join(name.rjust(column) for name in names))
    for row in INTO_ROWS:
        print(INTO_LABELS[row].ljust(width) + "".join(f"{into[row]:{column}d}" for _, (_, into, _, _) in columns))
    for row in FROM_ROWS:
        print(FROM_LABELS[row].ljust(width) + "".join(f"{source[row]:{column}d}" for _, (_, _, source, _) in columns))
    print("hold buffers".ljust(width) + "".join(f"{total:{column}d}" for _, (total, _, _, _) in columns))
    print("placed in one into row".ljust(width) + "".join(f"{sum(into.values()):{column}d}" for _, (_, into, _, _) in columns))
    for name, (path, (total, into, source, mixed)) in zip(names, columns):
        for kinds, count in sorted(mixed.items()):
            print(f"{name}: {count} buffers ahead of loads of more than one kind ({', '.join(kinds)})")
    return status


if __name__ == "__main__":
    sys.exit(main())
