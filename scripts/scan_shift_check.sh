#!/usr/bin/env bash
# Scan shift check

set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

say() { echo "scan_shift: $*"; }
fail() { echo "scan_shift: FAIL $*"; exit 1; }

usage="usage: scripts/scan_shift_check.sh --level partition|top --netlist FILE [--partition-netlist FILE] [--out DIR] [--timeout SECONDS], where a FILE ending in .odb is written out as Verilog first"
level=""
netlist=""
partition_netlist=""
out=""
timeout_seconds=3600
while [ $# -gt 0 ]; do
    case $1 in
        --level) level=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --partition-netlist) partition_netlist=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --timeout) timeout_seconds=$2; shift 2 ;;
        *) fail "unknown argument $1; $usage" ;;
    esac
done
[ "$level" = partition ] || [ "$level" = top ] || fail "$usage"
[ -n "$netlist" ] || fail "$usage"

# Tools and files
for tool in python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
inputs=("$netlist")
[ -n "$partition_netlist" ] && inputs+=("$partition_netlist")
for file in "${inputs[@]}" tb/pcc_scan_shift_tb.sv tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v \
    tb/macros/fakeregfile_64x64.v scripts/reset_x_check.py; do
    [ -f "$file" ] || fail "missing file $file"
done
out=${out:-build/checks_own/scan_shift/$level}
mkdir -p "$out"
out=$(cd "$out" && pwd)
say "pcc_$level from ${inputs[*]}, run folder $out"

# Write Verilog of a database
netlists=()
index=0
for file in "${inputs[@]}"; do
    index=$((index + 1))
    case $file in
        *.odb)
            command -v openroad > /dev/null || fail "openroad is not on PATH"
            # Both levels' databases are usually named 6_final.odb, so each
            # netlist takes its position in its name.
            verilog="$out/${index}_$(basename "$file" .odb).v"
            say "writing $verilog from $file"
            echo "read_db $file
write_verilog $verilog" > "$out/write_verilog.tcl"
            openroad -exit -no_init -no_splash "$out/write_verilog.tcl" > "$out/write_verilog.log" 2>&1 \
                || { tail -n 20 "$out/write_verilog.log"; fail "openroad could not write $verilog"; }
            netlists+=("$verilog") ;;
        *) netlists+=("$file") ;;
    esac
done

# Trace the chains in the netlist
# Each chain is followed from scan_in[k] through scan flops (SI to QN),
# buffers, inverters, lockup latches and hardened blocks to scan_out[k].
say "tracing chains"
python3 - "$out" "$level" "${netlists[@]}" <<'PYTHON'
import re
import sys
from pathlib import Path

out, level, paths = Path(sys.argv[1]), sys.argv[2], [Path(path) for path in sys.argv[3:]]
top = f"pcc_{level}"
CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_ring"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(text):
    print(f"scan_shift: FAIL {text}", flush=True)
    sys.exit(1)


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    if base == master:
        return None
    for kind, pattern in (("scan", r"^SDF[HL]x"), ("flop", r"^(DFF|ASYNC)"), ("latch", r"^(DLL|DHL)x"),
                          ("gate", r"^ICGx"), ("buffer", r"^(BUF|HB\d)"), ("inverter", r"^(INV|CKINV)")):
        if re.match(pattern, base):
            return kind
    return "logic"


# Netlist reader
# Structural Verilog only: declarations, assign and named instance pins.
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
TOKEN = re.compile(rf"\s*({IDENT}|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[{{}}\[\]:,])")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def expand(expression, module, where):
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            fail(f"{where}: cannot read '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(expression) and expression[position].isspace():
            position += 1
    index = 0

    def reference():
        nonlocal index
        token = tokens[index]
        index += 1
        constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$", token)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search("[xXzZ]", digits) else 0
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        name = token
        if index < len(tokens) and tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                index += 5
            else:
                low = high
                index += 3
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def concatenation():
        nonlocal index
        result = []
        if tokens[index] == "{":
            index += 1
            while True:
                result += concatenation()
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] == "}":
                    index += 1
                    return result
                fail(f"{where}: bad concatenation '{expression}'")
        return reference()

    if not tokens:
        return []
    bits = concatenation()
    if index != len(tokens):
        fail(f"{where}: cannot read '{expression}'")
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        for match in re.finditer(rf"\bmodule\s+({IDENT})\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            if match.group(2):
                module.ports = [name.strip() for name in match.group(2).strip("()").split(",") if name.strip()]
            for statement in match.group(3).split(";"):
                statement = " ".join(statement.split())
                if not statement:
                    continue
                where = f"{path.name}, module {module.name}"
                declaration = re.match(rf"^(input|output|inout|wire|reg|tri)\s+(?:wire\s+|reg\s+)?"
                                       rf"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)$", statement)
                if declaration:
                    for name in declaration.group(4).split(","):
                        name = name.strip()
                        if not re.fullmatch(IDENT, name):
                            fail(f"{where}: unparsed declaration '{statement}'")
                        if declaration.group(2) is not None:
                            module.widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                        if declaration.group(1) in ("input", "output", "inout"):
                            module.directions[name] = declaration.group(1)
                    continue
                assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
                if assignment:
                    module.assigns.append((assignment.group(1), assignment.group(2), where))
                    continue
                instance = re.match(rf"^({IDENT})\s+({IDENT})\s*\((.*)\)$", statement)
                if instance:
                    pins = {}
                    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", instance.group(3)):
                        pins[pin] = expression
                    module.instances.append((instance.group(1), instance.group(2), pins, where))
                    continue
                fail(f"{where}: unparsed statement '{statement[:120]}'")
            modules[module.name] = module
    return modules


modules = read_netlists(paths)
if top not in modules:
    fail(f"no module {top} in {', '.join(str(path) for path in paths)}")


# Connectivity of one module
class Graph:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for left, right, where in module.assigns:
            left_bits, right_bits = expand(left, module, where), expand(right, module, where)
            if len(left_bits) != len(right_bits):
                fail(f"{where}: assign widths differ in '{left} = {right}'")
            for left_bit, right_bit in zip(left_bits, right_bits):
                self.union(left_bit, right_bit)
        for master, name, pins, where in module.instances:
            child = modules.get(master)
            kind = "block" if child else cell_kind(master)
            if kind is None:
                kind = "macro"
            self.cells[name] = (master, kind, {})
            for pin, expression in pins.items():
                bits = expand(expression, module, where)
                if child:
                    high, low = child.widths.get(pin, (0, 0))
                    step = -1 if high >= low else 1
                    pin_bits = [f"{pin}[{bit}]" for bit in range(high, low + step, step)] if pin in child.widths else [pin]
                    if len(pin_bits) != len(bits):
                        fail(f"{where}: {name}.{pin} has {len(bits)} bits for {len(pin_bits)}")
                    output = child.directions.get(pin) == "output"
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in reversed(range(len(bits)))]
                    output = pin in OUTPUT_PINS or (kind == "macro" and pin.endswith("_out"))
                for pin_bit, net in zip(pin_bits, bits):
                    self.cells[name][2][pin_bit] = net
                    if output:
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def net_loads(self, net):
        return [load for member in self.members(net) for load in self.loads.get(member, [])]

    def net_drivers(self, net):
        return [driver for member in self.members(net) for driver in self.drivers.get(member, [])]

    def members(self, net):
        if not hasattr(self, "_members"):
            self._members = {}
            for other in set(self.loads) | set(self.drivers) | set(self.parent) | set(self.parent.values()):
                self._members.setdefault(self.find(other), []).append(other)
        return self._members.get(self.find(net), [net])

    def port_bit(self, name, bit):
        return f"{name}[{bit}]" if name in self.module.widths else name

    def clock_root(self, net):
        return self.clock_path(net)[0]

    def clock_path(self, net):
        inversions = 0
        for _ in range(64):
            ports = [member for member in self.members(net) if re.sub(r"\[\d+\]$", "", member) in self.module.directions
                     and self.module.directions[re.sub(r"\[\d+\]$", "", member)] == "input"]
            if ports:
                return ports[0], inversions
            drivers = self.net_drivers(net)
            if len(drivers) != 1:
                return ("undriven" if not drivers else "several drivers"), inversions
            name, pin = drivers[0]
            master, kind, pins = self.cells[name]
            if kind == "gate":
                net = pins["CLK"]
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = pins["A"]
            else:
                return f"{name} ({master})", inversions
        return "a loop", inversions


graphs = {}
traces = {}


def trace(module_name, chain):
    if (module_name, chain) in traces:
        return traces[(module_name, chain)]
    module = modules[module_name]
    if module_name not in graphs:
        graphs[module_name] = Graph(module)
    graph = graphs[module_name]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.directions:
            fail(f"{module_name} has no port {port}")
    start = graph.port_bit("scan_in", chain)
    end = graph.find(graph.port_bit("scan_out", chain))
    flops, inversions, latches, blocks, elements = [], 0, 0, [], []
    net = start
    visited = set()
    while graph.find(net) != end:
        if graph.find(net) in visited:
            fail(f"{module_name} chain {chain} loops at net {net}")
        visited.add(graph.find(net))

        # Find the next chain element, through buffers and inverters
        terminals = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if graph.find(current) in seen:
                continue
            seen.add(graph.find(current))
            if graph.find(current) == end:
                terminals.append(("port", None, None, parity))
            for name, pin in graph.net_loads(current):
                master, kind, pins = graph.cells[name]
                if kind == "scan" and pin == "SI":
                    terminals.append((kind, name, pin, parity))
                elif kind == "latch" and pin == "D":
                    terminals.append((kind, name, pin, parity))
                elif kind == "block" and pin.startswith("scan_in"):
                    terminals.append((kind, name, pin, parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    frontier.append((pins["Y"], parity ^ (kind == "inverter")))
        if len(terminals) != 1:
            last = flops[-1] if flops else "scan_in"
            found = ", ".join(f"{name}.{pin}" if name else "scan_out" for _, name, pin, _ in terminals) or "nothing"
            fail(f"{module_name} chain {chain}: after {last} the chain reaches {found}")
        kind, name, pin, parity = terminals[0]
        inversions += parity
        if kind == "port":
            break
        master, _, pins = graph.cells[name]
        if kind == "scan":
            root = graph.clock_root(pins["CLK"])
            if root != CHAIN_CLOCKS[chain]:
                fail(f"{module_name} chain {chain}: {name} is clocked from {root}, not {CHAIN_CLOCKS[chain]}")
            flops.append(name)
            elements.append(("scan", name, master, root, 0))
            inversions += 1
            net = pins["QN"]
        elif kind == "latch":
            latches += 1
            elements.append(("latch", name, master) + graph.clock_path(pins["CLK"]))
            net = pins["Q"]
        else:
            if pin != f"scan_in[{chain}]":
                fail(f"{module_name} chain {chain} enters {name} at {pin}")
            length, inner_inversions, inner_latches, _, _ = trace(master, chain)
            blocks.append((name, length))
            elements.append(("block", name, master, None, 0))
            flops += [f"{name}/{index}" for index in range(length)]
            inversions += inner_inversions
            latches += inner_latches
            net = pins[f"scan_out[{chain}]"]
    result = (len(flops), inversions, latches, blocks, elements)
    traces[(module_name, chain)] = result
    own = [flop for flop in flops if "/" not in flop]
    if own and "first_stage" in own[-1]:
        fail(f"{module_name} chain {chain} ends on a synchronizer's first stage, {own[-1]}")
    with open(out / f"chain_{module_name}_{chain}.txt", "w") as handle:
        handle.write("\n".join(flops) + "\n")
    return result


results = [trace(top, chain) for chain in range(CHAINS)]

# Every scan flop must sit on some chain
for module_name in sorted({name for name, _ in traces}):
    graph = graphs[module_name]
    scan = {name for name, (_, kind, _) in graph.cells.items() if kind == "scan"}
    chained = set()
    for chain in range(CHAINS):
        chained |= set((out / f"chain_{module_name}_{chain}.txt").read_text().split())
    plain = sorted(name for name, (_, kind, _) in graph.cells.items() if kind == "flop")
    loose = sorted(scan - chained)
    print(f"scan_shift: {module_name}: {len(scan)} scan flops, {len(plain)} flops without scan"
          f"{' (' + ', '.join(plain[:4]) + (', ...' if len(plain) > 4 else '') + ')' if plain else ''}", flush=True)
    if loose:
        fail(f"{module_name}: {len(loose)} scan flops on no chain, first {', '.join(loose[:4])}")

# Chain table and simulator arguments
for chain, (length, inversions, latches, blocks, _) in enumerate(results):
    through = f", through {len(blocks)} blocks of {blocks[0][1]} flops" if blocks else ""
    print(f"scan_shift: chain {chain} on {CHAIN_CLOCKS[chain]}: {length} flops, {inversions} inversions, "
          f"{latches} lockup latches{through}", flush=True)
(out / "plusargs.txt").write_text(" ".join(f"+length{chain}={length} +invert{chain}={inversions % 2}"
                                           for chain, (length, inversions, _, _, _) in enumerate(results)) + "\n")


# Lockup latches of the top's RTL
# Chain k must leave partition i through scan_lockup_i/u_chain_k alone, a DLL
# latch on the chain's own clock without inversion, and the top's own segment
# may start only after scan_lockup_7/u_chain_k. The flow's own latches there
# are named scan_lockup_own_<n>, or scan_lockup_<spare> right ahead of a
# spare flop.
def plain(name):
    return name.lstrip("\\").replace(".", "/")


def latch_problems(chain, name, master, root, inversions):
    clock = CHAIN_CLOCKS[chain]
    problems = []
    if not re.match(r"DLLx", master):
        problems.append(f"{plain(name)} is a {master}, not a DLL latch that is open while its clock is low")
    if root != clock:
        problems.append(f"{plain(name)} is clocked from {root}, not {clock}")
    elif inversions % 2:
        problems.append(f"{plain(name)} takes {clock} through an odd number of inverters ({inversions}), "
                        f"so it is open while {clock} is high")
    return problems


def lockup_problems(chain, elements):
    problems = []
    position = 0

    def describe(element):
        kind, name, master = element[:3]
        return {"block": f"partition {plain(name)}", "latch": f"latch {plain(name)} ({master})",
                "scan": f"flop {plain(name)}"}[kind]

    for partition in range(8):
        wanted = f"u_partition_{partition}"
        if position >= len(elements) or elements[position][0] != "block" or plain(elements[position][1]) != wanted:
            found = describe(elements[position]) if position < len(elements) else "scan_out"
            previous = describe(elements[position - 1]) if position else "scan_in"
            return problems + [f"after {previous} the chain reaches {found}, not {wanted}"]
        position += 1
        wanted = f"scan_lockup_{partition}/u_chain_{chain}"
        if position >= len(elements) or elements[position][0] != "latch":
            found = describe(elements[position]) if position < len(elements) else "scan_out"
            return problems + [f"after u_partition_{partition} the chain reaches {found} with no lockup latch"]
        kind, name, master, root, inversions = elements[position]
        if plain(name) != wanted:
            return problems + [f"after u_partition_{partition} the chain passes latch {plain(name)} ({master}), "
                               f"not the RTL's {wanted}"]
        problems += latch_problems(chain, name, master, root, inversions)
        position += 1
    own = elements[position:]
    for index, (kind, name, master, root, inversions) in enumerate(own):
        if kind == "block":
            problems.append(f"the top's own segment reaches partition {plain(name)} after scan_lockup_7/u_chain_{chain}")
        elif kind == "latch":
            spare = re.fullmatch(r"scan_lockup_(spare_\d+_dff_\d+)", plain(name))
            following = own[index + 1] if index + 1 < len(own) else None
            if spare and not (following and following[0] == "scan" and plain(following[1]) == spare.group(1)):
                problems.append(f"the top's own segment passes latch {plain(name)} ({master}), "
                                f"which does not lead straight into its spare flop {spare.group(1)}")
            elif not spare and not re.fullmatch(r"scan_lockup_own_\d+", plain(name)):
                problems.append(f"the top's own segment passes latch {plain(name)} ({master}), "
                                f"which is neither the RTL's, a scan_lockup_own_<n> nor a spare flop's own")
            problems += latch_problems(chain, name, master, root, inversions)
    return problems


if level == "top":
    failed = 0
    for chain, (_, _, _, _, elements) in enumerate(results):
        problems = lockup_problems(chain, elements)
        own = [element for element in elements[16:] if element[0] == "scan"]
        own_latches = [element for element in elements[16:] if element[0] == "latch"]
        for problem in problems:
            print(f"scan_shift: FAIL chain {chain} on {CHAIN_CLOCKS[chain]}: {problem}", flush=True)
        if problems:
            failed += 1
            continue
        print(f"scan_shift: chain {chain}: u_partition_0 to u_partition_7, each followed by scan_lockup_<i>/u_chain_{chain} "
              f"on {CHAIN_CLOCKS[chain]}, then {len(own)} own flops and {len(own_latches)} own latches", flush=True)
    if failed:
        fail(f"{failed} of {CHAINS} chains do not pass the RTL's lockup latches as the top's RTL threads them")
    print(f"scan_shift: the {8 * CHAINS} RTL lockup latches are in place", flush=True)

# Cell models for the flavours in use
sys.path.insert(0, "scripts")
import reset_x_check
reset_x_check.PREFIX = "scan_shift"
if reset_x_check.write_cell_models(paths, out / "asap7_cells.v") is None:
    fail("no kit cells in the netlist")
PYTHON

# Compile
define=()
[ "$level" = top ] && define=(-DPCC_SCAN_TOP)
say "compiling, log $out/compile.log"
iverilog -g2012 "${define[@]}" -s pcc_scan_shift_tb -o "$out/scan_shift.vvp" "${netlists[@]}" \
    tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_64x64.v "$out/asap7_cells.v" \
    tb/pcc_scan_shift_tb.sv > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "iverilog, see $out/compile.log"; }

# Simulate and read the result
say "simulating, log $out/simulation.log"
verdict=""
unparsed=0
set +e
read -r -a plusargs < "$out/plusargs.txt"
timeout "$timeout_seconds" vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/simulation.log" 2>&1 &
simulator=$!
tail -n +1 --pid=$simulator -f "$out/simulation.log" | grep --line-buffered '^scan_shift_tb: ' &
wait $simulator
status=$?
set -e
sleep 1
while IFS= read -r line; do
    case $line in
        "scan_shift_tb: "*) ;;
        "SCAN_SHIFT PASS" | "SCAN_SHIFT FAIL") verdict=$line ;;
        *": \$finish(0) called at "*) ;;
        *) unparsed=$((unparsed + 1)); say "unparsed line: $line" ;;
    esac
done < "$out/simulation.log"
[ $status -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/simulation.log"
[ $unparsed -eq 0 ] || fail "$unparsed unparsed simulator lines"
[ "$verdict" = "SCAN_SHIFT PASS" ] || fail "pcc_$level: some chain did not shift its pattern through, see $out/simulation.log"
say "PASS pcc_$level, $(tr ' ' '\n' < "$out/plusargs.txt" | grep -c length) chains"
