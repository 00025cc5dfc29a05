#!/usr/bin/env python3
"""Scratch DEF for routing the changed nets of a metal-only ECO, and the splice back."""

import argparse
import os
import re
import sys
import tempfile

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def read_list(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


# Technology LEF: default widths of routing layers, layers of each via
def read_lef(paths):
    widths = {}
    via_layers = {}
    units = 1000
    for path in paths:
        layer = None
        via = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DATABASE" and len(words) > 2 and words[1] == "MICRONS":
                    units = int(float(words[2]))
                elif words[0] == "LAYER" and via is None and len(words) > 1:
                    layer = words[1]
                    kind = None
                elif words[0] == "TYPE" and layer is not None:
                    kind = words[1]
                elif words[0] == "WIDTH" and layer is not None and kind == "ROUTING" and layer not in widths:
                    widths[layer] = round(float(words[1]) * units)
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    via_layers[via] = []
                elif words[0] == "LAYER" and via is not None:
                    via_layers[via].append(words[1].rstrip(";"))
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return widths, via_layers


# DEF sections, as (keyword, first line, last line) read in one pass
def section_lines(path):
    sections = {}
    with open(path) as handle:
        current = None
        for number, line in enumerate(handle):
            if current is None:
                words = line.split()
                if len(words) >= 2 and words[-1] == ";" and words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS",
                                                                          "PINS", "SPECIALNETS", "NETS"):
                    current = words[0]
                    sections[current] = [number, None]
            elif line.startswith("END " + current):
                sections[current][1] = number
                current = None
    return sections


def via_definitions(path, sections):
    """Layers of each via that the DEF's VIAS section defines, and the section's entries."""
    layers = {}
    entries = {}
    if "VIAS" not in sections:
        return layers, entries
    first, last = sections["VIAS"]
    with open(path) as handle:
        for number, line in enumerate(handle):
            if number <= first:
                continue
            if number >= last:
                break
            words = line.split()
            if words and words[0] == "-":
                name = words[1]
                entries[name] = line
                found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if found:
                    layers[name] = list(found.groups())
                else:
                    layers[name] = re.findall(r"\+ RECT (\S+)", line)
            elif words and entries:
                entries[name] += line
                layers[name] += re.findall(r"\+ RECT (\S+)", line)
    return layers, entries


def net_entries(handle, first, last, start_number):
    """Yields (name, lines) for every entry of a NETS or SPECIALNETS section."""
    number = start_number
    entry = None
    for line in handle:
        number += 1
        if number >= last:
            break
        if entry is None:
            if not line.strip():
                continue
            if not line.lstrip().startswith("- "):
                raise DefError(f"line {number + 1}: expected a net entry: {line.strip()[:80]}")
            entry = [line]
        else:
            entry.append(line)
        if line.rstrip().endswith(";"):
            yield entry[0].split()[1], entry
            entry = None
    if entry is not None:
        raise DefError(f"net entry {entry[0].split()[1]} has no end")


# One regular net entry split into connections, options and wiring
def parse_net(lines):
    tokens = " ".join(lines).split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"malformed net entry {' '.join(tokens[:4])}")
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        if end - index != 3:
            raise DefError(f"net {name}: unsupported connection {' '.join(tokens[index:end + 1])}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    options = []
    wiring = []
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError(f"net {name}: unexpected {tokens[index]}")
        key = tokens[index + 1]
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            end = index + 2
            while tokens[end] not in (";", "+"):
                end += 1
            wiring.append((key, tokens[index + 2:end]))
            index = end
        elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"):
            options.append((key, tokens[index + 2]))
            index += 3
        else:
            raise DefError(f"net {name}: unsupported option + {key}")
    return name, connections, options, wiring


def point(tokens, index, previous):
    """Reads ( x y [ext] ) at index; returns x, y, ext and the next index."""
    if tokens[index] != "(":
        raise DefError(f"expected a point at {' '.join(tokens[index:index + 4])}")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point {' '.join(tokens[index:end + 1])}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return x, y, ext, end + 1


def wiring_shapes(name, wiring, widths, rule_widths):
    """Shapes of regular wiring: ('rect', layer, box) and ('via', layer, via, x, y, orient)."""
    shapes = []
    for status, tokens in wiring:
        index = 0
        layer = None
        while index < len(tokens):
            if index == 0 or tokens[index] == "NEW":
                if tokens[index] == "NEW":
                    index += 1
                layer = tokens[index]
                index += 1
                width = rule_widths.get(layer, widths.get(layer))
                if width is None:
                    raise DefError(f"net {name}: no width for layer {layer}")
                previous = None
                via_done = False
                continue
            token = tokens[index]
            if token == "TAPER":
                width = widths[layer]
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                raise DefError(f"net {name}: unsupported wiring keyword {token}")
            elif token == "(":
                if via_done:
                    raise DefError(f"net {name}: wire continues after a via on {layer}")
                x, y, ext, index = point(tokens, index, previous)
                half = width // 2 if ext is None else ext
                if previous is not None:
                    px, py, phalf = previous
                    if px != x and py != y:
                        raise DefError(f"net {name}: diagonal segment on {layer}")
                    xl, xh = sorted((px, x))
                    yl, yh = sorted((py, y))
                    # Each end extends by its own extension along the wire, and the
                    # wire spreads by half its width across it.
                    low_ext, high_ext = (phalf, half) if (px, py) <= (x, y) else (half, phalf)
                    if py == y and px != x:
                        box = (xl - low_ext, yl - width // 2, xh + high_ext, yh + width - width // 2)
                    elif px == x and py != y:
                        box = (xl - width // 2, yl - low_ext, xh + width - width // 2, yh + high_ext)
                    else:
                        box = (x - max(low_ext, high_ext), y - max(low_ext, high_ext),
                               x + max(low_ext, high_ext), y + max(low_ext, high_ext))
                    shapes.append(("rect", layer, box))
                previous = (x, y, half)
            elif token == "RECT":
                if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"net {name}: bad RECT patch")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                x, y = previous[0], previous[1]
                shapes.append(("rect", layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                index += 7
            elif token == "VIRTUAL":
                x, y, ext, index = point(tokens, index + 1, previous)
                previous = (x, y, width // 2)
            else:
                if previous is None:
                    raise DefError(f"net {name}: via {token} without a point")
                orient = None
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                    index += 1
                shapes.append(("via", layer, token, previous[0], previous[1], orient))
                via_done = True
                index += 1
    return shapes


# Scratch DEF: held nets special with their shapes, changed nets plain and unrouted
KEEPOUTS = []


def held_entry(name, connections, options, wiring, widths, rules):
    rule_widths = {}
    for key, value in options:
        if key == "NONDEFAULTRULE":
            if value not in rules:
                raise DefError(f"net {name}: unknown non-default rule {value}")
            rule_widths = rules[value]
    lines = ["    - " + name + "".join(f" ( {inst} {pin} )" for inst, pin in connections)]
    lines[0] += "".join(f" + {key} {value}" for key, value in options if key in ("USE", "SOURCE", "WEIGHT", "PATTERN"))
    first = True
    for shape in wiring_shapes(name, wiring, widths, rule_widths):
        lead = "      + ROUTED " if first else "      NEW "
        first = False
        if shape[0] == "rect":
            layer, (xl, yl, xh, yh) = shape[1], shape[2]
            # A rule's wider spacing is kept by a routing blockage grown by the difference,
            # since special wires get only the default spacing; the kit's default spacing
            # equals the default width. M1 is left out, to keep the pins beside it open.
            grow = rule_widths.get(layer + ":spacing", 0) - widths.get(layer, 0)
            if layer != "M1" and grow > 0:
                KEEPOUTS.append((layer, xl - grow, yl - grow, xh + grow, yh + grow))
            if xh - xl >= yh - yl and (yl + yh) % 2 == 0:
                lines.append(f"{lead}{layer} {yh - yl} ( {xl} {(yl + yh) // 2} ) ( {xh} * )")
            elif (xl + xh) % 2 == 0:
                lines.append(f"{lead}{layer} {xh - xl} ( {(xl + xh) // 2} {yl} ) ( * {yh} )")
            elif (yl + yh) % 2 == 0:
                lines.append(f"{lead}{layer} {yh - yl} ( {xl} {(yl + yh) // 2} ) ( {xh} * )")
            else:
                raise DefError(f"net {name}: {layer} shape {shape[2]} has no centre line on the grid")
        else:
            layer, via, x, y, orient = shape[1:]
            lines.append(f"{lead}{layer} 0 ( {x} {y} ) {via}" + (f" {orient}" if orient else ""))
    lines[-1] += " ;"
    return [line + "\n" for line in lines], first


def nondefault_rules(path, sections):
    rules = {}
    if "NONDEFAULTRULES" not in sections:
        return rules
    first, last = sections["NONDEFAULTRULES"]
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle):
            if number <= first:
                continue
            if number >= last:
                break
            words = line.split()
            if words[:1] == ["-"]:
                current = words[1]
                rules[current] = {}
            elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                rules[current][words[2]] = int(words[words.index("WIDTH") + 1])
                if "SPACING" in words:
                    rules[current][words[2] + ":spacing"] = int(words[words.index("SPACING") + 1])
    return rules


def make_scratch(args):
    changed = set(read_list(args.nets))
    widths, _ = read_lef(args.lef)
    sections = section_lines(args.layout)
    for key in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if key not in sections or sections[key][1] is None:
            raise DefError(f"{args.layout}: no complete {key} section")
    rules = nondefault_rules(args.layout, sections)
    found = set()
    held = 0
    unwired = 0
    plain = []
    special_count = 0
    nets_first, nets_last = sections["NETS"]
    specials_first, specials_last = sections["SPECIALNETS"]
    with tempfile.TemporaryFile("w+", dir=os.path.dirname(os.path.abspath(args.out))) as spill:
        with open(args.layout) as handle:
            for number, line in enumerate(handle):
                if number == nets_first:
                    break
            for name, lines in net_entries(handle, nets_first, nets_last, nets_first):
                name, connections, options, wiring = parse_net(lines)
                if name in changed:
                    found.add(name)
                    if args.keep_wiring:
                        plain.append("".join(lines))
                        continue
                    entry = "    - " + name + "".join(f" ( {inst} {pin} )" for inst, pin in connections)
                    entry += "".join(f" + {key} {value}" for key, value in options)
                    plain.append(entry + " ;\n")
                    continue
                entry, empty = held_entry(name, connections, options, wiring, widths, rules)
                spill.writelines(entry)
                held += 1
                unwired += empty
        missing = changed - found
        if missing:
            raise DefError(f"changed nets not in {args.layout}: {' '.join(sorted(missing))}")
        spill.seek(0)
        with open(args.layout) as handle, open(args.out, "w") as out:
            for number, line in enumerate(handle):
                if number == specials_first:
                    out.write(f"BLOCKAGES {len(KEEPOUTS)} ;\n")
                    for layer, xl, yl, xh, yh in KEEPOUTS:
                        out.write(f"    - LAYER {layer} RECT ( {xl} {yl} ) ( {xh} {yh} ) ;\n")
                    out.write("END BLOCKAGES\n")
                    special_count = int(line.split()[1])
                    out.write(f"SPECIALNETS {special_count + held} ;\n")
                elif number == specials_last:
                    while True:
                        block = spill.read(1 << 22)
                        if not block:
                            break
                        out.write(block)
                    out.write(line)
                elif number == nets_first:
                    out.write(f"NETS {len(plain)} ;\n")
                    out.writelines(plain)
                elif nets_first < number < nets_last:
                    continue
                else:
                    out.write(line)
    print(f"scratch: {held} nets held as special ({unwired} without wiring), {len(plain)} to route, "
          f"{special_count} special nets kept")


# Splice: the routed changed nets into the patched DEF
def splice(args):
    changed = set(read_list(args.nets))
    routed_sections = section_lines(args.routed)
    base_sections = section_lines(args.layout)
    routed = {}
    first, last = routed_sections["NETS"]
    with open(args.routed) as handle:
        for number, line in enumerate(handle):
            if number == first:
                break
        for name, lines in net_entries(handle, first, last, first):
            if name in changed:
                routed[name] = lines
    missing = changed - set(routed)
    if missing:
        raise DefError(f"changed nets not in {args.routed}: {' '.join(sorted(missing))}")
    unrouted = sorted(name for name, lines in routed.items() if "+ ROUTED" not in "".join(lines))
    if unrouted:
        print(f"splice: no wiring on {' '.join(unrouted)}", file=sys.stderr)

    # Vias that the router defined and the base lacks
    _, base_vias = via_definitions(args.layout, base_sections)
    _, routed_vias = via_definitions(args.routed, routed_sections)
    used = set()
    for lines in routed.values():
        used.update(re.findall(r"\) (\S+)", "".join(lines)))
    added = [routed_vias[name] for name in sorted(used) if name in routed_vias and name not in base_vias]
    for name in sorted(used):
        if name in routed_vias and name in base_vias and routed_vias[name].split() != base_vias[name].split():
            raise DefError(f"via {name} differs between {args.routed} and {args.layout}")
    if added and "VIAS" not in base_sections:
        raise DefError(f"{args.layout} has no VIAS section for {len(added)} new vias")

    replaced = set()
    first, last = base_sections["NETS"]
    with open(args.layout) as handle, open(args.out, "w") as out:
        number = -1
        for line in handle:
            number += 1
            if "VIAS" in base_sections and number == base_sections["VIAS"][0]:
                out.write(f"VIAS {int(line.split()[1]) + len(added)} ;\n")
            elif "VIAS" in base_sections and number == base_sections["VIAS"][1]:
                out.writelines(added)
                out.write(line)
            elif number == first:
                out.write(line)
                for name, lines in net_entries(handle, first, last, first):
                    if name in changed:
                        out.writelines(routed[name])
                        replaced.add(name)
                    else:
                        out.writelines(lines)
                number = last
                out.write("END NETS\n")
            else:
                out.write(line)
    missing = changed - replaced
    if missing:
        raise DefError(f"changed nets not in {args.layout}: {' '.join(sorted(missing))}")
    print(f"splice: {len(replaced)} nets replaced, {len(added)} vias added")


# Cut and patch: changed nets that existed in the base keep their wiring, less the shapes
# that served the pins they lose, and new pins reach them by a branch from their wiring.
ORIENT_FLIP = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}


def read_via_rects(paths, units=1000):
    """Metal rectangles of each LEF via, in DEF units around its centre."""
    vias = {}
    for path in paths:
        via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = {}
                elif via and words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                elif via and words[0] == "RECT" and layer.startswith("M"):
                    vias[via][layer] = tuple(round(float(value) * units) for value in words[1:5])
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return vias


def read_cell_pins(paths):
    """Pin rectangles of each cell master, in microns, and its size."""
    cells = {}
    for path in paths:
        macro = pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "pins": {}}
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = []
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT":
                    cells[macro]["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


def read_components(path, sections, names, units):
    """Placement of the named instances: master, origin and orientation."""
    placed = {}
    first, last = sections["COMPONENTS"]
    with open(path) as handle:
        for number, line in enumerate(handle):
            if number <= first:
                continue
            if number >= last:
                break
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1] in names:
                index = words.index("(")
                placed[words[1]] = (words[2], int(words[index + 1]), int(words[index + 2]), words[index + 4])
    return placed


def pin_boxes(cells, placed, inst, pin, units):
    master, x, y, orient = placed[inst]
    if orient not in ORIENT_FLIP:
        raise DefError(f"{inst}: orientation {orient} is not handled")
    flip_x, flip_y = ORIENT_FLIP[orient]
    width, height = cells[master]["size"]
    boxes = []
    for layer, (xl, yl, xh, yh) in cells[master]["pins"].get(pin, []):
        if flip_x:
            xl, xh = width - xh, width - xl
        if flip_y:
            yl, yh = height - yh, height - yl
        boxes.append((layer, (x + round(xl * units), y + round(yl * units), x + round(xh * units), y + round(yh * units))))
    if not boxes:
        raise DefError(f"{inst}/{pin}: no pin shape in the cell views")
    return boxes


def split_statements(wiring):
    statements = []
    for status, tokens in wiring:
        current = []
        for token in tokens:
            if token == "NEW":
                statements.append(current)
                current = []
            else:
                current.append(token)
        statements.append(current)
    return [statement for statement in statements if statement]


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


class Element:
    # A via's metal is its LEF enclosure, or a square of the layer's wire width around its
    # centre for a via that the DEF defines.
    def __init__(self, tokens, shapes, via_layers, widths, via_rects=None):
        self.tokens = tokens
        self.rects = []
        self.points = []
        for shape in shapes:
            if shape[0] == "rect":
                self.rects.append((shape[1], shape[2]))
            else:
                layers = [layer for layer in via_layers.get(shape[2], []) if layer.startswith("M")]
                if len(layers) != 2:
                    raise DefError(f"via {shape[2]}: metal layers {layers}")
                for layer in layers:
                    rect = (via_rects or {}).get(shape[2], {}).get(layer)
                    if rect is None:
                        half = widths.get(layer, 0) // 2
                        rect = (-half, -half, half, half)
                    self.points.append((layer, (shape[3] + rect[0], shape[4] + rect[1], shape[3] + rect[2], shape[4] + rect[3])))
        self.layers = {layer for layer, _ in self.rects + self.points}
        self.is_via = bool(self.points)

    def geometry(self):
        return self.rects + self.points

    def meets(self, other):
        for layer, box in self.geometry():
            for other_layer, other_box in other.geometry():
                if layer == other_layer and touches(box, other_box):
                    return True
        return False

    def on_pin(self, boxes):
        for layer, box in self.geometry():
            for pin_layer, pin_box in boxes:
                if layer == pin_layer and touches(box, pin_box):
                    return True
        return False


def dead_ends(live, neighbours, alive, keep):
    """Shapes in parts of the contact graph that reach the rest through one shape at most."""
    index = {}
    low = {}
    counter = [0]
    stack = []
    blocks = []
    for root in live:
        if root in index:
            continue
        index[root] = low[root] = counter[0]
        counter[0] += 1
        work = [(root, None, iter([j for j in neighbours[root] if alive[j]]))]
        component = [root]
        while work:
            node, parent, children = work[-1]
            advanced = False
            for child in children:
                if child == parent:
                    continue
                if child not in index:
                    index[child] = low[child] = counter[0]
                    counter[0] += 1
                    stack.append((node, child))
                    component.append(child)
                    work.append((child, node, iter([j for j in neighbours[child] if alive[j]])))
                    advanced = True
                    break
                if index[child] < index[node]:
                    low[node] = min(low[node], index[child])
                    stack.append((node, child))
            if advanced:
                continue
            work.pop()
            if parent is not None:
                low[parent] = min(low[parent], low[node])
                if low[node] >= index[parent]:
                    block = set()
                    while stack:
                        edge = stack.pop()
                        block.update(edge)
                        if edge == (parent, node):
                            break
                    blocks.append(block)
        if len(component) == 1:
            blocks.append({root})
        elif not any(keep[i] for i in component):
            blocks.append(set(component))
    # a component without anything to keep goes whole; a block that meets the others at one
    # shape only, and holds nothing to keep besides that shape, goes less that shape
    dropped = set()
    membership = {}
    for number, block in enumerate(blocks):
        for i in block:
            membership.setdefault(i, set()).add(number)
    for block in blocks:
        if any(keep[i] for i in block) and len(block) == 1:
            continue
        joints = [i for i in block if len(membership[i]) > 1]
        if not joints:
            if not any(keep[i] for i in block):
                dropped |= block
            continue
        if len(joints) == 1 and not any(keep[i] for i in block if i != joints[0]):
            dropped |= block - set(joints)
    return sorted(dropped)


def cut_net(name, elements, kept_pins, lost_pins, changeable):
    """Drops the shapes on the lost pins, then every dangling end on the changeable layers."""
    lost_boxes = [box for pin in lost_pins for box in pin]
    alive = [not (element.layers <= changeable and element.on_pin(lost_boxes)) for element in elements]
    pin_boxes_kept = [box for pin in kept_pins for box in pin]
    neighbours = [[j for j, other in enumerate(elements) if j != i and element.meets(other)]
                  for i, element in enumerate(elements)]
    on_kept = [element.on_pin(pin_boxes_kept) for element in elements]
    # Dead ends go: a part of the wiring that hangs on the rest at one point only and holds
    # no kept pin. Overlapping vias and patches close small loops, so the parts are the
    # biconnected blocks of the shapes' contact graph. Shapes on frozen layers stay, even
    # where the dead end leaves them without a pin.
    keep = on_kept
    while True:
        live = [i for i in range(len(elements)) if alive[i]]
        dropped = dead_ends(live, neighbours, alive, keep)
        if not dropped:
            break
        for i in dropped:
            alive[i] = False
    # every kept pin must stay on one tree of the kept wiring
    groups = []
    seen = set()
    for start in range(len(elements)):
        if not alive[start] or start in seen:
            continue
        group = set()
        stack = [start]
        while stack:
            i = stack.pop()
            if i in group:
                continue
            group.add(i)
            stack.extend(j for j in neighbours[i] if alive[j] and j not in group)
        seen |= group
        groups.append(group)
    pin_groups = set()
    for pin in kept_pins:
        hits = [index for index, group in enumerate(groups) if any(elements[i].on_pin(pin) for i in group)]
        if not hits:
            if len(kept_pins) > 1:
                raise DefError(f"net {name}: a kept pin lost its wiring")
            continue
        pin_groups.add(hits[0])
    if len(pin_groups) > 1:
        raise DefError(f"net {name}: the cut splits the kept pins into {len(pin_groups)} parts")
    main = groups[pin_groups.pop()] if pin_groups else set()
    # Shapes on frozen layers stay in the layout, even where nothing is left to connect them,
    # and so do the wires and patches that their vias land on, which keep those landings at
    # the minimum area and width.
    kept = [live or not element.layers <= changeable for element, live in zip(elements, alive)]
    for i, element in enumerate(elements):
        if not kept[i] and not element.is_via:
            if any(not elements[j].layers <= changeable and elements[j].is_via for j in neighbours[i]):
                kept[i] = True
    # Where a dropped shape met a kept via of a frozen layer, the via's landing on the
    # changeable layer gets a patch over the old landing's extent, so that it keeps the
    # minimum area. The extent is the old shapes' own, so the spacing stays as it was.
    landings = []
    for i, element in enumerate(elements):
        if not element.is_via or element.layers <= changeable:
            continue
        for layer in element.layers & changeable:
            touching = [j for j in neighbours[i] if layer in elements[j].layers]
            if all(kept[j] for j in touching):
                continue
            boxes = [box for j in touching for other, box in elements[j].geometry() if other == layer]
            boxes += [box for other, box in element.points if other == layer]
            band = {(box[1], box[3]) for box in boxes}
            columns = {(box[0], box[2]) for box in boxes}
            if len(band) == 1 or len(columns) == 1:
                landings.append((layer, (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                         max(box[2] for box in boxes), max(box[3] for box in boxes))))
    # A via that lands on nothing on one of its layers, and is on no kept pin, goes too, and
    # then a patch with nothing left under it.
    patch = ["RECT" in element.tokens for element in elements]
    changed = True
    while changed:
        changed = False
        for i, element in enumerate(elements):
            if not kept[i] or not element.layers <= changeable or on_kept[i]:
                continue
            links = [j for j in neighbours[i] if kept[j]]
            if element.is_via:
                bare = [layer for layer in element.layers
                        if not any(layer in elements[j].layers for j in links)]
                if bare:
                    kept[i] = False
                    changed = True
            elif "RECT" in element.tokens and not any(not patch[j] for j in links):
                kept[i] = False
                changed = True
    return kept, main, landings


ANCHOR_END = 100


def anchor_point(name, elements, alive, main, targets, branch_layers):
    """The kept wire nearest to the new pins, which the branch ends on as its pin. The pin
    leaves the last 0.1 um at each end of the wire to the vias there, where the wire is long
    enough, and is the whole wire otherwise."""
    cx = sum(x for x, y in targets) / len(targets)
    cy = sum(y for x, y in targets) / len(targets)
    for shrink in (ANCHOR_END, 0):
        best = None
        for i in sorted(main):
            element = elements[i]
            if element.is_via or "RECT" in element.tokens or len(element.rects) != 1:
                continue
            layer, box = element.rects[0]
            if layer not in branch_layers:
                continue
            if shrink:
                if box[2] - box[0] >= box[3] - box[1]:
                    if box[2] - box[0] < 2 * shrink + 40:
                        continue
                    box = (box[0] + shrink, box[1], box[2] - shrink, box[3])
                else:
                    if box[3] - box[1] < 2 * shrink + 40:
                        continue
                    box = (box[0], box[1] + shrink, box[2], box[3] - shrink)
            # Higher layers are preferred, since the cells' own pins crowd M2.
            x = min(max(cx, box[0]), box[2])
            y = min(max(cy, box[1]), box[3])
            distance = abs(x - cx) + abs(y - cy) + {"M2": 6000, "M3": 2000}.get(layer, 0)
            if best is None or (distance, i) < best[:2]:
                best = (distance, i, layer, box)
        if best is not None:
            return best[1:]
    raise DefError(f"net {name}: no kept wire on {' '.join(sorted(branch_layers))} for a branch")


def base_connections(path, sections, names):
    found = {}
    first, last = sections["NETS"]
    with open(path) as handle:
        for number, line in enumerate(handle):
            if number == first:
                break
        for name, lines in net_entries(handle, first, last, first):
            if name in names:
                found[name] = parse_net(lines)[1]
    return found


def make_scratch_keep(args):
    changed = set(read_list(args.nets))
    widths, via_layers = read_lef(args.lef)
    cells = read_cell_pins(args.cell_lef)
    sections = section_lines(args.layout)
    base_sections = section_lines(args.keep_from)
    for key in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if key not in sections or sections[key][1] is None:
            raise DefError(f"{args.layout}: no complete {key} section")
    def_vias, _ = via_definitions(args.layout, sections)
    via_layers.update(def_vias)
    units = 1000
    with open(args.layout) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    rules = nondefault_rules(args.layout, sections)
    via_rects = read_via_rects(args.lef, units)
    base = base_connections(args.keep_from, base_sections, changed)
    changeable = set(args.change_layers.split(","))
    branch_layers = changeable - {"M1"}

    # pins of the changed nets, placed
    entries = {}
    first, last = sections["NETS"]
    with open(args.layout) as handle:
        for number, line in enumerate(handle):
            if number == first:
                break
        for name, lines in net_entries(handle, first, last, first):
            if name in changed:
                entries[name] = parse_net(lines)
    missing = changed - set(entries)
    if missing:
        raise DefError(f"changed nets not in {args.layout}: {' '.join(sorted(missing))}")
    instances = {inst for name in changed for inst, pin in entries[name][1] + base.get(name, []) if inst != "PIN"}
    placed = read_components(args.layout, sections, instances, units)

    held_entries = {}
    plain = []
    pins = []
    kept = {}
    report = []
    for name in sorted(changed):
        _, connections, options, wiring = entries[name]
        if name not in base:
            entry = "    - " + name + "".join(f" ( {inst} {pin} )" for inst, pin in connections)
            entry += "".join(f" + {key} {value}" for key, value in options)
            plain.append(entry + " ;\n")
            continue
        old = set(base[name])
        new = set(connections)
        if any(inst == "PIN" for inst, pin in old ^ new):
            raise DefError(f"net {name}: a port connection changes")
        lost = sorted(old - new)
        added = sorted(new - old)
        remaining = [connection for connection in connections if connection in old]
        rule_widths = {}
        for key, value in options:
            if key == "NONDEFAULTRULE":
                rule_widths = rules[value]
        statements = split_statements(wiring)
        elements = [Element(tokens, wiring_shapes(name, [("ROUTED", tokens)], widths, rule_widths), via_layers, widths,
                            via_rects)
                    for tokens in statements]
        kept_boxes = [pin_boxes(cells, placed, inst, pin, units) for inst, pin in remaining if inst != "PIN"]
        lost_boxes = [pin_boxes(cells, placed, inst, pin, units) for inst, pin in lost]
        try:
            problem = None
            if args.route_whole and re.fullmatch(args.route_whole, name):
                raise DefError("named to be routed whole")
            alive, main, landings = cut_net(name, elements, kept_boxes, lost_boxes, changeable)
            if added and not any(layer in branch_layers for i in main for layer, _ in elements[i].rects):
                problem = "nothing left to branch from"
        except DefError as error:
            problem = str(error)
        if problem:
            # A net whose kept wiring falls apart at the cut, or leaves only pin vias to branch
            # from, is routed again whole, where its wiring lies on the changeable layers alone.
            if not all(element.layers <= changeable for element in elements):
                raise DefError(f"net {name}: {problem}, and wiring above the changeable layers")
            entry = "    - " + name + "".join(f" ( {inst} {pin} )" for inst, pin in connections)
            entry += "".join(f" + {key} {value}" for key, value in options)
            plain.append(entry + " ;\n")
            report.append(f"{name}: routed again whole ({problem}; {len(lost)} pins cut, {len(added)} added)")
            continue
        kept_statements = [element.tokens for element, live in zip(elements, alive) if live]
        for layer, (xl, yl, xh, yh) in landings:
            kept_statements.append([layer, "(", str(xl), str(yl), ")", "RECT", "(", "0", "0", str(xh - xl), str(yh - yl), ")"])
            report.append(f"{name}: landing patch on {layer} at ({xl} {yl}) ({xh} {yh})")
        kept[name] = kept_statements
        report.append(f"{name}: {len(lost)} pins cut, {len(added)} added, "
                      f"{len(elements) - len(kept_statements)} of {len(elements)} shapes dropped")
        anchor_index = None
        if added:
            targets = []
            for inst, pin in added:
                boxes = pin_boxes(cells, placed, inst, pin, units)
                targets.append(((boxes[0][1][0] + boxes[0][1][2]) / 2, (boxes[0][1][1] + boxes[0][1][3]) / 2))
            anchor_index, layer, box = anchor_point(name, elements, alive, main, targets, branch_layers)
            branch = name + "__branch"
            anchor = name + "__anchor"
            x = (box[0] + box[2]) // 2
            y = (box[1] + box[3]) // 2
            pins.append(f"    - {anchor} + NET {branch} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER {layer} ( {box[0] - x} {box[1] - y} ) ( {box[2] - x} {box[3] - y} )\n"
                        f"        + FIXED ( {x} {y} ) N ;\n")
        # The branch's pin lies on a kept wire, which stays held as well.
        kept_wiring = []
        for tokens in kept_statements:
            kept_wiring.extend((["NEW"] if kept_wiring else []) + tokens)
        entry, _ = held_entry(name, remaining, options, [("ROUTED", kept_wiring)] if kept_wiring else [],
                              widths, rules)
        held_entries[name] = entry
        if added:
            entry = "    - " + branch + "".join(f" ( {inst} {pin} )" for inst, pin in added)
            entry += f" ( PIN {anchor} ) + USE SIGNAL ;\n"
            plain.append(entry)

    held = 0
    special_count = 0
    nets_first, nets_last = sections["NETS"]
    specials_first, specials_last = sections["SPECIALNETS"]
    pins_first, pins_last = sections["PINS"]
    with tempfile.TemporaryFile("w+", dir=os.path.dirname(os.path.abspath(args.out))) as spill:
        with open(args.layout) as handle:
            for number, line in enumerate(handle):
                if number == nets_first:
                    break
            for name, lines in net_entries(handle, nets_first, nets_last, nets_first):
                if name in held_entries:
                    spill.writelines(held_entries[name])
                    held += 1
                    continue
                if name in changed:
                    continue
                name, connections, options, wiring = parse_net(lines)
                entry, _ = held_entry(name, connections, options, wiring, widths, rules)
                spill.writelines(entry)
                held += 1
        spill.seek(0)
        with open(args.layout) as handle, open(args.out, "w") as out:
            for number, line in enumerate(handle):
                if number == pins_first:
                    out.write(f"PINS {int(line.split()[1]) + len(pins)} ;\n")
                elif number == pins_last:
                    out.writelines(pins)
                    out.write(line)
                elif number == specials_first:
                    out.write(f"BLOCKAGES {len(KEEPOUTS)} ;\n")
                    for layer, xl, yl, xh, yh in KEEPOUTS:
                        out.write(f"    - LAYER {layer} RECT ( {xl} {yl} ) ( {xh} {yh} ) ;\n")
                    out.write("END BLOCKAGES\n")
                    special_count = int(line.split()[1])
                    out.write(f"SPECIALNETS {special_count + held} ;\n")
                elif number == specials_last:
                    while True:
                        block = spill.read(1 << 22)
                        if not block:
                            break
                        out.write(block)
                    out.write(line)
                elif number == nets_first:
                    out.write(f"NETS {len(plain)} ;\n")
                    out.writelines(plain)
                elif nets_first < number < nets_last:
                    continue
                else:
                    out.write(line)
    with open(args.kept, "w") as handle:
        for name in sorted(kept):
            handle.write(name + " " + " NEW ".join(" ".join(tokens) for tokens in kept[name]) + "\n")
    for line in report:
        print("cut:", line)
    print(f"scratch: {held} nets held as special, {len(plain)} to route, {len(pins)} branch anchors, "
          f"{special_count} special nets kept")


def splice_keep(args):
    changed = set(read_list(args.nets))
    kept = {}
    with open(args.kept) as handle:
        for line in handle:
            words = line.split()
            kept[words[0]] = words[1:]
    routed_sections = section_lines(args.routed)
    base_sections = section_lines(args.layout)
    routed = {}
    first, last = routed_sections["NETS"]
    with open(args.routed) as handle:
        for number, line in enumerate(handle):
            if number == first:
                break
        for name, lines in net_entries(handle, first, last, first):
            routed[name] = parse_net(lines)
    _, base_vias = via_definitions(args.layout, base_sections)
    _, routed_vias = via_definitions(args.routed, routed_sections)
    used = set()
    for name, (_, _, _, wiring) in routed.items():
        for status, tokens in wiring:
            used.update(token for token in tokens if token in routed_vias)
    added = [routed_vias[name] for name in sorted(used) if name not in base_vias]
    for name in sorted(used):
        if name in base_vias and routed_vias[name].split() != base_vias[name].split():
            raise DefError(f"via {name} differs between {args.routed} and {args.layout}")
    if added and "VIAS" not in base_sections:
        raise DefError(f"{args.layout} has no VIAS section for {len(added)} new vias")

    # as the layout tools write it: a RECT patch ends in a space
    def wiring_text(statements):
        if not statements:
            return []
        statements = [statement + (" " if " RECT " in statement else "") for statement in statements]
        lines = ["      + ROUTED " + statements[0]]
        lines += ["      NEW " + statement for statement in statements[1:]]
        return lines

    def statements_of(wiring):
        return [" ".join(tokens) for tokens in split_statements(wiring)]

    replaced = set()
    unrouted = []
    first, last = base_sections["NETS"]
    with open(args.layout) as handle, open(args.out, "w") as out:
        number = -1
        for line in handle:
            number += 1
            if "VIAS" in base_sections and number == base_sections["VIAS"][0]:
                out.write(f"VIAS {int(line.split()[1]) + len(added)} ;\n")
            elif "VIAS" in base_sections and number == base_sections["VIAS"][1]:
                out.writelines(added)
                out.write(line)
            elif number == first:
                out.write(line)
                for name, lines in net_entries(handle, first, last, first):
                    if name not in changed:
                        out.writelines(lines)
                        continue
                    _, connections, options, _ = parse_net(lines)
                    # connections as the patched DEF writes them
                    head = []
                    for text in lines:
                        if text.lstrip().startswith(("+ ROUTED", "NEW ")):
                            break
                        head.append(text.rstrip("\n"))
                    if head[-1].endswith(" ;"):
                        head[-1] = head[-1][:-2]
                    if name in kept:
                        statements = [statement for statement in " ".join(kept[name]).split(" NEW ") if statement]
                        branch = routed.get(name + "__branch")
                        if branch is not None:
                            if not branch[3]:
                                unrouted.append(name + "__branch")
                            statements += statements_of(branch[3])
                    else:
                        if name not in routed:
                            raise DefError(f"net {name} is not in {args.routed}")
                        statements = statements_of(routed[name][3])
                        if not statements and len(connections) > 1:
                            unrouted.append(name)
                    body = head + wiring_text(statements)
                    body[-1] += " ;"
                    out.writelines(text + "\n" for text in body)
                    replaced.add(name)
                number = last
                out.write("END NETS\n")
            else:
                out.write(line)
    missing = changed - replaced
    if missing:
        raise DefError(f"changed nets not in {args.layout}: {' '.join(sorted(missing))}")
    if unrouted:
        raise DefError(f"no wiring on {' '.join(sorted(unrouted))}")
    print(f"splice: {len(replaced)} nets replaced, {len(kept)} of them cut and patched, {len(added)} vias added")


def main():
    parser = argparse.ArgumentParser(description="scratch DEF for an ECO route, and the splice of its result")
    commands = parser.add_subparsers(dest="command", required=True)
    scratch = commands.add_parser("scratch", help="write the scratch DEF")
    scratch.add_argument("--def", dest="layout", required=True, help="patched full DEF")
    scratch.add_argument("--nets", required=True, help="changed nets, one a line")
    scratch.add_argument("--lef", action="append", required=True, help="technology LEF")
    scratch.add_argument("--keep-wiring", action="store_true",
                         help="leave the changed nets' old wiring for the router to reuse")
    scratch.add_argument("--keep-from", help="base DEF: changed nets that it has keep their wiring (cut and patch)")
    scratch.add_argument("--cell-lef", nargs="+", default=[], help="cell LEFs, for the pin shapes")
    scratch.add_argument("--change-layers", default="M1,M2,M3,M4", help="layers on which shapes may be dropped")
    scratch.add_argument("--kept", help="kept wiring of the cut nets, for the splice")
    scratch.add_argument("--route-whole", help="changed nets (a regular expression) that are routed again whole, "
                         "where their wiring lies on the changeable layers")
    scratch.add_argument("--out", required=True)
    merge = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    merge.add_argument("--def", dest="layout", required=True, help="patched full DEF")
    merge.add_argument("--routed", required=True, help="routed scratch DEF")
    merge.add_argument("--nets", required=True, help="changed nets, one a line")
    merge.add_argument("--kept", help="kept wiring of the cut nets, from the scratch step")
    merge.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "scratch":
            make_scratch_keep(args) if args.keep_from else make_scratch(args)
        else:
            splice_keep(args) if args.kept else splice(args)
    except DefError as error:
        sys.exit(f"eco_route_def: {error}")


if __name__ == "__main__":
    main()
