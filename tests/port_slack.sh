#!/bin/bash
# Port-group slack tables on a small good case and broken copies of it
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run the script on a case folder and compare its exit status and one line of its output
check() {
  local name=$1 folder=$2 expected_status=$3 expected_line=$4
  local status=0
  python3 scripts/port_slack.py --level xpt_partition --signoff "$folder" --run "case" --out "$work/$name.inc" \
    > "$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq "$expected_status" ] && grep -Eq "$expected_line" "$work/$name.log"; then
    echo "PASS $name: exit $status, $(grep -E "$expected_line" "$work/$name.log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected_status and '$expected_line'"
    tail -3 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Copy the good case and change one file of the copy with a sed script
broken() {
  local name=$1 file=$2 script=$3
  cp -r "$work/good" "$work/$name"
  sed -i "$script" "$work/$name/$file"
}

python3 tests/cases/port_slack/make_case.py "$work/good"
broken missing_ff timing/func/FF/sta.tsv 'd'
rm "$work/missing_ff/timing/func/FF/sta.tsv"
broken bad_row timing/func/SS/sta.tsv 's/^slack\tmax\tsetup\t0\t0.300000/slack\tmax\tsetup\t0\tthree/'
broken short_row timing/func/FF/sta.tsv '0,/^slack/s/^\(slack\tmax\tsetup\t0\t[^\t]*\t[^\t]*\)\t.*/\1/'
broken loose_port timing/func/SS/sta.tsv '$a port\tspare_in\tinput\t0\t0\t0\tbuffer spare/A'
broken no_stat_rows timing/func/FF/sta.tsv '/stat_fade/{/^slack/d}'

# The good case: in_data[0] is the third input (+300 ps at SS, +600 at FF), stat_fade[0] the third output
check good "$work/good" 0 '^``in_\*`` +1 +\+300\.0 ps +\+600\.0 ps +\+300\.0 ps +\+600\.0 ps$'
check good_output "$work/good" 0 '^``stat_\*`` +1 +\+1,300\.0 ps +\+2,600\.0 ps'
check missing_ff "$work/missing_ff" 1 '^PORT SLACK FAIL: no timing table .*FF/sta.tsv'
check bad_row "$work/bad_row" 1 "^PORT SLACK FAIL: .*slack 'three' is no number"
check short_row "$work/short_row" 1 '^PORT SLACK FAIL: .*slack row does not parse'
check loose_port "$work/loose_port" 1 '^PORT SLACK FAIL: 1 ports in no group: spare_in'
check no_stat_rows "$work/no_stat_rows" 1 '^PORT SLACK FAIL: group ``stat_\*``: no max rows in func mode at FF'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
