#!/usr/bin/env bash
# Throughput at BINS_PER_BANK 2, 3 and 4 on the newest revision's sources
# scripts/bins_sweep.sh SOURCES, for example scripts/bins_sweep.sh build/wgc_1ghz_eco/src (make bins-sweep)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
src=$(cd "${1:?usage: scripts/bins_sweep.sh SOURCES}" && pwd)
out=${OUT:-$root/build/bins_sweep}
jobs=${JOBS:-4}
period_ns=${PERIOD_NS:-1.0}
seeds=${SEEDS:-1 2 3 4}
cells=$(ls "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
cd "$root"

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$src/design.json'))['files']))")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('$src/design.json'))['bench']['files']))")

# The bench may not override parameters, so each size gets its own copy of the RTL.
# The design description gives its files from the project's root.
build_size() {
  local bins=$1
  local build=$out/bins$bins
  local files=""
  rm -rf "$build"
  mkdir -p "$build/rtl"
  for file in $rtl_files; do
    cp "$file" "$build/rtl/"
    files="$files $build/rtl/$(basename "$file")"
  done
  sed -i -E "s/(parameter int BINS_PER_BANK = )[0-9]+/\1$bins/" "$build/rtl/wgc.sv"
  grep -q "BINS_PER_BANK = $bins" "$build/rtl/wgc.sv" || { echo "bins_sweep: BINS_PER_BANK not found in wgc.sv"; return 1; }

  # One large bench function dominates the C++ build, and -O0 keeps it to minutes
  { verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
      --output-split 3000 --output-split-cfuncs 300 --top-module wgc_tb -Mdir "$build/obj" -o wgc_tb \
      macros/*.sv $cells $files $bench_files &&
    make -s -C "$build/obj" -f Vwgc_tb.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0; } \
    > "$build/build.log" 2>&1 || { echo "bins_sweep: build at BINS_PER_BANK $bins failed, see $build/build.log"; return 1; }
}

pids=()
for bins in 2 3 4; do
  build_size "$bins" &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || exit 1; done

# runs: single node at limits 1, 2 and 32, the spread cases, and the launch order and wait with
# lanes ready half, three quarters and nine tenths of the time, over the seeds; at three and four
# bins also three nodes of one bank at light load (at two bins the third node evicts)
runs=()
for bins in 2 3 4; do
  runs+=("$bins single_node 2")
  for case_name in limit32 short mixed rewrite ready50 ready75 ready90; do
    for seed in $seeds; do runs+=("$bins $case_name $seed"); done
  done
  if [ "$bins" -gt 2 ]; then
    for seed in $seeds; do runs+=("$bins three_nodes $seed"); done
  fi
done

run_one() {
  local bins=$1 case_name=$2 seed=$3
  local build=$out/bins$bins
  local log=$build/$case_name.$seed.log
  case "$case_name" in
    single_node|three_nodes) "$build/obj/wgc_tb" +test="$case_name" +seed="$seed" +period_ns="$period_ns" > "$log" 2>&1 || true ;;
    ready*) "$build/obj/wgc_tb" +test=launch_bound +ready="${case_name#ready}" +seed="$seed" +period_ns="$period_ns" \
      > "$log" 2>&1 || true ;;
    *) "$build/obj/wgc_tb" +test=spread +case="$case_name" +seed="$seed" +period_ns="$period_ns" > "$log" 2>&1 || true ;;
  esac
}
export -f run_one
export out period_ns
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _

status=0
for run in "${runs[@]}"; do
  read -r bins case_name seed <<< "$run"
  log=$out/bins$bins/$case_name.$seed.log
  case "$case_name" in
    single_node) figure=$(awk '/^FIGURE node_records_per_cycle/ {print $3}' "$log"); bound=">= 0.99"; unit="records per cycle" ;;
    ready*) figure=$(awk '/^FIGURE launch_wait_cycles/ {print $3}' "$log"); bound="<= 300"; unit="cycles, longer wait" ;;
    three_nodes) figure=$(awk '/^FIGURE short_bursts/ {print $3}' "$log"); bound="<= 0"; unit="bursts short of the limit" ;;
    *) figure=$(awk '/^FIGURE spread_records_per_cycle/ {print $3}' "$log"); bound=">= 3.96"; unit="records per cycle" ;;
  esac
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  line="BINS_PER_BANK $bins $case_name seed $seed:"
  if [ -z "$figure" ]; then
    echo "$line no figure printed, see $log"
    status=1
  elif ! awk -v f="$figure" -v b="${bound#* }" -v op="${bound%% *}" 'BEGIN { exit !(op == ">=" ? f >= b : f <= b) }'; then
    echo "$line $figure $unit, not $bound"
    status=1
  elif [ "$verdict" != "BENCH PASS" ]; then
    echo "$line $figure $unit, but the run failed its checks, see $log"
    status=1
  else
    echo "$line $figure $unit"
  fi
done

exit $status
