#!/usr/bin/env bash
# Maps the drain-control change onto spare cells and writes eco/drain/edits.tcl.
# Needs the final layout of release 1.2 (build/wgc), the netlist synthesized from the
# patched RTL (make eco-synth) and the arrival times of the base (flow/wgc_eco/arrivals.tcl).
# The bank search is slow (about two minutes a bank at 1024 patterns), so its verified
# choices are kept in eco/drain/bank_patches.json; SEARCH=1 runs it again.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/scripts/eco_map"
work="$root/build/wgc_eco/map"
mkdir -p "$work"
cd "$root"
[ -f "$work/arrivals.txt" ] || { echo "run 'make eco-arrivals' first"; exit 1; }
cd "$work"
export ECO_KIT="$root/build/kit"
python3 "$here/netlist.py" "$root/build/wgc/final.v" final2.pkl
python3 "$here/netlist.py" "$root/build/wgc_eco/synth.v" synth_eco2.pkl
ln -sf "$root/build/wgc/final.def" final.def
python3 "$here/positions.py"
if [ "${SEARCH:-0}" = 1 ]; then
  # first pass at the stock margins; banks 2 and 6 need looser ones (see the run record)
  seq 0 15 | xargs -P 8 -I{} python3 "$here/search_verified.py" {} 1024
fi
cp "$root/eco/drain/bank_patches.json" bank_patches.json
NOVERIFY=1 python3 "$here/patches.py"
python3 "$here/assign.py"
python3 "$here/edits.py"
cp edits.tcl "$root/eco/drain/edits.tcl"
