#!/usr/bin/env python3
"""Choose the spare cells for a change in metal, or check a given choice.

The change file names each new cell with the spare kind that implements it,
the existing instances it sits among, and for a flip-flop the clock of the
register it implements:

    cell NAME KIND near INSTANCE [INSTANCE ...] [clock CLOCK]

The spare list is the level's hand-off list (make spare-lists). Instance
positions come from the routed level's DEF.

Without --check, the cells of each kind (and for flip-flops each clock) are
matched to the free spares of that kind at the least total cost. A cell's
cost for a spare is the distance from the spare to the mean position of its
near instances, times the cell's weight: the number of nets on its pins,
each counted as often as the change file connects existing instances to it
(at least once). A gate that drives seven existing pins therefore claims a
near spare ahead of one that drives a single new gate. Ties go to the cell
named first. The matching is then improved by moving a cell to a free spare
or swapping two cells of a kind wherever that shortens the change's nets,
measured as the half perimeter of each net's pins (the existing pins from
the DEF's NETS section, after the change's disconnects). A cell whose near
list names a spare or another new cell keeps its matched spare, as does
every buffer and inverter, and a cell
near another new cell is placed last, at the free spare of its kind nearest
that cell. With --check, a given map is read instead and every row is
checked. Either way the script fails on a spare of another kind than the
cell asks for, a flip-flop on another clock than the register's, a spare
used twice or listed as used by an earlier change, a spare that the list
does not hold, and on any line it cannot read.
"""

import argparse
import math
import re
import sys
from pathlib import Path

PREFIX = "choose_spares"


def fail(message):
    print(f"{PREFIX}: FAIL {message}")
    sys.exit(1)


def read_spares(path):
    """Spare list rows by instance: kind, cell, x, y, clock."""
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 11:
            fail(f"{path}:{number}: expected 11 fields, read '{line}'")
        group, kind, instance, cell, x, y, orient, ties, clock, chain, position = fields
        try:
            spares[instance] = {"kind": kind, "cell": cell, "x": float(x), "y": float(y),
                                "clock": None if clock == "-" else clock}
        except ValueError:
            fail(f"{path}:{number}: unreadable position in '{line}'")
    if not spares:
        fail(f"{path}: no spare listed")
    return spares


def read_cells(path):
    """Requested cells of the change file, in order."""
    cells = []
    names = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line or not line.startswith("cell "):
            continue
        fields = line.split()
        clock = None
        if len(fields) >= 2 and fields[-2] == "clock":
            clock = fields[-1]
            fields = fields[:-2]
        if len(fields) < 5 or fields[3] != "near" or "clock" in fields:
            fail(f"{path}:{number}: expected 'cell NAME KIND near INSTANCE ... [clock CLOCK]', read '{line}'")
        name, kind, near = fields[1], fields[2], " ".join(fields[4:])
        if name in names:
            fail(f"{path}:{number}: cell {name} is named twice")
        names.add(name)
        if kind == "dff" and clock is None:
            fail(f"{path}:{number}: flip-flop {name} names no clock")
        if kind != "dff" and clock is not None:
            fail(f"{path}:{number}: gate {name} names a clock")
        cells.append({"name": name, "kind": kind, "near": near.split(), "clock": clock, "line": number})
    if not cells:
        fail(f"{path}: no 'cell' line")
    return cells


def read_weights(path, cells):
    """Weight of each cell: its nets, each counted once per existing pin that the change connects to it."""
    names = {cell["name"] for cell in cells}
    nets = {name: set() for name in names}
    existing = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if len(fields) != 4 or fields[0] != "connect":
            continue
        owner, net = fields[1], fields[3]
        if owner in names:
            nets[owner].add(net)
        else:
            existing[net] = existing.get(net, 0) + 1
    return {name: max(1, sum(max(1, existing.get(net, 0)) for net in nets[name])) for name in names}


def least_cost_assignment(costs):
    """Rows to columns at the least total cost (Hungarian method), rows <= columns."""
    rows, columns = len(costs), len(costs[0])
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current = owner[column]
            delta = infinity
            next_column = 0
            for candidate in range(1, columns + 1):
                if used[candidate]:
                    continue
                reduced = costs[current - 1][candidate - 1] - u[current] - v[candidate]
                if reduced < least[candidate]:
                    least[candidate] = reduced
                    way[candidate] = column
                if least[candidate] < delta:
                    delta = least[candidate]
                    next_column = candidate
            for candidate in range(columns + 1):
                if used[candidate]:
                    u[owner[candidate]] += delta
                    v[candidate] -= delta
                else:
                    least[candidate] -= delta
            column = next_column
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [None] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def read_positions(path, wanted):
    """Lower-left corners in um of the wanted instances, from a DEF."""
    positions = {}
    units = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in wanted:
                        positions[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if units is None:
        fail(f"{path}: no UNITS line")
    missing = sorted(wanted - set(positions))
    if missing:
        fail(f"{path}: {len(missing)} near instances are not placed there, first {missing[0]}")
    return positions


def read_net_pins(path, wanted):
    """Instance pins of the wanted nets, from the DEF's NETS section, names without escapes."""
    pins = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                entry = [line]
            elif entry:
                entry.append(line)
            if entry and (line.rstrip().endswith(";") or "+ ROUTED" in line or "+ USE" in line):
                text = "".join(entry)
                name = text.split()[1].replace("\\", "")
                if name in wanted:
                    pins[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
                                  if inst != "PIN"]
                entry = []
    return pins


def read_nets(path, cells, def_file):
    """Members of every net that a new cell is on after the change: new cells and existing instances."""
    names = {cell["name"] for cell in cells}
    lines = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if fields[:1] in (["connect"], ["disconnect"]):
            lines.append(fields)
    existing = {fields[3] for fields in lines if len(fields) == 4 and "." not in fields[3]}
    pins = read_net_pins(def_file, existing)
    nets = {}
    for net in existing:
        nets[net] = {"cells": set(), "pins": set(pins.get(net, []))}
    for fields in lines:
        if fields[0] == "disconnect" and len(fields) == 3:
            for members in nets.values():
                members["pins"].discard((fields[1], fields[2]))
    for fields in lines:
        if fields[0] != "connect" or len(fields) != 4:
            continue
        owner, pin, net = fields[1:]
        members = nets.setdefault(net, {"cells": set(), "pins": set()})
        if "." in net and net.split(".", 1)[0] in names:
            members["cells"].add(net.split(".", 1)[0])
        if owner in names:
            members["cells"].add(owner)
        else:
            members["pins"].add((owner, pin))
    return {net: members for net, members in nets.items() if members["cells"]}


def wire_length(nets, chosen, spares, positions):
    """Half perimeter of every net, in um, with each new cell at its spare."""
    total = 0.0
    for members in nets.values():
        points = [positions[instance] for instance, pin in members["pins"] if instance in positions]
        points += [(spares[chosen[cell]]["x"], spares[chosen[cell]]["y"]) for cell in members["cells"] if cell in chosen]
        if len(points) > 1:
            xs = [x for x, y in points]
            ys = [y for x, y in points]
            total += max(xs) - min(xs) + max(ys) - min(ys)
    return total


def improve(groups, chosen, spares, nets, positions, held=frozenset()):
    """Move or swap cells of a group while that shortens the nets they are on, leaving the held cells."""
    on = {}
    for net, members in nets.items():
        for cell in members["cells"]:
            on.setdefault(cell, []).append(net)
    def local(cells):
        touched = {net for cell in cells for net in on.get(cell, [])}
        return wire_length({net: nets[net] for net in touched}, chosen, spares, positions)
    moves = 0
    improved = True
    while improved:
        improved = False
        for members, free in groups:
            for cell in members:
                if cell in held:
                    continue
                options = [("swap", other) for other in members if other != cell and other not in held] + [
                    ("move", spare) for spare in free if spare not in chosen.values()]
                for kind, option in options:
                    pair = [cell] + ([option] if kind == "swap" else [])
                    before = local(pair)
                    old = chosen[cell]
                    if kind == "swap":
                        chosen[cell], chosen[option] = chosen[option], old
                    else:
                        chosen[cell] = option
                    if local(pair) < before - 1e-6:
                        moves += 1
                        improved = True
                    elif kind == "swap":
                        chosen[option], chosen[cell] = chosen[cell], old
                    else:
                        chosen[cell] = old
    return moves


def centre(cell, positions):
    x = sum(positions[name][0] for name in cell["near"]) / len(cell["near"])
    y = sum(positions[name][1] for name in cell["near"]) / len(cell["near"])
    return x, y


def read_used(path):
    used = set()
    if path:
        for line in Path(path).read_text().splitlines():
            line = line.split("#", 1)[0].strip()
            if line:
                used.add(line.split()[0])
    return used


def check_row(cell, spare_name, spares, taken, used):
    """Reasons why spare_name cannot implement cell, empty if it can."""
    reasons = []
    spare = spares.get(spare_name)
    if spare is None:
        return [f"{spare_name} is not in the spare list"]
    if spare["kind"] != cell["kind"]:
        reasons.append(f"{spare_name} is a {spare['kind']} spare, and {cell['name']} needs a {cell['kind']}")
    if cell["kind"] == "dff" == spare["kind"] and spare["clock"] != cell["clock"]:
        reasons.append(f"{spare_name} is clocked by {spare['clock']}, and {cell['name']} implements a register on {cell['clock']}")
    if spare_name in used:
        reasons.append(f"{spare_name} is used by an earlier change")
    if spare_name in taken:
        reasons.append(f"{spare_name} is already taken by {taken[spare_name]}")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--change", required=True, help="change file with the 'cell' lines")
    parser.add_argument("--spares", required=True, help="the level's spare list")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed level's DEF")
    parser.add_argument("--used", help="spares used by earlier changes, one a line")
    parser.add_argument("--check", help="map to check instead of choosing")
    parser.add_argument("--out", help="map to write")
    args = parser.parse_args()

    spares = read_spares(args.spares)
    cells = read_cells(args.change)
    used = read_used(args.used)
    nets = read_nets(args.change, cells, args.def_file)
    members = {instance for net in nets.values() for instance, pin in net["pins"]}
    names = {cell["name"] for cell in cells}
    positions = read_positions(args.def_file, {n for c in cells for n in c["near"] if n not in names} | set(spares) | members)

    # A cell near another new cell follows it into its group, and a cell
    # near a spare or a new cell keeps its place while the others move.
    # Repeaters keep their place too, because a shorter half perimeter
    # moves a repeater to the far end of its wire, where it drives nothing.
    followers = [cell for cell in cells if any(near in names for near in cell["near"])]
    held = {cell["name"] for cell in cells
            if cell["kind"] in ("buf", "inv") or any(near in names or near in spares for near in cell["near"])}
    leaders = [cell for cell in cells if cell not in followers]
    for name, spare in spares.items():
        if abs(positions[name][0] - spare["x"]) > 0.001 or abs(positions[name][1] - spare["y"]) > 0.001:
            fail(f"{name} stands at {positions[name]} in the DEF and at ({spare['x']}, {spare['y']}) in the spare list")

    taken = {}
    rows = []
    errors = []
    if args.check:
        given = {}
        for number, line in enumerate(Path(args.check).read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 2:
                fail(f"{args.check}:{number}: expected 'CELL SPARE ...', read '{line}'")
            if fields[0] in given:
                errors.append(f"{args.check}:{number}: cell {fields[0]} is mapped twice")
            given[fields[0]] = fields[1]
        for name, spare_name in given.items():
            if name in names and spare_name in spares:
                positions[name] = (spares[spare_name]["x"], spares[spare_name]["y"])
        for cell in cells:
            if cell["name"] not in given:
                errors.append(f"cell {cell['name']} has no spare in {args.check}")
                continue
            spare_name = given[cell["name"]]
            reasons = check_row(cell, spare_name, spares, taken, used)
            errors += [f"cell {cell['name']}: {reason}" for reason in reasons]
            taken[spare_name] = cell["name"]
            rows.append((cell, spare_name))
        for name in sorted(set(given) - {c["name"] for c in cells}):
            errors.append(f"{args.check}: {name} is not a cell of the change")
    else:
        weights = read_weights(args.change, cells)
        groups = {}
        for cell in leaders:
            groups.setdefault((cell["kind"], cell["clock"]), []).append(cell)
        chosen = {}
        matched = []
        for (kind, clock), members in groups.items():
            free = sorted(name for name, spare in spares.items()
                          if spare["kind"] == kind and (kind != "dff" or spare["clock"] == clock) and name not in used)
            if len(free) < len(members):
                errors.append(f"{len(members)} {kind} cells" + (f" on {clock}" if clock else "")
                              + f" and {len(free)} free spares")
                continue
            # Scale each distance by a hair less for later cells, so that a tie goes to the cell named first.
            costs = []
            for order, cell in enumerate(members):
                x, y = centre(cell, positions)
                scale = weights[cell["name"]] * (1 + 1e-6 * (len(members) - order))
                costs.append([scale * math.hypot(spares[name]["x"] - x, spares[name]["y"] - y) for name in free])
            for cell, column in zip(members, least_cost_assignment(costs)):
                chosen[cell["name"]] = free[column]
            matched.append(([cell["name"] for cell in members], free))
        if not errors:
            before = wire_length(nets, chosen, spares, positions)
            moves = improve(matched, chosen, spares, nets, positions, held)
            print(f"{PREFIX}: nets of the change {before:.0f} um after the matching, "
                  f"{wire_length(nets, chosen, spares, positions):.0f} um after {moves} moves and swaps")

        # Place each follower at the free spare of its kind nearest its cells
        pending = list(followers)
        while pending and not errors:
            ready = [cell for cell in pending if all(near not in names or near in chosen for near in cell["near"])]
            if not ready:
                errors.append(f"cells {', '.join(cell['name'] for cell in pending)} follow each other in a loop")
                break
            for cell in ready:
                for near in cell["near"]:
                    if near in names:
                        positions[near] = (spares[chosen[near]]["x"], spares[chosen[near]]["y"])
                x, y = centre(cell, positions)
                free = [name for name, spare in spares.items()
                        if spare["kind"] == cell["kind"] and (cell["kind"] != "dff" or spare["clock"] == cell["clock"])
                        and name not in used and name not in chosen.values()]
                if not free:
                    errors.append(f"no free {cell['kind']} spare for {cell['name']}")
                    pending = []
                    break
                chosen[cell["name"]] = min(free, key=lambda name: (math.hypot(spares[name]["x"] - x, spares[name]["y"] - y), name))
                pending.remove(cell)
        for cell in cells:
            if cell["name"] not in chosen:
                continue
            spare_name = chosen[cell["name"]]
            reasons = check_row(cell, spare_name, spares, taken, used)
            errors += [f"cell {cell['name']}: {reason}" for reason in reasons]
            taken[spare_name] = cell["name"]
            rows.append((cell, spare_name))

    for error in errors:
        print(f"{PREFIX}: refused: {error}")
    if errors:
        fail(f"{len(errors)} refusals")

    lines = [f"# Generated by eco/choose_spares.py from {Path(args.change).name} and {Path(args.spares).name}; do not edit",
             "# cell spare kind cell_type x_um y_um clock distance_um"]
    distances = []
    for cell, spare_name in rows:
        spare = spares[spare_name]
        positions[cell["name"]] = (spare["x"], spare["y"])
    for cell, spare_name in rows:
        spare = spares[spare_name]
        x, y = centre(cell, positions)
        distance = math.hypot(spare["x"] - x, spare["y"] - y)
        distances.append(distance)
        lines.append(f"{cell['name']} {spare_name} {spare['kind']} {spare['cell']} {spare['x']:.3f} {spare['y']:.3f} "
                     f"{spare['clock'] or '-'} {distance:.1f}")
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines[2:]:
        print(f"{PREFIX}: {line}")
    kinds = {}
    for cell, _ in rows:
        kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    left = {}
    for name, spare in spares.items():
        if name not in taken and name not in used and spare["kind"] not in ("tie_high", "tie_low"):
            left[spare["kind"]] = left.get(spare["kind"], 0) + 1
    print(f"{PREFIX}: used " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    print(f"{PREFIX}: left " + ", ".join(f"{k} {v}" for k, v in sorted(left.items())))
    print(f"{PREFIX}: distance to the near instances: mean {sum(distances) / len(distances):.1f} um, "
          f"largest {max(distances):.1f} um")
    print(f"{PREFIX}: PASS {len(rows)} cells")


if __name__ == "__main__":
    main()
