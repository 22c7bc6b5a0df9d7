#!/bin/bash
# Targets report on small good and broken cases
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/targets
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Build a case of a level into its own folder
build() {
  local level=$1 name=$2
  echo "Building case $level $name"
  if ! CASE=$name CASE_LEVEL=$level CASE_DIR=$work/${level}_$name PARTITION_DIR=$work/partition_good \
    openroad -exit -no_init $cases/make_case.tcl > "$work/${level}_$name.build.log" 2>&1; then
    echo "FAIL $level $name: the case did not build"
    tail -5 "$work/${level}_$name.build.log"
    failed=$((failed + 1))
  fi
}

# Run the report on a case's database, with the assignments given after the expected line, and compare its exit
# status and one line of its output
check() {
  local level=$1 name=$2 expected_status=$3 expected_line=$4
  shift 4
  local status=0
  env TARGETS_LEVEL=$level TARGETS_DB=$work/$name/final.odb TARGETS_SDC=$cases/case.sdc \
    TARGETS_PARTITION_DIR=$work/partition_good TARGETS_RUN="case $name" TARGETS_PARTITION_RUN="case partition_good" \
    "$@" openroad -exit -no_init scripts/targets_report.tcl > "$work/$name.report" 2>&1 || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.report"; then
    echo "PASS $name: exit $status, $(grep -E "$expected_line" "$work/$name.report" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    grep -E "^(PASS|FAIL|TARGETS)" "$work/$name.report"
    failed=$((failed + 1))
  fi
}

build partition good
build partition slvt_share
for name in good wide_channel aspect; do
  build top $name
done
mkdir -p "$work/partition_no_spef"
cp "$work/partition_good/final.odb" "$work/partition_good/2_floorplan.odb" "$work/partition_no_spef/"

check xpt_partition partition_good 0 "^TARGETS PASS: xpt_partition"
check xpt_partition partition_slvt_share 1 "^FAIL slvt: [3-9][0-9]\.[0-9]% SLVT"
check muhabura_xpt top_good 0 "^TARGETS PASS: muhabura_xpt"
check muhabura_xpt top_wide_channel 1 "^FAIL channels: .*widest 12\.150 um"
check muhabura_xpt top_aspect 1 "^FAIL aspect: .*aspect ratio 1\.500"
check xpt_partition partition_no_spef 2 "^FAIL cannot run: no SPEF"

# Label each figure with its run, and count cells against the specification's estimates
check xpt_partition partition_good 0 "^Figure cells \(case partition_good\): 8 standard cells of the level's own"
check xpt_partition partition_good 0 "^Figure utilization \(case partition_good\): [0-9.]+% at the floorplan"
check xpt_partition partition_good 0 "^Figure clock core_clk at FF \(case partition_good\): insertion delay"
check muhabura_xpt top_good 0 "^Figure utilization \(case top_good\): [0-9.]+% of the [0-9.]+ um2 core"
check muhabura_xpt top_good 0 "^Figure cells-block \(case top_good and case partition_good\): 20 standard cells, 4 at"

# Stop on a missing database, on constraints without a clock, and on a register clock pin without an arrival
(cat $cases/case.sdc; echo "set_case_analysis 0 [get_pins u_flop2/CLK]") > "$work/stopped_flop.sdc"
grep -v -e create_clock -e -clock -e all_clocks $cases/case.sdc > "$work/no_clock.sdc"
check xpt_partition partition_missing 2 "^FAIL cannot run: no database at"
check xpt_partition partition_good 2 "^FAIL cannot run: no clock reaches a register" TARGETS_SDC="$work/no_clock.sdc"
check xpt_partition partition_good 2 "^FAIL cannot run: 1 of 3 core_clk register clock pins have no arrival at SS" \
  TARGETS_SDC="$work/stopped_flop.sdc"
check muhabura_xpt top_good 2 "^FAIL cannot run: no partition database" TARGETS_PARTITION_DIR="$work/partition_missing"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
