#!/usr/bin/env bash
# with a die's final GDS and one drc folder of a sign-off run, one real draw is checked too
set -uo pipefail
out="${1:-build/drc-windows-cases}"
die_gds="${2:-}"
real_draw="${3:-}"
mkdir -p "$out"
status=0

if ! python3 tests/cases/drc_windows/make_clips.py "$out" > "$out/make_clips.log" 2>&1; then
  echo "FAIL cases: the clips were not written ($(tail -n 1 "$out/make_clips.log"))"
  exit 1
fi

run_case() {
  local name=$1 expected_exit=$2 pattern=$3
  shift 3
  python3 scripts/drc_windows.py --windows-at-least 90 "$@" > "$out/$name.log" 2>&1
  local actual_exit=$?
  if [ "$actual_exit" -ne "$expected_exit" ]; then
    echo "FAIL $name: exit $actual_exit, expected $expected_exit"
    status=1
  elif ! grep -q -E "$pattern" "$out/$name.log"; then
    echo "FAIL $name: no line like '$pattern'"
    status=1
  else
    echo "PASS $name: exit $actual_exit, $(grep -m1 -E "$pattern" "$out/$name.log")"
  fi
}

run_case one_draw 1 '^FAIL drc_windows: 20\.0% of the windows checked, under 90%$' "$out/die.gds" "$out/draw0"
run_case every_window 0 "checked 200 of the die's 200 windows" "$out/die.gds" "$out"/draw{0..4}
run_case repeated_window 1 '^FAIL drc_windows: .* of another clip of its draw$' "$out/die.gds" "$out/repeated"
run_case window_over_macro 1 "^1 draws checked 2 of the die's 200 windows" "$out/die.gds" "$out/macro"
# the windows printed for draws 0 to 3, read back as listed draws, count with draw 4's clips; a listed line that is
# not a draw's windows, a window listed twice and a window outside the die's grid each fail
python3 scripts/drc_windows.py "$out/die.gds" "$out"/draw{0..3} 2>&1 | grep '^windows ' > "$out/listed.txt"
run_case listed_with_folder 0 "^5 draws checked 200 of the die's 200 windows" --listed "$out/listed.txt" "$out/die.gds" \
  "$out/draw4"
run_case listed_alone 1 "^FAIL drc_windows: 80\.0% of the windows checked, under 90%$" --listed "$out/listed.txt" \
  "$out/die.gds"
printf 'windows a: 1,2 3,4\nwindows b: 1,2 3,\n' > "$out/listed_bad_line.txt"
run_case listed_bad_line 1 "^FAIL drc_windows: .* has a line that is not a draw's windows: 'windows b: 1,2 3,'$" \
  --listed "$out/listed_bad_line.txt" "$out/die.gds"
printf 'windows a: 1,2 3,4 1,2\n' > "$out/listed_twice.txt"
run_case listed_twice 1 "^FAIL drc_windows: draw a of .* lists a window twice$" --listed "$out/listed_twice.txt" \
  "$out/die.gds"
printf 'windows a: 1,2 20,4\n' > "$out/listed_outside.txt"
run_case listed_outside 1 "^FAIL drc_windows: draw a of .* lists column 20 row 4, outside the die's 20 x 10 windows$" \
  --listed "$out/listed_outside.txt" "$out/die.gds"
# a record's map of checked windows reads back as the same windows, and a map with a row cut short fails
python3 scripts/drc_windows.py "$out/die.gds" "$out"/draw{0..2} > "$out/record.txt" 2>&1
run_case map_with_folders 0 "^6 draws checked 200 of the die's 200 windows" --map "$out/record.txt" "$out/die.gds" \
  "$out"/draw{0..4}
run_case map_alone 1 "^FAIL drc_windows: 60\.0% of the windows checked, under 90%$" --map "$out/record.txt" "$out/die.gds"
sed '0,/^    #/s/^    #/    /' "$out/record.txt" > "$out/record_cut.txt"
run_case map_cut_row 1 "^FAIL drc_windows: the map in .* is not 10 rows of 20 '#' or '.'$" --map "$out/record_cut.txt" \
  "$out/die.gds"
if [ -n "$die_gds" ]; then
  run_case one_real_draw 1 '^FAIL drc_windows: 20\.0% of the windows checked, under 90%$' "$die_gds" "$real_draw"
fi
exit $status
