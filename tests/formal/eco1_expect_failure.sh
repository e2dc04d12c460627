#!/usr/bin/env bash
# the saturation proof must find a counterexample on the released counters and on each mutant of the patched copy
set -uo pipefail
root=$(cd "${1:-.}" && pwd)
out="${2:-build/formal-eco1-cases}"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
patched="$root/build/gsb_eco1/src"
file=rtl/gsb_cfg_crossing.sv

if [ ! -f "$patched/applied" ]; then
  echo "FAIL counter_saturation: no patched copy in $patched (make eco1-src)"
  exit 1
fi

# case, counter, sed expression on the patched copy
# the released case takes the released file instead, whose counters all wrap
cases=(
  "released_port port"
  "released_older older"
  "released_collision collision"
  "port_wrap port /else if (sum_port\[32\])/,+1d"
  "older_carry older s/else if (sum_older\[32\])/else if (!sum_older[32])/"
  "collision_hold collision s/count_collision <= '1;/count_collision <= count_collision;/"
  "port_clear port s/core_reset || core_clear\[0\]/core_reset/"
  "older_clear_bit older s/core_reset || core_clear\[1\]/core_reset || core_clear[2]/"
  "collision_one_bit collision s/ + 33'(replay_collision\[1\])//"
  "port_ring_clock port /always_ff @(posedge clk) begin/{N;s/clk) begin\n    if (core_reset || core_clear\[0\])/cfg_clk) begin\n    if (core_reset || core_clear[0])/}"
)

status=0
for case in "${cases[@]}"; do
  read -r name counter expression <<< "$case"
  copy="$out/$name"
  mkdir -p "$copy/tests" "$copy/build/gsb_eco1/src"
  cp -r "$root/tests/formal" "$copy/tests/"
  cp -r "$patched/rtl" "$patched/applied" "$copy/build/gsb_eco1/src/"
  if [[ $name == released_* ]]; then
    cp "$root/$file" "$copy/build/gsb_eco1/src/$file"
  else
    sed -i "$expression" "$copy/build/gsb_eco1/src/$file"
  fi
  if cmp -s "$patched/$file" "$copy/build/gsb_eco1/src/$file"; then
    echo "FAIL $name: the case did not change the patched $file"
    status=1
    continue
  fi

  bash "$root/tests/formal/eco1.sh" "$copy" "$copy/formal" "$counter" > "$copy/result.log" 2>&1
  log="$copy/formal/counter_saturation_$counter.log"
  verdict=$(awk 'NR == 1 { print $1 }' "$copy/formal/counter_saturation_$counter/status" 2>/dev/null)
  if [ "$verdict" = FAIL ]; then
    failed=$(grep -o 'failed assertion [^ ]*' "$log" | sed 's/.*\.//' | sort -u | paste -sd ',' | sed 's/,/, /g')
    echo "PASS $name: failed as expected (failed assertions $failed)"
  elif [ "$verdict" = PASS ]; then
    echo "FAIL $name: the proof passed on the case"
    status=1
  else
    echo "FAIL $name: the check did not run to a verdict (${verdict:-none})"
    status=1
  fi
done
exit $status
