#!/bin/bash
# ----------------------------------------------------------------------------
# run_depths.sh
# Partition bench runs at descriptor queue depths 4, 8 and 16
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
build=build/tb_port/depths
threads=${THREADS:-3}
mkdir -p "$build"
status=0

# The bench leaves the design's parameters alone, so a copy of it sets the depth.
# Its large initial blocks are split into small functions, or the compiler
# spends over half an hour on one of them.
for depth in 4 8 16; do
    bench="$build/msrx_port_tb_$depth.sv"
    sed "s/^    msrx_port dut (/    msrx_port #(.DESC_DEPTH($depth)) dut (/" tb/msrx_port_tb.sv > "$bench"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --output-split-cfuncs 1000 \
            --top-module msrx_port_tb -Mdir "$build/obj_$depth" \
            "$bench" rtl/port/*.sv rtl/lib/*.sv models/*.sv > "$build/build_$depth.log" 2>&1; then
        echo "depth $depth: build FAIL (see $build/build_$depth.log)"
        status=1
        continue
    fi
    for run in "+test=workload" "+test=stalls +seed=2" "+test=stalls +seed=5"; do
        log="$build/run_${depth}_$(echo "$run" | tr -c 'a-z0-9' '_').log"
        timeout 60 "$build/obj_$depth/Vmsrx_port_tb" $run +period_ns=1.0 > "$log" 2>&1
        last=$(grep -v '^- ' "$log" | tail -1)
        rate=$(grep 'FIGURE head_rate_pct' "$log" | awk '{print $3}')
        if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
            echo "depth $depth $run: FAIL ($last)"
            status=1
        elif [ -n "$rate" ] && [ "$rate" != "100" ]; then
            echo "depth $depth $run: FAIL (head rate $rate%)"
            status=1
        else
            echo "depth $depth $run: PASS${rate:+ (head rate $rate%)}"
        fi
    done
done
exit $status
