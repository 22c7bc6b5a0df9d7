#!/bin/bash
# Floorplan check on broken copies of the placed partition
set -u
cd "$(dirname "$0")/.."
source_dir=${1:-build/xpt_partition}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run the check on a folder and compare its exit status and one line of its output
check() {
  local name=$1 folder=$2 expected_status=$3 expected_line=$4
  local status=0
  CHECK_LEVEL=xpt_partition CHECK_DIR=$folder openroad -exit scripts/check_floorplan.tcl > "$work/$name.report" 2>&1 \
    || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.report"; then
    echo "PASS $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    grep -E "FAIL|cannot" "$work/$name.report"
    failed=$((failed + 1))
  fi
}

for case_name in macro_orientation broken_chain pin_layer; do
  echo "Building case $case_name from $source_dir"
  mkdir -p "$work/$case_name"
  cp "$source_dir/2_floorplan.odb" "$work/$case_name/" 2>/dev/null
  if ! CASE=$case_name SOURCE_DB=$source_dir/6_place.odb CASE_DB=$work/$case_name/6_place.odb \
    openroad -exit tests/cases/check_floorplan/break_placement.tcl > "$work/$case_name.build.log" 2>&1; then
    echo "FAIL $case_name: the case did not build"
    tail -3 "$work/$case_name.build.log"
    failed=$((failed + 1))
  fi
done

check macro_orientation "$work/macro_orientation" 1 "^FAIL macro .*: MY "
check broken_chain "$work/broken_chain" 1 "^FAIL scan chain [0-9]+: .*ends at none"
check pin_layer "$work/pin_layer" 1 "^FAIL pin-sides: 1 of "
mkdir -p "$work/missing"
check missing "$work/missing" 2 "cannot run: no file"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
