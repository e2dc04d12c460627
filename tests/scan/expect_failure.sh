#!/usr/bin/env bash
# The scan shift check must fail on each bad chain list under tests/cases/scan.
set -euo pipefail
db="${1:?database}"
chains="${2:?chain list}"
out="${3:-build/scan-cases}"
rm -rf "$out"
mkdir -p "$out"
status=0
for case_file in tests/cases/scan/*.awk; do
  name=$(basename "$case_file" .awk)
  awk -f "$case_file" "$chains" > "$out/$name.tsv"
  if bash scripts/scan_shift.sh "$db" "$out/$name.tsv" "$out/$name" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the scan shift check passed on a bad input"
    status=1
  elif grep -qE "^SCAN FAIL: (chain|coverage)" "$out/$name.log"; then
    echo "PASS $name: failed as expected ($(grep -m1 -E '^SCAN FAIL: (chain|coverage)' "$out/$name.log"))"
  else
    echo "FAIL $name: the check did not run to a verdict"
    status=1
  fi
done
exit $status
