#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Four-state reset check of msrx_top
# ----------------------------------------------------------------------------

# Registers and macros start unknown. The bench's resets run gives power-up,
# each reset alone and both together, with traffic and register accesses.
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tb_top/four_state
mkdir -p "$work"
cd "$root" || exit 1

log=$work/four_state.log
if tools/sim_bench.sh four_state_tb 1 "$log" tests/four_state/four_state_tb.sv \
       +test=resets +seed=4 +period_ns=1.0 \
   && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
   && ! grep -qi "error" "$log" "$log.err" && grep -q "^four-state check" "$log"; then
    grep "^four-state check" "$log"
    echo "four_state: pass"
else
    grep -h -i -m 5 "error" "$log" "$log.err"
    echo "four_state: FAIL, see $log"
    exit 1
fi
