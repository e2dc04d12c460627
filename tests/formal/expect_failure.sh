#!/usr/bin/env bash
# each property must find a counterexample on the mutant that it was written for
set -uo pipefail
out="${1:-build/formal-cases}"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# property, file, sed expression
mutants=(
  "crossing_hold rtl/gsb_cfg_crossing.sv 144s/!count_ack_synced;/1'b1;/"
  "read_enable rtl/gsb_sram_64x64.sv s/\.ren_in(read_enable)/.ren_in(1'b1)/"
)

status=0
for mutant in "${mutants[@]}"; do
  read -r name file expression <<< "$mutant"
  copy="$out/$name"
  mkdir -p "$copy/tests"
  cp -r rtl model "$copy/"
  cp -r tests/formal "$copy/tests/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$file" "$copy/$file"; then
    echo "FAIL $name: the mutant did not apply to $file"
    status=1
    continue
  fi

  bash tests/formal/run.sh "$copy" "$copy/formal" "$name" > "$copy/result.log" 2>&1
  verdict=$(awk 'NR == 1 { print $1 }' "$copy/formal/$name/status" 2>/dev/null)
  if [ "$verdict" = FAIL ]; then
    echo "PASS $name: failed as expected ($(grep -m1 -o 'failed assertion.*' "$copy/formal/$name.log"))"
  elif [ "$verdict" = PASS ]; then
    echo "FAIL $name: the property proved on the mutant"
    status=1
  else
    echo "FAIL $name: the check did not run to a verdict (${verdict:-none})"
    status=1
  fi
done
exit $status
