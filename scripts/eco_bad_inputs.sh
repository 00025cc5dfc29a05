#!/usr/bin/env bash
# Bad inputs for a revision's bench checks: each one must make the bench report its own check
# scripts/eco_bad_inputs.sh FOLDER, for example scripts/eco_bad_inputs.sh eco/lane_disable
#
# FOLDER/bad_inputs/NAME.patch changes a copy of the patched sources (RTL or bench stimulus)
# so that one check of the bench must fail. Its header names the bench run and the message:
#   # run: +test=lane_disable +seed=12 +section=drain
#   # expect: bins of age limit 0 launched with DRAIN at 0
# The unchanged sources run every named run too and must pass it. A bad input passes only
# when its run ends in BENCH FAIL (with its error count) and an ERROR line holds the message.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
folder=${1:?usage: scripts/eco_bad_inputs.sh FOLDER}
eco=$root/$folder
[ -f "$eco/rtl.patch" ] && [ -f "$eco/bench.patch" ] || { echo "no rtl.patch and bench.patch in $folder"; exit 1; }
ls "$eco"/bad_inputs/*.patch > /dev/null 2>&1 || { echo "no bad inputs in $folder/bad_inputs"; exit 1; }

earlier=()
period_ns=1.25
if [ -f "$eco/mutants/settings.sh" ]; then
  # shellcheck source=/dev/null
  source "$eco/mutants/settings.sh"
fi

out=${OUT:-$root/build/eco_bad_inputs/$(basename "$eco")}
jobs=${JOBS:-4}
cells=$(ls "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

rm -rf "$out"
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

header() {
  local value
  value=$(sed -n "s/^# $2: //p" "$1" | head -1)
  [ -n "$value" ] || { echo "$1 has no '# $2:' line" >&2; return 1; }
  echo "$value"
}

names=()
for bad in "$eco"/bad_inputs/*.patch; do
  header "$bad" run > /dev/null && header "$bad" expect > /dev/null || exit 1
  names+=("$(basename "$bad" .patch)")
done

build() {
  local name=$1
  local work=$out/$name
  cp -r "$out/source" "$work"
  if [ "$name" != none ]; then
    (cd "$work" && patch -s -p1 < "$eco/bad_inputs/$name.patch") || return 1
  fi
  (cd "$work" &&
    verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
      --top-module wgc_tb -Mdir obj -o wgc_tb macros/*.sv $cells $rtl_files $bench_files &&
    make -s -C obj -f Vwgc_tb.mk OPT_FAST=-O0 OPT_GLOBAL=-O0) > "$work/build.log" 2>&1
}

# run WORK NAME ARGS: the bench's verdict line, "timeout" or "crash"
run() {
  local log=$out/$1/$2.log
  local status=0
  # shellcheck disable=SC2086
  (cd "$out/$1" && timeout 900 obj/wgc_tb $3 +period_ns=$period_ns) > "$log" 2>&1 || status=$?
  if [ "$status" = 124 ]; then echo timeout; return; fi
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  echo "${verdict:-crash}"
}

active=0
for name in none "${names[@]}"; do
  build "$name" || echo "build failed" > "$out/$name.build" &
  active=$((active + 1))
  if [ "$active" -ge "$jobs" ]; then wait -n; active=$((active - 1)); fi
done
wait

status=0
for name in none "${names[@]}"; do
  if [ -f "$out/$name.build" ]; then echo "$name: build failed, see $out/$name/build.log"; status=1; fi
done
[ "$status" = 0 ] || exit 1

check() {
  local name=$1
  local bad=$eco/bad_inputs/$name.patch
  local args expect reference verdict
  args=$(header "$bad" run)
  expect=$(header "$bad" expect)
  reference=$(run none "$name" "$args")
  verdict=$(run "$name" run "$args")
  if [ "$reference" != "BENCH PASS" ]; then
    echo "$name: unchanged sources give '$reference' on $args, so no verdict"
    return 1
  fi
  if [[ $verdict == "BENCH FAIL"* ]] && grep -E '^ERROR' "$out/$name/run.log" | grep -qF -- "$expect"; then
    echo "$name: failed as expected on $args: $(grep -E '^ERROR' "$out/$name/run.log" | grep -F -- "$expect" | head -1)"
    return 0
  fi
  echo "$name: '$verdict' on $args without the error '$expect'"
  return 1
}

active=0
for name in "${names[@]}"; do
  check "$name" > "$out/$name.result" 2>&1 || echo fail >> "$out/$name.status" &
  active=$((active + 1))
  if [ "$active" -ge "$jobs" ]; then wait -n; active=$((active - 1)); fi
done
wait
for name in "${names[@]}"; do
  cat "$out/$name.result"
  [ ! -f "$out/$name.status" ] || status=1
done
exit $status
