#!/usr/bin/env bash
# each property must find a counterexample on its cases: the released counters and mutants of the patched copy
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

# case, property, sed expression on the patched copy
# the released case takes the released file instead, whose counters all wrap
cases=(
  "released_port counter_saturation_port"
  "released_older counter_saturation_older"
  "released_collision counter_saturation_collision"
  "port_wrap counter_saturation_port /else if (sum_port\[32\])/,+1d"
  "older_carry counter_saturation_older s/else if (sum_older\[32\])/else if (!sum_older[32])/"
  "collision_hold counter_saturation_collision s/count_collision <= '1;/count_collision <= count_collision;/"
  "port_clear counter_saturation_port s/core_reset || core_clear\[0\]/core_reset/"
  "older_clear_bit counter_saturation_older s/core_reset || core_clear\[1\]/core_reset || core_clear[2]/"
  "collision_one_bit counter_saturation_collision s/ + 33'(replay_collision\[1\])//"
  "port_ring_clock counter_saturation_port /always_ff @(posedge clk) begin/{N;s/clk) begin\n    if (core_reset || core_clear\[0\])/cfg_clk) begin\n    if (core_reset || core_clear[0])/}"
  "ctrl_capture_late crossing_capture 103s/ctrl_req_synced \&\& !ctrl_ack/ctrl_req_synced \&\& ctrl_ack/"
  "watermark_reset_bit crossing_capture 115s/core_watermark <= '0;/core_watermark <= 7'h20;/"
  "hold_port_bit crossing_capture 172s/end/end\n    hold_count_port[26] <= 1'b0;/"
  "capture_any_phase crossing_capture 176s/count_req_synced \&\& !count_ack/!count_ack/"
  "collision_capture_inverted crossing_capture 193s/<= hold_count_collision/<= cfg_count_collision/;194s/end/end else begin cfg_count_collision <= hold_count_collision; end/"
)

status=0
for case in "${cases[@]}"; do
  read -r name property expression <<< "$case"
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

  bash "$root/tests/formal/eco1.sh" "$copy" "$copy/formal" "$property" > "$copy/result.log" 2>&1
  log="$copy/formal/$property.log"
  verdict=$(awk 'NR == 1 { print $1 }' "$copy/formal/$property/status" 2>/dev/null)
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
