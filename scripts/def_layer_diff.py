#!/usr/bin/env python3
"""Compares an ECO layout's DEF with its base: layers with changed shapes, nets and components."""

import argparse
import collections
import hashlib
import sys

from eco_route_def import DefError, net_entries, nondefault_rules, parse_net, read_lef, read_list, section_lines, \
    via_definitions, wiring_shapes

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=16).digest()


# Pass over one DEF: components, digests of each net's connections and wiring, other sections
def summary(path):
    sections = section_lines(path)
    for key in ("COMPONENTS", "NETS"):
        if key not in sections or sections[key][1] is None:
            raise DefError(f"{path}: no complete {key} section")
    components = {}
    nets = {}
    others = collections.defaultdict(hashlib.sha256)
    first_components, last_components = sections["COMPONENTS"]
    first_nets, last_nets = sections["NETS"]
    bounds = sorted((first, last, key) for key, (first, last) in sections.items())
    with open(path) as handle:
        number = -1
        entry = []
        for line in handle:
            number += 1
            if number == first_nets:
                for name, lines in net_entries(handle, first_nets, last_nets, first_nets):
                    tokens = " ".join(lines).split()
                    wiring = tokens.index("+") if "+" in tokens else len(tokens) - 1
                    nets[name] = (digest(" ".join(tokens[:wiring])), digest(" ".join(tokens[wiring:])))
                number = last_nets
                continue
            if first_components < number < last_components:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    tokens = " ".join(entry).split()
                    components[tokens[1]] = tokens
                    entry = []
                continue
            section = "header"
            for first, last, key in bounds:
                if first <= number <= last:
                    section = key
                    break
                if number > last:
                    section = "after " + key
            if number not in (first_components, last_components):
                others[section].update(line.encode())
    return sections, components, nets, {key: value.digest() for key, value in others.items()}


def component_fields(tokens):
    fields = {"master": tokens[2], "status": None, "place": None, "orient": None}
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER", "UNPLACED") and tokens[index - 1] == "+":
            fields["status"] = token
            if token != "UNPLACED":
                fields["place"] = (tokens[index + 2], tokens[index + 3])
                fields["orient"] = tokens[index + 5]
    return fields


# Shapes of the named nets, with each via put on every layer it draws
def net_shapes(path, sections, names, widths, via_layers, rules, ruled=None):
    """Counters of shapes per named net; wires of non-default-rule nets go to ruled."""
    shapes = {}
    first, last = sections["NETS"]
    with open(path) as handle:
        for number, line in enumerate(handle):
            if number == first:
                break
        for name, lines in net_entries(handle, first, last, first):
            if name not in names and (ruled is None or "NONDEFAULTRULE" not in lines[0]):
                continue
            name, connections, options, wiring = parse_net(lines)
            rule = dict(options).get("NONDEFAULTRULE")
            if rule is not None and ruled is not None and name not in names:
                for shape in wiring_shapes(name, wiring, widths, rules.get(rule, {})):
                    if shape[0] == "rect":
                        ruled.append((name, rule, shape[1], shape[2]))
                continue
            items = collections.Counter()
            for shape in wiring_shapes(name, wiring, widths, rules.get(rule, {})):
                if shape[0] == "rect":
                    items[(shape[1], shape[2])] += 1
                else:
                    via = shape[2]
                    if via not in via_layers:
                        raise DefError(f"net {name}: via {via} is defined nowhere")
                    for layer in via_layers[via]:
                        items[(layer, (via, shape[3], shape[4], shape[5]))] += 1
            shapes[name] = items
    return shapes


def main():
    parser = argparse.ArgumentParser(description="layers, nets and components that differ between two DEFs")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--nets", help="changed nets, one a line: any other net with changed wiring fails")
    parser.add_argument("--frozen", default="", help="layers that must not change, comma separated")
    args = parser.parse_args()

    try:
        base_sections, base_components, base_nets, base_others = summary(args.base)
        eco_sections, eco_components, eco_nets, eco_others = summary(args.eco)
        failures = []

        # Components
        changed_components = []
        for name in sorted(set(base_components) | set(eco_components)):
            if name not in eco_components or name not in base_components:
                changed_components.append((name, "removed" if name in base_components else "added"))
                continue
            before = component_fields(base_components[name])
            after = component_fields(eco_components[name])
            fields = [key for key in before if before[key] != after[key]]
            if fields:
                changed_components.append((name, ", ".join(fields)))
            elif base_components[name] != eco_components[name]:
                changed_components.append((name, "other attributes"))
        print(f"components: {len(base_components)} in base, {len(eco_components)} in eco, "
              f"{len(changed_components)} changed")
        for name, what in changed_components[:20]:
            print(f"  {name}: {what}")
        if changed_components:
            failures.append(f"{len(changed_components)} components changed")

        # Other sections
        for section in sorted(set(base_others) | set(eco_others)):
            if base_others.get(section) != eco_others.get(section):
                print(f"section {section}: differs")
                if section != "VIAS":
                    failures.append(f"section {section} differs")

        # Nets
        added = sorted(set(eco_nets) - set(base_nets))
        removed = sorted(set(base_nets) - set(eco_nets))
        connections = sorted(name for name in set(base_nets) & set(eco_nets)
                             if base_nets[name][0] != eco_nets[name][0])
        rewired = sorted(name for name in set(base_nets) & set(eco_nets)
                         if base_nets[name][1] != eco_nets[name][1])
        print(f"nets: {len(base_nets)} in base, {len(eco_nets)} in eco, {len(added)} added, {len(removed)} removed, "
              f"{len(connections)} with changed connections, {len(rewired)} with changed wiring")
        for label, names in (("added", added), ("removed", removed), ("connections", connections),
                             ("wiring", rewired)):
            if names:
                print(f"  {label}: {' '.join(names[:20])}" + (" ..." if len(names) > 20 else ""))
        if args.nets:
            allowed = set(read_list(args.nets))
            stray = sorted(set(added + removed + connections + rewired) - allowed)
            if stray:
                failures.append(f"{len(stray)} nets outside the list changed: {' '.join(stray[:10])}")

        # Layers with changed shapes
        widths, via_layers = read_lef(args.lef)
        base_vias, _ = via_definitions(args.base, base_sections)
        eco_vias, _ = via_definitions(args.eco, eco_sections)
        names = set(added + removed + rewired)
        before = net_shapes(args.base, base_sections, names, widths, {**via_layers, **base_vias},
                            nondefault_rules(args.base, base_sections))
        eco_rules = nondefault_rules(args.eco, eco_sections)
        ruled = []
        after = net_shapes(args.eco, eco_sections, names, widths, {**via_layers, **eco_vias}, eco_rules, ruled)
        layers = collections.Counter()
        gone = collections.Counter()
        new = collections.Counter()
        same_geometry = 0
        for name in names:
            old_shapes = before.get(name, collections.Counter())
            new_shapes = after.get(name, collections.Counter())
            if old_shapes == new_shapes:
                same_geometry += 1
            for layer, _ in (old_shapes - new_shapes).elements():
                gone[layer] += 1
                layers[layer] += 1
            for layer, _ in (new_shapes - old_shapes).elements():
                new[layer] += 1
                layers[layer] += 1
        print(f"layers with changed shapes: {' '.join(sorted(layers))}" if layers else
              "layers with changed shapes: none")
        for layer in sorted(layers):
            print(f"  {layer}: {gone[layer]} shapes removed, {new[layer]} added")
        if same_geometry:
            print(f"  {same_geometry} nets with changed wiring text keep the same shapes")
        # Spacing of the new wires to wires of non-default-rule nets (the clock tree's)
        # Held as special nets in the scratch layout, those nets give the router only the
        # default spacing.
        bins = collections.defaultdict(list)
        size = 2000
        for name, rule, layer, box in ruled:
            for column in range(box[0] // size, box[2] // size + 1):
                for row in range(box[1] // size, box[3] // size + 1):
                    bins[(layer, column, row)].append((name, rule, box))
        close = set()
        for name in names:
            for (layer, item), count in (after.get(name, collections.Counter()) -
                                         before.get(name, collections.Counter())).items():
                if isinstance(item[0], str):
                    continue
                for column in range(item[0] // size - 1, item[2] // size + 2):
                    for row in range(item[1] // size - 1, item[3] // size + 2):
                        for other, rule, box in bins.get((layer, column, row), ()):
                            spacing = eco_rules[rule].get(layer + ":spacing", 0)
                            gap_x = max(box[0] - item[2], item[0] - box[2], 0)
                            gap_y = max(box[1] - item[3], item[1] - box[3], 0)
                            if other != name and max(gap_x, gap_y) < spacing:
                                close.add((name, other, layer))
        print(f"new wires closer to a non-default-rule net than its spacing: {len(close)}")
        for name, other, layer in sorted(close)[:10]:
            print(f"  {name} to {other} on {layer}")
        if close:
            failures.append(f"{len(close)} new wires break a non-default rule's spacing")

        frozen = {layer for layer in args.frozen.split(",") if layer}
        hit = sorted(frozen & set(layers))
        if hit:
            failures.append(f"frozen layers changed: {' '.join(hit)}")
    except DefError as error:
        sys.exit(f"def_layer_diff: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
