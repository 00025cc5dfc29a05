"""Port groups of the block by interface, shared by the hand-off scripts."""

import re

GROUPS = [
    ("ingress inputs", r"in_(valid|node|record)\["),
    ("ingress ready", r"in_ready\["),
    ("lane ready", r"lane_ready\["),
    ("lane outputs", r"lane_(valid|record|node|group|last)\["),
    ("completions", r"cpl_(valid|group)"),
    ("AHB inputs", r"ahb_h(sel|addr|trans|write|size|burst|prot|mastlock|ready|wdata)\b"),
    ("AHB outputs", r"ahb_h(readyout|resp|rdata)\b"),
    ("scan inputs", r"scan_in\["),
    ("scan outputs", r"scan_out\["),
    ("test control", r"scan_(en|mode)$"),
    ("resets", r"(core|fabric)_rst_n$"),
]
NAMES = [name for name, _ in GROUPS]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None
