#!/usr/bin/env bash
# ECO mutants: each one must fail some bench run of the patched sources
# scripts/eco_mutants.sh FOLDER [EARLIER_PATCH ...], for example scripts/eco_mutants.sh eco/lane_disable
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
folder=${1:?usage: scripts/eco_mutants.sh FOLDER [EARLIER_PATCH ...]}
shift
eco=$root/$folder
[ -f "$eco/rtl.patch" ] && [ -f "$eco/bench.patch" ] || { echo "no rtl.patch and bench.patch in $folder"; exit 1; }

# A revision made on an earlier one names the earlier patches and its clock in
# mutants/settings.sh; patches given after the folder take the place of that list.
earlier=()
period_ns=1.25
if [ -f "$eco/mutants/settings.sh" ]; then
  # shellcheck source=/dev/null
  source "$eco/mutants/settings.sh"
fi
if [ $# -gt 0 ]; then
  earlier=("$@")
fi

out=${OUT:-$root/build/eco_mutants/$(basename "$eco")}
jobs=${JOBS:-4}
optimize=${OPTIMIZE:--O0}
cells=$(ls "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

rm -rf "$out"
mkdir -p "$out"

# patched sources
mkdir -p "$out/source"
cp -r "$root/rtl" "$root/tb" "$root/model" "$root/macros" "$root/design.json" "$out/source/"
for patch_file in "${earlier[@]}" "$folder/rtl.patch" "$folder/bench.patch"; do
  case $patch_file in
    /*) ;;
    *) patch_file=$root/$patch_file ;;
  esac
  (cd "$out/source" && patch -s -p1 < "$patch_file") || { echo "$patch_file does not apply"; exit 1; }
done

rtl_files=$(cd "$out/source" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_files=$(cd "$out/source" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
mapfile -t runs < <(cd "$out/source" && python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

# One copy per mutant, plus the unchanged sources as a reference that must pass
names=(none)
for mutant in "$eco"/mutants/*.patch; do
  names+=("$(basename "$mutant" .patch)")
done

build() {
  local name=$1
  local work=$out/$name
  cp -r "$out/source" "$work"
  if [ "$name" != none ]; then
    (cd "$work" && patch -s -p1 < "$eco/mutants/$name.patch") || return 1
  fi
  # The design's evaluation lands in one large C++ file: at -O0 it compiles in about a minute,
  # where -O1 takes over ten, and the runs are still short enough
  (cd "$work" &&
    verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
      --top-module wgc_tb -Mdir obj -o wgc_tb macros/*.sv $cells $rtl_files $bench_files &&
    make -s -C obj -f Vwgc_tb.mk OPT_FAST="$optimize" OPT_GLOBAL="$optimize") > "$work/build.log" 2>&1
}

# The first failing run decides; a crash or a time-out counts as a failure
bench() {
  local name=$1
  local work=$out/$name
  local index=0
  for args in "${runs[@]}"; do
    index=$((index + 1))
    local log=$work/run$index.log
    # shellcheck disable=SC2086
    (cd "$work" && timeout 600 obj/wgc_tb $args +period_ns=$period_ns) > "$log" 2>&1 || true
    if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
      echo "$args"
      return 0
    fi
  done
  echo ""
}

run_one() {
  local name=$1
  if ! build "$name"; then
    echo "build failed" > "$out/$name.result"
    return 0
  fi
  bench "$name" > "$out/$name.result"
}

active=0
for name in "${names[@]}"; do
  run_one "$name" &
  active=$((active + 1))
  if [ "$active" -ge "$jobs" ]; then
    wait -n
    active=$((active - 1))
  fi
done
wait

status=0
reference=$(cat "$out/none.result")
if [ -n "$reference" ]; then
  echo "unchanged sources: $reference fails, so no verdict on the mutants"
  status=1
fi
for name in "${names[@]:1}"; do
  result=$(cat "$out/$name.result")
  if [ "$result" = "build failed" ]; then
    echo "$name: build failed, see $out/$name/build.log"
    status=1
  elif [ -n "$result" ]; then
    echo "$name: killed by $result"
  else
    echo "$name: survived"
    status=1
  fi
done

exit $status
