#!/bin/sh
# Cluster testbench runs
# Usage: tools/run_bench.sh [--poppy] [TEST ...]   (SEED=N for another seed, BENCH_OUT=DIR for
# another build folder)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/tb}
mkdir -p "$out"
cd "$root"

simulator=verilator
if [ "${1:-}" = "--poppy" ]; then
    simulator=poppy
    shift
fi
tests=${*:-"workload guards exchange stores load link control ring reset_core reset_ring bist bist_stuck"}
seed=${SEED:-1}

# Build the bench once
if [ $simulator = verilator ]; then
    echo "building the bench with Verilator"
    start=$(date +%s)
    if ! verilator --binary --timing -Wno-fatal -j 4 --top-module epc_tb \
            -f tb/epc_tb.f -Mdir "$out/obj" -o epc_tb > "$out/build.log" 2>&1; then
        grep -m 20 "%Error" "$out/build.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
    echo "built in $(( $(date +%s) - start )) s"
fi

passed=0
failed=0
total_start=$(date +%s)
for test in $tests; do
    echo "running $test"
    log=$out/$test.log
    start=$(date +%s.%N)
    if [ $simulator = verilator ]; then
        "$out/obj/epc_tb" +verilator+quiet +verilator+error+limit+100 +verilator+seed+$seed \
            +test=$test +period_ns=0.9 > "$log" 2>&1
    else
        poppy sim -f tb/epc_tb.f --top epc_tb --seed "$seed" +test=$test +period_ns=0.9 \
            > "$log" 2>&1
    fi
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Verilator reports its own $finish after the bench's last line
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        printf '%-12s pass  %6.2f s\n' "$test" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-12s FAIL  %6.2f s  %s\n' "$test" "$seconds" "$(grep -m 1 -i 'error' "$log")"
    fi
    grep '^FIGURE' "$log" | sed 's/^/    /'
done
echo "runs took $(( $(date +%s) - total_start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
