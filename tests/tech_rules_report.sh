#!/bin/bash
# Technology rule report on small cases
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run the report on a case and compare its exit status and the count it prints
check() {
  local name=$1 expected_status=$2 expected_line=$3
  local status=0
  TECH_RULES_DB=$work/$name.odb CLOCK_LAYERS="M5 M6" openroad -exit scripts/tech_rules_report.tcl \
    > "$work/$name.report" 2>&1 || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.report"; then
    echo "PASS $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    cat "$work/$name.report"
    failed=$((failed + 1))
  fi
}

for case_name in good pin_access short_detour no_padding clock_layer m7_track m7_via; do
  echo "Building case $case_name"
  if ! CASE=$case_name CASE_DB=$work/$case_name.odb openroad -exit tests/cases/tech_rules/make_case.tcl \
    > "$work/$case_name.build.log" 2>&1; then
    echo "FAIL $case_name: the case did not build"
    tail -5 "$work/$case_name.build.log"
    failed=$((failed + 1))
  fi
done

check good 0 "^TECH RULES PASS"
check pin_access 0 "taken as pin access: [1-9]"
check no_padding 1 "^cell padding, five or more signal pins +[1-9]"
check short_detour 1 "^clock wiring off M5/M6 above leaf drivers +[1-9]"
check clock_layer 1 "^clock wiring off M5/M6 above leaf drivers +[1-9]"
check m7_track 1 "^wires on kept-free M7 tracks +[1-9]"
check m7_via 1 "^wires on kept-free M7 tracks +[1-9]"
check missing 2 "cannot run: no database"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
