#!/usr/bin/env bash
# Citadel-PCC landing checks

set -u
cd "$(dirname "$0")/.."

out=build/checks
mkdir -p "$out"
rm -f "$out/flow-ci.status"
passed=0
failed=0
failures=()

# run one named step, keep its log
step() {
    local name=$1
    shift
    echo "check $name: running"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "check $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "check $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log"
    fi
}

# require the tools
for tool in signoff openroad yosys verilator iverilog python3 sha256sum; do
    step "tool-$tool" command -v "$tool"
done

# Start the flow through placement of the partition, its checks and the
# early sign-off of both levels, beside the sign-off command's function
# checks, which run one simulation a core and leave cores idle between
# mutants.
echo "check flow-ci: started"
flow_start=$SECONDS
( make --no-print-directory ci-flow > "$out/flow-ci.log" 2>&1; echo $? > "$out/flow-ci.status" ) &
flow_pid=$!

# sign-off command: lock, design, bench, coverage, mutants
for level in pcc_partition pcc_top; do
    step "signoff-function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "$out/signoff-$level"
done

# Collect the flow. A flow that left no status counts as failed.
wait "$flow_pid"
if [ "$(cat "$out/flow-ci.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "check flow-ci: pass ($((SECONDS - flow_start)) s)"
else
    failed=$((failed + 1))
    failures+=(flow-ci)
    echo "check flow-ci: FAIL ($((SECONDS - flow_start)) s), last lines of $out/flow-ci.log:"
    tail -n 25 "$out/flow-ci.log"
fi

# four-state reset simulation of both levels' RTL
step reset-x-rtl make --no-print-directory reset-x-rtl

# lockup latches between the top's partition copies, from the RTL
step scan-path-rtl make --no-print-directory scan-path-rtl

# SLVT share of the placed partition
step slvt-share make --no-print-directory slvt-share PCC_SLVT_ODBS=build/flow/results/asap7/pcc_partition/base/3_place.odb

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
