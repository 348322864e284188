#!/usr/bin/env bash
# ==============================================================================
# listed_misses_test.sh : scripts/listed_misses.py on the logs and pending
#                         lists of tests/cases/listed_misses
# ==============================================================================

set -u
cd "$(dirname "$0")/.."
cases=tests/cases/listed_misses
passed=0
failed=0

# expect VERDICT TEXT CHECK LOG STATUS PENDING: the first word of the
# script's line must be VERDICT and the line must hold TEXT
expect() {
  local verdict=$1 text=$2
  shift 2
  local line status
  line=$(python3 scripts/listed_misses.py "$@")
  status=$?
  local want=1
  [ "$verdict" = FAIL ] || want=0
  if [ "${line%% *}" = "$verdict" ] && [ "$status" = "$want" ] && [[ "$line" == *"$text"* ]]; then
    passed=$((passed + 1))
  else
    echo "FAIL listed misses on $*: '$line' (exit $status), expected $verdict with '$text'"
    failed=$((failed + 1))
  fi
}

expect OPEN "5 of 6 items fail"                  sram_clock "$cases/sram_listed.txt" 1 "$cases/pending"
expect FAIL "first u_xlate_src.g_way"            sram_clock "$cases/sram_unlisted.txt" 1 "$cases/pending"
expect FAIL "counts 6 items and 5 were read"     sram_clock "$cases/sram_count.txt" 1 "$cases/pending"
expect FAIL "has nothing failing under it"       sram_clock "$cases/sram_pass.txt" 0 "$cases/pending"
expect PASS "eco_sram_clock"                     eco_sram_clock "$cases/sram_pass.txt" 0 "$cases/pending"
expect FAIL "against the log's FAIL verdict"     sram_clock "$cases/sram_listed.txt" 0 "$cases/pending"
expect FAIL "no single PASS or FAIL verdict"     sram_clock "$cases/port_listed.txt" 1 "$cases/pending"
expect OPEN "2 of 2646 items fail"               port_clock "$cases/port_listed.txt" 1 "$cases/pending"
expect FAIL "first clk/u_cmd_queue"              port_clock "$cases/port_unlisted.txt" 1 "$cases/pending"
expect FAIL "no single PASS or FAIL verdict"     port_clock "$cases/port_refused.txt" 1 "$cases/pending"
expect FAIL "u_axi_wr.* has nothing failing"     port_clock "$cases/port_listed.txt" 1 "$cases/pending_stale"
expect FAIL "is not own:CHECK:ITEM"              port_clock "$cases/port_listed.txt" 1 "$cases/pending_bad"
expect FAIL "No such file"                       port_clock "$cases/missing.txt" 1 "$cases/pending"
expect FAIL "no check with items"                floorplan "$cases/port_listed.txt" 1 "$cases/pending"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && echo "PASS listed misses" || { echo "FAIL listed misses"; exit 1; }
