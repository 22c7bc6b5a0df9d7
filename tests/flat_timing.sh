#!/bin/bash
# Flat timing check on a small good case and broken copies of it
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
  shift 2; [ $# -gt 0 ] && shift
  if ! env SPEF_MODULE=$module SPEF_FILE=$file SPEF_DROP_NET=$drop "$@" sta -no_init -exit $cases/write_spef.tcl \
    > "$file.log" 2>&1; then
    echo "FAIL the case's SPEF for $module did not build"
    tail -3 "$file.log"
    failed=$((failed + 1))
  fi
}

# Run the check with the good inputs, overridden by the assignments given, and compare its exit status and one
# line of its output
check() {
  local name=$1 expected_status=$2 expected_line=$3
  shift 3
  local status=0
  env FLAT_TOP=case_top FLAT_PARTITION=case_partition FLAT_PARTITION_COUNT=2 FLAT_MODE=func FLAT_CORNER=slow \
    FLAT_TOP_NETLIST=$cases/top.v FLAT_PARTITION_NETLIST=$cases/partition.v FLAT_SDC=$cases/case.sdc \
    FLAT_TOP_SPEF=$work/top.spef FLAT_PARTITION_SPEF=$work/partition.spef FLAT_THREADS=1 "$@" \
    sta -no_init -exit scripts/flat_timing.tcl > "$work/$name.report" 2>&1 || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.report"; then
    echo "PASS $name: exit $status, $(grep -E "$expected_line" "$work/$name.report" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    grep -E "^(PASS|FAIL|FLAT)" "$work/$name.report"
    failed=$((failed + 1))
  fi
}

echo "Building the case's parasitics"
write_spef case_top "$work/top.spef"
write_spef case_partition "$work/partition.spef"
write_spef case_partition "$work/missing_net.spef" n_in
# The port reference case: a slow wire on the top's clock branch clk_slow, and on the partitions' gated clock, which
# puts the partitions' registers about 230 ps after the top's
write_spef case_top "$work/reference_top.spef" "" SPEF_TOP_NETLIST=$cases/reference_top.v SPEF_SLOW_NET="clk_slow 2 50"
write_spef case_partition "$work/reference_partition.spef" "" SPEF_SLOW_NET="gated_clk 0.6 30"

# Hold the clock gates' test enables at 1 as in shift mode, hold one gate's enable at 1, name a port that does not
# exist, and shorten the period below the paths
echo "Building the broken constraints and netlists"
sed 's/set_case_analysis 0/set_case_analysis 1/' $cases/case.sdc > "$work/shift.sdc"
(cat $cases/case.sdc; echo "set_case_analysis 1 [get_pins u_part0/u_clock_gate/ENA]") > "$work/stuck_enable.sdc"
sed 's/\[get_ports din\]/[get_ports din_in]/' $cases/case.sdc > "$work/wrong_port.sdc"
sed 's/-period 500/-period 120/' $cases/case.sdc > "$work/short_period.sdc"

# Rename the partition's module, name a cell that no library has, cut the clock of one copy, and define one
# module in both netlists
sed 's/module case_partition/module other_partition/' $cases/partition.v > "$work/renamed.v"
sed 's/INVx2_ASAP7_75t_L/INVx2_ASAP7_75t_Q/' $cases/partition.v > "$work/unknown_cell.v"
sed 's/u_part1 (.clk(clk_leaf)/u_part1 (.clk()/' $cases/top.v > "$work/no_clock.v"
sed 's/-max 368/-max 400/' $cases/reference.sdc > "$work/reference_miss.sdc"
for level in top partition; do
  (cat $cases/$level.v; echo "module shared (a); input a; endmodule") > "$work/shared_$level.v"
done

check good_setup 0 "^PASS parasitics: 0 loaded drivers .*, 2 of 2 unannotated drivers left out for want of a load"
check good_hold 0 "^FLAT TIMING PASS: func fast" FLAT_CORNER=fast
check shift_gates 0 "^Note: 2 of 2 clock gate test enables held at 0" FLAT_SDC="$work/shift.sdc" FLAT_CORNER=fast
check missing_net 1 "^FAIL parasitics: [1-9][0-9]* loaded drivers not fully annotated" FLAT_PARTITION_SPEF="$work/missing_net.spef"
check wrong_port 1 "^FAIL sdc: [1-9][0-9]* warnings" FLAT_SDC="$work/wrong_port.sdc"
check setup_miss 1 "^FAIL setup func slow: worst slack -[0-9]" FLAT_SDC="$work/short_period.sdc"
check stuck_enable 1 "^FAIL clock_gates: 1 of 2 clock gates with ENA constant 1" FLAT_SDC="$work/stuck_enable.sdc"
check no_clock 1 "^FAIL constrained: [1-9][0-9]* check_setup findings" FLAT_TOP_NETLIST="$work/no_clock.v"
check shared_module 1 "^FAIL link: .*1 modules defined in both netlists" FLAT_TOP_NETLIST="$work/shared_top.v" \
  FLAT_PARTITION_NETLIST="$work/shared_partition.v"
check renamed 2 "^FAIL cannot run: the partition netlist must define case_partition" \
  FLAT_PARTITION_NETLIST="$work/renamed.v"
check unlinked 2 "^FAIL cannot run: case_top does not link" FLAT_PARTITION_NETLIST="$work/unknown_cell.v"
# The port budgets count from the top's own register nearest the mean on the extracted wires, as signoff takes it
# at the top, and they can still miss
reference=(FLAT_TOP_NETLIST=$cases/reference_top.v FLAT_TOP_SPEF="$work/reference_top.spef"
  FLAT_PARTITION_SPEF="$work/reference_partition.spef")
check reference_top_registers 0 "^Note: port reference of clk: u_mid/CLK .*mean over 4 registers" \
  "${reference[@]}" FLAT_SDC=$cases/reference.sdc
check reference_passes 0 "^FLAT TIMING PASS: func slow" "${reference[@]}" FLAT_SDC=$cases/reference.sdc
check reference_input_miss 1 "^FAIL setup func slow: worst slack -[0-9]" "${reference[@]}" \
  FLAT_SDC="$work/reference_miss.sdc"
check missing_file 2 "^FAIL cannot run: no top SPEF" FLAT_TOP_SPEF="$work/missing.spef"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
