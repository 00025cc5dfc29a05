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


def main():
    parser = argparse.ArgumentParser(description="scratch DEF for an ECO route, and the splice of its result")
    commands = parser.add_subparsers(dest="command", required=True)
    scratch = commands.add_parser("scratch", help="write the scratch DEF")
    scratch.add_argument("--def", dest="layout", required=True, help="patched full DEF")
    scratch.add_argument("--nets", required=True, help="changed nets, one a line")
    scratch.add_argument("--lef", action="append", required=True, help="technology LEF")
    scratch.add_argument("--keep-wiring", action="store_true",
                         help="leave the changed nets' old wiring for the router to reuse")
    scratch.add_argument("--out", required=True)
    merge = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    merge.add_argument("--def", dest="layout", required=True, help="patched full DEF")
    merge.add_argument("--routed", required=True, help="routed scratch DEF")
    merge.add_argument("--nets", required=True, help="changed nets, one a line")
    merge.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "scratch":
            make_scratch(args)
        else:
            splice(args)
    except DefError as error:
        sys.exit(f"eco_route_def: {error}")


if __name__ == "__main__":
    main()
