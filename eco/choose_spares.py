#!/usr/bin/env python3
"""Choose the spare cells for a change in metal, or check a given choice.

The change file names each new cell with the spare kind that implements it,
the existing instances it sits among, and for a flip-flop the clock of the
register it implements:

    cell NAME KIND near INSTANCE [INSTANCE ...] [clock CLOCK]

Other lines of the change file (its net edits) are not read here. The
spare list is the level's hand-off list (make spare-lists). Instance
positions come from the routed level's DEF.

Without --check, each cell takes in file order the nearest free spare of its
kind, and for a flip-flop of its clock, to the mean position of its near
instances, and the choice is written as a map. With --check, a given map is
read instead and every row is checked. Either way the script fails on a
spare of another kind than the cell asks for, a flip-flop on another clock
than the register's, a spare used twice or listed as used by an earlier
change, a spare that the list does not hold, and on any line it cannot read.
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
    positions = read_positions(args.def_file, {n for c in cells for n in c["near"]} | set(spares))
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
        for cell in cells:
            x = sum(positions[n][0] for n in cell["near"]) / len(cell["near"])
            y = sum(positions[n][1] for n in cell["near"]) / len(cell["near"])
            free = [(math.hypot(s["x"] - x, s["y"] - y), name) for name, s in spares.items()
                    if not check_row(cell, name, spares, taken, used)]
            if not free:
                errors.append(f"cell {cell['name']}: no free {cell['kind']} spare"
                              + (f" on {cell['clock']}" if cell["clock"] else ""))
                continue
            distance, spare_name = min(free)
            taken[spare_name] = cell["name"]
            rows.append((cell, spare_name))

    for error in errors:
        print(f"{PREFIX}: refused: {error}")
    if errors:
        fail(f"{len(errors)} refusals")

    lines = [f"# Generated by eco/choose_spares.py from {Path(args.change).name} and {Path(args.spares).name}; do not edit",
             "# cell spare kind cell_type x_um y_um clock distance_um"]
    for cell, spare_name in rows:
        spare = spares[spare_name]
        x = sum(positions[n][0] for n in cell["near"]) / len(cell["near"])
        y = sum(positions[n][1] for n in cell["near"]) / len(cell["near"])
        distance = math.hypot(spare["x"] - x, spare["y"] - y)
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
    print(f"{PREFIX}: PASS {len(rows)} cells")


if __name__ == "__main__":
    main()
