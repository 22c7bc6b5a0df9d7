#!/bin/bash
# Clock gate test enable case on the good netlist and broken copies of it
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/icg_test_enable
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run the case on a netlist and compare its exit status and one line of its output
check() {
  local name=$1 expected_status=$2 expected_line=$3 netlist=$4
  local status=0
  ICG_CASE_NETLIST=$netlist sta -no_init -exit $cases/check.tcl > "$work/$name.report" 2>&1 || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.report"; then
    echo "PASS $name: exit $status, $(grep -E "$expected_line" "$work/$name.report" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    grep -E "^(PASS|FAIL|ICG)" "$work/$name.report"
    failed=$((failed + 1))
  fi
}

# Leave the gate's clock pin open, and clock the capture flop ahead of the gate
echo "Building the broken netlists"
sed 's/u_gate (.CLK(clk)/u_gate (.CLK()/' $cases/case.v > "$work/open_clock.v"
sed 's/u_capture (.CLK(gated_clk)/u_capture (.CLK(clk)/' $cases/case.v > "$work/ungated.v"

check good 0 "^ICG TEST ENABLE PASS" $cases/case.v
check open_clock 1 "^FAIL free, .*rising edge at u_capture/CLK no" "$work/open_clock.v"
check ungated 1 "^FAIL se1, .*rising edge at u_capture/CLK yes" "$work/ungated.v"
check missing 2 "^FAIL cannot run: no netlist" "$work/missing.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
