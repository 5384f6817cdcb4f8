#!/usr/bin/env python3
# ECO bench runs

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import reset_x_check as cells  # noqa: E402

ROOT = cells.ROOT
DESIGN = ROOT / "designs" / "pcc_top.json"
MACROS = ("fakeram_256x128.v", "fakeregfile_128x64.v", "fakeregfile_64x64.v")
CORE_PERIOD_NS = 1.134
RUN_SECONDS = 120
cells.PREFIX = "eco_bench"
say, fail = cells.say, cells.fail


def run_name(plusargs):
    return ",".join(part.lstrip("+") for part in plusargs.split())


def read_runs(path, frozen):
    """Bench runs of the frozen design, each marked kept, new or changed by the ECO's list."""
    listed = {}
    for number, line in enumerate(cells.require_file(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        kind, _, plusargs = line.partition(" ")
        if kind not in ("new", "changed") or not plusargs.strip():
            fail(f"{path}:{number}: expected 'new PLUSARGS' or 'changed PLUSARGS', read '{line}'")
        listed[plusargs.strip()] = kind
    for plusargs, kind in listed.items():
        if kind == "changed" and plusargs not in frozen:
            fail(f"{path}: changed run '{plusargs}' is not a run of {DESIGN.relative_to(ROOT)}")
        if kind == "new" and plusargs in frozen:
            fail(f"{path}: new run '{plusargs}' is already a run of {DESIGN.relative_to(ROOT)}")
    runs = [(plusargs, listed.get(plusargs, "kept")) for plusargs in frozen]
    runs += [(plusargs, kind) for plusargs, kind in listed.items() if kind == "new"]
    return runs


def verdict_of(log, returncode):
    """PASS, FAIL for a bench that ended with BENCH FAIL, or ERROR for a run that did not end properly."""
    lines = log.read_text(errors="replace").splitlines()
    bench = [line for line in lines if not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("FAIL ")]
    summary = next((line for line in bench if line.startswith("run ") and " ends at cycle " in line), "no end line")
    if any(line.startswith("%Error") for line in lines) or returncode not in (0, None):
        return "ERROR", failures, summary
    if bench and bench[-1] == "BENCH PASS" and "BENCH FAIL" not in bench and not failures:
        return "PASS", failures, summary
    if "BENCH FAIL" in bench and "BENCH PASS" not in bench:
        return "FAIL", failures, summary
    return "ERROR", failures, summary


def main():
    parser = argparse.ArgumentParser(description="Build the ECO's top bench with Verilator and run it on an RTL tree.")
    parser.add_argument("--rtl-root", type=Path, required=True, help="folder that holds rtl/ (the frozen root or the copy)")
    parser.add_argument("--source", type=Path, default=ROOT / "build" / "eco" / "source",
                        help="patched copy that holds the bench and the cases")
    parser.add_argument("--runs-list", type=Path, default=ROOT / "eco" / "lumi_mask" / "bench_runs.txt",
                        help="runs that the ECO adds or changes")
    parser.add_argument("--runs", choices=("all", "eco", "kept"), default="all",
                        help="every run, the runs that the ECO adds or changes, or the others")
    parser.add_argument("--expect", choices=("pass", "eco-fail"), required=True,
                        help="every run passes, or the ECO's runs fail and the others pass")
    parser.add_argument("--out", type=Path, help="run folder, default build/eco/bench_NAME of the RTL root")
    args = parser.parse_args()

    cells.require_tools("verilator", "make")
    rtl_root = args.rtl_root.resolve()
    source = args.source.resolve()
    label = "patched" if rtl_root == source else "frozen" if rtl_root == ROOT else rtl_root.name
    out = (args.out or ROOT / "build" / "eco" / f"bench_{label}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    say(f"bench of {source} on the RTL in {rtl_root} ({label}), run folder {out}")

    # Sources and runs
    design = json.loads(cells.require_file(DESIGN).read_text())
    rtl = [cells.require_file(rtl_root / name) for name in design["files"]]
    bench = [cells.require_file(source / name) for name in design["bench"]["files"]]
    macros = [cells.require_file(ROOT / "tb" / "macros" / name) for name in MACROS]
    cases = cells.require_file(source / "tests" / "cases" / "top" / "workload.hex").parent
    runs = read_runs(args.runs_list, design["bench"]["plusargs"])
    if args.runs == "eco":
        runs = [run for run in runs if run[1] != "kept"]
    elif args.runs == "kept":
        runs = [run for run in runs if run[1] == "kept"]
    if not runs:
        fail(f"no {args.runs} runs")
    models = cells.write_cell_models(rtl, out / "asap7_cells.v")

    # Build
    started = time.time()
    objects = out / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "-O1", "-j", "2", "--top-module", design["bench"]["top"], "-Mdir", str(objects),
               "-o", "bench"] + [str(path) for path in macros + ([models] if models else []) + rtl + bench]
    cells.run_logged(command, out / "build.log", 1800)
    binary = cells.require_file(objects / "bench")
    say(f"built in {time.time() - started:.0f} s")

    # Run each, from the project's root like the sign-off command
    results = []
    for plusargs, kind in runs:
        name = run_name(plusargs)
        log = out / f"run.{name}.log"
        command = [str(binary), "+verilator+seed+1"] + shlex.split(plusargs) + [f"+cases={cases}",
                                                                                f"+period_ns={CORE_PERIOD_NS}"]
        started = time.time()
        with open(log, "w") as handle:
            handle.write(f"# {' '.join(command)}\n")
            handle.flush()
            try:
                returncode = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                            timeout=RUN_SECONDS).returncode
            except subprocess.TimeoutExpired:
                returncode = None
                handle.write(f"timed out after {RUN_SECONDS} s\n")
        verdict, failures, summary = verdict_of(log, returncode)
        if returncode is None:
            verdict = "ERROR"
        wanted = "FAIL" if args.expect == "eco-fail" and kind != "kept" else "PASS"
        results.append((name, verdict == wanted))
        note = "as expected" if verdict == wanted else f"NOT AS EXPECTED ({wanted} expected)"
        say(f"run {name} ({kind}): {verdict} {note}, {time.time() - started:.1f} s; {summary}")
        for line in failures[:8]:
            say(f"  {line}")

    # Verdict
    wrong = [name for name, expected in results if not expected]
    say(f"{len(results) - len(wrong)} of {len(results)} runs as expected on the {label} RTL")
    if wrong:
        fail(f"not as expected: {', '.join(wrong)}")
    say(f"PASS {args.runs} runs on the {label} RTL, expecting {args.expect}")


if __name__ == "__main__":
    main()
