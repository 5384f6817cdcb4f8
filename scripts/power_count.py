#!/usr/bin/env python3
# Power as the requirements count it

import argparse
import csv
import json
import sys
from pathlib import Path

# Each memory counts at a fixed figure in place of its Liberty power.
MEMORY_MW = {"fakeram_256x128": 3.0, "fakeregfile_128x64": 2.0, "fakeregfile_64x64": 2.0}
PARTITION_CELL = "pcc_partition"
COPIES = 8


class Missing(Exception):
    pass


def say(text):
    print(f"power_count: {text}", flush=True)


def read_instances(path):
    """Sum a sign-off instance table by kind: cells, memories (Liberty) and partitions."""
    if not path.is_file():
        raise Missing(f"missing {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise Missing(f"{path} has no columns {sorted(needed)}")
        sums = {"cells": 0.0, "memories": 0.0, "partitions": 0.0}
        counts = {"cells": 0, "partitions": 0}
        memories = {}
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise Missing(f"{path}:{number} total_w {row['total_w']!r} is not a number")
            cell = row["cell"]
            if cell in MEMORY_MW:
                sums["memories"] += watts
                memories[cell] = memories.get(cell, 0) + 1
            elif cell == PARTITION_CELL:
                sums["partitions"] += watts
                counts["partitions"] += 1
            elif not cell:
                raise Missing(f"{path}:{number} has no cell")
            else:
                sums["cells"] += watts
                counts["cells"] += 1
    if counts["cells"] == 0:
        raise Missing(f"{path} lists no standard cells")
    return {key: value * 1e3 for key, value in sums.items()}, counts, memories


def spare_power(path):
    """Sum the spares, their scan latches and buffers, and the clock tree cells, in mW."""
    sums = {"spares": 0.0, "spare_flops": 0.0, "spare_scan": 0.0, "clock_tree": 0.0}
    with path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"].split("/")[-1]
            watts = float(row["total_w"]) * 1e3
            if name.startswith("spare_"):
                sums["spares"] += watts
                if row["cell"].startswith("SDFH"):
                    sums["spare_flops"] += watts
            elif name.startswith(("scan_lockup_spare_", "scan_spare_out_")):
                sums["spare_scan"] += watts
            elif name.startswith(("clkbuf", "clkload", "clkspine")):
                sums["clock_tree"] += watts
    return sums


def signoff_power(path):
    if not path.is_file():
        raise Missing(f"missing {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise Missing(f"{path} has no power_mw figure")
    return float(figures["power_mw"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=Path, default=Path("build/signoff/pcc_partition"),
                        help="the partition's sign-off folder")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/pcc_top"), help="the top's sign-off folder")
    args = parser.parse_args()

    try:
        say(f"reading {args.partition} and {args.top}")
        part, part_counts, part_memories = read_instances(args.partition / "power" / "instances.tsv")
        expected = {"fakeram_256x128": 4, "fakeregfile_128x64": 4, "fakeregfile_64x64": 1}
        if part_memories != expected:
            raise Missing(f"the partition's table lists memories {part_memories}, not {expected}")
        if part_counts["partitions"]:
            raise Missing("the partition's table lists partitions")
        memory_count = sum(MEMORY_MW[cell] * count for cell, count in part_memories.items())
        part_counted = part["cells"] + memory_count
        part_signoff = signoff_power(args.partition / "report.json")

        top, top_counts, top_memories = read_instances(args.top / "power" / "instances.tsv")
        if top_memories:
            raise Missing(f"the top's table lists memories of its own: {top_memories}")
        if top_counts["partitions"] != COPIES:
            raise Missing(f"the top's table lists {top_counts['partitions']} partitions, not {COPIES}")
        top_counted = top["cells"] + COPIES * part_counted
        top_signoff = signoff_power(args.top / "report.json")
    except Missing as error:
        say(f"FAIL {error}")
        return 1

    print()
    print("level      standard cells  memories (Liberty)  memories (counted)  as counted  sign-off")
    print(f"partition  {part['cells']:14.2f}  {part['memories']:18.2f}  {memory_count:18.2f}  "
          f"{part_counted:10.2f}  {part_signoff:8.2f}")
    print(f"top        {top['cells']:14.2f}  {'':18}  {COPIES * memory_count:18.2f}  "
          f"{top_counted:10.2f}  {top_signoff:8.2f}")
    print("(mW at the sign-off's power corner; the top's standard cells are its own, and its")
    print(f" count adds {COPIES} partition copies as counted)")
    print()
    for level, folder in (("partition", args.partition), ("top", args.top)):
        spares = spare_power(folder / "power" / "instances.tsv")
        say(f"{level} spares {spares['spares']:.3f} mW ({spares['spare_flops']:.3f} in flops), "
            f"their scan latches and buffers {spares['spare_scan']:.3f} mW, clock tree cells {spares['clock_tree']:.3f} mW")
    say(f"partition {part_counted:.2f} mW as counted, {part_signoff:.2f} mW at sign-off")
    say(f"top {top_counted:.2f} mW as counted, {top_signoff:.2f} mW at sign-off")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
