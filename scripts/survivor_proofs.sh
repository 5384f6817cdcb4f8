#!/usr/bin/env bash
# Survivor proofs

set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

say() { echo "survivor proofs: $*"; }
fail() { echo "survivor proofs: FAIL $*"; exit 1; }

# Options
usage="usage: scripts/survivor_proofs.sh [--spacing CYCLES] [--first-cycle-boundary] [--no-lemmas] [--timeout SECONDS] [--depth STEPS] [--cover-depth STEPS] [--only 90|104] [--out DIR]"
spacing=22
first_cycle_rule=1
lemmas=1
timeout_seconds=900
depth=20
cover_depth=40
only=""
out=build/survivor_proofs
while [ $# -gt 0 ]; do
    case $1 in
        --spacing) spacing=${2:-}; shift 2 ;;
        --first-cycle-boundary) first_cycle_rule=0; shift ;;
        --no-lemmas) lemmas=0; shift ;;
        --timeout) timeout_seconds=${2:-}; shift 2 ;;
        --depth) depth=${2:-}; shift 2 ;;
        --cover-depth) cover_depth=${2:-}; shift 2 ;;
        --only) only=${2:-}; shift 2 ;;
        --out) out=${2:-}; shift 2 ;;
        -h|--help) echo "$usage"; exit 0 ;;
        *) fail "unknown argument $1; $usage" ;;
    esac
done
[[ $spacing =~ ^[0-9]+$ ]] && [ "$spacing" -ge 1 ] && [ "$spacing" -le 63 ] || fail "--spacing takes 1 to 63 cycles; $usage"
for value in "$timeout_seconds" "$depth" "$cover_depth"; do
    [[ $value =~ ^[0-9]+$ ]] && [ "$value" -ge 1 ] || fail "--timeout, --depth and --cover-depth take a positive number; $usage"
done
case $only in ""|90|104) ;; *) fail "--only takes 90 or 104; $usage" ;; esac

# Jobs: survivor, property, module, harness, mode
jobs=(
    "90 outputs pcc_slot_manager miter prove"
    "90 reach pcc_slot_manager miter cover"
    "104 start_lag pcc_drain original prove"
    "104 outputs pcc_drain miter prove"
    "104 reach pcc_drain miter cover"
)
selected=()
for entry in "${jobs[@]}"; do
    [ -z "$only" ] || [ "$only" = "${entry%% *}" ] && selected+=("$entry")
done

fail_all() {
    local reason=$1 entry
    for entry in "${selected[@]}"; do
        set -- $entry
        say "$1 $2 FAIL (none, not run, 0 s)"
    done
    say "not run: $reason"
    say "FAIL"
    exit 1
}

# Check the tools and sources
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 python3 patch timeout; do
    command -v "$tool" > /dev/null || fail_all "$tool is not on PATH"
done
for file in rtl/partition/pcc_slot_manager.sv rtl/partition/pcc_drain.sv rtl/common/pcc_clock_gate.sv; do
    [ -f "$file" ] || fail_all "missing file $file"
done
mkdir -p "$out" || fail_all "cannot make $out"
out=$(cd "$out" && pwd)
shown=${out#"$root"/}
rm -rf "$out/rtl" "$out/harness" "$out/jobs" "$out/registers"
mkdir -p "$out/rtl" "$out/harness" "$out/jobs" "$out/registers"
say "boundaries at least $spacing cycle$([ "$spacing" = 1 ] || echo s) apart, boundary in the first working cycle after a reset $([ $first_cycle_rule = 1 ] && echo excluded || echo allowed), lemmas $([ $lemmas = 1 ] && echo on || echo off), time-out $timeout_seconds s a job, k-induction depth $depth, cover depth $cover_depth, run folder $shown"

# Write the mutations as patches
# Survivor 90 keeps the reset ahead of the inverted condition. Survivor 104
# ORs bit 1 into the else branch only, and the saturated 31 already has it.
cat > "$out/rtl/survivor_90.patch" <<'PATCH'
--- a/pcc_slot_manager.sv
+++ b/pcc_slot_manager.sv
@@ -43,11 +43,13 @@
       synced <= 1'b0;
     end else if (boundary) begin
       pointer <= closed_slot;
-      valid[closed_slot] <= 1'b1;
       open_mask[closed_slot] <= 1'b1;
       open_mask[closing_slot] <= 1'b0;
       synced <= 1'b1;
     end
+    // survivor 90: condition of the valid bit inverted
+    if (rst_n && !boundary)
+      valid[closed_slot] <= 1'b1;
   end
 
   // Tags and first-orbit flags
PATCH
cat > "$out/rtl/survivor_104.patch" <<'PATCH'
--- a/pcc_drain.sv
+++ b/pcc_drain.sv
@@ -118,7 +118,8 @@
     if (boundary)
       boundary_age <= 5'd1;
     else if (boundary_age != 5'd31)
-      boundary_age <= boundary_age + 5'd1;
+      // survivor 104: bit 1 of the else value stuck at 1
+      boundary_age <= (boundary_age + 5'd1) | 5'b00010;
   end
 
   always_ff @(posedge clk) begin
PATCH

# Build the mutated copies
mutate() {
    local survivor=$1 module=$2 source=$3
    local copy="$out/rtl/${module}_m$survivor.sv"
    cp "$source" "$copy" || return 1
    patch --quiet --fuzz=0 --no-backup-if-mismatch "$copy" "$out/rtl/survivor_$survivor.patch" || return 1
    sed -i "s/^module $module (/module ${module}_m$survivor (/" "$copy" || return 1
    grep -q "^module ${module}_m$survivor (" "$copy" || return 1
    say "mutant $survivor: ${copy#"$root"/} from $source"
}
mutate 90 pcc_slot_manager rtl/partition/pcc_slot_manager.sv || fail_all "the patch of survivor 90 does not apply to rtl/partition/pcc_slot_manager.sv"
mutate 104 pcc_drain rtl/partition/pcc_drain.sv || fail_all "the patch of survivor 104 does not apply to rtl/partition/pcc_drain.sv"

# Model the clock gate cell
# The gate is a wire here, so the bypass register loads in every cycle. The
# drain reads that register only in the cycle after a load that the real
# gate also makes, so its outputs do not change.
cat > "$out/rtl/icg_wire.v" <<'VERILOG'
// Clock gate as a wire, for the proofs
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  assign GCLK = CLK;
endmodule
VERILOG

# List ports and registers
for module in pcc_slot_manager pcc_drain; do
    case $module in
        pcc_slot_manager) files="$root/rtl/partition/pcc_slot_manager.sv" ;;
        pcc_drain) files="$out/rtl/icg_wire.v $root/rtl/common/pcc_clock_gate.sv $root/rtl/partition/pcc_drain.sv" ;;
    esac
    yosys -q -l "$out/registers/$module.log" -p "read_slang --top $module $files; hierarchy -top $module; proc; flatten; opt_clean; write_json $out/registers/$module.json" \
        > /dev/null 2>&1 || fail_all "yosys could not read $module (see $shown/registers/$module.log)"
done

# Write the harnesses and jobs
python3 - "$out" "$root" "$spacing" "$first_cycle_rule" "$lemmas" "$timeout_seconds" "$depth" "$cover_depth" "${selected[@]}" <<'PYTHON' || fail_all "could not write the harnesses and jobs"
import json
import sys
from pathlib import Path

out, root = Path(sys.argv[1]), Path(sys.argv[2])
spacing, first_cycle_rule, lemmas, timeout_seconds, depth, cover_depth = (int(value) for value in sys.argv[3:9])
entries = sys.argv[9:]

MUTATED = {"90": "valid", "104": "boundary_age"}
SOURCES = {
    "pcc_slot_manager": [root / "rtl/partition/pcc_slot_manager.sv"],
    "pcc_drain": [out / "rtl/icg_wire.v", root / "rtl/common/pcc_clock_gate.sv", root / "rtl/partition/pcc_drain.sv"],
}


def module_facts(module):
    data = json.loads((out / f"registers/{module}.json").read_text())["modules"][module]
    ports = [(name, port["direction"], len(port["bits"])) for name, port in data["ports"].items()]
    bit_names = {}
    for name, net in data["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    bit_names.setdefault(bit, set()).add(name)
    registers = set()
    for cell in data["cells"].values():
        if "dff" not in cell["type"] and "dlatch" not in cell["type"]:
            continue
        for bit in cell["connections"]["Q"]:
            names = bit_names.get(bit)
            if not names:
                raise SystemExit(f"a register bit of {module} has no name")
            registers.add(min(names, key=lambda name: (name.count("."), len(name), name)))
    return ports, sorted(registers)


def width(bits):
    return "" if bits == 1 else f"[{bits - 1}:0] "


def instance(module, name, ports):
    pins = [f".{port}({port})" if direction == "input" else f".{port}({port}_{name})" for port, direction, _ in ports]
    return f"  {module} {name} (\n    " + ",\n    ".join(pins) + "\n  );"


# Interface of the partition at the module's inputs
# gap stops counting at the spacing and starts free, so a boundary may fall
# just before the first cycle. armed follows a working cycle without a
# boundary, and seen any boundary.
ENVIRONMENT = f"""
  localparam int SPACING = {spacing};
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  logic rst_n_last;
  always_ff @(posedge clk) rst_n_last <= rst_n;
  logic [5:0] gap;
  always_ff @(posedge clk) gap <= boundary ? 6'd1 : (gap >= 6'(SPACING) ? gap : gap + 6'd1);
  logic armed;
  always_ff @(posedge clk) armed <= rst_n && !boundary;
  logic seen = 1'b0;
  always_ff @(posedge clk) if (boundary) seen <= 1'b1;

  always_comb begin
    if (first) assume (!rst_n);
    {"" if first_cycle_rule else "// "}if (!first && boundary) assume (rst_n_last);
    if (boundary) assume (gap >= 6'(SPACING));
  end
"""

# Lemmas, properties and covers
# The tag at the end of each line names it when it fails.
DRAIN_LEMMAS = """
    // Started slot, pending slot
    if (!first && original.active) assert (6'(original.age) >= gap);  // lemma active_age
    if (!first && original.pending) assert (original.boundary_age >= 5'd1 && original.boundary_age <= 5'd3);  // lemma pending_age
    if (!first && original.pending) assert (original.active && 6'(original.age) >= ((SPACING + 6'(original.boundary_age)) > 31 ? 6'd31 : 6'(SPACING + 6'(original.boundary_age))));  // lemma pending_current
"""
MUTANT_LEMMAS = {
    "90": """
    // Valid bits
    assert (((original.valid ^ mutant.valid) & ~(16'd1 << original.closed_slot)) == 16'd0);  // lemma valid_elsewhere
    if (!first && armed) assert (mutant.valid[mutant.closed_slot]);  // lemma valid_closed_set
""",
    "104": DRAIN_LEMMAS + """
    // Early boundary ages
    if (seen && original.boundary_age <= 5'd3) assert (mutant.boundary_age == original.boundary_age);  // lemma age_early
""",
}
START_LAG = """
    // Boundary age at a pending start
    if (!first && original.start_pending) assert (original.boundary_age >= 5'd1 && original.boundary_age <= 5'd3);  // property start_lag
"""
COVERS = {
    "90": """
    // Second boundary, early valid bit
    if (!first) cover (boundary && seen);  // cover second_boundary
    if (!first) cover (boundary && original.valid != mutant.valid);  // cover boundary_valid_differs
""",
    "104": """
    // Pending start at lag 3, differing age
    if (!first) cover (original.start_pending && original.boundary_age == 5'd3);  // cover start_lag_3
    if (!first) cover (seen && original.boundary_age != mutant.boundary_age);  // cover age_differs
""",
}


def write_job(survivor, property_name, module, harness, mode):
    ports, registers = module_facts(module)
    if MUTATED[survivor] not in registers:
        raise SystemExit(f"{module} has no register {MUTATED[survivor]}")
    name = f"survivor_{survivor}_{property_name}"
    copies = ["original", "mutant"] if harness == "miter" else ["original"]
    inputs = ",\n".join(f"  input {width(bits)}{port}" for port, direction, bits in ports if direction == "input")
    text = [f"// Survivor {survivor}, {property_name}, written by scripts/survivor_proofs.sh", "", f"module {name} (", inputs, ");"]
    text += [f"  wire {width(bits)}{port}_{copy};" for port, direction, bits in ports if direction == "output" for copy in copies]
    text.append(instance(module, "original", ports))
    if harness == "miter":
        text.append(instance(f"{module}_m{survivor}", "mutant", ports))
    text.append(ENVIRONMENT)

    # Same start in both copies
    if harness == "miter":
        text.append("  always_comb if (first) begin")
        text += [f"    assume (original.{register} == mutant.{register});" for register in registers]
        text.append("  end")

    text.append("\n  always_comb begin")
    if harness == "miter":
        text += [f"    assert ({port}_original == {port}_mutant);  // property outputs ({port})"
                 for port, direction, _ in ports if direction == "output"]
        if lemmas:
            text.append("    // Registers but the mutated one")
            text += [f"    assert (original.{register} == mutant.{register});  // lemma registers ({register})"
                     for register in registers if register != MUTATED[survivor]]
            text.append(MUTANT_LEMMAS[survivor])
    else:
        text.append(START_LAG)
        if lemmas:
            text.append(DRAIN_LEMMAS)
    if mode == "cover":
        text.append(COVERS[survivor])
    text.append("  end\n\nendmodule\n")
    (out / f"harness/{name}.sv").write_text("\n".join(text))

    sources = list(SOURCES[module])
    if harness == "miter":
        sources.append(out / f"rtl/{module}_m{survivor}.sv")
    sources.append(out / f"harness/{name}.sv")
    if mode == "prove":
        options, engines = f"mode prove\ndepth {depth}", "abc pdr\nsmtbmc yices"
    else:
        options, engines = f"mode cover\ndepth {cover_depth}", "smtbmc yices"
    (out / f"jobs/{name}.sby").write_text(f"""[options]
{options}
timeout {timeout_seconds}

[engines]
{engines}

[script]
read_slang --top {name} {' '.join(path.name for path in sources)}
prep -top {name}

[files]
""" + "\n".join(str(path) for path in sources) + "\n")


for entry in entries:
    write_job(*entry.split())
PYTHON

# Read a job's result as STATUS|ENGINE|DEPTH|DETAIL
read_result() {
    python3 - "$@" <<'PYTHON'
import re
import sys
from pathlib import Path

work, harness, mode, cover_depth, shown = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5]
log, status_file = work / "logfile.txt", work / "status"
if not log.exists() or not status_file.exists():
    print("FAIL|none|no result|sby left no status or log")
    sys.exit()
text = log.read_text(errors="replace")
status = (status_file.read_text().split() or [""])[0]
summary = [line.split("summary:", 1)[1].strip() for line in text.splitlines() if "summary:" in line]
harness_lines = harness.read_text().splitlines()


def tag(line):
    if line and 1 <= line <= len(harness_lines):
        found = re.search(r"// (lemma|property|cover) (.+)$", harness_lines[line - 1])
        if found:
            return f"{found.group(1)} {found.group(2)}"
    return f"harness line {line}"


def place(line):
    found = re.search(r"[^\s:]+\.sv:(\d+)\.\d+-[\d.]+(?: step (\d+))?", line)
    return (int(found.group(1)), int(found.group(2)) if found.group(2) else None) if found else (None, None)


# Covers
if mode == "cover":
    reached = [place(line) for line in summary if line.startswith("reached cover statement")]
    unreached = [place(line) for line in text.splitlines() if re.search(r"[Uu]nreached cover statement", line)]
    steps = [step for _, step in reached if step is not None]
    if status == "PASS" and steps and not unreached:
        print(f"PASS|smtbmc yices|{len(reached)} covers reached by step {max(steps)}|")
    elif status == "FAIL" and unreached:
        names = ", ".join(tag(line) for line, _ in unreached if line)
        print(f"FAIL|smtbmc yices|not all reached by step {cover_depth}|unreached {names or 'covers not named'}")
    elif status == "TIMEOUT":
        print("UNKNOWN|none|time-out|covers undecided at the time-out")
    else:
        print(f"FAIL|none|unparsed|sby status '{status}' in cover mode")
    sys.exit()

# Proofs
if status == "PASS":
    pdr = any(re.match(r"engine_\d+ \(abc pdr\) returned PASS$", line) for line in summary)
    induction = [found for found in (re.match(r"engine_\d+ \((smtbmc \w+)\) returned pass for induction$", line)
                                     for line in summary) if found]
    if pdr:
        print("PASS|abc pdr|induction|")
    elif induction and "successful proof by k-induction" in text:
        steps = re.findall(r"engine_\d+\.induction: ##\s+\S+\s+Trying induction in step (\d+)", text)
        k = f"{int(steps[0]) - int(steps[-1]) + 1}-step induction" if steps else "induction"
        print(f"PASS|{induction[0].group(1)}|{k}|")
    else:
        print("FAIL|none|unparsed|status PASS without a proving engine in the log")
elif status == "FAIL":
    # Skip the induction step's counterexample, which proves nothing
    engine, line, step, trace, in_induction = None, None, None, None, False
    for entry in summary:
        found = re.match(r"engine_\d+ \(([^)]+)\) returned FAIL( for basecase)?$", entry)
        if found and engine is None:
            engine = found.group(1)
        if entry.startswith("counterexample trace"):
            in_induction = "[induction]" in entry
            if not in_induction and trace is None:
                trace = entry.split(":", 1)[1].strip()
        if entry.startswith("failed assertion") and not in_induction and line is None:
            line, step = place(entry)
    depth = f"counterexample at step {step}" if step is not None else "counterexample"
    detail = (f"failed {tag(line)}" if line else "failed assertion not named") + (f", trace {shown}/{trace}" if trace else "")
    print(f"FAIL|{engine or 'unknown engine'}|{depth}|{detail}")
elif status in ("TIMEOUT", "UNKNOWN"):
    frames = re.findall(r"engine_\d+: (\d+) : ", text)
    reached = f"pdr frame {frames[-1]}" if frames else "no depth reached"
    print(f"UNKNOWN|none|{'time-out' if status == 'TIMEOUT' else 'undecided'}, {reached}|not proven")
else:
    print(f"FAIL|none|no result|sby status '{status}'")
PYTHON
}

# Run the jobs
all_proven=1
for entry in "${selected[@]}"; do
    set -- $entry
    survivor=$1 property=$2 mode=$5
    name="survivor_${survivor}_$property"
    say "running $survivor $property ($mode)"
    start=$(date +%s.%N)
    ( cd "$out/jobs" && timeout $((timeout_seconds + 120)) sby -f -d "$name" "$name.sby" > "$name.log" 2>&1 )
    seconds=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" "$start" "$(date +%s.%N)")
    result=$(read_result "$out/jobs/$name" "$out/harness/$name.sv" "$mode" "$cover_depth" "$shown/jobs")
    IFS='|' read -r status engine reached detail <<< "$result"
    case $status in PASS|FAIL|UNKNOWN) ;; *) status=FAIL engine=none reached=unparsed detail="$result" ;; esac
    say "$survivor $property $status ($engine, $reached, $seconds s)"
    [ -n "$detail" ] && say "$survivor $property: $detail"
    [ "$status" = PASS ] || all_proven=0
done

if [ "$all_proven" = 1 ]; then
    say "PASS"
else
    say "FAIL"
    exit 1
fi
