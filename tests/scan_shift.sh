#!/bin/bash
# Scan shift simulation on small good and broken netlists
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/scan_shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run the simulation on a case and compare its exit status and one line of its output
check() {
  local name=$1 expected_status=$2 expected_line=$3
  shift 3
  local status=0
  SCAN_SHIFT_DIR=$work/$name SCAN_SHIFT_SECONDS=300 scripts/scan_shift.sh "$@" > "$work/$name.report" 2>&1 \
    || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.report"; then
    echo "PASS $name: exit $status, $(grep -E "$expected_line" "$work/$name.report" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    tail -5 "$work/$name.report"
    failed=$((failed + 1))
  fi
}

# Build the broken netlists
for fault in stuck_enable lost_clock broken_chain port_buffer; do
  echo "Building case $fault"
  tclsh $cases/break_netlist.tcl $fault "$work/$fault.v" || failed=$((failed + 1))
done

check partition 0 "^SCAN SHIFT PASS: xpt_partition, 2 chains" xpt_partition $cases/partition.v
check top 0 "^SCAN SHIFT PASS: muhabura_xpt, 9 chains" muhabura_xpt $cases/top.v $cases/partition.v
check stuck_enable 1 "^FAIL chain 0: [0-9]+ flops, [1-9][0-9]* misses" xpt_partition "$work/stuck_enable.v"
check lost_clock 1 "^FAIL chain 1: flush clock [0-9]+, scan_out is x" xpt_partition "$work/lost_clock.v"
check broken_chain 1 "^FAIL chain 1: .*stops after 1 scan flops" xpt_partition "$work/broken_chain.v"
check port_buffer 1 "^FAIL chain 0: .*scan_out\[0\] has 2 drivers" xpt_partition "$work/port_buffer.v"
check missing 1 "^SCAN SHIFT FAIL: no netlist" xpt_partition "$work/missing.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
