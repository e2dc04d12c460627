#!/usr/bin/env bash
# each property of the mend must find a counterexample on its cases: the unmended crossing and mutants of the mended
# copy
set -uo pipefail
root=$(cd "${1:-.}" && pwd)
out="${2:-build/formal-eco2-cases}"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
mended="$root/build/gsb_eco2/src"
file=rtl/gsb_cfg_crossing.sv

if [ ! -f "$mended/applied" ]; then
  echo "FAIL restart: no mended copy in $mended (make eco2-src)"
  exit 1
fi

# case, properties that must each fail (property:assertion, comma separated), sed expression on the mended copy
# The unmended cases take the mended copy with ECO 2's RTL patch reversed, which is ECO 1's crossing.
cases=(
  "unmended_ctrl_ack restart_ctrl:ack_until_low"
  "unmended_ctrl_capture restart_ctrl:no_capture_until_low"
  "unmended_ctrl_values restart_ctrl:reset_values_until_low"
  "unmended_count_ack restart_count:ack_until_low"
  "unmended_count_capture restart_count:no_capture_until_low"
  "unmended_snapshots restart_count:reset_values_until_low"
  "unmended_clear restart_clear:clear_dropped"
  "unmended_ctrl_restart restart_reset_length:u_ctrl_checker.capture_loaded_after_reset,restart_reset_length:u_ctrl_checker.capture_once,restart_reset_length:u_ctrl_checker.held_while_requested"
  "unmended_count_restart restart_reset_length:u_count_checker.capture_loaded_after_reset,restart_reset_length:u_count_checker.capture_once,restart_reset_length:u_count_checker.held_while_requested"
  "ctrl_ack_reset_low restart_ctrl:ack_until_low,restart_reset_length:u_ctrl_checker.capture_loaded_after_reset 130s/ctrl_ack <= 1'b1;/ctrl_ack <= 1'b0;/"
  "count_ack_reset_low restart_count:ack_until_low,restart_reset_length:u_count_checker.capture_loaded_after_reset 205s/count_ack <= 1'b1;/count_ack <= 1'b0;/"
  "ctrl_capture_while_ack restart_ctrl:no_capture_until_low,restart_reset_length:u_ctrl_checker.capture_once 126s/&& !ctrl_ack;/\&\& ctrl_ack;/"
  "count_capture_while_ack restart_count:no_capture_until_low,restart_count:reset_values_until_low 201s/&& !count_ack;/\&\& count_ack;/"
  "count_load_early restart_reset_length:u_count_checker.held_while_requested 181s/&& !count_ack_synced;/\&\& 1'b1;/"
  "ctrl_request_through_ring_reset restart_reset_length:u_ctrl_checker.capture_loaded_after_sender_reset 87s/ctrl_req <= 1'b0;/ctrl_req <= !ctrl_ack_synced;/"
  "count_request_through_core_reset restart_reset_length:u_count_checker.capture_loaded_after_sender_reset 185s/count_req <= 1'b0;/count_req <= !count_ack_synced;/"
  "drop_any_age restart_clear:clear_held,restart_clear:clear_kept 104s/core_reset_synced && clear_age\[i\] == 2'd3/core_reset_synced/"
  "drop_age_0 restart_clear:clear_held,restart_clear:clear_dropped 104s/clear_age\[i\] == 2'd3/clear_age[i] == 2'd0/"
  "drop_age_1 restart_clear:clear_held 104s/clear_age\[i\] == 2'd3/clear_age[i] == 2'd1/"
  "drop_age_2 restart_clear:clear_held 104s/clear_age\[i\] == 2'd3/clear_age[i] == 2'd2/"
  "drop_without_reset restart_clear:clear_held,restart_clear:clear_kept 104s/core_reset_synced && clear_age/clear_age/"
  "drop_by_ring_reset restart_clear:clear_dropped 78s/\.d(core_reset)/.d(cfg_reset)/"
  "age_wraps restart_clear:clear_dropped 106s/pending_clear\[i\] && clear_age\[i\] != 2'd3/pending_clear[i]/"
  "write_keeps_age restart_clear:clear_held,restart_clear:clear_kept 103d"
  "write_age_2 restart_clear:clear_held,restart_clear:clear_kept 103s/<= '0;/<= 2'd2;/"
  "write_age_3 restart_clear:clear_held,restart_clear:clear_kept 103s/<= '0;/<= 2'd3;/"
  "write_lost restart_clear:clear_written 102s/<= 1'b1;/<= pending_clear[i];/"
  "drop_sets_clear restart_clear:clear_set_by_write 105s/<= 1'b0;/<= 1'b1;/"
  "write_over_load restart_clear:clear_emptied 98s/cfg_reset || ctrl_load/cfg_reset || (ctrl_load \&\& !cfg_counter_clear[i])/"
  "ring_reset_keeps_clear restart_clear:clear_emptied 98s/cfg_reset || ctrl_load/ctrl_load/"
)

status=0
for case in "${cases[@]}"; do
  read -r name properties expression <<< "$case"
  copy="$out/$name"
  mkdir -p "$copy/tests" "$copy/build/gsb_eco2/src"
  cp -r "$root/tests/formal" "$copy/tests/"
  cp -r "$mended/rtl" "$mended/applied" "$copy/build/gsb_eco2/src/"
  if [[ $name == unmended_* ]]; then
    patch -R -s -d "$copy/build/gsb_eco2/src" -p1 < "$root/eco/eco2/rtl.patch" > "$copy/patch.log" 2>&1
  else
    sed -i "$expression" "$copy/build/gsb_eco2/src/$file"
  fi
  if cmp -s "$mended/$file" "$copy/build/gsb_eco2/src/$file"; then
    echo "FAIL $name: the case did not change the mended $file"
    status=1
    continue
  fi

  failed=()
  missed=()
  for property in ${properties//,/ }; do
    run=${property/:/.}
    bash "$root/tests/formal/eco2.sh" "$copy" "$copy/formal" "$property" >> "$copy/result.log" 2>&1
    verdict=$(awk 'NR == 1 { print $1 }' "$copy/formal/$run/status" 2>/dev/null)
    if [ "$verdict" = FAIL ]; then
      failed+=("$(grep -o 'failed assertion [^ ]*' "$copy/formal/$run.log" | sed 's/.*\.//' | sort -u | paste -sd ' ')")
    elif [ "$verdict" = PASS ]; then
      missed+=("$property proved")
    else
      missed+=("$property ran to no verdict (${verdict:-none})")
    fi
  done
  if [ ${#missed[@]} -eq 0 ]; then
    echo "PASS $name: failed as expected (failed assertions $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g'))"
  else
    echo "FAIL $name: $(IFS=,; echo "${missed[*]}" | sed 's/,/, /g')"
    status=1
  fi
done
exit $status
