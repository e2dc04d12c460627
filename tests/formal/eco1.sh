#!/usr/bin/env bash
# every property of the patched copy must prove, and any other outcome fails
set -uo pipefail
root=$(cd "${1:-.}" && pwd)
mkdir -p "${2:-build/formal-eco1}"
out=$(cd "${2:-build/formal-eco1}" && pwd)
shift $(( $# < 2 ? $# : 2 ))
properties=("$@")
if [ ${#properties[@]} -eq 0 ]; then
  properties=(counter_saturation_port counter_saturation_older counter_saturation_collision crossing_capture)
fi

if [ ! -f "$root/build/gsb_eco1/src/applied" ]; then
  echo "FORMAL FAIL ${properties[*]}: no patched copy in $root/build/gsb_eco1/src (make eco1-src)"
  exit 1
fi

status=0
for name in "${properties[@]}"; do
  # the saturation proof takes its counter as a task
  case $name in
    counter_saturation_*) arguments=(counter_saturation.sby "${name#counter_saturation_}") ;;
    *) arguments=("$name.sby") ;;
  esac
  rm -rf "$out/$name"
  start=$(date +%s)
  (cd "$root/tests/formal" && timeout 120 sby -f -d "$out/$name" "${arguments[@]}") > "$out/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(awk 'NR == 1 { print $1 }' "$out/$name/status" 2>/dev/null)
  if [ $code -eq 0 ] && [ "$verdict" = PASS ]; then
    echo "FORMAL PASS $name (${seconds} s)"
  else
    echo "FORMAL FAIL $name: ${verdict:-no verdict}, exit $code after ${seconds} s, see $out/$name.log"
    grep -m3 "failed assertion" "$out/$name.log"
    status=1
  fi
done
exit $status
