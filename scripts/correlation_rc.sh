#!/usr/bin/env bash
# RC correlation check

set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

say() { echo "correlation_rc: $*"; }
fail() { echo "correlation_rc: FAIL $*"; exit 1; }

usage="usage: scripts/correlation_rc.sh [--level partition|top] [--odb FILE] [--sdc FILE] [--rc 'FILE ...'] [--signoff DIR] [--paths N] [--limit PERCENT] [--out DIR] [--timeout SECONDS]"
level=partition
odb=""
sdc=""
rc_files=""
signoff=""
paths=1000
limit=5
out=""
timeout_seconds=1800
while [ $# -gt 0 ]; do
    case $1 in
        --level) level=$2; shift 2 ;;
        --odb) odb=$2; shift 2 ;;
        --sdc) sdc=$2; shift 2 ;;
        --rc) rc_files=$2; shift 2 ;;
        --signoff) signoff=$2; shift 2 ;;
        --paths) paths=$2; shift 2 ;;
        --limit) limit=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --timeout) timeout_seconds=$2; shift 2 ;;
        *) fail "unknown argument $1; $usage" ;;
    esac
done
[ "$level" = partition ] || [ "$level" = top ] || fail "$usage"
[[ $paths =~ ^[0-9]+$ ]] && [ "$paths" -gt 0 ] || fail "--paths $paths is not a positive count"

# Tools
python=${PYTHON_EXE:-/opt/eda/bin/python3}
for tool in openroad timeout make sha256sum "$python"; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
"$python" -c "import numpy" 2> /dev/null || fail "$python has no numpy"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
[ -f "$flow_home/Makefile" ] || fail "no ORFS Makefile in $flow_home"

# Ask the flow for its own settings
config=$root/flow/$level/config.mk
[ -f "$config" ] || fail "missing $config"
flow_variable() {
    local value
    value=$(make --no-print-directory -s -C "$flow_home" -f "$flow_home/Makefile" DESIGN_CONFIG="$config" "print-$1" 2> /dev/null \
        | sed -n "s/^$1: //p") || true
    echo "$value"
}
libs=$(flow_variable SLOW_LIB_FILES)
rules=$(flow_variable RCX_RULES)
platform_rc=$(flow_variable SET_RC_TCL)
tree_hook=$(flow_variable PRE_CTS_TCL)
[ -n "$libs" ] || fail "the flow gives no SLOW_LIB_FILES for $level"
[ -n "$rules" ] || fail "the flow gives no RCX_RULES"
[ -n "$platform_rc" ] || fail "the flow gives no SET_RC_TCL"
say "slow corner: $(wc -w <<< "$libs") Liberty files, rules $rules"

# Inputs
results=$root/build/flow/results/asap7/pcc_$level/base
odb=${odb:-$results/6_final.odb}
sdc=${sdc:-$results/6_final.sdc}
# The flow's LAYER_PARASITICS_FILE, flow/set_rc.tcl, sources the platform's
# values, then flow/layer_rc.tcl and then flow/net_rc.tcl, which scales the
# nets that the per-layer values do not describe after each estimate.
# The top has values of its own, in flow/layer_rc_top.tcl.
layer_rc=layer_rc.tcl
[ "$level" = partition ] || layer_rc=layer_rc_top.tcl
grep -q "$layer_rc" "$root/flow/set_rc.tcl" || fail "flow/set_rc.tcl no longer sources flow/$layer_rc"
grep -q 'net_rc.tcl' "$root/flow/set_rc.tcl" || fail "flow/set_rc.tcl no longer sources flow/net_rc.tcl"
rc_files=${rc_files:-"$platform_rc $root/flow/$layer_rc $root/flow/net_rc.tcl"}
signoff=${signoff:-$root/build/signoff/pcc_$level}
out=${out:-build/checks_own/correlation/rc}
if [ "$odb" = "$results/6_final.odb" ]; then
    running=$(ls "$root/build/flow/logs/asap7/pcc_$level/base/"*.tmp.log 2> /dev/null | head -n 1) || true
    [ -z "$running" ] || fail "a flow stage of pcc_$level is running ($(basename "$running")), so $odb is not final"
fi
for file in "$odb" "$sdc" "$rules" $rc_files $libs scripts/correlation_rc.tcl scripts/correlation_rc.py flow/net_rc.tcl; do
    [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
say "pcc_$level from $odb, run folder $out"
say "RC under test: $rc_files"

# List the flow's own RC settings
say "RC settings in flow/:"
grep -n -E '^\s*(set_(wire|layer)_rc|set (::)?pcc_net_rc_factor)' "$root"/flow/*.tcl | sed 's/^/    /' || say "    none"
tree_rc=""
if [ -n "$tree_hook" ] && [ -f "$tree_hook" ]; then
    tree_rc=$(grep -E '^\s*set_wire_rc' "$tree_hook" | paste -sd ';' -) || true
fi
[ -n "$tree_rc" ] && say "clock tree stage adds: $tree_rc ($tree_hook)"

# Run one openroad session
run_session() {
    local name=$1 files=$2 log=$out/$1.log status=0
    say "$name: running openroad, log in $log"
    PCC_CORRELATION_ODB=$odb PCC_CORRELATION_SDC=$sdc PCC_CORRELATION_LIBS="$libs" PCC_CORRELATION_RULES=$rules \
        PCC_CORRELATION_RC="$files" PCC_CORRELATION_TREE_RC="$tree_rc" PCC_CORRELATION_OUT=$out/$name \
        PCC_CORRELATION_PATHS=$paths \
        timeout "$timeout_seconds" openroad -threads 4 -no_init -no_splash -exit "$root/scripts/correlation_rc.tcl" \
        > "$log" 2>&1 || status=$?
    grep '^correlation_rc:' "$log" | sed 's/^correlation_rc: /    /' || true
    [ $status -ne 124 ] || fail "$name: openroad timed out after $timeout_seconds s"
    [ $status -eq 0 ] || fail "$name: openroad stopped with status $status, see $log"
    ! grep -q -E '^(\[ERROR|Error)' "$log" || fail "$name: openroad reported an error, see $log"
    grep -q '^correlation_rc: done$' "$log" || fail "$name: the session did not finish, see $log"
}

# Compare with the sign-off extraction of the same layout
compare_signoff() {
    local report=$signoff/report.json spef=$signoff/parasitics/SS.spef key recorded actual
    if [ ! -f "$report" ] || [ ! -f "$spef" ]; then
        say "sign-off parasitics: none in $signoff, not compared"
        return
    fi
    key=build/flow/results/asap7/pcc_$level/base/6_final.odb
    recorded=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
        "$report" "$key") || fail "cannot read $report"
    actual=$(sha256sum "$odb" | cut -c1-64)
    if [ "$recorded" != "$actual" ]; then
        say "sign-off parasitics: $report was made from another layout, not compared"
        return
    fi
    if cmp -s <(sed -n '/^\*NAME_MAP/,$p' "$out/flow/extracted.spef") <(sed -n '/^\*NAME_MAP/,$p' "$spef"); then
        say "sign-off parasitics: $spef equals this extraction past its header"
    else
        fail "this extraction differs from sign-off's $spef"
    fi
}

run_session flow "$rc_files"
compare_signoff

# Judge the RC under test
status=0
"$python" scripts/correlation_rc.py "$out/flow" --label "RC under test" --level "$level" --limit "$limit" \
    --write-corrected "$out/corrected_rc.tcl" --source "$odb" | tee "$out/flow.txt" || status=${PIPESTATUS[0]}
[ $status -le 1 ] || fail "the figures of the RC under test could not be read"
if [ $status -eq 0 ]; then
    say "PASS pcc_$level, every held figure within $limit%"
    exit 0
fi
[ -f "$out/corrected_rc.tcl" ] || fail "no fitted values were written"

# Try the fitted values
run_session fitted "$platform_rc $out/corrected_rc.tcl $root/flow/net_rc.tcl"
fitted=0
"$python" scripts/correlation_rc.py "$out/fitted" --label "fitted values" --level "$level" --limit "$limit" \
    | tee "$out/fitted.txt" || fitted=${PIPESTATUS[0]}
[ $fitted -le 1 ] || fail "the figures of the fitted values could not be read"
if [ $fitted -eq 0 ]; then
    fail "pcc_$level: the RC under test misses $limit%; the fitted values in $out/corrected_rc.tcl meet it"
fi
fail "pcc_$level: the RC under test misses $limit%, and so do the fitted values in $out/corrected_rc.tcl"
