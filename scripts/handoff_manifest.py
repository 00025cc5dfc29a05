#!/usr/bin/env python3
"""Sign-off reports of the final layout into the hand-off folder, and the folder's manifest."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Reports of the sign-off run: source in its folder, name in the hand-off, a line it must hold
REPORTS = [
    ("timing/func/SS/setup.rpt", "reports/timing_func_SS_setup.rpt", "slack"),
    ("timing/func/FF/hold.rpt", "reports/timing_func_FF_hold.rpt", "slack"),
    ("timing/shift/SS/setup.rpt", "reports/timing_shift_SS_setup.rpt", "slack"),
    ("timing/shift/FF/hold.rpt", "reports/timing_shift_FF_hold.rpt", "slack"),
    ("crossings/crossings.tsv", "reports/crossings.tsv", "mode\tfrom"),
    ("ir/VDD.log", "reports/ir_VDD.rpt", "Worstcase IR drop"),
    ("ir/VSS.log", "reports/ir_VSS.rpt", "Worstcase IR drop"),
    ("ir/VDD.voltage.csv", "reports/ir_VDD_voltage.csv", "Voltage"),
    ("ir/VSS.voltage.csv", "reports/ir_VSS_voltage.csv", "Voltage"),
]
FIGURES = ["setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "ir_drop_pct"]

# Views handed over under two names that must be the same file, with the reason
SAME_FILES = [
    ("wgc_ss.spef", "wgc_ff.spef",
     "the same extraction as {other}: the kit has one set of RC rules, so the SS and FF parasitics are equal"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def fail(text):
    print(f"FAIL  hand-off           {text}")
    return 1


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT, capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff/wgc", help="output folder of the whole sign-off run")
    parser.add_argument("--layout", default="build/wgc", help="build folder of the final layout")
    parser.add_argument("--sdc", default="constraints/wgc.sdc", help="the constraints that the sign-off run names")
    args = parser.parse_args()

    # The sign-off run and the layout it judged
    report_path = os.path.join(args.signoff, "report.json")
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        return fail(f"no readable sign-off report at {report_path} ({error})")
    inputs = report.get("inputs", {})
    # the layout's files as the run records them, by their path from the project's root
    layout = os.path.relpath(os.path.abspath(args.layout), ROOT) if os.path.isabs(args.layout) else args.layout
    judged = {f"{layout}/final.def": "final.def", f"{layout}/final.gds": "final.gds", args.sdc: None}
    for recorded, name in judged.items():
        path = os.path.join(args.layout, name) if name else os.path.join(ROOT, recorded)
        if recorded not in inputs:
            return fail(f"the sign-off run records no {recorded}")
        if not os.path.exists(path) or sha256(path) != inputs[recorded]:
            return fail(f"the sign-off run in {args.signoff} judged another {recorded} than {path}")
    if report.get("not_run"):
        return fail(f"the sign-off run left out {' '.join(report['not_run'])}")

    # Reports
    for source, target, marker in REPORTS:
        source_path = os.path.join(args.signoff, source)
        target_path = os.path.join(args.handoff, target)
        if not os.path.exists(source_path):
            return fail(f"the sign-off run has no {source}")
        with open(source_path, errors="replace") as file:
            if marker not in file.read():
                return fail(f"{source} holds no '{marker}'")
        os.makedirs(os.path.dirname(target_path), exist_ok=True)
        shutil.copyfile(source_path, target_path)

    # Manifest
    files = []
    for folder, subfolders, names in os.walk(args.handoff):
        subfolders[:] = sorted(name for name in subfolders if name != "work")
        for name in sorted(names):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.handoff)
            if relative != "manifest.txt":
                files.append((relative, os.path.getsize(path), sha256(path)))
    digests = {name: digest for name, size, digest in files}
    notes = {}
    for first, second, reason in SAME_FILES:
        if first not in digests and second not in digests:
            continue
        if digests.get(first) != digests.get(second):
            return fail(f"{first} and {second} must be one extraction, but they differ or one is missing")
        notes[first] = reason.format(other=second)
        notes[second] = reason.format(other=first)

    figures = report.get("figures", {})
    lines = [
        "Hand-off of the wgc block",
        "",
        f"commit          {commit()}",
        f"layout          {os.path.join(args.layout, 'final.def')} sha256 {inputs[layout + '/final.def']}",
        f"sign-off run    {os.path.realpath(args.signoff)}: {report.get('verdict', 'no verdict')}, "
        f"signoff {report.get('version', '?')}, report.json sha256 {sha256(report_path)}",
        "figures         " + ", ".join(f"{name} {figures[name]:.4g}" for name in FIGURES if name in figures),
        "",
        "Files under reports/ are copied from the sign-off run; the others are built from the final layout by make handoff.",
        "",
        f"{'file':<34} {'bytes':>12}  sha256",
    ]
    lines += [f"{name:<34} {size:>12}  {digest}" + (f"  {notes[name]}" if name in notes else "")
              for name, size, digest in sorted(files)]
    with open(os.path.join(args.handoff, "manifest.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS  hand-off           {len(files)} files, sign-off run {report.get('verdict', '?')} on this layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
