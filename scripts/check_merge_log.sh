#!/bin/bash
# GDS merge log check
set -u
log=${1:?usage: check_merge_log.sh MERGE_LOG}

fail() {
  echo "MERGE LOG FAIL: $*"
  exit 1
}

echo "Checking the GDS merge log $log"
[ -s "$log" ] || fail "no log at $log"

# Reject cells that the layer file's LEFs lack, because KLayout then makes a dummy macro of no size
missing=$(grep -c "Macro not found in LEF file" "$log")
if [ "$missing" -gt 0 ]; then
  grep -o "Macro not found in LEF file: [^ ]*" "$log" | head -5
  fail "$missing macros missing from the LEFs"
fi

# Require the merge's own end-of-run lines
grep -q "No orphan cells in the final layout" "$log" || fail "the log does not report the orphan-cell check"
grep -q "^Elapsed time:" "$log" || fail "the merge did not finish"
echo "MERGE LOG PASS: every placed macro came from a LEF"
