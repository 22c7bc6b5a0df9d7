#!/bin/bash
# Estimated parasitics on a small placed case, with and without global routes
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Build the placed case, then its global routes and a copy with one net's routes taken off
echo "Building the case"
if ! CASE=good CASE_LEVEL=partition CASE_DIR=$work/case openroad -exit -no_init tests/cases/targets/make_case.tcl \
  > "$work/case.log" 2>&1; then
  echo "FAIL the placed case did not build"
  tail -5 "$work/case.log"
  exit 1
fi
if ! CASE_DB=$work/case/final.odb CASE_DIR=$work/case openroad -exit -no_init \
  tests/cases/estimated_parasitics/route_case.tcl > "$work/route.log" 2>&1; then
  echo "FAIL the case's global routes did not build"
  tail -5 "$work/route.log"
  exit 1
fi

# Run the estimate with the assignments given, and compare its exit status and one line of its output. A run
# that is expected to pass must also write a SPEF with parasitics.
check() {
  local name=$1 expected_status=$2 expected_line=$3
  shift 3
  local status=0
  rm -f "$work/$name.spef"
  env ESTIMATE_NETLIST=$work/$name.v ESTIMATE_SPEF=$work/$name.spef "$@" \
    openroad -exit -no_init scripts/estimated_parasitics.tcl > "$work/$name.report" 2>&1 || status=$?
  if [ "$status" -ne "$expected_status" ] || ! grep -Eq "$expected_line" "$work/$name.report"; then
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    grep -E "^(FAIL|Wrote|Global)" "$work/$name.report"
    failed=$((failed + 1))
  elif [ "$expected_status" -eq 0 ] && ! grep -q '^\*D_NET' "$work/$name.spef" 2>/dev/null; then
    echo "FAIL $name: exit 0 without parasitics in $work/$name.spef"
    failed=$((failed + 1))
  else
    echo "PASS $name: exit $status, $(grep -E "$expected_line" "$work/$name.report" | head -1)"
    passed=$((passed + 1))
  fi
}

check placement 0 "^Wrote " ESTIMATE_DB=$work/case/final.odb ESTIMATE_CLOCK_LAYER=M5
check global_routing 0 "^Global routes on all [1-9][0-9]* nets" ESTIMATE_SOURCE=global_routing \
  ESTIMATE_DB=$work/case/groute.odb
check no_routes 2 "^FAIL cannot run: ([1-9][0-9]*) of \\1 nets with two or more pins have no global route" \
  ESTIMATE_SOURCE=global_routing ESTIMATE_DB=$work/case/final.odb
check one_net_unrouted 2 "^FAIL cannot run: 1 of [1-9][0-9]* nets with two or more pins have no global route" \
  ESTIMATE_SOURCE=global_routing ESTIMATE_DB=$work/case/groute_one_net.odb
check no_clock_layer 2 "^FAIL cannot run: ESTIMATE_CLOCK_LAYER is not set" ESTIMATE_DB=$work/case/final.odb
check wrong_source 2 "^FAIL cannot run: ESTIMATE_SOURCE is detailed, not placement or global_routing" \
  ESTIMATE_SOURCE=detailed ESTIMATE_DB=$work/case/groute.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
