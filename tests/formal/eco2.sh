#!/usr/bin/env bash
# every property of the mended copy must prove, and any other outcome fails
set -uo pipefail
root=$(cd "${1:-.}" && pwd)
mkdir -p "${2:-build/formal-eco2}"
out=$(cd "${2:-build/formal-eco2}" && pwd)
shift $(( $# < 2 ? $# : 2 ))
properties=("$@")
if [ ${#properties[@]} -eq 0 ]; then
  properties=(counter_saturation_port counter_saturation_older counter_saturation_collision crossing_capture
    restart_ctrl restart_count restart_clear restart_reset_length)
fi
source="$root/build/gsb_eco2/src"

if [ ! -f "$source/applied" ]; then
  echo "FORMAL FAIL ${properties[*]}: no mended copy in $source (make eco2-src)"
  exit 1
fi

status=0
mkdir -p "$out/config"
for property in "${properties[@]}"; do
  # a property may name one assertion, written name:assertion, and the others are then removed
  name=${property%%:*}
  assertion=
  [[ $property == *:* ]] && assertion=${property#*:}
  run=${property/:/.}
  case $name in
    counter_saturation_*) sby_file=counter_saturation.sby; task=${name#counter_saturation_} ;;
    restart_*) sby_file=restart.sby; task=${name#restart_} ;;
    *) sby_file=$name.sby; task= ;;
  esac

  # The released configurations read ECO 1's copy by a relative path, so each
  # run takes a copy of its configuration that reads the mended copy instead.
  config="$out/config/$run.sby"
  if [ ! -f "$root/tests/formal/$sby_file" ]; then
    echo "FORMAL FAIL $property: no configuration $sby_file"
    status=1
    continue
  fi
  awk -v source="$source" -v assertion="$assertion" '
    /^\[files\]/ && assertion != "" {
      print "flatten"
      print "select -assert-min 1 t:$check n:*." assertion " %i"
      print "chformal -assert -remove t:$check n:*." assertion " %d"
      print ""
    }
    { gsub(/\.\.\/\.\.\/build\/gsb_eco[12]\/src/, source); print }
  ' "$root/tests/formal/$sby_file" > "$config"
  if grep -q gsb_eco1 "$config" || ! grep -q "^$source/rtl/gsb_cfg_crossing.sv$" "$config"; then
    echo "FORMAL FAIL $property: $config does not read the mended gsb_cfg_crossing.sv"
    status=1
    continue
  fi

  rm -rf "$out/$run"
  start=$(date +%s)
  (cd "$root/tests/formal" && timeout 120 sby -f -d "$out/$run" "$config" $task) > "$out/$run.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(awk 'NR == 1 { print $1 }' "$out/$run/status" 2>/dev/null)
  if [ $code -eq 0 ] && [ "$verdict" = PASS ]; then
    echo "FORMAL PASS $property (${seconds} s)"
  else
    echo "FORMAL FAIL $property: ${verdict:-no verdict}, exit $code after ${seconds} s, see $out/$run.log"
    grep -m3 "failed assertion" "$out/$run.log"
    status=1
  fi
done
exit $status
