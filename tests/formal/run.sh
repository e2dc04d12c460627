#!/usr/bin/env bash
# every property must prove, and any other outcome fails
set -uo pipefail
root=$(cd "${1:-.}" && pwd)
mkdir -p "${2:-build/formal}"
out=$(cd "${2:-build/formal}" && pwd)
shift $(( $# < 2 ? $# : 2 ))
properties=("$@")
if [ ${#properties[@]} -eq 0 ]; then
  properties=(crossing_hold read_enable cam_state drain_wait replay_count)
fi

status=0
for name in "${properties[@]}"; do
  rm -rf "$out/$name"
  start=$(date +%s)
  (cd "$root/tests/formal" && timeout 180 sby -f -d "$out/$name" "$name.sby") > "$out/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(awk 'NR == 1 { print $1 }' "$out/$name/status" 2>/dev/null)
  if [ $code -eq 0 ] && [ "$verdict" = PASS ]; then
    echo "FORMAL PASS $name (${seconds} s)"
  else
    echo "FORMAL FAIL $name: ${verdict:-no verdict}, exit $code after ${seconds} s, see $out/$name.log"
    grep -m2 "failed assertion" "$out/$name.log"
    status=1
  fi
done
exit $status
