#!/usr/bin/env python3
"""deliberate test bug: cuts 20 ps from the hold checks of one ingress pin in a built Liberty model."""

import re
import sys

PIN = "in_record[8]"
CUT_PS = 20.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: model_hold_cut.py MODEL.lib")
    path = sys.argv[1]
    text = open(path).read()

    # The pin's group runs to the next pin; within it, each hold table loses CUT_PS
    start = text.find(f'pin("{PIN}")')
    if start < 0:
        sys.exit(f"model_hold_cut: no pin {PIN} in {path}")
    end = text.find("\n    pin(", start + 1)
    group = text[start:end]
    cut = 0

    def lower(values):
        return re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) - CUT_PS:g}", values.group(0))

    chunks = group.split("timing()")
    for index, chunk in enumerate(chunks):
        if "timing_type : hold_rising;" in chunk:
            chunks[index] = re.sub(r"values\(.*?\);", lower, chunk, flags=re.S)
            cut += 1
    changed = "timing()".join(chunks)
    if not cut:
        sys.exit(f"model_hold_cut: {PIN} has no hold check in {path}")
    open(path, "w").write(text[:start] + changed + text[end:])
    print(f"model_hold_cut: {cut} hold checks of {PIN} lowered by {CUT_PS:g} ps")


if __name__ == "__main__":
    main()
