#!/usr/bin/env python3
"""Lists the trunk nets of a placed wgc layout that the bus plan holds to its layers."""

import argparse
import glob
import os
import sys

import check_bus_plan as plan

SPAN_MARGIN_UM = 2.0


def main():
    parser = argparse.ArgumentParser(description="held trunk nets of a placed layout, one per line")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--trunk", help="list only the held nets of this trunk (default: all)")
    parser.add_argument("--makefile", default=os.path.join(plan.ROOT, "Makefile"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(args.platform, "lef", f"{m}.lef") for m in (plan.BANK, plan.TABLE, plan.SHARED)]
    missing = [path for path in lefs if not os.path.exists(path)]
    if len(lefs) < 4 or missing:
        sys.exit(f"trunk_nets: LEF missing under {args.platform}: {missing}")
    masters = plan.read_lefs(lefs)
    layout = plan.Layout(args.layout)

    # Station registers by the Makefile's patterns, trunk ends as the check takes them
    patterns = plan.station_patterns(args.makefile)
    members = {region: {name for name in plan.matching(layout, patterns[region])
                        if plan.REGISTER.match(layout.components[name][0])}
               for region, *_ in plan.STATION_VARIABLES}
    graph = plan.build_graph(layout, masters)
    # Cells still move a little in repair after this list is made, so nets a little
    # shorter than the check's local span get the range too.
    least_span = plan.LOCAL_SPAN_UM - SPAN_MARGIN_UM
    nets = set()
    for trunk, source, sink in plan.TRUNKS:
        sources = members[source] if isinstance(source, str) else plan.matching(layout, source)
        sinks = members[sink] if isinstance(sink, str) else plan.matching(layout, sink)
        found = plan.trunk_nets(layout, masters, graph, sources, sinks)
        if not sources or not sinks or not found:
            sys.exit(f"trunk_nets: {trunk}: {len(sources)} source and {len(sinks)} sink registers, "
                     f"{len(found)} nets")
        held = {net for net in found if plan.net_span(layout, masters, net) > least_span}
        print(f"trunk_nets: {trunk}: {len(found)} nets from {len(sources)} to {len(sinks)} registers, "
              f"{len(held)} spanning over {least_span:.0f} um")
        if not args.trunk or args.trunk == trunk:
            nets |= held

    if not nets:
        sys.exit(f"trunk_nets: no held net for trunk {args.trunk}")
    with open(args.out, "w") as out:
        out.write(f"# Trunk nets of {args.layout}, written by scripts/trunk_nets.py\n")
        out.write("".join(f"{net}\n" for net in sorted(nets)))
    print(f"trunk_nets: {len(nets)} nets written to {args.out}")


if __name__ == "__main__":
    main()
