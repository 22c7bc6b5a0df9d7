#!/bin/bash
# Four-state reset simulation on RTL with a flop left without reset
set -u
cd "$(dirname "$0")/.."
rtl=${FOUR_STATE_RTL:-rtl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run the simulation on an RTL folder and compare its exit status and one line of its output
check() {
  local name=$1 folder=$2 expected_status=$3 expected_line=$4
  local status=0
  FOUR_STATE_RTL=$folder FOUR_STATE_DIR=$work/$name FOUR_STATE_SECONDS=600 scripts/four_state.sh \
    > "$work/$name.report" 2>&1 || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.report"; then
    echo "PASS $name: exit $status, $(grep -E "$expected_line" "$work/$name.report" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    grep -E "FAIL|error" "$work/$name.report" | head -5
    failed=$((failed + 1))
  fi
}

# Build the broken RTL copies
for fault in waiting out_valid; do
  echo "Building case $fault from $rtl"
  tclsh tests/cases/four_state/remove_reset.tcl $fault "$rtl" "$work/rtl_$fault" || failed=$((failed + 1))
done

check waiting "$work/rtl_waiting" 1 "^FAIL stat_armed: [0-9]+ misses"
check out_valid "$work/rtl_out_valid" 1 "^FAIL sdi_out_valid low three core cycles after core_rst_n falls"
check missing "$work/missing" 1 "^FOUR STATE FAIL: no RTL"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
