"""Correlation record 1 by class of path"""
import collections
import csv
import sys


# Class of a path, from its startpoint and endpoint names
def path_class(start, end):
    if start.startswith("hit_in"):
        return "1 hit inputs"
    if "histogram" in start or "histogram" in end:
        return "2 histogram"
    if "/" not in end:
        return "output ports"
    if start.startswith("scan_in") or end.startswith("scan"):
        return "scan"
    return "other"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: correlation_classes.py RUN_FOLDER (holding path_errors.csv from make correlation-rc)")
    with open(f"{sys.argv[1]}/path_errors.csv") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"correlation_classes: no paths in {sys.argv[1]}/path_errors.csv")
    outside = [row for row in rows if abs(float(row["global_routing_data_error_percent"])) > 5]
    print(f"{len(rows)} paths, {len(outside)} outside")
    counts = collections.Counter()
    worst = {}
    for row in outside:
        error = float(row["global_routing_data_error_percent"])
        start = row["startpoint"].split("/")[0]
        end = row["endpoint"]
        name = path_class(start, end) + (" +" if error > 0 else " -")
        counts[name] += 1
        if name not in worst or abs(error) > abs(worst[name][0]):
            worst[name] = (error, start, end)
    for name, count in sorted(counts.items()):
        error, start, end = worst[name]
        print(f"{count:4d} {name:<16s} worst {error:+.1f} {start} -> {end}")


if __name__ == "__main__":
    main()
