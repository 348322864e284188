#!/usr/bin/env bash
# ==============================================================================
# run_depths.sh : workload rate and loaded walk steps at tracker depths
# ==============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tb/depths
limit=0.993
step_limit=6
rate_depths=" 32 48 "
walk_depths=" 16 48 "
passed=0
failed=0

cd "$root"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v tests/unit/ICGx1_ASAP7_75t_R.v"

count() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# ------------------------------------------------------------------------------
# Rate: run the workload at a latency, judge lines per cycle
# ------------------------------------------------------------------------------

judge() {
  local depth=$1 latency=$2 expect=$3
  local log=$work/depth_${depth}_latency_${latency}.log
  "$work/obj_$depth/xce_tb" +test=workload +latency="$latency" +period_ns=1.176 > "$log" 2>&1
  local rate
  rate=$(awk '/^FIGURE lines_per_cycle/ {print $3}' "$log" | tail -1)
  # Verilator's own report lines follow the bench's last line.
  local last
  last=$(grep -v '^- ' "$log" | tail -1)
  local verdict=FAIL
  if [ -n "$rate" ] && [ "$last" = "BENCH PASS" ]; then
    if [ "$expect" = full ] && awk -v r="$rate" -v l="$limit" 'BEGIN {exit !(r >= l)}'; then
      verdict=PASS
    fi
    if [ "$expect" = falls ] && awk -v r="$rate" -v l="$limit" 'BEGIN {exit !(r < l)}'; then
      verdict=PASS
    fi
  fi
  printf '%-5s depth %2d  latency %3d  lines_per_cycle %-8s expected %-5s %s\n' \
    "$verdict" "$depth" "$latency" "${rate:-none}" "$expect" "$last"
  count "$verdict"
}

# ------------------------------------------------------------------------------
# Walk steps: run walks_loaded, judge the largest step
# ------------------------------------------------------------------------------

judge_walks() {
  local depth=$1
  local log=$work/depth_${depth}_walks_loaded.log
  "$work/obj_$depth/xce_tb" +test=walks_loaded +period_ns=1.176 > "$log" 2>&1
  local step
  step=$(awk '/^FIGURE walk_step_cycles_loaded/ {print $3}' "$log" | tail -1)
  local last
  last=$(grep -v '^- ' "$log" | tail -1)
  local verdict=FAIL
  if [[ "$step" =~ ^[0-9]+$ ]] && [ "$step" -le "$step_limit" ] && [ "$last" = "BENCH PASS" ]; then
    verdict=PASS
  fi
  printf '%-5s depth %2d  walks_loaded  walk_step_cycles_loaded %-4s limit %d  %s\n' \
    "$verdict" "$depth" "${step:-none}" "$step_limit" "$last"
  count "$verdict"
}

# ------------------------------------------------------------------------------
# Depths: rate at 32 and 48, walk steps at 16 and 48
# ------------------------------------------------------------------------------

for depth in 16 32 48; do
  rate=0
  walks=0
  [[ $rate_depths == *" $depth "* ]] && rate=1
  [[ $walk_depths == *" $depth "* ]] && walks=1
  cases=$((2 * rate + walks))

  copy=$work/rtl_$depth
  rm -rf "$copy" "$work/obj_$depth"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"

  # The parameter's default on the top's declaration line is the only edit.
  sed -i -E "s/^(\s*parameter\s+int\s+READ_TRACKER_DEPTH\s*=\s*)[0-9]+/\1$depth/" "$copy/xce.sv"
  if ! grep -Eq "^\s*parameter\s+int\s+READ_TRACKER_DEPTH\s*=\s*$depth\b" "$copy/xce.sv"; then
    echo "FAIL  depth $depth: READ_TRACKER_DEPTH not found on the top's parameter line"
    failed=$((failed + cases))
    continue
  fi

  copied=$(echo "$files" | sed "s#rtl/#$copy/#g")
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module xce_tb -Itb --timescale 1ns/1ps \
      $copied $models tb/xce_tb.sv -Mdir "$work/obj_$depth" -o xce_tb \
      > "$work/build_$depth.log" 2>&1; then
    echo "FAIL  depth $depth: build failed, see $work/build_$depth.log"
    failed=$((failed + cases))
    continue
  fi

  if [ "$rate" -eq 1 ]; then
    judge "$depth" "$depth" full
    judge "$depth" $((depth * 3 / 2)) falls
  fi
  if [ "$walks" -eq 1 ]; then
    judge_walks "$depth"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
