#!/bin/bash
# Clock insertion measurement on the flat timing case and broken copies of it
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/flat_timing
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Write the parasitics of one module of the case, less one net if a third argument names it
write_spef() {
  local module=$1 file=$2 drop=${3:-}
  if ! SPEF_MODULE=$module SPEF_FILE=$file SPEF_DROP_NET=$drop sta -no_init -exit $cases/write_spef.tcl \
    > "$file.log" 2>&1; then
    echo "FAIL the case's SPEF for $module did not build"
    tail -3 "$file.log"
    failed=$((failed + 1))
  fi
}

# Run the measurement with the good inputs, overridden by the assignments given, and compare its exit status and
# one line of its output
check() {
  local name=$1 expected_status=$2 expected_line=$3
  shift 3
  local status=0
  env CLOCK_TOP=case_top CLOCK_PARTITION=case_partition CLOCK_PARTITION_COUNT=2 CLOCK_NAMES=clk \
    CLOCK_PARTITION_CLOCKS=clk CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_LABEL="the test case" \
    CLOCK_TOP_NETLIST=$cases/top.v CLOCK_PARTITION_NETLIST=$cases/partition.v CLOCK_SDC=$cases/case.sdc \
    CLOCK_TOP_SPEF=$work/top.spef CLOCK_PARTITION_SPEF=$work/partition.spef CLOCK_THREADS=1 "$@" \
    sta -no_init -exit scripts/clock_insertion.tcl > "$work/$name.report" 2>&1 || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.report"; then
    echo "PASS $name: exit $status, $(grep -E "$expected_line" "$work/$name.report" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    grep -E "^(Figure|FAIL|CLOCK)" "$work/$name.report"
    failed=$((failed + 1))
  fi
}

echo "Building the case's parasitics"
write_spef case_top "$work/top.spef"
write_spef case_partition "$work/partition.spef"
write_spef case_partition "$work/missing_clock_net.spef" gated_clk

# Hold the clock gates' test enables at 1 as in shift mode, hold one gate's enable at 1, stop the clock of one copy
# at its gate, and add a second clock that only a top register has
echo "Building the broken constraints"
sed 's/set_case_analysis 0/set_case_analysis 1/' $cases/case.sdc > "$work/shift.sdc"
(cat $cases/case.sdc; echo "set_case_analysis 1 [get_pins u_part0/u_clock_gate/ENA]") > "$work/stuck_enable.sdc"
(cat $cases/case.sdc; echo "set_case_analysis 0 [get_pins u_part1/u_clock_gate/CLK]") > "$work/stopped_clock.sdc"
(cat $cases/case.sdc; echo "create_clock -name hclk -period 1000 [get_pins u_capture/CLK]") > "$work/top_clock.sdc"

check good_slow 0 "^Figure clock clk func SS all +4 pins"
check good_fast 0 "^CLOCK INSERTION MEASURED: func FF" CLOCK_CORNER=fast
check good_partition 0 "^Figure clock clk func SS u_part1 +1 pins"
check shift_gates 0 "^Figure clock clk shift SS all +4 pins" CLOCK_SDC="$work/shift.sdc" CLOCK_MODE=shift
check stuck_enable 2 "^FAIL cannot run: 1 clk register clock pins have no arrival" CLOCK_SDC="$work/stuck_enable.sdc"
check stopped_clock 2 "^FAIL cannot run: 1 clk register clock pins have no arrival: u_part1/u_register/CLK" \
  CLOCK_SDC="$work/stopped_clock.sdc"
check top_clock 0 "^Figure clock hclk func SS top +1 pins" CLOCK_SDC="$work/top_clock.sdc" CLOCK_NAMES="clk hclk"
check top_clock_in_partitions 2 "^FAIL cannot run: hclk reaches no register of u_part0" \
  CLOCK_SDC="$work/top_clock.sdc" CLOCK_NAMES="clk hclk" CLOCK_PARTITION_CLOCKS="clk hclk"
check missing_clock 2 "^FAIL cannot run: no clock hclk in the constraints" CLOCK_NAMES="clk hclk"
check missing_parasitics 2 "^FAIL cannot run: 0 warnings or errors in the SPEF and [1-9][0-9]* loaded drivers" \
  CLOCK_PARTITION_SPEF="$work/missing_clock_net.spef"
check missing_file 2 "^FAIL cannot run: no partition SPEF" CLOCK_PARTITION_SPEF="$work/missing.spef"
check wrong_count 2 "^FAIL cannot run: case_top links 2 of 4 case_partition instances" CLOCK_PARTITION_COUNT=4
check no_label 2 "^FAIL cannot run: CLOCK_LABEL is not set" CLOCK_LABEL=

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
