#!/usr/bin/env bash
# runs a command once one of the route slots named in ROUTE_SLOT_NAMES (default "1 2") is free
# a detailed route of one level takes up to 21 GB here, and make signoff builds four levels side by side: the
# released levels share the slot "released" and the compact outline, the longest chain of stages, has the slot
# "compact" of its own, so that at most two detailed routes run at a time and the compact outline never waits
set -u
folder=${ROUTE_SLOTS:-build/route_slots}
slots=${ROUTE_SLOT_NAMES:-1 2}
mkdir -p "$folder"
while true; do
  for slot in $slots; do
    flock --nonblock --conflict-exit-code 75 "$folder/$slot" "$@"
    status=$?
    if [ "$status" -ne 75 ]; then
      exit "$status"
    fi
  done
  sleep 20
done
