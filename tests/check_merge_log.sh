#!/bin/bash
# GDS merge log check on broken copies of a clean log
set -u
cd "$(dirname "$0")/.."
clean=tests/cases/merge_log/partition_run07.log
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run the check on a log and compare its exit status and one line of its output
check() {
  local name=$1 log=$2 expected_status=$3 expected_line=$4
  local status=0
  scripts/check_merge_log.sh "$log" > "$work/$name.report" 2>&1 || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.report"; then
    echo "PASS $name: exit $status, $(grep -E "$expected_line" "$work/$name.report" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    cat "$work/$name.report"
    failed=$((failed + 1))
  fi
}

# Build the broken copies
echo "Building cases from $clean"
sed '3a Warning: Macro not found in LEF file: INVx1_ASAP7_75t_R - creating dummy macro (line=299777, cell=, file=6_final.def)' \
  "$clean" > "$work/missing_macro.log"
head -n 5 "$clean" > "$work/unfinished.log"

check clean "$clean" 0 "^MERGE LOG PASS"
check missing_macro "$work/missing_macro.log" 1 "^MERGE LOG FAIL: 1 macros missing"
check unfinished "$work/unfinished.log" 1 "^MERGE LOG FAIL: the log does not report"
check no_log "$work/none.log" 1 "^MERGE LOG FAIL: no log"

echo "check_merge_log tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
