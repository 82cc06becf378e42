#!/usr/bin/env bash
# runs a command once one of the lock files slot1 to slotN in a folder is free, and returns its
# status; usage: signoff_slot.sh FOLDER N COMMAND...
set -u
folder=$1
slots=$2
shift 2
mkdir -p "$folder"
while :; do
  for slot in $(seq 1 "$slots"); do
    flock -n -E 75 "$folder/slot$slot" "$@"
    status=$?
    [ "$status" -ne 75 ] && exit "$status"
  done
  sleep 20
done
