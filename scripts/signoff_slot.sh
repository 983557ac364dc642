#!/bin/bash
# Runs a command once one of N sign-off slots is free, so that at most N
# sign-off runs go side by side. Slot k is held by a lock on the file
# build/signoff.slot<k> for as long as the command runs. The times (UTC) at
# which the command starts and ends are printed, for the record of a cycle.
#
#   scripts/signoff_slot.sh N command [arguments]
set -u
slots=$1
shift
if ! [[ "$slots" =~ ^[1-9][0-9]*$ ]]; then
  echo "signoff_slot.sh: the slot count must be a positive integer, not '$slots'" >&2
  exit 2
fi
mkdir -p build
while true; do
  for k in $(seq 1 "$slots"); do
    exec {fd}>"build/signoff.slot$k"
    if flock -n "$fd"; then
      echo "sign-off slot $k of $slots, started $(date -u +%FT%TZ): $*"
      "$@"
      status=$?
      echo "sign-off slot $k of $slots, ended $(date -u +%FT%TZ) with exit $status: $*"
      exit $status
    fi
    exec {fd}>&-
  done
  sleep 15
done
