#!/bin/sh
# ============================================================================
# run_slot.sh - run a command in one of N slots, waiting for one
# ============================================================================

# usage: run_slot.sh FOLDER N COMMAND...
# Each slot is a lock file in FOLDER, held while the command runs, so that
# no more than N such commands run at once from any number of makes.

folder=$1
slots=$2
shift 2
mkdir -p "$folder"

while :; do
    slot=1
    while [ "$slot" -le "$slots" ]; do
        exec 9> "$folder/slot$slot"
        if flock -n 9; then
            echo "run_slot: slot $slot of $slots: $*"
            "$@"
            status=$?
            exec 9>&-
            exit $status
        fi
        exec 9>&-
        slot=$((slot + 1))
    done
    sleep 20
done
