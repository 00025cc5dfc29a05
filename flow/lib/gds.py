"""Stream a routed DEF to GDS, with the kit's cell layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--empty", default="^$", help="regular expression of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # The LEF paths are made absolute, because the technology's own list counts from the
    # DEF's folder and a miss there drops the vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.paths_relative_to_cwd = True
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts
    libraries = []
    sources = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)

    masters = macro_names(args.lef)
    empty = re.compile(args.empty)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    merged, blank, missing = 0, [], []
    for name in sorted(masters & used):
        cell = layout.cell(name)
        if name in sources:
            cell.clear()
            cell.copy_tree(sources[name])
            merged += 1
        elif empty.search(name):
            cell.clear()
            blank.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"no layout for {', '.join(missing)}")

    layout.write(args.out)
    print(f"gds: {merged} cells merged, {len(blank)} left empty ({', '.join(blank)}), wrote {args.out}")


if __name__ == "__main__":
    main()
