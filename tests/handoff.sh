#!/bin/bash
# Hand-off read-back checks on a small good block and broken copies of it
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/handoff
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export HANDOFF_CELL_LIBS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
passed=0
failed=0

# Copy the good case for one test
copy() {
  mkdir -p "$work/$1"
  cp -r $cases/. "$work/$1/"
}

# Run a command and compare its exit status and one line of its output
expect() {
  local name=$1 expected_status=$2 expected_line=$3
  shift 3
  local status=0
  "$@" > "$work/$name.report" 2>&1 || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.report"; then
    echo "PASS $name: exit $status, $(grep -E "$expected_line" "$work/$name.report" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    tail -8 "$work/$name.report"
    failed=$((failed + 1))
  fi
}

readback() {
  scripts/handoff_readback.sh tiny "$work/$1" "$work/$1/signoff"
}

# Check the good case
copy good
expect good 0 "^READBACK PASS: tiny" readback good

# Drop an output pin from the LEF
copy lef_pin
sed -i '/PIN q\[2\]/,/END q\[2\]/d' "$work/lef_pin/tiny.lef"
expect lef_pin 1 "^FAIL q\[2\] \(output\) is a port of .*tiny.v but no signal pin of the LEF" readback lef_pin

# Turn an output pin of the LEF into an input
copy lef_direction
sed -i '/PIN q\[1\]/,/END q\[1\]/s/DIRECTION OUTPUT/DIRECTION INPUT/' "$work/lef_direction/tiny.lef"
expect lef_direction 1 "^FAIL q\[1\] is an output in .*tiny.v but an input in the LEF" readback lef_direction

# Give the netlist a port that the LEF lacks
copy netlist_port
sed -i 's/^module tiny (clk, d, q);/module tiny (clk, d, q, spare);/; s/^  input clk;/  input clk;\n  input spare;/' \
  "$work/netlist_port/tiny.v"
expect netlist_port 1 "^FAIL spare \(input\) is a port of .*tiny.v but no signal pin of the LEF" readback netlist_port

# Break the LEF's syntax, which OpenROAD refuses
copy lef_syntax
sed -i '/^  END q\[0\]$/d' "$work/lef_syntax/tiny.lef"
expect lef_syntax 1 "^FAIL openroad" readback lef_syntax

# Break the slow view's syntax, which OpenROAD and Yosys refuse
copy lib_syntax
sed -i '0,/^    pin("q\[1\]") {/s//    pin("q[1]") { {/' "$work/lib_syntax/tiny_slow.lib"
expect lib_syntax 1 "^FAIL yosys_slow" readback lib_syntax

# Turn the fast view's outputs into inputs, which Yosys then writes so
copy lib_direction
sed -i '/^    bus("q") {/,/direction/s/direction : output;/direction : input;/' "$work/lib_direction/tiny_fast.lib"
expect lib_direction 1 "^FAIL q\[0\] is an input in .*yosys_fast.v but an output in the LEF" readback lib_direction

# Write the slow clock-to-output into the fast view, as a session with both corners loaded does
copy fast_slow
sed 's/tiny_slow/tiny_fast/' "$work/fast_slow/tiny_slow.lib" > "$work/fast_slow/tiny_fast.lib"
expect fast_slow 1 "^FAIL fast: the clock-to-output offset [0-9.]+ ps is outside" readback fast_slow

# Move one output's clock-to-output by 25 ps, as a view from another database would
copy arc_moved
sed -i 's/values("624.00000, 634.00000, 664.00000")/values("649.00000, 659.00000, 689.00000")/;
  s/values("622.00000, 632.00000, 662.00000")/values("647.00000, 657.00000, 687.00000")/' "$work/arc_moved/tiny_typical.lib"
expect arc_moved 1 "^FAIL typical output clk: 3 ports, .*1 over 10 ps" readback arc_moved

# Derate the slow corner by 5% late, as the constraints do, with q[1]'s clock-to-output 200 ps shorter than the
# others: signoff's slacks are those of the derated paths, so the underated view's offsets part by 5% of each arc
# (q[1] 11 ps from the median) unless the check derates the view's arcs too
copy derated
sed -i 's/values("639.00000, 649.00000, 679.00000")/values("439.00000, 449.00000, 479.00000")/;
  s/values("637.00000, 647.00000, 677.00000")/values("437.00000, 447.00000, 477.00000")/' "$work/derated/tiny_slow.lib"
sed -i 's/^\(slack\tmax\toutput setup\t1\t\)0.120000\tq\[1\]/\10.336250\tq[1]/;
  s/^\(slack\tmax\toutput setup\t1\t\)0.090000\tq\[2\]/\10.091600\tq[2]/;
  $a sdc\tset_timing_derate\t-early\t0.950000\nsdc\tset_timing_derate\t-late\t1.050000' \
  "$work/derated/signoff/timing/func/SS/sta.tsv"
expect derated 0 "^PASS slow output clk: 3 ports, offset 235.7 ps, largest deviation 0.0 ps" readback derated

# Name a port that the netlist lacks in the shift constraints
copy sdc_port
echo "set_false_path -to [get_ports spare]" >> "$work/sdc_port/tiny.shift.sdc"
expect sdc_port 1 "^FAIL sdc_shift: status [0-9]+, [1-9][0-9]* warnings" readback sdc_port

# Leave out signoff's report of one corner
copy no_signoff
rm "$work/no_signoff/signoff/timing/func/TT/sta.tsv"
expect no_signoff 1 "^LIBERTY TIMING FAIL: cannot run: no file .*TT/sta.tsv" readback no_signoff

# Stop a step whose routed result is missing, naming it
expect missing_input 1 "^handoff: missing $work/none/final.odb" scripts/handoff_inputs.sh "$work/step.inputs" \
  $cases/tiny.lef "$work/none/final.odb"

# Write the manifest of the good case, and refuse it after a failed read-back
for name in tiny.gds tiny.def tiny_slow.spef tiny_typical.spef tiny_fast.spef tiny.scan.rst; do
  echo "$name" > "$work/good/$name"
done
readback good > "$work/good.readback" 2>&1
rm -rf "$work/good/signoff"
expect manifest 0 "^tiny\.lef +LEF abstract +run 0 \(abc1234\) +$(sha256sum $cases/tiny.lef | cut -d' ' -f1)" \
  scripts/handoff_manifest.sh tiny "$work/good" "run 0" abc1234 "$work/good.readback" tiny.lef
expect manifest_unchecked 1 "did not pass" scripts/handoff_manifest.sh tiny "$work/good" "run 0" abc1234 \
  "$work/lef_pin.report"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
