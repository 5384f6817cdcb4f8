#!/usr/bin/env bash
# Spare cell ECO, layer ranges and released neighbours

set -euo pipefail

# The flow's make command for the variant comes in ECO_ORFS, and the layer
# ranges to try in ECO_LAYER_RANGES, lowest first.
work=$ECO_WORK
release=$work/release.txt
rounds=${ECO_RELEASE_ROUNDS:-3}

for layers in $ECO_LAYER_RANGES; do
    tag=${layers/-/_}
    : > "$release"
    for round in $(seq 1 "$rounds"); do
        echo "eco route: layers $layers, round $round, $(wc -l < "$release") held nets released"

        # Patch the base again, with the released nets cleared too
        eval "$ECO_ORFS run RUN_SCRIPT=$ECO_FLOW/eco_patch.py RUN_LOG_NAME_STEM=eco_patch_${tag}_$round ECO_RELEASE=$release"
        eval "$ECO_ORFS run RUN_SCRIPT=$ECO_FLOW/eco_hold.py RUN_LOG_NAME_STEM=eco_hold_${tag}_$round"
        rm -f "$work/route_layers.txt"
        if eval "$ECO_ORFS run RUN_SCRIPT=$ECO_FLOW/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_${tag}_$round ECO_LAYERS=$layers"; then
            echo "eco route: PASS layers $layers in round $round"
            exit 0
        fi

        # Release the held nets that the violations name, if any are new.
        # A held wire can cover every access point of a spare's pin, since
        # the pin was tied or open when the base was routed.
        [ -f "$work/route_$tag.drc" ] || { echo "eco route: FAIL no violation report for $layers"; exit 1; }
        # A joined net is held with its base wiring, so it can be released too.
        cut -d' ' -f1 "$work/joined_nets.txt" | grep -vxFf - "$work/changed_nets.txt" > "$work/route_cleared.txt" || true
        grep -o 'net:[^ ]*' "$work/route_$tag.drc" | sed 's/^net://' | sort -u \
            | grep -vxFf "$work/route_cleared.txt" | grep -v '^eco_branch_' > "$work/route_held.txt" || true
        new=$(grep -vxFf "$release" "$work/route_held.txt" || true)
        if [ -z "$new" ]; then
            echo "eco route: layers $layers leave violations on the changed nets alone"
            break
        fi
        echo "$new" | sed 's/^/eco route: releasing /'
        echo "$new" >> "$release"
    done
    echo "eco route: layers $layers do not route clean, trying the next range"
done
echo "eco route: FAIL no range of layers routes clean"
exit 1
