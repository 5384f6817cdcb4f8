#!/usr/bin/env python3
# Stage margin correlation

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

STAGES = (
    # stage, metrics file, metrics key, report_metrics stage and name, report file
    # Placement is read at its last step. ORFS's detailed placement sources
    # the platform's wire values before it reports, and the resizer's report
    # at the top still has the test controls free (scan_mode's bypass puts a
    # reset path of -7 ns in it), so neither is exact; this one is the
    # stage's own figure.
    ("place", "3_5_place_dp", "detailedplace__timing__setup__ws", 3, "detailed place", "3_detailed_place.rpt"),
    ("cts", "4_1_cts", "cts__timing__setup__ws", 4, "cts after the port budgets", "4_cts_after_the_port_budgets.rpt"),
    ("grt", "5_1_grt", "globalroute__timing__setup__ws", 5, "global route", "5_global_route.rpt"),
)
MARGIN_LINE = re.compile(r"^PCC_SETUP_MARGIN_(\w+?)_(place|cts|grt)\s*=\s*(\S+)\s*$")


class Missing(Exception):
    pass


def say(text):
    print(f"correlation_margins: {text}", flush=True)


def read_margins(path):
    if not path.is_file():
        raise Missing(f"missing {path}")
    margins = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith("PCC_SETUP_MARGIN_"):
            continue
        match = MARGIN_LINE.match(line)
        if not match:
            raise Missing(f"{path}:{number} is not a margin line: {line}")
        try:
            value = float(match.group(3))
        except ValueError:
            raise Missing(f"{path}:{number} margin {match.group(3)!r} is not a number")
        margins[(match.group(1), match.group(2))] = value
    return margins


def report_figures(path, when):
    """Worst setup slack of a report_metrics report, with the corner of its worst path."""
    if not path.is_file():
        raise Missing(f"missing {path}")
    text = path.read_text()
    match = re.search(rf"^{re.escape(when)} report_worst_slack\n-+\nworst slack max (\S+)$", text, re.M)
    if not match:
        raise Missing(f"{path} has no '{when} report_worst_slack' section with a 'worst slack max' line")
    try:
        worst = float(match.group(1))
    except ValueError:
        raise Missing(f"{path}: worst slack max {match.group(1)!r} is not a number")

    # Pair each path of the max section with its corner
    start = text.find(f"{when} report_checks -path_delay max\n")
    end = text.find(f"{when} report_checks -unconstrained")
    if start < 0 or end < start:
        raise Missing(f"{path} has no '{when} report_checks -path_delay max' section")
    section = text[start:end]
    corners = re.findall(r"^Corner: (\S+)$", section, re.M)
    slacks = re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$", section, re.M)
    if not corners or len(corners) != len(slacks):
        raise Missing(f"{path}: {len(corners)} corners and {len(slacks)} slacks in the max paths")
    paths = sorted((float(slack), corner) for slack, corner in zip(slacks, corners))
    return worst, paths[0]


def stage_figure(stage, logs, reports):
    name, base, key, number, when, report = stage
    metrics_file = logs / f"{base}.json"
    log_file = logs / f"{base}.log"
    if not metrics_file.is_file():
        raise Missing(f"missing {metrics_file}")
    try:
        metrics = json.loads(metrics_file.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{metrics_file} is not JSON: {error}")
    if key not in metrics or not isinstance(metrics[key], (int, float)) or not math.isfinite(metrics[key]):
        raise Missing(f"{metrics_file} has no number under {key}")
    if not log_file.is_file():
        raise Missing(f"missing {log_file}")

    # The stage's last report_metrics must be the one we read. At the clock
    # tree the hook's report follows the stock one.
    headers = re.findall(rf"^Report metrics stage {number}, (.+)\.\.\.$", log_file.read_text(), re.M)
    if not headers or headers[-1] != when:
        raise Missing(f"{log_file}: the last report_metrics section is {headers[-1] if headers else 'missing'}, not '{when}'")
    worst, (path_slack, corner) = report_figures(reports / report, when)
    if abs(worst - metrics[key]) > 0.006:
        raise Missing(f"{metrics_file} gives {metrics[key]} ps, {report} {worst} ps")
    if corner != "slow" or abs(path_slack - worst) > 0.006:
        raise Missing(f"{report}: the worst setup path ({path_slack} ps) is at the {corner} corner, so the slow corner's WNS is not in it")
    return {"wns": float(metrics[key]), "files": [metrics_file, log_file, reports / report]}


def signoff_figure(level, signoff, odb):
    report = signoff / "report.json"
    if not report.is_file():
        raise Missing(f"no sign-off report {report}")
    try:
        content = json.loads(report.read_text())
        inputs = content["inputs"]
        figures = content["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        raise Missing(f"{report} cannot be read: {error}")
    key = f"build/flow/results/asap7/pcc_{level}/base/6_final.odb"
    digest = hashlib.sha256(odb.read_bytes()).hexdigest()
    if inputs.get(key) != digest:
        raise Missing(f"{report} was made from another {key} than the one in the results (run sign-off again)")

    # Find the slow corner of each mode from sign-off's own session scripts
    slow = []
    for script in sorted(signoff.glob("timing/*/*/sta.tcl")):
        match = re.search(r'^set ::so::vars \[list (.*)\]$', script.read_text(), re.M)
        if not match:
            raise Missing(f"{script} has no ::so::vars line")
        words = re.findall(r'"([^"]*)"', match.group(1))
        settings = dict(zip(words[0::2], words[1::2]))
        if settings.get("SIGNOFF_ROLE") == "slow":
            slow.append((settings["SIGNOFF_MODE"], settings["SIGNOFF_CORNER"]))
    if not slow:
        raise Missing(f"no slow-corner session under {signoff}/timing")
    values = {}
    for mode, corner in slow:
        name = f"setup_slack_{mode}_{corner}_ns"
        if name not in figures or not isinstance(figures[name], (int, float)):
            raise Missing(f"{report} has no figure {name}")
        values[name] = figures[name] * 1000
    name = min(values, key=values.get)
    return {"wns": values[name], "figure": name, "all": values, "verdict": content.get("verdict"), "file": report}


def check_level(level, args):
    logs = args.flow / "logs/asap7" / f"pcc_{level}/base"
    reports = args.flow / "reports/asap7" / f"pcc_{level}/base"
    results = args.flow / "results/asap7" / f"pcc_{level}/base"
    odb = results / "6_final.odb"
    synth = results / "1_synth.odb"
    if not odb.is_file():
        raise Missing(f"no {odb} yet, so the level has not been routed")
    running = sorted(logs.glob("*.tmp.log"))
    if running:
        raise Missing(f"a flow stage is running ({running[0].name}), so its files are not final")
    if not synth.is_file():
        raise Missing(f"missing {synth}")

    figures = {}
    for stage in STAGES:
        figures[stage[0]] = stage_figure(stage, logs, reports)
    signoff = signoff_figure(level, args.signoff / f"pcc_{level}", odb)

    # Every stage file must come from the run that wrote 6_final.odb, and
    # sign-off must have read that database.
    stamps = [("1_synth.odb", synth.stat().st_mtime)]
    for stage in STAGES:
        for file in figures[stage[0]]["files"]:
            if not synth.stat().st_mtime <= file.stat().st_mtime <= odb.stat().st_mtime:
                raise Missing(f"{file} is not from the run between {synth.name} and {odb.name}")
        stamps.append((f"{stage[1]}.json", figures[stage[0]]["files"][0].stat().st_mtime))
    stamps.append(("6_final.odb", odb.stat().st_mtime))
    stamps.append(("sign-off report", signoff["file"].stat().st_mtime))
    for (before, first), (after, second) in zip(stamps, stamps[1:]):
        if first > second:
            raise Missing(f"{before} is newer than {after}, so they are not from one run")
    return figures, signoff


def rounded(value, step):
    return step * math.floor(value / step + 0.5)


def main():
    parser = argparse.ArgumentParser(description="Compares each stage's setup WNS less its margin with sign-off's.")
    parser.add_argument("--levels", nargs="+", default=["partition", "top"], choices=["partition", "top"])
    parser.add_argument("--margins", type=Path, default=Path("flow/margins.mk"))
    parser.add_argument("--flow", type=Path, default=Path("build/flow"), help="folder with logs/, reports/ and results/")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    parser.add_argument("--tolerance", type=float, default=25.0, help="largest difference from sign-off, in ps")
    parser.add_argument("--write-draft", type=Path, help="margins file to write from the measured levels")
    args = parser.parse_args()

    try:
        margins = read_margins(args.margins)
    except Missing as error:
        say(f"FAIL {error}")
        return 1
    say(f"margins from {args.margins}, tolerance {args.tolerance:.0f} ps")

    passed = True
    measured = {}
    for level in args.levels:
        say(f"pcc_{level}")
        try:
            figures, signoff = check_level(level, args)
        except (Missing, OSError) as error:
            say(f"FAIL pcc_{level}: {error}")
            passed = False
            continue
        listed = ", ".join(f"{name} {value:+.1f}" for name, value in signoff["all"].items())
        say(f"sign-off ({signoff['verdict']}): {listed} ps; used {signoff['figure']}")
        rows = []
        level_passed = True
        for stage in STAGES:
            name = stage[0]
            wns = figures[name]["wns"]
            if (level, name) not in margins:
                say(f"FAIL pcc_{level}: {args.margins} has no PCC_SETUP_MARGIN_{level}_{name}")
                level_passed = False
                continue
            margin = margins[(level, name)]
            difference = wns - margin - signoff["wns"]
            verdict = "ok" if abs(difference) <= args.tolerance else "MISS"
            level_passed = level_passed and verdict == "ok"
            rows.append((name, wns, margin, wns - margin, signoff["wns"], difference, verdict))
        measured[level] = {"stages": {name: figures[name]["wns"] for name, *_ in STAGES}, "signoff": signoff}
        print(f"\n  {'stage':<6} {'WNS':>8} {'margin':>7} {'WNS-margin':>11} {'sign-off':>9} {'difference':>11}")
        for name, wns, margin, corrected, reference, difference, verdict in rows:
            print(f"  {name:<6} {wns:>8.1f} {margin:>7.0f} {corrected:>11.1f} {reference:>9.1f} {difference:>+11.1f}  {verdict}")
        print("  (ps, setup at the slow corner)\n")
        say(f"{'PASS' if level_passed else 'FAIL'} pcc_{level}")
        passed = passed and level_passed

    # Write a draft from what was measured; levels not measured keep their margins
    if args.write_draft:
        lines = [f"# Generated by scripts/correlation_margins.py from {args.flow} and {args.signoff}; a draft for flow/margins.mk",
                 "",
                 "# A stage's margin is its setup WNS at the slow corner less sign-off's",
                 "# extracted setup WNS (the worst over modes at the slow corner), rounded",
                 "# to 5 ps. A negative margin means that the stage reads worse than sign-off."]
        for level in ("partition", "top"):
            lines.append("")
            if level in measured:
                reference = measured[level]["signoff"]
                lines.append(f"# pcc_{level}: sign-off {reference['wns']:+.1f} ps ({reference['figure']})")
                for name, wns in measured[level]["stages"].items():
                    lines.append(f"#   {name}: {wns:+.1f} - ({reference['wns']:+.1f}) = {wns - reference['wns']:+.1f} ps")
                for name, wns in measured[level]["stages"].items():
                    lines.append(f"PCC_SETUP_MARGIN_{level}_{name} = {rounded(wns - reference['wns'], 5):.0f}")
            else:
                lines.append(f"# pcc_{level}: not measured here; the margins of {args.margins} stand")
                for name, *_ in STAGES:
                    if (level, name) in margins:
                        lines.append(f"PCC_SETUP_MARGIN_{level}_{name} = {margins[(level, name)]:.0f}")
        args.write_draft.parent.mkdir(parents=True, exist_ok=True)
        args.write_draft.write_text("\n".join(lines) + "\n")
        say(f"wrote the draft margins to {args.write_draft}")

    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
