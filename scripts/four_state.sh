#!/bin/bash
# Four-state reset simulation
set -u
cd "$(dirname "$0")/.."
rtl=${FOUR_STATE_RTL:-rtl}
work=${FOUR_STATE_DIR:-build/ownsim/four_state}
time_limit=${FOUR_STATE_SECONDS:-1200}

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

# Check the inputs and tools
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
packages=$(ls "$rtl"/*_pkg.sv 2> /dev/null)
modules=$(ls "$rtl"/*.sv 2> /dev/null | grep -v "_pkg\.sv$")
[ -n "$modules" ] || fail "no RTL in $rtl"
models="tb/models/fakeram7_2048x39.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv"
mkdir -p "$work"

# Build the bench on the RTL with Icarus
echo "Compiling the bench on $rtl"
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb tests/four_state_tb.sv $packages $modules $models \
  > "$work/compile.log" 2>&1
compile_status=$?
grep -v "sorry: constant selects in always_\* processes" "$work/compile.log" | head -20
[ $compile_status -eq 0 ] || fail "the bench did not compile (see $work/compile.log)"

# Run
echo "Running the four-state simulation (at most $time_limit s)"
timeout "$time_limit" vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1
run_status=$?
grep -v "\$finish called" "$work/four_state.log"
[ $run_status -ne 124 ] || fail "time-out after $time_limit s"
[ $run_status -eq 0 ] || fail "the simulation stopped with status $run_status"
if [ "$(grep -E '^FOUR STATE' "$work/four_state.log" | tail -1)" != "FOUR STATE PASS" ] \
  || grep -Eq "^(FAIL|MISS|ERROR)" "$work/four_state.log"; then
  fail "$(grep -c '^FAIL' "$work/four_state.log") signals were unknown or broke a reset rule"
fi
echo "FOUR STATE PASS: no checked output was unknown after reset"
