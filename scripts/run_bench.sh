#!/usr/bin/env bash
# ============================================================================
# run_bench.sh - build the testbench and run every case
# ============================================================================
set -euo pipefail

out=${1:-build/sim}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# File lists from the design description
design=${DESIGN_FILE:-design.json}
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
if [ -n "${BENCH_RUNS:-}" ]; then
    runs=$(printf '%s\n' $BENCH_RUNS)
else
    runs=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["plusargs"]))' "$design")
fi

verilator --binary --timing -Wno-fatal -j 4 --top-module penkridge_cfr_tb \
    -Mdir "$out/obj" -o penkridge_cfr_tb \
    macros/*.v $files > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# Every run must end with the pass line, ahead of the simulator's own trailer
status=0
passed=0
failed=0
while read -r run; do
    name=${run#+test=}
    name=${name//\//_}
    if (cd "$root" && timeout 120 "$out/obj/penkridge_cfr_tb" $run +period_ns=1.1626) > "$out/$name.log" 2>&1 \
        && [ "$(grep -v '^- ' "$out/$name.log" | tail -1)" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "run $name: pass"
    else
        failed=$((failed + 1))
        status=1
        echo "run $name: FAIL"
        tail -5 "$out/$name.log"
    fi
done <<< "$runs"

echo "$passed passed, $failed failed"
exit $status
