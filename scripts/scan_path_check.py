#!/usr/bin/env python3
# Top scan path check

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import reset_x_check as cells  # noqa: E402

ROOT = cells.ROOT
BENCH = "pcc_top_scan_tb"
MACROS = ("fakeram_256x128.v", "fakeregfile_128x64.v", "fakeregfile_64x64.v")
cells.PREFIX = "scan_path"
say, fail = cells.say, cells.fail


def main():
    parser = argparse.ArgumentParser(description="Drive every lockup latch between the top's partition copies from the RTL.")
    parser.add_argument("--rtl-root", type=Path, default=ROOT,
                        help="folder that holds the design's RTL files, for a modified copy")
    parser.add_argument("--out", type=Path, help="run folder, default build/checks_own/scan_path")
    parser.add_argument("--timeout", type=int, default=600, help="simulation time-out in seconds")
    args = parser.parse_args()

    cells.require_tools("iverilog", "vvp")
    out = (args.out or ROOT / "build" / "checks_own" / "scan_path").resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    say(f"pcc_top from the RTL in {args.rtl_root.resolve()}, run folder {out}")

    # Collect the sources
    files = json.loads(cells.require_file(ROOT / "designs" / "pcc_top.json").read_text())["files"]
    design = [cells.require_file(args.rtl_root.resolve() / name) for name in files]
    macros = [cells.require_file(ROOT / "tb" / "macros" / name) for name in MACROS]
    bench = cells.require_file(ROOT / "tb" / f"{BENCH}.sv")
    models = cells.write_cell_models(design, out / "asap7_cells.v")
    if models is None:
        fail("the RTL instantiates no kit cell, so it holds no lockup latch")

    # Compile and run
    simulation = out / "scan_path.vvp"
    cells.run_logged(["iverilog", "-g2012", "-o", str(simulation), "-s", BENCH]
                     + [str(path) for path in design + macros + [models, bench]], out / "compile.log", 900)
    log = out / "simulation.log"
    say(f"simulating, log {log}")
    summary = None
    verdict = None
    unparsed = []
    with open(log, "w") as handle:
        process = subprocess.Popen(["vvp", "-n", str(simulation)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=ROOT)
        try:
            for line in process.stdout:
                handle.write(line)
                line = line.rstrip("\n")
                if time.time() - start > args.timeout:
                    process.kill()
                    fail(f"simulation timed out after {args.timeout} s, see {log}")
                if line.startswith("scan_path_tb: "):
                    print(line, flush=True)
                    match = re.match(r"scan_path_tb: summary compares (\d+) failures (\d+)$", line)
                    if match:
                        summary = [int(value) for value in match.groups()]
                elif line in ("SCAN_PATH PASS", "SCAN_PATH FAIL"):
                    verdict = line
                elif re.match(r"^\S+:\d+: \$finish\(0\) called at \d+ \(\S+\)$", line):
                    continue
                else:
                    unparsed.append(line)
        finally:
            process.wait()

    # Judge the run
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode}, see {log}")
    for line in unparsed[:10]:
        say(f"unparsed line: {line}")
    if unparsed:
        fail(f"{len(unparsed)} unparsed simulator lines, see {log}")
    if summary is None or verdict is None:
        fail(f"the bench printed no summary or verdict, see {log}")
    compares, failures = summary
    if verdict != "SCAN_PATH PASS" or failures != 0:
        fail(f"{failures} of {compares} latch compares failed, see {log}")
    say(f"PASS pcc_top RTL, {compares} compares over the 64 lockup latches and partition 0's scan_in, "
        f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
