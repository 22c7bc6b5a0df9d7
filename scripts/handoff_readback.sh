#!/bin/bash
# Hand-off read-back checks
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "READBACK FAIL: $*"
  exit 1
}

if [ $# -lt 2 ]; then
  fail "usage: scripts/handoff_readback.sh LEVEL VIEWS_DIR [SIGNOFF_DIR [BLOCK_LIB_STEM]]"
fi
level=$1
views=$2
signoff=${3:-}
block=${4:-}
only=${HANDOFF_READBACK_ONLY:-read,ports,sdc,liberty}
tolerance=${HANDOFF_LIBERTY_TOLERANCE:-10}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Check the tools and the views
for tool in openroad yosys sta tclsh; do
  command -v $tool > /dev/null || fail "no $tool"
done
corners="slow typical fast"
needed="$views/$level.lef $views/$level.v $views/$level.physical.v $views/$level.func.sdc $views/$level.shift.sdc"
for corner in $corners; do
  needed="$needed $views/${level}_$corner.lib"
done
for file in $needed; do
  [ -s "$file" ] || fail "no view $file"
done

# Run one check, keeping its output
run() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$work/$name.log" 2>&1; then
    grep -E "^(PASS|FAIL|Note|Read|OpenROAD read|Ports)|^  " "$work/$name.log"
    echo "PASS $name"
  else
    grep -E "^(PASS|FAIL|Note|Read|OpenROAD read|Ports|LIBERTY|PORTS|Error|ERROR|\[ERROR)|^  " "$work/$name.log" | head -40
    tail -3 "$work/$name.log"
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

# Read the LEF and the Liberty in OpenROAD, and the Liberty in Yosys, which writes each view's cell as a black box
if [[ ,$only, == *,read,* ]]; then
  tech_lef=$kit/lef/asap7_tech_1x_201209.lef
  [ -s "$tech_lef" ] || fail "no technology LEF $tech_lef"
  run openroad env HANDOFF_LEVEL=$level HANDOFF_VIEWS=$views HANDOFF_TECH_LEF=$tech_lef \
    openroad -exit -no_init -threads 1 scripts/handoff_readback.tcl
  for corner in $corners; do
    run yosys_$corner yosys -q -p "read_liberty -lib $views/${level}_$corner.lib; hierarchy -top $level; \
      write_verilog -blackboxes $work/yosys_$corner.v"
  done
fi

# Check the netlists' ports and the Liberty cells' ports, as Yosys read them, against the LEF's pins
if [[ ,$only, == *,ports,* ]]; then
  yosys_views=""
  for corner in $corners; do
    [ -s "$work/yosys_$corner.v" ] && yosys_views="$yosys_views $work/yosys_$corner.v"
  done
  run ports tclsh scripts/handoff_ports.tcl $level $views/$level.lef $views/$level.v $views/$level.physical.v $yosys_views
fi

# Read each mode's constraints on the netlist without physical cells, with no warning allowed
if [[ ,$only, == *,sdc,* ]]; then
  cell_libs=${HANDOFF_CELL_LIBS:-$(ls $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_2* \
    $kit/lib/NLDM/fakeram7_256x32.lib $kit/lib/NLDM/fakeram7_2048x39.lib | tr '\n' ' ')}
  [ -n "$block" ] && cell_libs="$cell_libs ${block}_slow.lib"
  for mode in func shift; do
    echo "== sdc_$mode"
    HANDOFF_CELL_LIBS="$cell_libs" HANDOFF_LEVEL=$level HANDOFF_NETLIST=$views/$level.v HANDOFF_SDC=$views/$level.$mode.sdc \
      sta -no_init -exit scripts/handoff_sdc_readback.tcl > "$work/sdc_$mode.log" 2>&1
    status=$?
    warnings=$(sed -n "/^Reading $level.$mode.sdc/,\$p" "$work/sdc_$mode.log" | grep -cE "^(Warning|Error)")
    read_line=$(grep -E "^Read $level.$mode.sdc: [1-9][0-9]* clocks" "$work/sdc_$mode.log")
    if [ $status -eq 0 ] && [ "$warnings" -eq 0 ] && [ -n "$read_line" ]; then
      echo "$read_line, no warning"
      echo "PASS sdc_$mode"
    else
      sed -n "/^Reading $level.$mode.sdc/,\$p" "$work/sdc_$mode.log" | grep -E "^(Warning|Error)" | head -5
      tail -2 "$work/sdc_$mode.log"
      echo "FAIL sdc_$mode: status $status, $warnings warnings"
      failed=$((failed + 1))
    fi
  done
fi

# Compare the Liberty's port timing with signoff's slack at each corner
if [[ ,$only, == *,liberty,* ]]; then
  [ -n "$signoff" ] || fail "no signoff folder for the Liberty check"
  run liberty tclsh scripts/handoff_liberty_timing.tcl $views/$level "$signoff" "$tolerance"
fi

if [ $failed -gt 0 ]; then
  fail "$level, $failed checks"
fi
echo "READBACK PASS: $level ($only)"
