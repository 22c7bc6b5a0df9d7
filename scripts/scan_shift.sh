#!/bin/bash
# Scan shift simulation
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

if [ $# -lt 2 ]; then
  fail "usage: scripts/scan_shift.sh LEVEL NETLIST... (the top needs the partition's netlist too)"
fi
level=$1
shift
work=${SCAN_SHIFT_DIR:-build/ownsim/scan_shift_$level}
time_limit=${SCAN_SHIFT_SECONDS:-3600}

# Check the inputs and tools
case $level in
  xpt_partition) define= ;;
  muhabura_xpt) define=-DSCAN_TOP ;;
  *) fail "unknown level $level" ;;
esac
for netlist in "$@"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done
for tool in tclsh iverilog vvp perl timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_files="$kit_models/asap7sc7p5t_AO_RVT_TT_201020.v $kit_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit_models/asap7sc7p5t_OA_RVT_TT_201020.v $kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $kit_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit_models/empty.v"
for file in $kit_files; do
  [ -s "$file" ] || fail "no kit model $file"
done
mkdir -p "$work"

# Derive the LVT and SLVT models from the kit's RVT models, which are the only ones it has, and leave out the
# RVT clock gate that the project models itself. Flop and latch outputs get 10 ps of delay, because with
# zero-delay clock buffers a flop deeper in the clock tree would otherwise take its neighbour's new value in
# the same edge.
echo "Deriving cell models in $work/asap7_cells.v"
perl -0777 -ne '
  s/\bbuf \((QN?), (int_fwire_IQN?)\);/buf #(0.01) ($1, $2);/g;
  (my $rvt = $_) =~ s/\bmodule ICGx1_ASAP7_75t_R\b.*?\bendmodule\b//s;
  print $rvt;
  s/\bprimitive\b.*?\bendprimitive\b//gs;
  for my $vt ("L", "SL") {
    (my $copy = $_) =~ s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g;
    print $copy;
  }' $kit_files > "$work/asap7_cells.v" || fail "cannot derive the cell models"

# Trace the chains in the netlist
echo "Tracing the chains of $level in $*"
tclsh scripts/scan_chains.tcl "$level" "$work/chains.args" "$@" | tee "$work/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains could not be traced"
chains=$(grep -c "^Chain [0-9]*:" "$work/chains.log")

# Build the bench on the netlist with the project's macro and clock gate models
echo "Compiling the bench"
iverilog -g2012 $define -o "$work/scan_shift.vvp" -s scan_shift_tb tests/scan_shift_tb.sv \
  tb/models/fakeram7_2048x39.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv "$@" \
  -l "$work/asap7_cells.v" > "$work/compile.log" 2>&1
compile_status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | grep -iE "error|unknown" | head -20
[ $compile_status -eq 0 ] || fail "the bench did not compile (see $work/compile.log)"

# Shift
echo "Running the shift simulation (at most $time_limit s)"
timeout "$time_limit" vvp -n "$work/scan_shift.vvp" $(cat "$work/chains.args") > "$work/scan_shift.log" 2>&1
run_status=$?
grep -E "^(Flushing|Shifting|PASS|FAIL|SCAN SHIFT|ERROR)" "$work/scan_shift.log"
[ $run_status -ne 124 ] || fail "time-out after $time_limit s"
[ $run_status -eq 0 ] || fail "the simulation stopped with status $run_status"
passed=$(grep -c "^PASS chain" "$work/scan_shift.log")
verdict=$(grep -E '^SCAN SHIFT' "$work/scan_shift.log" | tail -1)
if [ "$verdict" != "SCAN SHIFT PASS" ] || [ "$passed" -ne "$chains" ]; then
  fail "$passed of $chains chains shift correctly"
fi
echo "SCAN SHIFT PASS: $level, $chains chains"
