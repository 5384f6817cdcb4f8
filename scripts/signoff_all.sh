#!/usr/bin/env bash
# Citadel-PCC sign-off of both levels

set -u
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.status
cores=${PCC_CORES:-8}
results=build/flow/results/asap7
passed=0
failed=0
failures=()

# run one named step, keep its log
step() {
    local name=$1
    shift
    echo "signoff_all $name: running, log in $out/$name.log"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff_all $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff_all $name: FAIL ($((SECONDS - start)) s), last lines:"
        tail -n 15 "$out/$name.log"
    fi
}

# Start a step in the background; collect its result with collect.
background=()
start_step() {
    local name=$1
    shift
    echo "signoff_all $name: started, log in $out/$name.log"
    (
        start=$SECONDS
        if "$@" > "$out/$name.log" 2>&1; then
            echo "pass $((SECONDS - start))" > "$out/$name.status"
        else
            echo "FAIL $((SECONDS - start))" > "$out/$name.status"
        fi
    ) &
    background+=("$name:$!")
}

# Wait for every background step and count its result. A step that left no
# status counts as failed.
collect() {
    local entry name pid result
    for entry in "${background[@]}"; do
        name=${entry%%:*}
        pid=${entry##*:}
        wait "$pid"
        result=$(cat "$out/$name.status" 2>/dev/null || echo "FAIL no status")
        if [ "${result%% *}" = pass ]; then
            passed=$((passed + 1))
            echo "signoff_all $name: pass (${result#* } s)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "signoff_all $name: FAIL (${result#* } s), last lines:"
            tail -n 15 "$out/$name.log"
        fi
    done
    background=()
}

# Build both levels to GDS. The top needs the partition's views, so a
# partition that fails to build stops the run.
step flow-partition make --no-print-directory partition-views PCC_CORES="$cores"
[ "$failed" -eq 0 ] || { echo "signoff_all: the partition did not build"; exit 1; }

# Sign the partition and flush its chains while the top builds. The run
# records its figures in runs/signoff.csv, so that the record names the
# databases that were signed rather than those of an earlier run; commit
# that file with the run's record. The top's levels check reads the
# partition's whole run in its default folder, so it must end first.
record=${PCC_SIGNOFF_RECORD:---record}
start_step signoff-pcc_partition signoff run signoff/pcc_partition.toml $record
start_step scan-shift-partition make --no-print-directory scan-shift PCC_SCAN_LEVEL=partition \
    PCC_SCAN_NETLIST=$results/pcc_partition/base/6_final.odb
step flow-top make --no-print-directory top-final PCC_CORES="$cores"

# Pack both levels' hand-off views. A top that did not build would leave an
# older one in its place, so the step then fails without running. Each run
# is named after this commit unless the environment names it.
label="signoff_all at $(git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')"
export PCC_RUN_NAME_partition=${PCC_RUN_NAME_partition:-$label}
export PCC_RUN_NAME_top=${PCC_RUN_NAME_top:-$label}
if [ "$failed" -eq 0 ]; then
    step views make --no-print-directory views PCC_CORES="$cores"
else
    failed=$((failed + 1))
    failures+=(views)
    echo "signoff_all views: FAIL, not run because the top did not build"
fi

# Sign the top once the partition's run has ended, with the top's own
# checks beside it, which read only the final databases.
collect
start_step signoff-pcc_top signoff run signoff/pcc_top.toml $record
start_step scan-shift-top make --no-print-directory scan-shift PCC_SCAN_LEVEL=top \
    PCC_SCAN_NETLIST=$results/pcc_top/base/6_final.odb PCC_SCAN_PARTITION_NETLIST=$results/pcc_partition/base/6_final.odb
start_step reset-x-netlist make --no-print-directory reset-x-netlist \
    PCC_RESET_X_PARTITION_NETLIST=$results/pcc_partition/base/6_final.v PCC_RESET_X_TOP_NETLIST=$results/pcc_top/base/6_final.v
start_step slvt-share make --no-print-directory slvt-share \
    PCC_SLVT_ODBS="$results/pcc_partition/base/6_final.odb $results/pcc_top/base/6_final.odb"
start_step flat-timing make --no-print-directory flat-timing
start_step eco-base-check make --no-print-directory eco-base-check
start_step eco-flow make --no-print-directory eco-lumi-prove eco-synth eco-lumi-final PCC_CORES="$cores"
for level in partition top; do
    start_step instance-counts-$level make --no-print-directory instance-counts \
        PCC_COUNT_ODB=$results/pcc_$level/base/6_final.odb
done
collect

# These read the sign-off runs' reports as well
step level-targets make --no-print-directory level-targets
step level-targets-fast make --no-print-directory level-targets PCC_TARGETS_CORNER=fast
step correlation-rc make --no-print-directory correlation-rc
step correlation-margins make --no-print-directory correlation-margins
step power-count make --no-print-directory power-count
step survivor-proofs make --no-print-directory survivor-proofs
step integration-tables make --no-print-directory integration-tables PCC_TABLES_RUN="$label"

# Sign the change in metal once the top's run has ended, with the own
# checks on its top beside it. A change that did not build is not signed.
if [ -f "$results/pcc_top/lumi_mask/6_final.gds" ] && [ "$(cat "$out/eco-flow.status" 2>/dev/null | cut -d' ' -f1)" = pass ]; then
    start_step signoff-pcc_top_eco signoff run signoff/pcc_top_eco.toml $record
    for check in eco-scan-shift eco-reset-x eco-slvt-share eco-flat-timing; do
        start_step $check make --no-print-directory $check
    done
    collect
    step eco-record make --no-print-directory eco-lumi-compare
    step eco-level-targets make --no-print-directory eco-level-targets
    step eco-level-targets-fast make --no-print-directory eco-level-targets PCC_TARGETS_CORNER=fast
else
    failed=$((failed + 1))
    failures+=(signoff-pcc_top_eco)
    echo "signoff_all signoff-pcc_top_eco: FAIL, not run because the change did not build"
fi

echo "signoff_all: failed steps: ${failures[*]:-none}"
echo "signoff_all: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
