#!/usr/bin/env bash
# each property must find a counterexample on the mutant that it was written for
set -uo pipefail
out="${1:-build/formal-cases}"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# case, property, file, sed expression
mutants=(
  "crossing_hold crossing_hold rtl/gsb_cfg_crossing.sv 144s/!count_ack_synced;/1'b1;/"
  "read_enable read_enable rtl/gsb_sram_64x64.sv s/\.ren_in(read_enable)/.ren_in(1'b1)/"
  "mask_read_on_miss read_enable rtl/gsb_load_pipe.sv 167s/l1_valid \&\& hit;/l1_valid \&\& (DRAIN_PORT ? hit : 1'b1);/"
  "older_count_on_port replay_count rtl/gsb_load_pipe.sv 269s/l3_valid \&\& !l3_port/l3_valid \&\& (DRAIN_PORT ? l3_port : !l3_port)/"
  "wait_count_kept drain_wait rtl/gsb_drain.sv 74s/<= 5'd0;/<= (readable \&\& wait_count < 5'(WAIT_LIMIT)) ? wait_count + 5'd1 : wait_count;/"
  "permanent_supersede_lost cam_state rtl/gsb_line_cam.sv 132s/<= new_committed;/<= entry == 32 ? permanent[entry] : new_committed;/"
  "permanent_clear_moved cam_state rtl/gsb_line_cam.sv 128s/<= 1'b0;/<= entry == 44 ? permanent[entry] : 1'b0;/;125i\      if (entry == 46 \&\& (reset || allocate[44])) permanent[entry] <= 1'b0;"
  "permanent_supersede_moved cam_state rtl/gsb_line_cam.sv 132s/<= new_committed;/<= entry == 33 ? permanent[entry] : new_committed;/;125i\      if (entry == 32 \&\& !(reset || allocate[33]) \&\& supersede[33]) permanent[entry] <= new_committed;"
  "draining_lost_15 cam_state rtl/gsb_line_cam.sv 113s/drain_onehot\[entry\])/drain_onehot[entry] \&\& entry != 15)/"
  "draining_lost_47 cam_state rtl/gsb_line_cam.sv 113s/drain_onehot\[entry\])/drain_onehot[entry] \&\& entry != 47)/"
  "draining_lost_53 cam_state rtl/gsb_line_cam.sv 113s/drain_onehot\[entry\])/drain_onehot[entry] \&\& entry != 53)/"
  "draining_lost_55 cam_state rtl/gsb_line_cam.sv 113s/drain_onehot\[entry\])/drain_onehot[entry] \&\& entry != 55)/"
)

status=0
for mutant in "${mutants[@]}"; do
  read -r name property file expression <<< "$mutant"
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

  bash tests/formal/run.sh "$copy" "$copy/formal" "$property" > "$copy/result.log" 2>&1
  verdict=$(awk 'NR == 1 { print $1 }' "$copy/formal/$property/status" 2>/dev/null)
  if [ "$verdict" = FAIL ]; then
    echo "PASS $name: failed as expected ($(grep -m1 -o 'failed assertion.*' "$copy/formal/$property.log"))"
  elif [ "$verdict" = PASS ]; then
    echo "FAIL $name: the property proved on the mutant"
    status=1
  else
    echo "FAIL $name: the check did not run to a verdict (${verdict:-none})"
    status=1
  fi
done
exit $status
