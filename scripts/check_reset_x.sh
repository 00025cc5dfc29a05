#!/usr/bin/env bash
# Control outputs after both resets at their minimum length, and the cycle in which in_ready
# rises after the node-table clear, on the RTL and optionally a netlist
# usage: scripts/check_reset_x.sh [NETLIST.v]; RESET_X_DESIGN names a patched copy's design.json
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-}
out=${RESET_X_OUT:-build/wgc/reset_x}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out"

# File lists
# The RTL instantiates the kit's clock gate, so both runs take the kit's cell models.
models=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null)
[ -n "$models" ] || { echo "FAIL  reset_x  no cell models under $platform/verilog/stdcell"; exit 1; }
design=${RESET_X_DESIGN:-design.json}
[ -f "$design" ] || { echo "FAIL  reset_x  design description $design is missing"; exit 1; }
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
printf '%s\n' $models $rtl_files macros/*.sv tests/cases/reset_x_tb.sv > "$out/rtl.f"
lists=rtl
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "FAIL  reset_x  netlist $netlist is missing"; exit 1; }
  # The kit models only RVT cells: the LVT and SLVT twins are renamed copies. Tap,
  # filler and decap cells have empty modules of their own.
  models="$models $platform/verilog/stdcell/empty.v"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" $models > "$out/cells_${flavour}.v"
  done
  printf '%s\n' $models "$out/cells_L.v" "$out/cells_SL.v" macros/*.sv "$netlist" tests/cases/reset_x_tb.sv > "$out/netlist.f"
  lists="rtl netlist"
fi

# Runs
failed=0
for list in $lists; do
  log="$out/$list.log"
  make -s -f tools/reset_x.mk reset-x RESET_X_FILES="$out/$list.f" RESET_X_LOG="$log" > "$out/$list.make" 2>&1
  status=$?
  unknown=$(sed -n 's/^reset_x: \([0-9]*\) unknown samples.*/\1/p' "$log" 2>/dev/null | head -1)
  ready=$(sed -n 's/^reset_x: in_ready rose \(-*[0-9]*\) cycles.*/\1/p' "$log" 2>/dev/null | head -1)
  if [ -z "$ready" ]; then
    failed=1
    echo "FAIL  reset_x  $list: no line giving the cycle at which in_ready rose"
  elif [ "$ready" -lt 256 ] || [ "$ready" -gt 270 ]; then
    failed=1
    echo "FAIL  reset_x  $list: in_ready rose $ready cycles after release (-1: not in the run), outside 256 to 270"
  else
    echo "PASS  reset_x  $list: in_ready rose $ready cycles after release, within 256 to 270"
  fi
  if [ "$unknown" = 0 ]; then
    echo "PASS  reset_x  $list: no unknown control output in $(grep -o '[0-9]* core cycles' "$log" | head -1) after release"
  else
    failed=1
    echo "FAIL  reset_x  $list: ${unknown:-no count of} unknown control output samples after release"
    grep -m 3 -E '^(ERROR|FATAL): tests/cases/reset_x_tb' "$log" | sed 's/^/      /'
  fi
  if [ $status -ne 0 ]; then
    failed=1
    echo "FAIL  reset_x  $list: the simulation exits $status; errors by source line, from $log:"
    grep -v '^reset-x\|^make' "$out/$list.make" | head -3 | sed 's/^/      /'
    grep -E '^(ERROR|FATAL)' "$log" | cut -d' ' -f2 | sort | uniq -c | awk '{printf "      %s at %s\n", $1, $2}'
    grep -m 1 -iE '^[^ ]+:[0-9]+: error' "$log" | sed 's/^/      /'
  fi
done
exit $failed
