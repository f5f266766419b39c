#!/bin/sh
# ----------------------------------------------------------------------------
# sim_bench.sh
# Four-state run of the top bench in poppy
# ----------------------------------------------------------------------------

# Usage: sim_bench.sh TOP SEED LOG FILE [PLUSARG ...], from the project root.
# FILE is a test module that instantiates the bench. The log holds the bench's
# output, LOG.err the simulator's messages, and LOG.f the file list. The exit
# code is the simulator's, which is 1 on $error or a failed assertion.
top=$1
seed=$2
log=$3
test_file=$4
shift 4

# Macro and clock-gate models, then the design and bench files of design.json
ls models/*.sv > "$log.f"
python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
    >> "$log.f" || exit 1
echo "$test_file" >> "$log.f"

exec poppy sim -f "$log.f" --top "$top" --seed "$seed" "$@" > "$log" 2> "$log.err"
