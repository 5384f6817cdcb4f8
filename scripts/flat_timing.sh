#!/usr/bin/env bash
# Flat timing across the hierarchy

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

say() { echo "flat timing: $*"; }
fail() { echo "flat timing: FAIL $*"; exit 1; }

results=$root/build/flow/results/asap7
usage="usage: scripts/flat_timing.sh [--parasitics extract|estimate] [--sdc-dir DIR] [--out DIR] [--timeout SECONDS] [TOP_ODB [PARTITION_VIEWS]]"
parasitics=extract
sdc_dir=$root/constraints
out=$root/build/checks_own/flat_timing
timeout_seconds=1800
positional=()
while [ $# -gt 0 ]; do
    case $1 in
        --parasitics) parasitics=$2; shift 2 ;;
        --sdc-dir) sdc_dir=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --timeout) timeout_seconds=$2; shift 2 ;;
        -*) fail "unknown option $1; $usage" ;;
        *) positional+=("$1"); shift ;;
    esac
done
[ ${#positional[@]} -le 2 ] || fail "$usage"
top_odb=${positional[0]:-$results/pcc_top/base/6_final.odb}
views=${positional[1]:-$results/pcc_partition/base/views}
[ "$parasitics" = extract ] || [ "$parasitics" = estimate ] || fail "$usage"
top_odb=$(realpath -ms "$top_odb")
views=$(realpath -ms "$views")
sdc_dir=$(realpath -ms "$sdc_dir")
out=$(realpath -ms "$out")
cd "$root"

# Pin the thread count, so that runs repeat exactly
threads=4
modes=(func shift)
corners=(slow fast)
python=${PYTHON_EXE:-python3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7

# tools
for tool in openroad sta make timeout "$python"; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# inputs
inputs=("$top_odb" "$views/pcc_partition.v" "$platform/rcx_patterns.rules" /opt/signoff/sdc.tcl
    designs/pcc_partition.json signoff/pcc_partition.toml build/signoff/pcc_partition/report.json)
for corner in "${corners[@]}"; do
    inputs+=("$views/pcc_partition_$corner.spef")
done
for mode in "${modes[@]}"; do
    inputs+=("$sdc_dir/pcc_top_$mode.sdc")
done
for file in "${inputs[@]}"; do
    [ -s "$file" ] || fail "missing or empty input $file"
done
mkdir -p "$out"
say "top $top_odb ($parasitics parasitics), partition views $views, constraints $sdc_dir"
say "results in $out"

# Clear this folder's earlier results, so that none is read by mistake
rm -rf "$out/parasitics" "$out/logs" "$out/summary.txt" "${modes[@]/#/$out/}"
mkdir -p "$out/parasitics" "$out/logs"

# macros, from the partition's design and sign-off files
macros=$("$python" - <<'EOF'
import json, sys, tomllib
design = json.load(open("designs/pcc_partition.json"))["macros"]
signoff = [macro["name"] for macro in tomllib.load(open("signoff/pcc_partition.toml", "rb")).get("macro", [])]
if not design or sorted(design) != sorted(signoff):
    sys.exit(f"designs/pcc_partition.json lists {design}, signoff/pcc_partition.toml {signoff}")
print(" ".join(design))
EOF
) || fail "the partition's macros could not be read"
macro_libraries=()
for macro in $macros; do
    [ -s "$platform/lib/NLDM/$macro.lib" ] || fail "no Liberty for macro $macro"
    macro_libraries+=("$platform/lib/NLDM/$macro.lib")
done
say "macros $macros"

# Ask the flow for the kit's Liberty lists, because they follow the
# threshold voltages chosen in the technology set-up.
library_lists=$(make --no-print-directory -s -C "$flow_home" -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$root/flow/top/config.mk" print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES 2> "$out/logs/libraries.log") \
    || fail "the flow could not list the Liberty files, see $out/logs/libraries.log"
declare -A libraries
libraries[slow]=$(sed -n 's/^WC_NLDM_LIB_FILES: //p' <<< "$library_lists")
libraries[fast]=$(sed -n 's/^BC_NLDM_LIB_FILES: //p' <<< "$library_lists")
for corner in "${corners[@]}"; do
    [ -n "${libraries[$corner]}" ] || fail "no Liberty list for the $corner corner"
    for library in ${libraries[$corner]}; do
        [ -s "$library" ] || fail "missing Liberty $library"
    done
    libraries[$corner]="${libraries[$corner]} ${macro_libraries[*]}"
    say "$corner corner: $(wc -w <<< "${libraries[$corner]}") Liberty files"
done

# Run one tool session with a time limit, and fail on a crash or time-out
run() {
    local name=$1 log=$2
    shift 2
    local start=$SECONDS status=0
    timeout "$timeout_seconds" "$@" > "$log" 2>&1 || status=$?
    if [ $status -eq 124 ]; then
        fail "$name timed out after $timeout_seconds s, see $log"
    elif [ $status -ne 0 ]; then
        tail -n 20 "$log"
        fail "$name stopped with status $status, see $log"
    fi
    say "$name took $((SECONDS - start)) s"
}

# top netlist and parasitics, one session a corner
export FLAT_TOP_ODB=$top_odb FLAT_PARASITICS=$parasitics FLAT_PLATFORM_DIR=$platform
export FLAT_RCX_RULES=$platform/rcx_patterns.rules
for corner in "${corners[@]}"; do
    netlist=$out/parasitics/pcc_top_$corner.v
    spef=$out/parasitics/pcc_top_$corner.spef
    say "$corner corner: writing the top's netlist and $parasitics parasitics"
    FLAT_STEP=parasitics FLAT_CORNER=$corner FLAT_LIBRARIES="${libraries[$corner]}" \
        FLAT_TOP_NETLIST=$netlist FLAT_TOP_SPEF=$spef \
        run "parasitics $corner" "$out/logs/parasitics_$corner.log" \
        openroad -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
    grep -q '^module pcc_top' "$netlist" 2> /dev/null || fail "no pcc_top module in $netlist"
    grep -q '^\*D_NET' "$spef" 2> /dev/null || fail "no nets in $spef"
    grep '^flat timing:' "$out/logs/parasitics_$corner.log" || true
done

# timing, one sta session for each mode and corner
for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
        folder=$out/$mode/$corner
        log=$out/logs/timing_${mode}_$corner.log
        mkdir -p "$folder"
        say "$mode $corner: timing"
        FLAT_STEP=timing FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBRARIES="${libraries[$corner]}" \
            FLAT_TOP_NETLIST=$out/parasitics/pcc_top_$corner.v FLAT_TOP_SPEF=$out/parasitics/pcc_top_$corner.spef \
            FLAT_PARTITION_NETLIST=$views/pcc_partition.v FLAT_PARTITION_SPEF=$views/pcc_partition_$corner.spef \
            FLAT_SDC=$sdc_dir/pcc_top_$mode.sdc FLAT_REPORTS=$folder FLAT_RESULTS=$folder/results.tsv \
            run "$mode $corner timing" "$log" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
        grep -q "^flat timing: $mode $corner: done" "$log" || fail "$mode $corner: the session did not finish, see $log"

        # Any warning between link and the last SPEF may leave a net unannotated
        warnings=$(sed -n '/: link begins$/,/: link and parasitics done$/p' "$log" | grep -i -E 'warning|error' || true)
        if [ -n "$warnings" ]; then
            head -n 10 <<< "$warnings"
            fail "$mode $corner: $(wc -l <<< "$warnings") warnings while linking and reading SPEF, see $log"
        fi
    done
done

# table and verdict
say "summary"
"$python" - "$out" "$views" "${modes[*]}" "${corners[*]}" <<'EOF'
import hashlib, json, os, re, sys

out, views, modes, corners = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split()
signoff_corner = {"slow": "SS", "fast": "FF"}
number = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
patterns = {
    "annotation": re.compile(r"annotation\tunannotated\t(\d+)\tpartial\t(\d+)\tunconnected\t(\d+)"),
    "reference": re.compile(r"reference\t(\S+)\t(\S+)"),
    "note": re.compile(r"note\t(Warning: .+)"),
    "unclocked": re.compile(r"unclocked\t(\d+)"),
    "summary": re.compile(rf"summary\t(setup|hold)\t{number}\t{number}\t(\d+)"),
    "path": re.compile(rf"path\t(setup|hold)\t([1-5])\t{number}\t(\S+)\t(\S+)"),
    "inside": re.compile(rf"inside\t(u_partition_\d)\t{number}\t(\S+)\t(\S+)"),
    "end": re.compile(r"end"),
}
problems = []
lines = []

def show(text=""):
    print(text)
    lines.append(text)

report = json.load(open("build/signoff/pcc_partition/report.json"))

# The comparison only holds if sign-off read the database that the views
# came from, so say so when it did not.
layout = os.path.normpath(os.path.join(views, "..", "6_final.odb"))
signed = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("pcc_partition/base/6_final.odb")]
current = hashlib.sha256(open(layout, "rb").read()).hexdigest() if os.path.exists(layout) else None
if not signed or current not in signed or os.path.getmtime(f"{views}/pcc_partition.v") < os.path.getmtime(layout):
    show(f"flat timing: warning: the partition's sign-off report is not of {layout} with these views, "
          "so the hold comparison below is against another layout")
runs = {}
for mode in modes:
    for corner in corners:
        name = f"{mode} {corner}"
        found = {key: [] for key in patterns}
        path = f"{out}/{mode}/{corner}/results.tsv"
        try:
            text = open(path).read().splitlines()
        except OSError:
            sys.exit(f"flat timing: FAIL {name}: no results in {path}")
        for line in text:
            for key, pattern in patterns.items():
                match = pattern.fullmatch(line)
                if match:
                    found[key].append(match.groups())
                    break
            else:
                sys.exit(f"flat timing: FAIL {name}: can't parse '{line}' in {path}")
        if len(found["end"]) != 1 or text[-1] != "end":
            sys.exit(f"flat timing: FAIL {name}: {path} is cut short")
        for key, count in {"annotation": 1, "unclocked": 1, "summary": 2, "inside": 8}.items():
            if len(found[key]) != count:
                sys.exit(f"flat timing: FAIL {name}: {len(found[key])} '{key}' lines in {path}, expected {count}")
        for check in ("setup", "hold"):
            if sum(1 for path_line in found["path"] if path_line[0] == check) != 5:
                sys.exit(f"flat timing: FAIL {name}: fewer than 5 {check} paths in {path}")
        runs[name] = found

        unannotated, partial, unconnected = map(int, found["annotation"][0])
        if unannotated or partial:
            problems.append(f"{name}: {unannotated} unannotated and {partial} partially annotated drivers")
        if int(found["unclocked"][0][0]):
            problems.append(f"{name}: {found['unclocked'][0][0]} unclocked register pins, see {out}/{mode}/{corner}/check_setup.rpt")

# summary table, in ps
show(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'failing':>7} {'hold WNS':>10} {'hold TNS':>10} {'failing':>7}")
for name, found in runs.items():
    summary = {check: (float(wns), float(tns), int(failing)) for check, wns, tns, failing in found["summary"]}
    row = f"{name.split()[0]:6} {name.split()[1]:6}"
    for check in ("setup", "hold"):
        wns, tns, failing = summary[check]
        row += f" {wns:10.1f} {tns:10.1f} {failing:7d}"
        if wns < 0 or tns < 0 or failing:
            problems.append(f"{name}: {check} WNS {wns:.1f} ps, TNS {tns:.1f} ps, {failing} failing endpoints")
    show(row)

# worst paths
for name, found in runs.items():
    for check in ("setup", "hold"):
        show()
        show(f"{name}, worst {check} paths (slack in ps, startpoint, endpoint)")
        for kind, rank, slack, start, end in found["path"]:
            if kind == check:
                show(f"  {rank}  {float(slack):8.1f}  {start}  ->  {end}")

# hold inside one partition copy against the partition's own sign-off
show()
show(f"hold inside one partition copy against the partition's sign-off (ps)")
show(f"{'mode':6} {'corner':6} {'worst copy':14} {'flat':>8} {'sign-off':>9} {'flat - sign-off':>16}")
for name, found in runs.items():
    mode, corner = name.split()
    key = f"hold_slack_{mode}_{signoff_corner[corner]}_ns"
    if key not in report.get("figures", {}):
        sys.exit(f"flat timing: FAIL the partition's sign-off report has no {key}")
    alone = float(report["figures"][key]) * 1000
    copy, slack, start, end = min(found["inside"], key=lambda item: float(item[1]))
    slack = float(slack)
    show(f"{mode:6} {corner:6} {copy:14} {slack:8.1f} {alone:9.1f} {slack - alone:16.1f}")
    if slack < 0:
        problems.append(f"{name}: hold inside {copy} is {slack:.1f} ps, {start} -> {end}")

# port budgets' reference pins and check_setup's warnings
show()
for name, found in runs.items():
    show(f"{name}: port budgets from " + ", ".join(f"{clock} at {pin}" for clock, pin in sorted(found["reference"])))
    for (note,) in found["note"]:
        show(f"{name}: check_setup: {note}")

with open(f"{out}/summary.txt", "w") as handle:
    handle.write("# Generated by scripts/flat_timing.sh; do not edit\n" + "\n".join(lines) + "\n")
if problems:
    print()
    for problem in problems:
        print(f"flat timing: FAIL {problem}")
    sys.exit(1)
print()
print("flat timing: PASS")
EOF
