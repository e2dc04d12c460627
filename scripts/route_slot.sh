#!/usr/bin/env bash
# runs a command once one of the route slots named in ROUTE_SLOT_NAMES (default "1 2") is free
# a detailed route of one level takes up to 21 GB here, and make signoff builds the levels side by side: release 1.0
# and its ECOs, one chain, share the slot "released" and the derivative levels the slot "derivative", so that at most
# two detailed routes run at a time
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
