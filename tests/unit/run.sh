#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Counter wrap unit test, three seeds
# ----------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tb_top/unit
mkdir -p "$work"
cd "$root" || exit 1

status=0
for seed in 1 2 3; do
    log=$work/counter_wrap_$seed.log
    if tools/sim_bench.sh counter_wrap_tb $seed "$log" tests/unit/counter_wrap_tb.sv \
           +test=counter_wrap +seed=$seed +period_ns=1.0 \
       && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "counter_wrap seed $seed: pass ($(grep '^checked' "$log"))"
    else
        echo "counter_wrap seed $seed: FAIL, see $log"
        status=1
    fi
done
exit $status
