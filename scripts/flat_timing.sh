#!/usr/bin/env bash
# Flat timing of the cluster at every mode and corner

set -u

corners=${CORNERS:-SS TT FF}
for name in PNR PLATFORM_DIR LIBS_SS MACRO_LIBS TOP BLOCK BLOCK_NETLIST BLOCK_SPEF MODES FLAT_DIR \
        $(for corner in $corners; do echo LIBS_$corner; done); do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: flat_timing needs $name in the environment (run it through make flat-timing)"
        exit 2
    fi
done
mkdir -p "$FLAT_DIR"

# Before routing, write the top's netlist from its database and estimate its wires
if [ -n "${TOP_SPEF:-}" ]; then
    top_netlist=${TOP_NETLIST:-}
    top_spef=$TOP_SPEF
    top_tree=1
    state="routed top, $top_netlist with $top_spef"
else
    top_netlist=$FLAT_DIR/${TOP}_estimated.v
    top_spef=$FLAT_DIR/${TOP}_estimated.spef
    top_tree=${TOP_CLOCK_TREE:-0}
    if [ ! -f "${TOP_DB:-}" ]; then
        echo "FAIL: flat_timing: the top has no SPEF and no database to estimate one from (TOP_DB '${TOP_DB:-}')"
        exit 1
    fi
    state="unrouted top, $TOP_DB with estimated wires"
    [ "$top_tree" = 1 ] || state="$state and ideal clocks"
    if ! INPUT=$TOP_DB OUTPUT=$FLAT_DIR/${TOP}_estimated LIBS="$LIBS_SS $MACRO_LIBS" PLATFORM_DIR=$PLATFORM_DIR \
            $PNR scripts/top_parasitics.tcl > "$FLAT_DIR/top_parasitics.log" 2>&1; then
        tail -5 "$FLAT_DIR/top_parasitics.log"
        echo "FAIL: flat_timing: the top's netlist and wires could not be written, log $FLAT_DIR/top_parasitics.log"
        exit 1
    fi
fi
echo "flat_timing: $state"

# One session a mode and corner, as sign-off times them
failed=0
runs=0
for entry in $MODES; do
    mode=${entry%%=*}
    sdc=${entry#*=}
    for corner in $corners; do
        libraries=LIBS_$corner
        stem=$FLAT_DIR/$mode/$corner
        log=$FLAT_DIR/${mode}_$corner.log
        mkdir -p "$FLAT_DIR/$mode"
        rm -f "$stem.summary.txt"
        runs=$((runs + 1))
        echo "flat_timing: $mode $corner, log $log"
        # The clock tree's limits of the corner, in functional mode
        skew_limit=MAX_SKEW_$corner
        insertion_limit=MAX_INSERTION_$corner
        if [ "$mode" = func ]; then
            skew_limit=${!skew_limit:-}
            insertion_limit=${!insertion_limit:-}
        else
            skew_limit=
            insertion_limit=
        fi
        MAX_SKEW=$skew_limit MAX_INSERTION=$insertion_limit \
        MODE=$mode CORNER=$corner OUTPUT=$stem LIBS="${!libraries}" MACRO_LIBS="$MACRO_LIBS" TOP=$TOP \
            TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef TOP_CLOCK_TREE=$top_tree BLOCK=$BLOCK \
            BLOCK_NETLIST=$BLOCK_NETLIST BLOCK_SPEF=$BLOCK_SPEF SDC_FILE=$sdc \
            $PNR scripts/flat_timing.tcl > "$log" 2>&1
        status=$?
        verdict=$(grep -E '^(PASS|FAIL): flat_timing' "$log" | tail -1)
        if [ $status -eq 0 ] && [ "${verdict#PASS}" != "$verdict" ] && [ -f "$stem.summary.txt" ]; then
            echo "  $verdict"
        else
            [ -n "$verdict" ] || tail -3 "$log" | sed 's/^/  /'
            echo "  FAIL: $mode $corner, exit $status${verdict:+, $verdict}"
            failed=$((failed + 1))
        fi
    done
done

# Table of the worst slacks
echo "flat_timing: worst slack by mode and corner ($state)"
for entry in $MODES; do
    mode=${entry%%=*}
    for corner in $corners; do
        summary=$FLAT_DIR/$mode/$corner.summary.txt
        if [ -f "$summary" ]; then
            head -1 "$summary" | sed 's/^/  /'
        else
            echo "  $mode $corner: no result"
        fi
    done
done

if [ $failed -ne 0 ]; then
    echo "FAIL: flat_timing, $failed of $runs runs failed"
    exit 1
fi
echo "PASS: flat_timing, $runs of $runs runs"
