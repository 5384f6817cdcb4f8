#!/usr/bin/env python3
"""Pack the hand-off views"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
KINDS = {".gds": "layout", ".lef": "abstract", ".v": "netlist", ".lib": "timing", ".spef": "parasitics",
         ".sdc": "constraints", ".mk": "technology set-up", ".tcl": "technology set-up", ".txt": "spare cells"}


def fail(message):
    print(f"views: error: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def pairs(values, what):
    found = {}
    for value in values:
        name, separator, text = value.partition("=")
        if not separator or not name or not text:
            fail(f"{what} {value!r} is not NAME=VALUE")
        found[name] = text
    return found


def describe(destination, root):
    """Say what a packed file is, from its name and, for Liberty, its header."""
    entry = {}
    parts = destination.split("/")
    stem, extension = os.path.splitext(parts[-1])
    entry["kind"] = KINDS.get(extension)
    if entry["kind"] is None:
        fail(f"no kind for {destination}")
    if parts[0] == "tech":
        entry["level"] = "pcc_" + stem
        entry["generator"] = "scripts/techsetup.py"
        return entry
    entry["level"] = parts[0]
    if extension == ".txt":
        entry["generator"] = "scripts/spare_list.tcl"
    corner = re.search(r"_(slow|typical|fast)$", stem)
    if corner:
        entry["corner"] = CORNERS[corner.group(1)]
    mode = re.search(r"_(func|shift|views)$", stem)
    if extension == ".sdc" and mode:
        entry["mode"] = {"views": "func, without driving cells, as the Liberty views were written"}.get(
            mode.group(1), mode.group(1))
    if extension == ".lib":
        with open(os.path.join(root, destination)) as handle:
            header = handle.read(4000)
        for key in ("nom_voltage", "nom_temperature"):
            value = re.search(rf"{key}\s*:\s*([-0-9.]+)", header)
            if not value:
                fail(f"{destination} has no {key}")
            entry[key] = float(value.group(1))
    if extension == ".spef":
        entry["extraction"] = "the flow's, OpenRCX with the kit's rules in flow/write_views.tcl"
    return entry


def relative(path, root):
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the project's root")
    parser.add_argument("--out", required=True, help="folder to pack into, which must not exist")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--dirty", choices=["yes", "no"], required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, the run that built the level")
    parser.add_argument("--database", action="append", default=[], help="LEVEL=PATH, the level's final database")
    parser.add_argument("files", nargs="+", help="SOURCE=DESTINATION, the destination relative to --out")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)

    runs = pairs(arguments.run, "run")
    databases = pairs(arguments.database, "database")
    files = {destination: source for source, destination in pairs(arguments.files, "file").items()}
    if len(files) != len(arguments.files):
        fail("two files share a source or a destination")
    levels = sorted({destination.split("/")[0] for destination in files} - {"tech"})
    for level in levels:
        if level not in runs:
            fail(f"no run named for {level}")
        if level not in databases:
            fail(f"no database named for {level}")

    # check every source first, so that one run lists all that is missing
    missing = [source for source in [*files.values(), *databases.values()]
               if not os.path.isfile(source) or os.path.getsize(source) == 0]
    if missing:
        for source in missing:
            print(f"views: {source} is missing", file=sys.stderr)
        fail(f"{len(missing)} inputs missing")
    if os.path.exists(arguments.out):
        fail(f"{arguments.out} exists already")

    # copy and hash each file
    entries = []
    for destination, source in sorted(files.items()):
        target = os.path.join(arguments.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        entry = {"path": destination, "sha256": digest(target), "bytes": os.path.getsize(target),
                 "source": relative(source, root)}
        entry.update(describe(destination, arguments.out))
        entry["run"] = runs.get(entry["level"])
        entries.append(entry)
        print(f"views: packed {destination} ({entry['bytes'] / 1e6:.1f} MB)")

    # hash the databases in place
    sources = {}
    for level in levels:
        print(f"views: hashing the {level} database")
        sources[level] = {"run": runs[level], "database": relative(databases[level], root),
                          "database_sha256": digest(databases[level])}

    manifest = {"commit": arguments.commit, "dirty": arguments.dirty == "yes", "levels": sources,
                "files": entries}
    with open(os.path.join(arguments.out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(arguments.out, "SHA256SUMS"), "w") as handle:
        for entry in entries:
            handle.write(f"{entry['sha256']}  {entry['path']}\n")
    print(f"views: manifest of {len(entries)} files at commit {arguments.commit[:12]}"
          f"{' (dirty tree)' if arguments.dirty == 'yes' else ''}")


if __name__ == "__main__":
    main()
