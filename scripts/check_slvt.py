#!/usr/bin/env python3
"""SLVT share of the logic cells in a netlist or DEF, against the specification's ceiling."""

import re
import sys
from collections import Counter

LIMIT_PCT = 35.0

# ASAP7 cell names end in the threshold flavour: _R, _L or _SL
CELL = re.compile(r"^(\w+?)_ASAP7_75t_([A-Z]+)$")
FLAVOURS = ("SL", "L", "R")

# Fill, decap and tap cells have no logic function, so the ceiling leaves them out.
# Every other kit cell counts, tie and spare cells included.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+b?|TAPCELL|TAPCELL_WITH_FILLER)$")
LOGIC = re.compile(
    r"^(A2O1A1I|A2O1A1O1I|O2A1O1I|AND[2-5]|NAND[2-5]|OR[2-5]|NOR[2-5]|XOR2|XNOR2|AOI?\d+|OAI?\d+"
    r"|BUF|INV|CKINVDC|HB[1-4]|DF[A-Z0-9]*|DHL|DLL|SDF[HL]|ICG|FA|HA|MAJI?|TIEHI|TIELO)"
    r"x(p\d+|\d+(p\d+)?)(DC|f)?$")

# SRAM stand-ins of the kit are macros, counted in neither share
MACRO = re.compile(r"^(fakeram7|fakeram|fakeregfile)_\d+x\d+$")

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
            "parameter", "localparam", "wand", "wor", "logic"}


def def_masters(path):
    masters = Counter()
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- \S+ (\S+)", line)
            if match:
                masters[match.group(1)] += 1
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"COMPONENTS declares {declared} but {sum(masters.values())} were read")
    return masters


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    # instances of each module, before hierarchy is expanded
    modules = {}
    header = r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\(.*?\))?\s*;(.*?)\bendmodule\b"
    for name, body in re.findall(header, text, flags=re.S):
        instances = Counter()
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            match = re.match(r"(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\\\S+|\w+)\s*(?:\[[^\]]*\]\s*)?\(", statement)
            if not match:
                raise ValueError(f"unparsed statement in module {name}: {statement[:80]}")
            instances[match.group(1)] += 1
        modules[name] = instances
    if not modules:
        raise ValueError("no module")

    # flatten from the modules that no other module instantiates
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if not tops:
        raise ValueError("no top module (instantiation loop)")
    masters = Counter()

    def expand(name, times, path_seen):
        if name in path_seen:
            raise ValueError(f"module {name} instantiates itself")
        for master, count in modules[name].items():
            if master in modules:
                expand(master, times * count, path_seen | {name})
            else:
                masters[master] += times * count

    for top in tops:
        expand(top, 1, frozenset())
    return masters


def classify(masters):
    groups = {"logic": Counter(), "physical": Counter()}
    macros = 0
    unknown = []
    for master, count in masters.items():
        if MACRO.match(master):
            macros += count
            continue
        match = CELL.match(master)
        if not match or match.group(2) not in FLAVOURS:
            unknown.append((master, count))
            continue
        base, flavour = match.groups()
        if PHYSICAL.match(base):
            groups["physical"][flavour] += count
        elif LOGIC.match(base):
            groups["logic"][flavour] += count
        else:
            unknown.append((master, count))
    return groups, macros, unknown


def share(flavours):
    total = sum(flavours.values())
    return 100.0 * flavours["SL"] / total if total else 0.0, total


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_slvt.py NETLIST.v|LAYOUT.def")
    path = sys.argv[1]
    try:
        masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL  slvt  can't read {path}: {error}")
        return 1

    groups, macros, unknown = classify(masters)
    if unknown:
        for master, count in sorted(unknown):
            print(f"  unclassified master {master} ({count} cells)")
        print(f"FAIL  slvt  {len(unknown)} masters are neither logic, fill, tap, decap nor a macro in {path}")
        return 1
    logic = groups["logic"]
    placed = groups["logic"] + groups["physical"]
    if not logic:
        print(f"FAIL  slvt  no ASAP7 logic cell found in {path}")
        return 1

    logic_pct, logic_total = share(logic)
    placed_pct, placed_total = share(placed)
    counts = ", ".join(f"{flavour} {logic[flavour]}" for flavour in FLAVOURS)
    placed_counts = ", ".join(f"{flavour} {placed[flavour]}" for flavour in FLAVOURS)
    print(f"  all standard cells: {placed_pct:.1f}% SLVT of {placed_total} ({placed_counts}), "
          f"of which {placed_total - logic_total} fill, tap and decap; {macros} macros not counted")
    passed = logic_pct <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}  slvt  {logic_pct:.1f}% of {logic_total} logic cells "
          f"({counts}; limit {LIMIT_PCT:.0f}%), {placed_pct:.1f}% of all {placed_total} in {path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
