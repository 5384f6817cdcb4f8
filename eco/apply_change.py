#!/usr/bin/env python3
"""Apply a metal change file to the routed top's gate netlist.

The change file format is described at the top of eco/lumi_mask/change.txt.
Cell lines take their spare from the map written by eco/choose_spares.py.
The script fails on the first line it cannot apply and on a change that
leaves a pin or a new net hanging, and writes no netlist then.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, read_pin_directions

PREFIX = "apply_change"
SCAN_PINS = ("CLK", "SE", "SI")


def fail(message):
    print(f"{PREFIX}: FAIL {message}")
    sys.exit(1)


def read_spares(path):
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 11:
            fail(f"{path}:{number}: expected 11 fields, read '{line}'")
        spares[fields[2]] = {"kind": fields[1], "cell": fields[3], "tie": fields[7]}
    return spares


def read_map(path):
    rows = {}
    taken = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3:
            fail(f"{path}:{number}: expected 'cell spare kind ...', read '{line}'")
        cell, spare, kind = fields[:3]
        if cell in rows:
            fail(f"{path}:{number}: cell {cell} is mapped twice")
        if spare in taken:
            fail(f"{path}:{number}: spare {spare} is used by {taken[spare]} and {cell}")
        rows[cell] = (spare, kind)
        taken[spare] = cell
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--edits", help="pin moves for the layout database, written beside the netlist")
    args = parser.parse_args()

    # Read the inputs
    print(f"{PREFIX}: reading {args.netlist}")
    try:
        netlist = Netlist.read(args.netlist)
    except NetlistError as error:
        fail(f"{args.netlist}: {error}")
    directions = read_pin_directions(args.liberty)
    spares = read_spares(args.spares)
    spare_map = read_map(args.map)
    known_nets = netlist.nets()
    start = {(instance.name, pin): net for instance in netlist.instances.values() for pin, net in instance.pins.items()}
    drivers = {}
    for instance in netlist.instances.values():
        if instance.cell not in directions:
            fail(f"no liberty cell {instance.cell} for {instance.name}")
        for pin, net in instance.pins.items():
            if isinstance(net, str) and directions[instance.cell].get(pin) == "output":
                drivers[net] = (instance.name, pin)

    cells = {}
    new_nets = []
    opened = set()
    used_spares = {}
    edits = 0

    # Apply the change lines in order
    for number, raw in enumerate(Path(args.change).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{args.change}:{number}"
        fields = line.split()
        keyword = fields[0]

        if keyword == "cell":
            if len(fields) < 5 or fields[3] != "near":
                fail(f"{where}: unreadable cell line '{line}'")
            name, kind = fields[1], fields[2]
            if name in cells:
                fail(f"{where}: cell {name} is named twice")
            if name not in spare_map:
                fail(f"{where}: cell {name} is not in the spare map {args.map}")
            spare, mapped_kind = spare_map[name]
            if mapped_kind != kind:
                fail(f"{where}: cell {name} is a {kind}, the map gives a {mapped_kind} spare")
            if spare not in spares:
                fail(f"{where}: {spare} is not in the spare list")
            if spares[spare]["kind"] != kind:
                fail(f"{where}: {spare} is a {spares[spare]['kind']} spare, cell {name} needs a {kind}")
            if spare not in netlist.instances:
                fail(f"{where}: {spare} is not in the netlist")
            if spare in used_spares:
                fail(f"{where}: {spare} is already used by {used_spares[spare]}")
            for near in fields[4:]:
                if near == "clock":
                    break
                if near not in netlist.instances and near not in cells:
                    fail(f"{where}: near instance {near} is neither in the netlist nor a cell named above")
            cells[name] = spare
            used_spares[spare] = name

        elif keyword == "net":
            if len(fields) != 2:
                fail(f"{where}: expected 'net NET', read '{line}'")
            net = fields[1]
            if net in known_nets:
                fail(f"{where}: net {net} already exists")
            known_nets.add(net)
            new_nets.append(net)
            netlist.wires.append((net, None))

        elif keyword == "disconnect":
            if len(fields) != 3:
                fail(f"{where}: expected 'disconnect INSTANCE PIN', read '{line}'")
            name, pin = fields[1], fields[2]
            if name in cells or name in spares:
                fail(f"{where}: {name} is a spare; connect its pins instead")
            if name not in netlist.instances:
                fail(f"{where}: unknown instance {name}")
            instance = netlist.instances[name]
            if pin not in instance.pins or instance.pins[pin] is None:
                fail(f"{where}: {name} has no connected pin {pin}")
            if isinstance(instance.pins[pin], list):
                fail(f"{where}: {name} pin {pin} is a bus")
            if directions[instance.cell].get(pin) == "output":
                drivers.pop(instance.pins[pin], None)
            instance.pins[pin] = None
            opened.add((name, pin))
            edits += 1

        elif keyword == "connect":
            if len(fields) != 4:
                fail(f"{where}: expected 'connect CELL PIN NET', read '{line}'")
            name, pin, net = fields[1:]
            target = cells.get(name, name)
            if target not in netlist.instances:
                fail(f"{where}: unknown cell or instance {name}")
            if name not in cells and target in spares:
                fail(f"{where}: spare {target} is used without a cell line")
            instance = netlist.instances[target]
            direction = directions[instance.cell].get(pin)
            if direction is None:
                fail(f"{where}: {instance.cell} has no pin {pin}")
            current = instance.pins.get(pin)
            if name in cells:
                if pin in SCAN_PINS and spares[target]["kind"] == "dff":
                    fail(f"{where}: {name} keeps its scan pin {pin}")
                if direction == "output":
                    if current is not None and current not in new_nets and (name, pin) not in opened:
                        fail(f"{where}: {name} output {pin} is already on {current}; use {name}.{pin}")
                elif current != spares[target]["tie"]:
                    fail(f"{where}: {name} pin {pin} is on {current}, not its tie net")
            elif (target, pin) not in opened:
                fail(f"{where}: {target} pin {pin} is on {current}; disconnect it first")
            if "." in net and net.split(".", 1)[0] in cells:
                source, source_pin = net.split(".", 1)
                net = netlist.instances[cells[source]].pins.get(source_pin)
                if not isinstance(net, str):
                    fail(f"{where}: {source} pin {source_pin} is on no net")
            if net not in known_nets:
                fail(f"{where}: unknown net {net}")
            if direction == "output":
                if net in drivers:
                    fail(f"{where}: net {net} is already driven by {drivers[net][0]} {drivers[net][1]}")
                drivers[net] = (target, pin)
            instance.pins[pin] = net
            opened.discard((target, pin))
            edits += 1

        else:
            fail(f"{where}: unknown line '{line}'")

    # Check that nothing is left hanging
    for name, pin in sorted(opened):
        fail(f"{name} pin {pin} is left unconnected")
    loaded = set()
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if isinstance(net, str) and directions[instance.cell].get(pin) != "output":
                loaded.add(net)
    for net in new_nets:
        if net not in drivers:
            fail(f"new net {net} has no driver")
        if net not in loaded:
            fail(f"new net {net} has no load")
    for name, spare in cells.items():
        instance = netlist.instances[spare]
        for pin, net in instance.pins.items():
            if directions[instance.cell].get(pin) == "output" and (not isinstance(net, str) or net not in loaded):
                fail(f"cell {name} ({spare}) output {pin} drives nothing")
    for name in spare_map:
        if name not in cells:
            fail(f"{args.map}: cell {name} is not in the change file")

    # Write the patched netlist
    header = [f"Patched by eco/apply_change.py from {Path(args.netlist).name} with {Path(args.change).name}; do not edit"]
    netlist.write(args.out, header)
    if args.edits:
        moves = []
        for instance in netlist.instances.values():
            for pin, net in instance.pins.items():
                if start.get((instance.name, pin)) != net:
                    moves.append(f"pin {instance.name} {pin} {start.get((instance.name, pin)) or '-'} {net or '-'}")
        lines = [f"# Generated by eco/apply_change.py from {Path(args.netlist).name} with {Path(args.change).name}; do not edit",
                 "# net NEW_NET, then pin INSTANCE PIN OLD_NET NEW_NET ('-' for no net)"]
        lines += [f"net {net}" for net in new_nets] + moves
        Path(args.edits).write_text("\n".join(lines) + "\n")
        print(f"{PREFIX}: {len(moves)} pin moves written to {args.edits}")
    kinds = {}
    for name, spare in cells.items():
        kinds[spares[spare]["kind"]] = kinds.get(spares[spare]["kind"], 0) + 1
    print(f"{PREFIX}: cells " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"{PREFIX}: {len(new_nets)} new nets, {edits} pin edits")
    print(f"{PREFIX}: PASS wrote {args.out}")


if __name__ == "__main__":
    main()
