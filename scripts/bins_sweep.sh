#!/usr/bin/env bash
# Single-node throughput at BINS_PER_BANK 2, 3 and 4 (limits 1, 2 and 32 in each run)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/bins_sweep}
jobs=${JOBS:-4}
cells=$(ls "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
cd "$root"

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

status=0
for bins in 2 3 4; do
  build=$out/bins$bins
  rm -rf "$build"
  mkdir -p "$build/rtl"

  # The bench may not override parameters, so each size gets its own copy of the RTL
  files=""
  for file in $rtl_files; do
    cp "$file" "$build/rtl/"
    files="$files $build/rtl/$(basename "$file")"
  done
  sed -i -E "s/(parameter int BINS_PER_BANK = )[0-9]+/\1$bins/" "$build/rtl/wgc.sv"
  grep -q "BINS_PER_BANK = $bins" "$build/rtl/wgc.sv" || { echo "bins_sweep: BINS_PER_BANK not found in wgc.sv"; exit 1; }

  # Split output and -O1 keep the C++ build near a minute at full size
  { verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
      --output-groups "$jobs" --output-split-cfuncs 1000 --top-module wgc_tb -Mdir "$build/obj" -o wgc_tb \
      macros/*.sv $cells $files $bench_files &&
    make -s -C "$build/obj" -f Vwgc_tb.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1; } > "$build/build.log" 2>&1 || {
    echo "bins_sweep: build at BINS_PER_BANK $bins failed, see $build/build.log"
    exit 1
  }

  "$build/obj/wgc_tb" +test=single_node +seed=2 +period_ns=1.25 > "$build/run.log" 2>&1 || true
  figure=$(awk '/^FIGURE node_records_per_cycle/ {print $3}' "$build/run.log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/run.log" | tail -1 || true)
  if [ -z "$figure" ]; then
    echo "BINS_PER_BANK $bins: no figure printed, see $build/run.log"
    status=1
  elif ! awk -v f="$figure" 'BEGIN { exit !(f >= 0.99) }'; then
    echo "BINS_PER_BANK $bins: node_records_per_cycle $figure, below 0.99"
    status=1
  else
    echo "BINS_PER_BANK $bins: node_records_per_cycle $figure"
  fi
  if [ "$verdict" != "BENCH PASS" ]; then
    echo "BINS_PER_BANK $bins: the run failed its checks, see $build/run.log"
    status=1
  fi
done

exit $status
