#!/bin/sh
# ----------------------------------------------------------------------------
# status.sh
# The head_in proofs that have never finished, each run for a set time
# ----------------------------------------------------------------------------

# Usage: status.sh WORK MINUTES TASK ...
# Runs each task of head_in_run.sby side by side for at most MINUTES and
# prints its state: passed, failed, or undecided with the last step that the
# engine reached. A time-out is no pass, and the exit code is 0 only if every
# task passed.
work=$1
minutes=$2
shift 2
cd "$(dirname "$0")" || exit 1
mkdir -p "$work"

for task in "$@"; do
    timeout $((minutes * 60)) sby -f -d "$work/head_in_run_$task" head_in_run.sby "$task" \
        > "$work/head_in_$task.log" 2>&1 &
done
wait

status=0
for task in "$@"; do
    log=$work/head_in_$task.log
    if grep -q "DONE (PASS" "$log"; then
        echo "head_in_$task: passed ($(grep -o 'DONE (PASS.*' "$log" | tail -n 1))"
    elif grep -q "DONE (" "$log"; then
        echo "head_in_$task: FAIL ($(grep -o 'DONE (.*' "$log" | tail -n 1))"
        status=1
    else
        reached=$(grep -oE "engine_0: [0-9]+ \+|Reached timeout|Proved up to [0-9]+|frame [0-9]+" "$log" | tail -n 1)
        echo "head_in_$task: UNDECIDED after $minutes minutes, no pass (last engine line: ${reached:-none})"
        status=1
    fi
done
exit $status
