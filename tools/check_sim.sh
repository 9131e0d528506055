#!/bin/sh
# Check runs in the simulator
# Usage: tools/check_sim.sh LOG TOP FILE... [+PLUSARG...]   (THREADS=N, CHECK_TIMEOUT=SECONDS)

set -u

log=$1
top=$2
shift 2

if ! command -v poppy > /dev/null 2>&1; then
    echo "FAIL: the simulator (poppy) is not on PATH"
    exit 1
fi

# Four states from power-up: every register starts unknown
start=$(date +%s)
timeout "${CHECK_TIMEOUT:-3600}" poppy sim --timescale 1ns/1ps \
    --threads "${THREADS:-4}" --seed 1 --top "$top" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# The bench prints its progress and ends on a PASS or FAIL line of its own
grep -v -E '^ +Time: [0-9]+ +Scope: ' "$log" | tail -n 120
last=$(tail -n 1 "$log")
if [ $status -eq 124 ]; then
    echo "FAIL: the simulation of $top timed out after $seconds s, log $log"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "simulator: $top exited with $status after $seconds s, log $log"
    case $last in
        FAIL:*) ;;
        *) echo "FAIL: the simulation of $top ended without a verdict" ;;
    esac
    exit 1
fi
case $last in
    PASS:*)
        echo "simulator: $top ran in $seconds s"
        exit 0
        ;;
esac
echo "FAIL: the simulation of $top ended without a verdict, log $log"
exit 1
