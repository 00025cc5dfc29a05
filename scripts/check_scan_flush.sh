#!/usr/bin/env bash
# Scan shift through every chain of a netlist, held to the chains that the netlist wires
# usage: scripts/check_scan_flush.sh [NETLIST.v]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/wgc/final.v}
out=$(realpath -m "${SCAN_FLUSH_OUT:-$(dirname "$netlist")/scan_flush}")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
chains=32
chain_flops=1000
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/flush.log"

[ -f "$netlist" ] || { echo "FAIL  scan flush          netlist $netlist is missing"; exit 1; }
netlist=$(realpath "$netlist")

# Cell models
# The kit models only RVT cells: the LVT and SLVT twins are renamed copies. Tap, filler
# and decap cells have empty modules of their own.
models=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null)
[ -n "$models" ] || { echo "FAIL  scan flush          no cell models under $platform/verilog/stdcell"; exit 1; }
models="$models $platform/verilog/stdcell/empty.v"
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" $models > "$out/cells_${flavour}.v"
done
printf '%s\n' $models "$out/cells_L.v" "$out/cells_SL.v" "$root"/macros/*.sv "$netlist" \
  "$root/tests/cases/scan_flush_tb.sv" > "$out/netlist.f"

# Chains as wired
# Each scan output is followed back through buffers, inverters and the flops' scan inputs
# to its scan input.
python3 - "$netlist" "$chains" > "$out/chains.txt" <<'EOF'
import re
import sys

path, chains = sys.argv[1], int(sys.argv[2])
cells = {}
driver = {}
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", open(path).read(), re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    cells[name] = (master, pins)
    for pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
        if pin in pins:
            driver[pins[pin]] = name

for chain in range(chains):
    net = f"scan_out[{chain}]"
    flops = inversions = 0
    stop = None
    while stop is None and flops <= len(cells):
        if net == f"scan_in[{chain}]":
            stop = "scan_in"
            break
        if net not in driver:
            stop = f"the undriven net {net}" if net else "an open scan input"
            break
        master, pins = cells[driver[net]]
        if master.startswith("SDFH") and pins.get("QN") == net:
            flops += 1
            inversions += 1
            net = pins.get("SI", "")
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            inversions += master.startswith(("INV", "CKINV"))
            net = pins.get("A", "")
        else:
            stop = f"{driver[net]} ({master})"
    print(chain, flops, inversions % 2, stop or "a loop")
# spare flops stand apart while their scan inputs are tied inside their islands; one that a
# metal-only change has put on a chain counts as a scan flop
spares = [name for name, (master, pins) in cells.items() if master.startswith("SDF") and name.startswith("spare_")
          and pins.get("SI", "").startswith("spare_")]
print("scan_flops", sum(master.startswith("SDF") for master, _ in cells.values()) - len(spares))
print("spare_flops", len(spares))
EOF

# Shift simulation
timeout 900 make -s -f tools/scan_flush.mk scan-flush SCAN_FLUSH_FILES="$out/netlist.f" SCAN_FLUSH_LOG="$out/flush.log" > "$out/flush.make" 2>&1
status=$?

# Results
failed=0
summary=$(grep -m 1 '^scan_flush: ' "$out/flush.log" 2>/dev/null)
measured=$(grep -cE '^chain [0-9]+: length' "$out/flush.log" 2>/dev/null)
if [ $status -eq 0 ] && [ -n "$summary" ] && [ "$measured" = "$chains" ]; then
  figures=$(awk '/^chain [0-9]+: length/ {n++; if (!lo || $4 < lo) lo = $4; if ($4 > hi) hi = $4; inv += $6}
    END {printf "%d to %d shift cycles (limit '"$chain_flops"'), %d chains inverting", lo, hi, inv}' "$out/flush.log")
  echo "PASS  scan flush          $chains chains shift the pattern to scan_out with no unknown sample, $figures"
else
  failed=1
  why=""
  [ -n "$summary" ] || why="; the simulation exits $status"
  [ $status -eq 124 ] && why="; the simulation timed out"
  echo "FAIL  scan flush          ${summary:-no summary from the simulation}$why (log $out/flush.log)"
  grep -E '^(ERROR|FATAL)' "$out/flush.log" 2>/dev/null | sed 's/^[A-Z]*: [^ ]*: /      /' | head -8
  grep -v '^scan-flush\|^make' "$out/flush.make" | head -3 | sed 's/^/      /'
  grep -m 3 -iE '^[^ ]+:[0-9]+: error' "$out/flush.log" | sed 's/^/      /'
fi

# Simulated length and inversion against the wiring
if [ "$(grep -c '^[0-9]' "$out/chains.txt")" != "$chains" ]; then
  failed=1
  echo "FAIL  chain wiring        the netlist could not be traced ($out/chains.txt)"
else
  mismatches=$(awk -v limit="$chain_flops" '
    FNR == NR && $1 == "scan_flops" { total = $2; next }
    FNR == NR && $1 == "spare_flops" { next }
    FNR == NR { chain = $1; flops[chain] = $2; parity[chain] = $3; wired += $2; $1 = $2 = $3 = ""; stop[chain] = substr($0, 4); next }
    /^chain [0-9]+: length/ { sub(":", "", $2); length_of[$2] = $4; inversion_of[$2] = $6 }
    END {
      for (chain = 0; chain in flops; chain++) {
        if (stop[chain] != "scan_in")
          printf "      scan_out[%d] traces back to %s after %d flops, not to scan_in[%d]\n", chain, stop[chain], flops[chain], chain
        else if (flops[chain] > limit)
          printf "      chain %d holds %d flops, over %d\n", chain, flops[chain], limit
        else if (!(chain in length_of))
          printf "      chain %d: %d flops wired, no length measured\n", chain, flops[chain]
        else if (length_of[chain] != flops[chain] || inversion_of[chain] != parity[chain])
          printf "      chain %d: %d flops wired (inversion %d), %d shift cycles measured (inversion %d)\n", chain, flops[chain], parity[chain], length_of[chain], inversion_of[chain]
      }
      if (wired != total)
        printf "      %d scan flops in the netlist, %d of them on the chains\n", total, wired
    }' "$out/chains.txt" "$out/flush.log" 2>/dev/null)
  wired=$(awk '/^[0-9]/ {n += $2} /^scan_flops/ {total = $2} /^spare_flops/ {spares = $2}
    END {print n " of " total " scan flops on the chains, " spares " spare flops apart"}' "$out/chains.txt")
  if [ -z "$mismatches" ]; then
    echo "PASS  chain wiring        every chain runs from its scan_in to its scan_out, and shifts in as many cycles as it has flops ($wired)"
  else
    failed=1
    echo "FAIL  chain wiring        $(printf '%s\n' "$mismatches" | wc -l) differences from the wiring ($wired):"
    printf '%s\n' "$mismatches" | head -8
  fi
fi

echo "$([ $failed = 0 ] && echo PASS || echo FAIL)  scan_flush          $netlist"
exit $failed
