#!/usr/bin/env python3
# Metal ECO record

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PREFIX = "eco report"
CORNERS = ("slow", "typical", "fast")
HELD_LAYERS = ("V7", "M8", "V8", "M9", "V9")


def fail(message):
    print(f"{PREFIX}: FAIL {message}")
    sys.exit(1)


def read_sections(path, names):
    """Entries of the named DEF sections, as lists of entry texts."""
    sections = {name: [] for name in names}
    current = None
    entry = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word in names:
                    current = word
                continue
            if word == "END" and line.split()[1:2] == [current]:
                current = None
                continue
            if word == "-":
                entry = [line.strip()]
            else:
                entry.append(line.strip())
            if line.rstrip().endswith(";"):
                sections[current].append(" ".join(entry))
                entry = []
    for name in names:
        if not sections[name]:
            fail(f"{path}: no {name} section")
    return sections


def via_layers(tech_lef, def_path):
    """Via name to the layers it draws on, from the LEF and the DEF's VIAS section."""
    layers = {}
    via = None
    for line in open(tech_lef):
        fields = line.split()
        if fields[:1] == ["VIA"]:
            via = fields[1]
            layers[via] = []
        elif fields[:1] == ["END"] and via and fields[1:2] == [via]:
            via = None
        elif via and fields[:1] == ["LAYER"]:
            layers[via].append(fields[1])
    for entry in read_sections(def_path, ["VIAS"])["VIAS"]:
        name = entry.split()[1]
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        layers[name] = list(found.groups()) if found else sorted(set(re.findall(r"\+ RECT (\S+)", entry)))
    return layers


def wiring(entry, vias):
    """Name and per-layer wiring statements of one NETS or SPECIALNETS entry."""
    name = entry.split()[1]
    shapes = defaultdict(list)
    text = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) ", entry, maxsplit=1)
    if len(text) == 1:
        return name, shapes
    for statement in re.split(r" NEW ", text[1]):
        statement = re.split(r" \+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b", statement)[0].rstrip(" ;")
        fields = statement.split()
        if not fields:
            continue
        shapes[fields[0]].append(statement)
        for field in fields[1:]:
            if field in vias:
                for layer in vias[field]:
                    shapes[layer].append(statement)
    return name, shapes


def layer_table(base_entries, eco_entries, vias):
    """Per layer: statements only in the base, only in the ECO, and the nets whose wiring changed."""
    base = {}
    eco = {}
    for entries, table in ((base_entries, base), (eco_entries, eco)):
        for entry in entries:
            name, shapes = wiring(entry, vias)
            table[name] = shapes
    changes = defaultdict(lambda: [0, 0, set()])
    for name in set(base) | set(eco):
        before = base.get(name, {})
        after = eco.get(name, {})
        for layer in set(before) | set(after):
            old = Counter(before.get(layer, []))
            new = Counter(after.get(layer, []))
            if old != new:
                changes[layer][0] += sum((old - new).values())
                changes[layer][1] += sum((new - old).values())
                changes[layer][2].add(name)
    return changes


def gds_layers(base_gds, eco_gds, lyp):
    """Per GDS layer of the top cell: shapes only in the base and only in the ECO, and the child cells compared."""
    import klayout.db as db
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", open(lyp).read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    layouts = []
    for path in (base_gds, eco_gds):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        fail(f"top cells differ: {tops[0].name} and {tops[1].name}")
    keys = set()
    for layout in layouts:
        keys |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    table = {}
    for key in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(db.LayerInfo(*key))
            regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        removed = (regions[0] - regions[1]).count()
        added = (regions[1] - regions[0]).count()
        table[key] = (names.get(key, f"{key[0]}/{key[1]}"), regions[0].count(), regions[1].count(), removed, added)
    instances = []
    vias = []
    for layout, top in zip(layouts, tops):
        placed = Counter((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in top.each_inst())
        instances.append(Counter({key: count for key, count in placed.items() if not key[0].startswith("VIA_")}))
        vias.append(Counter({key: count for key, count in placed.items() if key[0].startswith("VIA_")}))
    via_changes = defaultdict(lambda: [0, 0])
    for (cell, trans), count in (vias[0] - vias[1]).items():
        via_changes[cell[4:]][0] += count
    for (cell, trans), count in (vias[1] - vias[0]).items():
        via_changes[cell[4:]][1] += count
    cells = []
    for layout in layouts:
        content = {}
        for cell in layout.each_cell():
            if cell.cell_index() == layout.top_cell().cell_index():
                continue
            shapes = set()
            for index in layout.layer_indexes():
                if cell.shapes(index).size():
                    info = layout.get_info(index)
                    shapes.add((info.layer, info.datatype, cell.shapes(index).size()))
            content[cell.name] = (frozenset(shapes), str(cell.bbox()))
        cells.append(content)
    changed_cells = sorted(name for name in set(cells[0]) | set(cells[1]) if cells[0].get(name) != cells[1].get(name))
    return table, instances[0] == instances[1], sum(instances[0].values()), changed_cells, dict(via_changes)


def components(entries):
    table = {}
    for entry in entries:
        fields = entry.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        table[fields[1]] = (fields[2],) + (placed.groups() if placed else ())
    return table


def read_timing(path):
    rows = {}
    summary = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[1] == "endpoint" and fields[3] != "missing":
            values = dict(zip([f"{fields[i]} {fields[i + 1]}" for i in range(3, len(fields), 3)], fields[5::3]))
            rows[fields[2]] = values
        elif len(fields) == 4 and fields[1] == "both":
            summary[f"{fields[1]} {fields[2]}"] = fields[3]
        elif len(fields) >= 5 and fields[1] in ("slow", "typical", "fast", "both"):
            summary[f"{fields[1]} {fields[2]} {fields[3]}"] = fields[4]
    return rows, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base results folder")
    parser.add_argument("--eco", required=True, help="ECO results folder")
    parser.add_argument("--work", required=True, help="ECO work folder")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base = Path(args.base)
    eco = Path(args.eco)
    work = Path(args.work)
    problems = []
    lines = []
    out = lines.append

    out("# Luminosity mask layout record\n")
    out(f"Written by eco/eco_report.py from {base} and {eco}.\n")

    # Spares
    spares = {}
    for line in Path(args.spares).read_text().splitlines():
        fields = line.split()
        if len(fields) == 11 and not line.startswith("#"):
            spares[fields[2]] = fields[1]
    used = {}
    for line in Path(args.map).read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#"):
            used[fields[1]] = fields[0]
    kinds = sorted(set(spares.values()) - {"tie_high", "tie_low"})
    out("## Spares\n")
    out("| Kind | Used | Left | Instances used |")
    out("| --- | --- | --- | --- |")
    for kind in kinds:
        names = sorted(name for name in used if spares.get(name) == kind)
        left = sum(1 for name, spare_kind in spares.items() if spare_kind == kind and name not in used)
        out(f"| {kind} | {len(names)} | {left} | {', '.join(f'{name} ({used[name]})' for name in names) or '-'} |")
    print(f"{PREFIX}: {len(used)} spares used, {sum(1 for n, k in spares.items() if k in kinds and n not in used)} left")

    # Nets
    moves = []
    new_nets = []
    for line in Path(args.edits).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["pin"]:
            moves.append(fields[1:])
        elif fields[:1] == ["net"]:
            new_nets.append(fields[1])
    spare_names = set(spares)
    cut = Counter(old for instance, pin, old, new in moves if old != "-" and instance not in spare_names)
    tie = Counter(old for instance, pin, old, new in moves if old != "-" and instance in spare_names)
    joined = Counter(new for instance, pin, old, new in moves if new != "-" and new not in new_nets)
    changed = set(Path(work / "changed_nets.txt").read_text().split())
    out("\n## Nets\n")
    out("| Edit | Nets | Pins |")
    out("| --- | --- | --- |")
    out(f"| cut (existing logic pins taken off) | {len(cut)} | {sum(cut.values())} |")
    out(f"| tie nets left by spare inputs | {len(tie)} | {sum(tie.values())} |")
    out(f"| joined (existing nets given new loads) | {len(joined)} | {sum(joined.values())} |")
    out(f"| created | {len(new_nets)} | {sum(1 for m in moves if m[3] in new_nets)} |")
    kept = [line.split()[0] for line in Path(work / "joined_nets.txt").read_text().splitlines() if line.strip()]
    out(f"| joined nets that keep their base wiring and gain a routed branch | {len(kept)} | |")
    out(f"| routed again from their pins (every other net above) | {len(changed) - len(kept)} | |")
    out("\nCut: " + ", ".join(f"`{name}` ({count})" for name, count in sorted(cut.items())))
    out("\nJoined: " + ", ".join(f"`{name}` ({count})" for name, count in sorted(joined.items())))
    print(f"{PREFIX}: {len(cut)} nets cut, {len(joined)} joined, {len(new_nets)} created, {len(changed)} rerouted")

    # Cells and held wiring in the DEF
    print(f"{PREFIX}: reading {base}/6_final.def and {eco}/6_final.def")
    names = ["COMPONENTS", "PINS", "SPECIALNETS", "NETS"]
    base_def = read_sections(base / "6_final.def", names + ["VIAS"])
    eco_def = read_sections(eco / "6_final.def", names + ["VIAS"])
    vias = via_layers(args.tech_lef, base / "6_final.def")
    vias.update(via_layers(args.tech_lef, eco / "6_final.def"))
    before = components(base_def["COMPONENTS"])
    after = components(eco_def["COMPONENTS"])
    added = set(after) - set(before)
    removed = set(before) - set(after)
    resized = {name for name in set(before) & set(after) if before[name][0] != after[name][0]}
    moved = {name for name in set(before) & set(after) if before[name][1:] != after[name][1:]}
    out("\n## Cells and pins\n")
    out("| Check | Count |")
    out("| --- | --- |")
    for label, items in (("cells added", added), ("cells removed", removed), ("cells resized", resized), ("cells moved", moved)):
        out(f"| {label} | {len(items)} |")
        if items:
            problems.append(f"{len(items)} {label}, first {sorted(items)[0]}")
    pins_same = sorted(base_def["PINS"]) == sorted(eco_def["PINS"])
    out(f"| top pins changed | {'no' if pins_same else 'yes'} |")
    if not pins_same:
        problems.append("the top's pins differ")
    out(f"| fill and other cells in both | {len(set(before) & set(after))} |")

    held_changed = []
    base_nets = {entry.split()[1]: entry for entry in base_def["NETS"]}
    eco_nets = {entry.split()[1]: entry for entry in eco_def["NETS"]}
    escaped = {name.replace("\\", "") for name in changed}
    for name, entry in base_nets.items():
        if name.replace("\\", "") not in escaped and eco_nets.get(name) != entry:
            held_changed.append(name)
    out(f"| nets outside the change whose DEF entry differs | {len(held_changed)} |")
    if held_changed:
        problems.append(f"{len(held_changed)} nets outside the change differ, first {held_changed[0]}")
    specials_same = sorted(base_def["SPECIALNETS"]) == sorted(eco_def["SPECIALNETS"])
    out(f"| special nets (grid) changed | {'no' if specials_same else 'yes'} |")
    if not specials_same:
        problems.append("the special nets differ")

    # Layers in the DEF
    routed = (work / "route_layers.txt").read_text().split()
    tag, allowed_range = routed[0], routed[-1]
    low, high = allowed_range.split("-")
    allowed_metals = [f"M{i}" for i in range(int(low[1:]), int(high[1:]) + 1)]
    allowed = set(allowed_metals) | {f"V{i}" for i in range(int(low[1:]), int(high[1:]))} | {"M1", "V1"}
    net_changes = layer_table(base_def["NETS"], eco_def["NETS"], vias)
    special_changes = layer_table(base_def["SPECIALNETS"], eco_def["SPECIALNETS"], vias)
    out("\n## Layers in the DEF\n")
    out("Signal wiring statements only in the base (removed) and only in the ECO (added), per layer. "
        "A via statement counts on its cut layer and on both metals.\n")
    out("| Layer | Removed | Added | Nets | Grid changed |")
    out("| --- | --- | --- | --- | --- |")
    def_changed = []
    for layer in [f"{kind}{i}" for i in range(1, 10) for kind in ("M", "V")]:
        removed_count, added_count, nets = net_changes.get(layer, [0, 0, set()])
        grid = layer in special_changes
        out(f"| {layer} | {removed_count} | {added_count} | {len(nets)} | {'yes' if grid else 'no'} |")
        if removed_count or added_count or grid:
            def_changed.append(layer)
    print(f"{PREFIX}: DEF layers changed: {' '.join(def_changed) or 'none'}")
    for layer in def_changed:
        removed_count, added_count, nets = net_changes.get(layer, [0, 0, set()])
        if layer in HELD_LAYERS or layer in special_changes:
            problems.append(f"DEF layer {layer} changed, which must never change")
        elif layer not in allowed and added_count:
            problems.append(f"DEF layer {layer} has {added_count} new statements, outside {allowed_range} and the pins' M1")
        elif layer not in allowed:
            problems.append(f"DEF layer {layer} lost wiring of {', '.join(sorted(nets))}, outside {allowed_range}")

    # Layers in the GDS
    print(f"{PREFIX}: comparing {base}/6_final.gds and {eco}/6_final.gds")
    table, same_instances, instance_count, changed_cells, via_changes = gds_layers(base / "6_final.gds", eco / "6_final.gds", args.lyp)
    out("\n## Layers in the GDS\n")
    out(f"The top cell's own shapes are compared layer by layer (merged polygons). The top cell places "
        f"{instance_count} cells, {'the same' if same_instances else 'not the same'} in both, and "
        f"{len(changed_cells)} child cells differ in their shape counts.\n")
    out("| GDS layer | Name | Base polygons | ECO polygons | Only in base | Only in ECO |")
    out("| --- | --- | --- | --- | --- | --- |")
    gds_changed = []
    for key, (name, base_count, eco_count, removed_count, added_count) in table.items():
        if base_count or eco_count:
            out(f"| {key[0]}/{key[1]} | {name} | {base_count} | {eco_count} | {removed_count} | {added_count} |")
        if removed_count or added_count:
            gds_changed.append(name.split()[0])
    out("\nVias are placed as cells of their own, compared by placement:\n")
    out("| Via | Layers | Only in base | Only in ECO |")
    out("| --- | --- | --- | --- |")
    for via, (removed_count, added_count) in sorted(via_changes.items()):
        layers = vias.get(via, [])
        out(f"| {via} | {' '.join(layers)} | {removed_count} | {added_count} |")
        for layer in layers:
            if layer.startswith("V"):
                gds_changed.append(layer)
                if (added_count or removed_count) and layer not in allowed:
                    problems.append(f"GDS via {via} changed on {layer}, outside {allowed_range}")
                if layer in HELD_LAYERS:
                    problems.append(f"GDS via {via} on {layer} changed, which must never change")
    print(f"{PREFIX}: GDS layers changed: {' '.join(sorted(set(gds_changed))) or 'none'}")
    if not same_instances:
        problems.append("the GDS top cell places other cells")
    if changed_cells:
        problems.append(f"{len(changed_cells)} child cells of the GDS differ, first {changed_cells[0]}")
    for key, (name, base_count, eco_count, removed_count, added_count) in table.items():
        layer = name.split()[0]
        if (removed_count or added_count) and layer in HELD_LAYERS:
            problems.append(f"GDS layer {layer} changed, which must never change")
        elif (added_count or removed_count) and layer not in allowed:
            problems.append(f"GDS layer {layer} has {added_count} new and {removed_count} lost polygons, outside {allowed_range}")

    # Routing
    result = dict(line.split(None, 1) for line in (work / f"route_{tag.replace('-', '_')}.result").read_text().splitlines())
    released = (work / "release.txt").read_text().split() if (work / "release.txt").exists() else []
    out("\n## Routing\n")
    out(f"The changed nets were routed on {low} to {high} with {result['violations'].strip()} violations "
        f"and {result['unrouted'].strip()} nets left unrouted. {len(released)} held nets were released and routed "
        f"with them, because their wiring covered a spare pin: {', '.join(f'`{name}`' for name in released) or 'none'}.")
    if result["violations"].strip() != "0" or result["unrouted"].strip() != "0":
        problems.append(f"routing left {result['violations']} violations and {result['unrouted']} unrouted nets")

    # Timing
    base_rows, base_summary = read_timing(work / "timing_base.txt")
    eco_rows, eco_summary = read_timing(work / "timing_eco.txt")
    out("\n## Timing\n")
    out("Worst slack in ps, the base against the ECO, from the routed extraction of each.\n")
    out("| Figure | Base | ECO |")
    out("| --- | --- | --- |")
    for key in eco_summary:
        out(f"| {key} | {base_summary.get(key, '-')} | {eco_summary[key]} |")
    for key in ("both slew_violations", "both capacitance_violations"):
        if key not in eco_summary or key not in base_summary:
            problems.append(f"no {key.split()[1]} count in the timing reports")
        elif int(eco_summary[key]) > int(base_summary[key]):
            problems.append(f"{eco_summary[key]} {key.split()[1].replace('_', ' ')} in the ECO, {base_summary[key]} in the base")
    slews = (work / "timing_eco_slew.txt").read_text().splitlines() if (work / "timing_eco_slew.txt").exists() else []
    violated = [line.split() for line in slews if "VIOLATED" in line]
    if violated:
        out(f"\nThe ECO has {len(violated)} pins over their slew or capacitance limit, the worst:\n")
        out("| Pin | Limit | Value | Slack |")
        out("| --- | --- | --- | --- |")
        for fields in violated[:12]:
            out(f"| `{fields[0]}` | {fields[1]} | {fields[2]} | {fields[3]} |")
    out("\nEvery endpoint of a path through a changed net, worst slack in ps, base / ECO:\n")
    keys = [f"{corner} {delay}" for corner in CORNERS for delay in ("max", "min")]
    out("| Endpoint | " + " | ".join(f"{corner.capitalize()} {'setup' if delay == 'max' else 'hold'}"
                                      for corner, delay in (key.split() for key in keys)) + " |")
    out("| --- |" + " --- |" * len(keys))
    if not eco_rows:
        problems.append("no endpoint timing for the ECO")
    for endpoint, values in sorted(eco_rows.items()):
        cells = []
        for key in keys:
            if key not in values:
                problems.append(f"{endpoint} has no {key} slack in the ECO's timing report")
            old = base_rows.get(endpoint, {}).get(key, "-")
            new = values.get(key, "-")
            cells.append(f"{old} / {new}")
            if new != "-" and float(new) < 0:
                problems.append(f"{endpoint} {key} slack {new} ps")
        out(f"| `{endpoint}` | " + " | ".join(cells) + " |")

    for problem in problems:
        print(f"{PREFIX}: problem: {problem}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{PREFIX}: wrote {args.out}")
    if problems:
        fail(f"{len(problems)} problems")
    print(f"{PREFIX}: PASS")


if __name__ == "__main__":
    main()
