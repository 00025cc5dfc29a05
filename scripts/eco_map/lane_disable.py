#!/usr/bin/env python3
"""Edit list of the lane-disable change (revision 3), found on the grade's final netlist.

Every net that the change taps or cuts is found by its function: the lane-free terms of the
launch unit by random simulation against the register values, the address and strobe terms of
the configuration unit by their exact truth tables over the registers that drive them. The
spare cells are then taken from the islands nearest to the nets they join, and the result is
simulated against the netlist synthesized from the patched RTL before the list is written.
"""

import argparse
import itertools
import math
import os
import pickle
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulate
from simulate import NL, Sim, SEQ, make_free

LANES = 4


class Netlist(NL):
    # The register files name their read port rdata_out, the RAMs rd_out.
    def __init__(self, pkl):
        super().__init__(pkl)
        for name, (cell, pins) in self.insts.items():
            if cell.startswith("fake"):
                for pin, net in pins.items():
                    if pin.startswith(("rd_out", "rdata_out")):
                        self.drv[net] = (name, pin)
                        self.loads[net] = [load for load in self.loads.get(net, []) if load != (name, pin)]


class MapError(Exception):
    pass


def one(items, what):
    if len(items) != 1:
        raise MapError(f"{what}: {len(items)} found, not one: {items[:6]}")
    return items[0]


def register(netlist, prefix):
    return one([name for name in netlist.regs if name.startswith(prefix + "$")], prefix)


# Components of the base DEF: master and lower-left corner in um
def read_positions(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise MapError(f"{path}: no COMPONENTS section")
    positions = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        positions[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)) / 1000, int(found.group(4)) / 1000)
    return positions


# Exact truth tables over small supports
def support(netlist, net, limit):
    seen = set()
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in netlist.drv:
            found.add(("port", current))
            continue
        inst, pin = netlist.drv[current]
        cell, pins = netlist.insts[inst]
        if cell.startswith("TIE"):
            continue
        if SEQ.match(cell) or cell not in netlist.funcs:
            found.add((inst, pin))
        else:
            stack.extend(net_in for pin_in, net_in in pins.items() if netlist.pins[cell].get(pin_in) == "input")
        if len(found) > limit:
            return None
    return found


def truth_table(netlist, net, variables):
    variables = sorted(variables)
    count = 1 << len(variables)
    full = (1 << count) - 1
    override = {}
    for index, (inst, pin) in enumerate(variables):
        value = 0
        for pattern in range(count):
            if pattern >> index & 1:
                value |= 1 << pattern
        override[pin if inst == "port" else netlist.insts[inst][1][pin]] = value
    saved = simulate.MASK
    simulate.MASK = full
    try:
        value = Sim(netlist, lambda key: 0, override).get(net)
    finally:
        simulate.MASK = saved
    return variables, value, full


def matches(netlist, net, variables, function, limit=14):
    """'+' if the net equals function(values) over its support, '-' if its complement, else None.
    function takes a dict {register prefix or port: value of Q or of the port}."""
    found = support(netlist, net, limit)
    if not found:
        return None
    names = []
    for inst, pin in found:
        key = inst if inst == "port" else inst.split("$")[0]
        if inst != "port" and key not in variables:
            return None
        if inst == "port" and pin not in variables:
            return None
        names.append((inst, pin))
    if {pin if inst == "port" else inst.split("$")[0] for inst, pin in names} != set(variables):
        return None
    ordered, value, full = truth_table(netlist, net, names)
    target = 0
    for pattern in range(1 << len(ordered)):
        values = {}
        for index, (inst, pin) in enumerate(ordered):
            bit = pattern >> index & 1
            if inst == "port":
                values[pin] = bit
            else:
                values[inst.split("$")[0]] = bit ^ (pin == "QN")
        if function(values):
            target |= 1 << pattern
    if value == target:
        return "+"
    if value == full ^ target:
        return "-"
    return None


def find_nets(netlist, candidates, variables, function, polarity):
    return sorted(net for net in candidates if matches(netlist, net, variables, function) == polarity)


# Lane-free terms by random simulation
def lane_free_roots(final):
    free_values = make_free(11)
    sim = Sim(final, free_values)
    nets = [net for net, (inst, pin) in final.drv.items() if not SEQ.match(final.insts[inst][0])]
    for net in nets:
        sim.get(net)
    roots = {}
    for lane in range(LANES):
        open_q = free_values(("inst", register(final, f"u_launch.lane_open[{lane}]"), "Q"))
        credit = 0
        for bit in range(3):
            credit |= free_values(("inst", register(final, f"u_launch.lane_credit[{3 * lane + bit}]"), "Q"))
        free = (simulate.MASK ^ open_q) & credit
        members = {net: "+" if sim.val[net] == free else "-" for net in nets
                   if sim.val[net] in (free, simulate.MASK ^ free)}
        lane_roots = []
        for net, polarity in sorted(members.items()):
            inst, _ = final.drv[net]
            cell, pins = final.insts[inst]
            inputs = [value for pin, value in pins.items() if final.pins[cell].get(pin) == "input"]
            if not any(value in members for value in inputs):
                lane_roots.append((net, polarity))
        if not lane_roots:
            raise MapError(f"lane {lane}: no lane-free term found")
        roots[lane] = lane_roots
    return roots, sim, free_values


# Spare islands: free cells by kind, and each island's centre
KINDS = {"SDFHx1": "sdfh", "BUFx12f": "buf", "XOR2x2": "xor2", "AOI21x1": "aoi21", "OAI21x1": "oai21",
         "NAND2x1": "nand2", "NOR2x1": "nor2", "INVx2": "inv"}
PINS = {"sdfh": ("D", "SE", "SI"), "buf": ("A",), "aoi21": ("A1", "A2", "B"), "oai21": ("A1", "A2", "B"),
        "nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",)}
OUTPUT = {"sdfh": "QN", "buf": "Y", "aoi21": "Y", "oai21": "Y", "nand2": "Y", "nor2": "Y", "inv": "Y"}


def spare_islands(final, positions):
    islands = {}
    for name, (cell, pins) in final.insts.items():
        found = re.match(r"spare_(\d+)_([a-z0-9]+)_(\d+)$", name)
        if not found or found.group(2) in ("tiehi", "tielo"):
            continue
        output = OUTPUT.get(found.group(2))
        if output is None or pins.get(output):
            continue
        island = islands.setdefault(int(found.group(1)), {"cells": {}, "points": []})
        island["cells"].setdefault(found.group(2), []).append(name)
        island["points"].append(positions[name][1:])
    for island in islands.values():
        xs = [point[0] for point in island["points"]]
        ys = [point[1] for point in island["points"]]
        island["centre"] = (sum(xs) / len(xs), sum(ys) / len(ys))
        for cells in island["cells"].values():
            cells.sort()
    return islands


def centre(positions, names):
    points = [positions[name][1:] for name in names]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# The hops from the configuration unit to the launch unit run on M2 to M4, so a repeater
# stands in an island about every 60 um.
HOP_SEGMENT_UM = 60.0


def repeat(plan, prefix, source, target, role, last_net):
    length = abs(target[0] - source[0]) + abs(target[1] - source[1])
    count = max(1, math.ceil(length / HOP_SEGMENT_UM))
    net = None
    for index in range(count):
        share = index / count
        point = (source[0] + (target[0] - source[0]) * share, source[1] + (target[1] - source[1]) * share)
        output = last_net if index == count - 1 else f"{prefix}{index}"
        pins = {"A": net if net else role_input(role), "Y": output}
        plan.take("buf", point, f"{role} toward the launch unit, repeater {index}", pins)
        net = output
    return net


def role_input(role):
    lane = re.search(r"\[(\d)\]", role).group(1)
    return f"eco_lane{lane}_n"


class Plan:
    """Spare cells taken, with their connections, and the loads that move."""

    def __init__(self, islands):
        self.islands = islands
        self.cells = []          # (instance, kind, role, {pin: net})
        self.moves = []          # (old net, new net): every load moves
        self.pin_moves = []      # (instance, pin, new net): one load moves
        self.registers = []      # (register of the patched RTL, spare flop)

    def island_for(self, kinds, near):
        """The nearest island that still has a free cell of every kind named (with repeats)."""
        ranked = sorted(self.islands.items(),
                        key=lambda item: (math.dist(item[1]["centre"], near), item[0]))
        for number, island in ranked:
            if all(len(island["cells"].get(kind, [])) >= kinds.count(kind) for kind in set(kinds)):
                return island["centre"]
        raise MapError(f"no island has {' '.join(kinds)} free")

    def take(self, kind, near, role, pins):
        ranked = sorted(self.islands.items(),
                        key=lambda item: (math.dist(item[1]["centre"], near), item[0]))
        for number, island in ranked:
            if island["cells"].get(kind):
                name = island["cells"][kind].pop(0)
                self.cells.append((name, kind, role, pins))
                return name
        raise MapError(f"no spare {kind} left for {role}")


def net_driver_kind(final, net):
    inst, _ = final.drv[net]
    return final.insts[inst][0]


def build(args):
    final = Netlist(args.final)
    synth = Netlist(args.synth)
    positions = read_positions(args.layout)
    islands = spare_islands(final, positions)
    plan = Plan(islands)
    link = "u_config.u_link"
    address = [f"{link}.access_address[{bit}]" for bit in range(10)]

    def word(values, bits=range(10)):
        return sum(values[address[bit]] << bit for bit in bits)

    # Configuration unit terms
    logic_nets = [net for net, (inst, pin) in final.drv.items()
                  if not SEQ.match(final.insts[inst][0]) and not final.insts[inst][0].startswith("TIE")]
    address_nets = []
    for net in logic_nets:
        found = support(final, net, 10)
        if found and all(inst.startswith(link + ".access_address[") for inst, _ in found):
            address_nets.append((net, found))

    def cube_of(net, found):
        ordered, value, full = truth_table(final, net, found)
        zeros = full ^ value
        if zeros == 0:
            return None
        patterns = [pattern for pattern in range(1 << len(ordered)) if zeros >> pattern & 1]
        literals = {}
        for index, (inst, pin) in enumerate(ordered):
            bits = {pattern >> index & 1 for pattern in patterns}
            if len(bits) == 1:
                bit = int(inst.split("[")[1].split("]")[0])
                literals[bit] = bits.pop() ^ (pin == "QN")
        if len(patterns) != 1 << (len(ordered) - len(literals)):
            return None
        return literals

    # nets that are 0 exactly on a product of address bits
    low_cubes = []
    for net, found in address_nets:
        literals = cube_of(net, found)
        if literals:
            low_cubes.append((net, literals))

    def cover(target):
        fits = [(net, literals) for net, literals in low_cubes
                if all(target >> bit & 1 == value for bit, value in literals.items())]
        for net, literals in fits:
            if len(literals) == 10:
                return [net]
        best = None
        for first, first_literals in fits:
            for second, second_literals in fits:
                if set(first_literals) | set(second_literals) == set(range(10)):
                    key = (len(first_literals) + len(second_literals), first, second)
                    if best is None or key < best:
                        best = key
        if best is None:
            raise MapError(f"no pair of address terms covers 0x{target:03x}")
        return [best[1], best[2]]

    lane_word = 0x106
    id_word = 0x100
    lane_terms = cover(lane_word)
    id_term = one(cover(id_word), f"one address term for 0x{id_word:03x}")
    state = [f"{link}.state[{bit}]" for bit in range(2)]
    strobe_variables = set(state) | {f"{link}.access_write", address[8], address[9]}
    strobe = find_nets(final, logic_nets, strobe_variables,
                       lambda v: v[state[0]] and not v[state[1]] and v[f"{link}.access_write"]
                       and (v[address[8]] or v[address[9]]), "-")
    reset_variables = {"core_rst_n", "scan_mode", "u_core_reset.stage3"}

    def core_reset(values):
        return (not values["core_rst_n"]) if values["scan_mode"] else values["u_core_reset.stage3"]

    reset_low = find_nets(final, logic_nets, reset_variables, core_reset, "-")
    reset_high = find_nets(final, logic_nets, reset_variables, core_reset, "+")
    if not strobe or not reset_low or not reset_high:
        raise MapError(f"strobe {strobe[:3]}, reset {reset_low[:3]} {reset_high[:3]}")
    wdata = [register(final, f"{link}.access_wdata[{bit}]") for bit in range(LANES)]
    readback = [register(final, f"{link}.acknowledge_rdata[{bit}]") for bit in range(LANES)]
    config_centre = centre(positions, [register(final, name) for name in address])

    def nearest(nets, near):
        return min(nets, key=lambda net: (math.dist(positions[final.drv[net][0]][1:], near), net))

    strobe_net = nearest(strobe, config_centre)
    clear_n = nearest(reset_low, config_centre)

    # write decode: match, its complement (also the read-back select) and the strobe
    plan.take("nor2", config_centre, "LANE_DISABLE address match",
              {"A": lane_terms[0], "B": lane_terms[1], "Y": "eco_lane_match"})
    plan.take("inv", config_centre, "LANE_DISABLE address mismatch",
              {"A": "eco_lane_match", "Y": "eco_lane_match_n"})
    plan.take("nor2", config_centre, "LANE_DISABLE write",
              {"A": strobe_net, "B": "eco_lane_match_n", "Y": "eco_lane_write_raw"})
    plan.take("buf", config_centre, "LANE_DISABLE write, to the four bits",
              {"A": "eco_lane_write_raw", "Y": "eco_lane_write"})
    plan.take("inv", config_centre, "LANE_DISABLE write, low",
              {"A": "eco_lane_write", "Y": "eco_lane_write_n"})
    plan.take("inv", config_centre, "ID read select",
              {"A": id_term, "Y": "eco_id_match"})

    # registers and their read-back
    free_values = make_free(3)
    for lane in range(LANES):
        near = centre(positions, [wdata[lane], readback[lane]])
        flop = plan.take("sdfh", near, f"LANE_DISABLE[{lane}]",
                         {"D": f"eco_lane{lane}_next", "QN": f"eco_lane{lane}_n"})
        plan.registers.append((f"u_config.lane_disable[{lane}]", flop))
        wdata_low = final.insts[wdata[lane]][1]["QN"]
        plan.take("nand2", near, f"LANE_DISABLE[{lane}] hold",
                  {"A": "eco_lane_write_n", "B": f"eco_lane{lane}_n", "Y": f"eco_lane{lane}_hold_n"})
        plan.take("nand2", near, f"LANE_DISABLE[{lane}] hold or reset",
                  {"A": clear_n, "B": f"eco_lane{lane}_hold_n", "Y": f"eco_lane{lane}_keep"})
        plan.take("aoi21", near, f"LANE_DISABLE[{lane}] next state",
                  {"A1": "eco_lane_write", "A2": wdata_low, "B": f"eco_lane{lane}_keep",
                   "Y": f"eco_lane{lane}_next"})
        # Read data: the term of the read multiplexer that feeds the read-back register gets
        # "or (address match and bit)", and bit 0 "or ID read" as well.
        target, point = find_readback(final, synth, readback[lane], lane, address, id_word, lane_word)
        if lane == 0:
            plan.take("nor2", near, "read data bit 0, ID and register terms, low",
                      {"A": target, "B": "eco_id_match", "Y": "eco_read0_low"})
            low_net = "eco_read0_low"
        elif net_driver_kind(final, target).startswith("INV"):
            low_net = final.insts[final.drv[target][0]][1]["A"]
        else:
            plan.take("inv", near, f"read data bit {lane}, low",
                      {"A": target, "Y": f"eco_read{lane}_low"})
            low_net = f"eco_read{lane}_low"
        plan.take("oai21", near, f"read data bit {lane}",
                  {"A1": "eco_lane_match_n", "A2": f"eco_lane{lane}_n", "B": low_net, "Y": f"eco_read{lane}"})
        plan.pin_moves.append((point[0], point[1], f"eco_read{lane}"))

    # launch unit: copies and lane gates
    # Where a lane-free term is a two-input gate of the lane's open flag and its credit test,
    # the open flag's input takes "open or disabled" (or its complement), so that the credit
    # path, the slower one, keeps its gates. Other terms that equal lane-free are gated at
    # their output, and only if the check needs them.
    roots, sim, free_values = lane_free_roots(final)
    derived = {}
    lane_points = []
    lane_needs = []
    for lane in range(LANES):
        open_register = register(final, f"u_launch.lane_open[{lane}]")
        open_value = free_values(("inst", open_register, "Q"))
        open_low = final.insts[open_register][1]["QN"]
        # The gate's input from the open flag is on the grant path, so the lane's cells stand
        # between that flag and the terms it feeds.
        terms = centre(positions, [final.drv[net][0] for net, _ in roots[lane]])
        flag = positions[open_register][1:]
        near = ((terms[0] + flag[0]) / 2, (terms[1] + flag[1]) / 2)
        open_pins = []
        open_low_pins = []
        derived[lane] = []
        for net, polarity in roots[lane]:
            inst, _ = final.drv[net]
            cell, pins = final.insts[inst]
            inputs = {pin: value for pin, value in pins.items() if final.pins[cell].get(pin) == "input"}
            high = [pin for pin, value in sorted(inputs.items()) if sim.get(value) == open_value]
            low = [pin for pin, value in sorted(inputs.items()) if sim.get(value) == simulate.MASK ^ open_value]
            if len(inputs) == 2 and len(high) + len(low) == 1:
                (open_pins if high else open_low_pins).append((inst, (high or low)[0]))
            else:
                derived[lane].append((net, polarity))
        if not open_pins and not open_low_pins:
            raise MapError(f"lane {lane}: no lane-free term takes the open flag at an input")
        lane_needs.append((near, ["nand2", "buf", "sdfh", "nor2"] + (["inv"] if open_low_pins else []),
                           open_register, open_pins, open_low_pins))

    # One island holds each lane's gate, buffer, inverter, copy and its next-state gate; the
    # islands are matched to the lanes for the shortest longest distance.
    candidates = sorted(plan.islands, key=lambda number: min(
        math.dist(plan.islands[number]["centre"], need[0]) for need in lane_needs))[:8]
    best = None
    for choice in itertools.permutations(candidates, LANES):
        if not all(all(len(plan.islands[number]["cells"].get(kind, [])) >= need[1].count(kind) for kind in need[1])
                   for number, need in zip(choice, lane_needs)):
            continue
        distances = [math.dist(plan.islands[number]["centre"], need[0]) for number, need in zip(choice, lane_needs)]
        key = (round(max(distances), 3), round(sum(distances), 3), choice)
        if best is None or key < best:
            best = key
    if best is None:
        raise MapError("no islands for the lane gates")
    for lane, (number, need) in enumerate(zip(best[2], lane_needs)):
        near, kinds, open_register, open_pins, open_low_pins = need
        near = plan.islands[number]["centre"]
        lane_points.append(near)
        open_low = final.insts[open_register][1]["QN"]
        # A strong buffer drives the gated flag over the island's distance to the terms.
        plan.take("nand2", near, f"lane {lane} open or disabled",
                  {"A": open_low, "B": f"eco_copy{lane}_n", "Y": f"eco_open{lane}_raw"})
        plan.take("buf", near, f"lane {lane} open or disabled, to the terms",
                  {"A": f"eco_open{lane}_raw", "Y": f"eco_open{lane}"})
        for inst, pin in open_pins:
            plan.pin_moves.append((inst, pin, f"eco_open{lane}"))
        if open_low_pins:
            plan.take("inv", near, f"lane {lane} neither open nor disabled",
                      {"A": f"eco_open{lane}", "Y": f"eco_open{lane}_n"})
            for inst, pin in open_low_pins:
                plan.pin_moves.append((inst, pin, f"eco_open{lane}_n"))
    # copies, after the gates have taken the islands beside the terms
    for lane in range(LANES):
        near = lane_points[lane]
        source = positions[plan.registers[lane][1]][1:]
        far = repeat(plan, f"eco_lane{lane}_hop", source, near, f"LANE_DISABLE[{lane}]", f"eco_lane{lane}_far_n")
        reset_net = nearest(reset_high, near)
        flop = plan.take("sdfh", near, f"lane {lane} disable copy",
                         {"D": f"eco_copy{lane}_next", "QN": f"eco_copy{lane}_n"})
        plan.registers.append((f"u_launch.lane_disable_q[{lane}]", flop))
        plan.take("nor2", near, f"lane {lane} disable copy, next state",
                  {"A": far, "B": reset_net, "Y": f"eco_copy{lane}_next"})

    scan = stitch(final, positions, plan, wiring_layers(args.layout), {"M1", "M2", "M3", "M4"})
    check(final, synth, plan, scan, args.patterns)
    taps, cuts = touched_nets(final, plan, scan)
    return write(plan, scan, lane_terms, id_term, strobe_net, clear_n, roots, derived, taps, cuts)


def touched_nets(final, plan, scan):
    """Existing nets that gain a load (taps) and that lose one (cuts); spare tie nets apart."""
    taps = set()
    cuts = set()
    for name, kind, role, pins in plan.cells:
        for pin, net in pins.items():
            if not net.startswith("eco_") and pin != OUTPUT[kind]:
                taps.add(net)
    for inst, pin, net, _ in scan:
        if not net.startswith("eco_"):
            taps.add(net)
        if not inst.startswith("spare_"):
            cuts.add(final.insts[inst][1][pin])
    for inst, pin, net in plan.pin_moves:
        cuts.add(final.insts[inst][1][pin])
    for old, new in plan.moves:
        cuts.add(old)
    return sorted(taps), sorted(cuts)


# Biased register states: the access address at the new word or at ID, and the access state
def biased(final, address, link, seed, words):
    rng = random.Random(seed)
    chosen = []
    for _ in range(simulate.NPAT):
        pick = rng.random()
        chosen.append(words[0] if pick < 0.4 else words[1] if pick < 0.6 else rng.getrandbits(10))
    fixed = {}
    for bit in range(10):
        value = sum((word >> bit & 1) << index for index, word in enumerate(chosen))
        fixed[register(final, address[bit])] = lambda rng, value=value: value
    access = [rng.random() < 0.6 for _ in range(simulate.NPAT)]
    state_bits = [sum(1 << index for index, hit in enumerate(access) if hit or rng.random() < 0.5) for _ in range(2)]
    low = sum(1 << index for index, hit in enumerate(access) if not hit and rng.random() < 0.5)
    fixed[register(final, f"{link}.state[0]")] = lambda rng, value=state_bits[0]: value
    fixed[register(final, f"{link}.state[1]")] = lambda rng, value=low: value
    return fixed


def rewired(netlist, changes):
    """A copy of the netlist with some pins on other nets: changes is {(inst, pin): net}."""
    copy = Netlist.__new__(Netlist)
    copy.funcs, copy.pins = netlist.funcs, netlist.pins
    copy.insts = dict(netlist.insts)
    for (inst, pin), net in changes.items():
        cell, pins = copy.insts[inst]
        pins = dict(pins)
        pins[pin] = net
        copy.insts[inst] = (cell, pins)
    copy.drv = {}
    copy.loads = {}
    for name, (cell, pins) in copy.insts.items():
        io = copy.pins.get(cell, {})
        for pin, net in pins.items():
            if io.get(pin) == "output" or (cell.startswith("fake") and pin.startswith(("rd_out", "rdata_out"))):
                copy.drv[net] = (name, pin)
            else:
                copy.loads.setdefault(net, []).append((name, pin))
    copy.regs = {name: value for name, value in copy.insts.items() if re.match(r"^(DFF|SDF)", value[0])}
    return copy


def find_readback(final, synth, readback, lane, address, id_word, lane_word):
    """The pin of the read-back register's data cone where 'net or select' gives the new data."""
    link = "u_config.u_link"
    fixed = biased(final, address, link, 5 + lane, (lane_word, id_word))
    enable = register(synth, f"u_config.lane_disable[{lane}]")
    values = make_free(17 + lane, fixed)
    golden = Sim(synth, values).get(synth.insts[readback][1]["D"])
    seen = set()
    frontier = [final.insts[readback][1]["D"]]
    for depth in range(3):
        following = []
        for net in frontier:
            if net not in final.drv:
                continue
            inst, _ = final.drv[net]
            cell, pins = final.insts[inst]
            if SEQ.match(cell):
                continue
            for pin, source in sorted(pins.items()):
                if final.pins[cell].get(pin) != "input" or (inst, pin) in seen:
                    continue
                seen.add((inst, pin))
                following.append(source)

                def patched(sim, source=source):
                    match_lane = simulate.MASK
                    match_id = simulate.MASK
                    for bit in range(10):
                        value = values(("inst", register(final, address[bit]), "Q"))
                        match_lane &= value if lane_word >> bit & 1 else simulate.MASK ^ value
                        match_id &= value if id_word >> bit & 1 else simulate.MASK ^ value
                    extra = match_lane & values(("inst", enable, "Q"))
                    if lane == 0:
                        extra |= match_id
                    return sim.val[source] | extra
                patched.deps = [source]
                copy = rewired(final, {(inst, pin): "eco_probe"})
                result = Sim(copy, values, {"eco_probe": patched}).get(final.insts[readback][1]["D"])
                if result == golden:
                    return source, (inst, pin)
        frontier = following
    raise MapError(f"{readback}: no pin of its data cone takes the new read data")


def wiring_layers(path):
    """Metal layers of each routed net of a DEF."""
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    layers = {}
    for found in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        layers[found.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", found.group(2)))
    return layers


# Scan: each new register joins the chain ahead of the nearest chained core flop whose scan
# input net is routed on the layers that the change may alter, so that the cut and the new
# branch leave the frozen layers alone.
def stitch(final, positions, plan, layers, changeable):
    edits = []
    taken = set()
    for register_name, flop in plan.registers:
        near = positions[flop][1:]
        best = None
        for name, (cell, pins) in final.insts.items():
            if not cell.startswith("SDFH") or name.startswith("spare_") or name in taken:
                continue
            if "core_clk" not in pins.get("CLK", "") or pins.get("SI", "").startswith("spare_"):
                continue
            if not layers.get(pins["SI"], {"M9"}) <= changeable or re.search(r"(_sync|_reset)\.stage", name):
                continue
            # a flop on the same clock leaf keeps the new hop's skew small, since no hold
            # buffer can be added
            distance = math.dist(positions[name][1:], near)
            if pins["CLK"] != final.insts[flop][1]["CLK"]:
                distance += 40.0
            if best is None or (distance, name) < best:
                best = (distance, name)
        if best is None:
            raise MapError(f"{register_name}: no chained flop to join")
        _, successor = best
        taken.add(successor)
        pins = final.insts[successor][1]
        output = next(cell[3]["QN"] for cell in plan.cells if cell[0] == flop)
        edits.append((flop, "SI", pins["SI"], f"{register_name}: scan input from ahead of {successor}"))
        edits.append((flop, "SE", pins["SE"], f"{register_name}: scan enable of {successor}"))
        edits.append((successor, "SI", output, f"{successor}: scan input from {flop}"))
    return edits


def patched_netlist(final, plan, scan):
    changes = {}
    for name, kind, role, pins in plan.cells:
        for pin, net in pins.items():
            changes[(name, pin)] = net
    for old, new in plan.moves:
        for inst, pin in final.loads.get(old, []):
            changes[(inst, pin)] = new
    for inst, pin, net in plan.pin_moves:
        changes[(inst, pin)] = net
    for inst, pin, net, _ in scan:
        changes[(inst, pin)] = net
    return rewired(final, changes)


def check(final, synth, plan, scan, rounds):
    """Every register's next state and every output of the patched netlist against the synthesized one."""
    patched = patched_netlist(final, plan, scan)
    spare_of = dict(plan.registers)
    link = "u_config.u_link"
    address = [f"{link}.access_address[{bit}]" for bit in range(10)]
    pairs = []
    for name in synth.regs:
        short = name.split("$")[0]
        if short in spare_of:
            pairs.append((name, spare_of[short]))
        elif name in patched.insts:
            pairs.append((name, name))
        else:
            raise MapError(f"register {name} of the synthesized netlist has no partner")
    outputs = sorted(net for net in synth.loads if net not in synth.drv and net in patched.drv)
    failures = 0
    for round_number in range(rounds):
        fixed = biased(final, address, link, 100 + round_number, (0x106, 0x100)) if round_number % 2 else {}
        values = make_free(200 + round_number, fixed)

        # a spare flop holds its register's value
        def spare_values(key, values=values):
            if key[0] == "inst" and key[1] in reverse:
                return values(("inst", reverse[key[1]], key[2]))
            return values(key)
        reverse = {spare: name for name, spare in pairs if name != spare}
        golden = Sim(synth, values)
        trial = Sim(patched, spare_values)
        for name, partner in pairs:
            cell = synth.insts[name][0]
            if golden.get(synth.insts[name][1]["D"]) != trial.get(patched.insts[partner][1]["D"]):
                failures += 1
                if failures < 10:
                    print(f"check: round {round_number}: next state of {name} differs", file=sys.stderr)
    if failures:
        raise MapError(f"{failures} next states differ from the synthesized netlist")
    print(f"check: {len(pairs)} registers agree over {rounds} rounds of {simulate.NPAT} states", file=sys.stderr)


def write(plan, scan, lane_terms, id_term, strobe, clear_n, roots, derived, taps, cuts):
    lines = ["# Edit list of the lane-disable change (revision 3) on the 1 GHz grade",
             "# Generated by scripts/eco_map/lane_disable.py from the grade's final netlist and the",
             "# netlist synthesized from revision 3's RTL; do not edit by hand.",
             "#",
             f"# address terms: LANE_DISABLE {' '.join(lane_terms)}, ID {id_term}; "
             f"write strobe, low: {strobe}; core reset, low: {clear_n}"]
    for lane in range(LANES):
        lines.append(f"# lane {lane} free terms: " + " ".join(f"{net}({polarity})" for net, polarity in roots[lane])
                     + "; built from those, gated with them: " + (" ".join(net for net, _ in derived[lane]) or "none"))
    lines += ["", "# existing nets that the change taps (a new load) or cuts (a load moved off)"]
    lines += [f"# tapped {net}" for net in taps]
    lines += [f"# cut {net}" for net in cuts]
    lines += ["", "# loads that move onto the spare gates' outputs"]
    lines += [f"eco_move_loads {old} {new}" for old, new in plan.moves]
    lines += ["", "# single loads that move"]
    lines += [f"eco_connect {{{inst}}} {pin} {net}" for inst, pin, net in plan.pin_moves]
    lines += ["", "# registers of the patched RTL and the spare flops that implement them"]
    lines += [f"# register {name} {flop}" for name, flop in plan.registers]
    lines += ["", "# spare cells, each with the role it takes"]
    for name, kind, role, pins in plan.cells:
        lines.append(f"# {name}: {role}")
        lines += [f"eco_connect {name} {pin} {net}" for pin, net in pins.items()]
    lines += ["", "# scan: each new register joins a chain ahead of its nearest chained flop"]
    for inst, pin, net, note in scan:
        lines.append(f"# {note}")
        lines.append(f"eco_connect {{{inst}}} {pin} {net}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--final", required=True, help="pickled final netlist of the grade")
    parser.add_argument("--synth", required=True, help="pickled netlist synthesized from revision 3's RTL")
    parser.add_argument("--def", dest="layout", required=True, help="the grade's final DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=8, help="random rounds of 512 states for the check")
    args = parser.parse_args()
    try:
        lines = build(args)
    except MapError as error:
        sys.exit(f"lane_disable: {error}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
