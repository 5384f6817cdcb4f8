#!/usr/bin/env python3
# RC correlation figures

import argparse
import csv
import json
import math
import sys
from pathlib import Path

import numpy as np


class Unreadable(Exception):
    pass


def say(text):
    print(f"correlation_rc: {text}", flush=True)


def read_csv(path, numeric):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header:
            raise Unreadable(f"{path} is empty")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{number} has {len(fields)} fields, the header {len(header)}")
            row = dict(zip(header, fields))
            for key in header:
                if numeric(key):
                    try:
                        row[key] = float(row[key])
                    except ValueError:
                        raise Unreadable(f"{path}:{number} {key} = {row[key]!r} is not a number")
                    if not math.isfinite(row[key]):
                        raise Unreadable(f"{path}:{number} {key} is not finite")
            rows.append(row)
    if not rows:
        raise Unreadable(f"{path} holds no rows")
    return header, rows


def read_path_reports(path):
    """Reads the path reports that scripts/correlation_rc.tcl writes, one JSON
    document a path, and returns each path's delays in ps by (startpoint,
    endpoint): the arrival, the launch (the arrival at the launching register's
    clock pin, or at an input port, where the external delay and any reference
    pin's clock latency end) and the data path between them."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    text = path.read_text()
    decoder = json.JSONDecoder()
    found = {}
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            document, position = decoder.raw_decode(text, position)
        except ValueError as error:
            raise Unreadable(f"{path}: {error}")
        for check in document.get("checks", []):
            try:
                arrival = check["data_arrival_time"] * 1e12
                data = check["source_path"]
                clock = check.get("source_clock_path") or []
                launch = (clock[-1] if clock else data[0])["arrival"] * 1e12
                key = (check["startpoint"], check["endpoint"])
                slack = check["slack"] * 1e12
            except (KeyError, IndexError, TypeError) as error:
                raise Unreadable(f"{path}: a path report lacks {error}")
            if not all(math.isfinite(value) for value in (arrival, launch, slack)):
                raise Unreadable(f"{path}: a path from {key[0]} to {key[1]} has no finite time")
            if key in found:
                raise Unreadable(f"{path}: the path from {key[0]} to {key[1]} is reported twice")
            found[key] = {"arrival": arrival, "launch": launch, "data": arrival - launch, "slack": slack}
    if not found:
        raise Unreadable(f"{path} holds no path")
    return found


def error_percent(estimate, reference):
    return (estimate - reference) / reference * 100.0


def fit(lengths, values):
    coefficients, _, _, _ = np.linalg.lstsq(lengths, values, rcond=None)
    residual = values - lengths @ coefficients
    total = values @ values
    determination = 1.0 - (residual @ residual) / total if total > 0 else float("nan")
    return coefficients, determination


def layer_fits(nets, layers, vias, via_ohms, prefix, min_share):
    lengths = np.array([[net[f"{prefix}_{layer}_um"] for layer in layers] for net in nets])
    counts = np.array([[net[f"vias_{via}"] for via in vias] for net in nets])
    resistance = np.array([net["extracted_ohm"] for net in nets]) - counts @ np.array([via_ohms[via] for via in vias])
    capacitance = np.array([net["extracted_ff"] for net in nets])

    # Fit only layers that carry a real share of the wire; a nearly empty
    # layer gives a coefficient that means nothing.
    totals = lengths.sum(axis=0)
    used = [index for index, total in enumerate(totals) if total >= min_share * totals.sum()]
    if not used:
        raise Unreadable(f"no layer carries {min_share:.0%} of the {prefix} wire")
    wired = lengths[:, used].sum(axis=1) > 0
    x = lengths[wired][:, used]
    ohms, ohm_fit = fit(x[resistance[wired] > 0], resistance[wired][resistance[wired] > 0])
    farads, farad_fit = fit(x, capacitance[wired])
    result = {}
    for position, index in enumerate(used):
        result[layers[index]] = {"ohm_per_um": float(ohms[position]), "ff_per_um": float(farads[position]),
                                 "length_um": float(totals[index])}
    return result, float(ohm_fit), float(farad_fit), int(wired.sum())


KINDS = ("non_default", "crossing", "port", "clock")


def net_kind(net, level):
    """The kind of net that flow/net_rc.tcl gives a factor of its own, or
    "" for the signal nets off the ports that the per-layer values describe."""
    if net["rule"]:
        return "non_default"
    if net["ports"] > 0 and level == "partition" and net["net"].startswith("hit_in_"):
        return "crossing"
    if net["ports"] > 0:
        return "port"
    if net["type"] == "clock":
        return "clock"
    return ""


def wire_fit(nets, vias, via_ohms, layers, prefix, types):
    chosen = [net for net in nets if net["type"] in types]
    lengths = np.array([sum(net[f"{prefix}_{layer}_um"] for layer in layers) for net in chosen])
    counts = np.array([[net[f"vias_{via}"] for via in vias] for net in chosen])
    resistance = np.array([net["extracted_ohm"] for net in chosen]) - counts @ np.array([via_ohms[via] for via in vias])
    capacitance = np.array([net["extracted_ff"] for net in chosen])
    wired = lengths > 0
    ohm = float(lengths[wired] @ resistance[wired] / (lengths[wired] @ lengths[wired]))
    farad = float(lengths[wired] @ capacitance[wired] / (lengths[wired] @ lengths[wired]))
    return ohm, farad


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def number(value, digits):
    return "n/a" if value is None else f"{value:.{digits}f}"


def signed(value):
    return "n/a" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compares the pre-route RC estimate of a routed block with its extraction.")
    parser.add_argument("run", type=Path, help="folder written by scripts/correlation_rc.tcl")
    parser.add_argument("--label", required=True, help="name of the RC set under test, for the report")
    parser.add_argument("--level", choices=("partition", "top"), required=True, help="level of the routed block")
    parser.add_argument("--limit", type=float, default=5.0, help="largest error held, in percent")
    parser.add_argument("--min-share", type=float, default=0.01, help="least share of the wire for a layer to be fitted")
    parser.add_argument("--write-corrected", type=Path, help="Tcl file for the fitted values, written when the set misses")
    parser.add_argument("--source", default="", help="database named in the corrected file's header")
    args = parser.parse_args()

    try:
        _, stack = read_csv(args.run / "stack.csv", lambda key: False)
        layers = [row["layer"] for row in stack if row["kind"] == "routing"]
        vias = [row["layer"] for row in stack if row["kind"] == "cut"]
        try:
            via_ohms = {row["layer"]: float(row["via_ohm"]) for row in stack if row["kind"] == "cut"}
        except ValueError as error:
            raise Unreadable(f"stack.csv: {error}")
        if not layers or not vias:
            raise Unreadable("stack.csv names no routing or no cut layer")
        _, flow = read_csv(args.run / "flow_rc.csv", lambda key: key in ("ohm_per_um", "ff_per_um"))
        _, nets = read_csv(args.run / "nets.csv", lambda key: key not in ("net", "type", "rule"))
        _, paths = read_csv(args.run / "paths.csv", lambda key: key not in ("endpoint", "startpoint"))
        reports = {method: read_path_reports(args.run / f"paths_{method}.json")
                   for method in ("extracted", "global_routing", "placement")}
    except (Unreadable, OSError) as error:
        say(f"FAIL {error}")
        return 2
    if any(net["type"] not in ("signal", "clock") for net in nets):
        say("FAIL nets.csv holds a net that is neither signal nor clock")
        return 2
    values = {(row["stage"], row["layer"]): row for row in flow}
    for name in layers + ["signal", "clock"]:
        if ("placement", name) not in values:
            say(f"FAIL flow_rc.csv has no value for {name}")
            return 2

    say(f"{args.label}: {len(nets)} nets, {len(paths)} endpoints from {args.run}")
    summary = {"label": args.label, "limit_percent": args.limit}

    # Fit the extraction per layer
    # The per-layer values are fitted to the signal nets off the ports; the
    # other kinds of net get a factor of their own below.
    plain = [net for net in nets if net_kind(net, args.level) == ""]
    routed, routed_ohm_fit, routed_farad_fit, routed_count = layer_fits(plain, layers, vias, via_ohms, "routed", args.min_share)
    guided, guided_ohm_fit, guided_farad_fit, guided_count = layer_fits(plain, layers, vias, via_ohms, "guide", args.min_share)
    say(f"fit on routed length: {routed_count} signal nets off the ports, R^2 {routed_ohm_fit:.3f} for R and {routed_farad_fit:.3f} for C")
    say(f"fit on guide length: {guided_count} signal nets off the ports, R^2 {guided_ohm_fit:.3f} for R and {guided_farad_fit:.3f} for C")

    rows = []
    summary["layers"] = {}
    for layer in layers:
        if layer not in routed and layer not in guided:
            continue
        used = values[("placement", layer)]
        entry = {"flow_ohm_per_um": used["ohm_per_um"], "flow_ff_per_um": used["ff_per_um"]}
        cells = [layer, f"{used['ohm_per_um']:.2f}"]
        for fitted, key in ((routed, "routed"), (guided, "guide")):
            ohm = fitted[layer]["ohm_per_um"] if layer in fitted else None
            entry[f"{key}_ohm_per_um"] = ohm
            cells += [number(ohm, 2), signed(error_percent(used["ohm_per_um"], ohm) if ohm else None)]
        cells.append(f"{used['ff_per_um']:.4f}")
        for fitted, key in ((routed, "routed"), (guided, "guide")):
            farad = fitted[layer]["ff_per_um"] if layer in fitted else None
            entry[f"{key}_ff_per_um"] = farad
            cells += [number(farad, 4), signed(error_percent(used["ff_per_um"], farad) if farad else None)]
        cells.append(f"{routed[layer]['length_um']:.0f}" if layer in routed else "0")
        summary["layers"][layer] = entry
        rows.append(cells)
    for types, name in ((("signal",), "signal"), (("clock",), "clock")):
        used = values[("placement", name)]
        ohm, farad = wire_fit(nets, vias, via_ohms, layers, "routed", types)
        cells = [f"wire {name}", f"{used['ohm_per_um']:.2f}", f"{ohm:.2f}", signed(error_percent(used["ohm_per_um"], ohm)),
                 "", "", f"{used['ff_per_um']:.4f}", f"{farad:.4f}", signed(error_percent(used["ff_per_um"], farad)), "", "", ""]
        rows.append(cells)
        summary["layers"][f"wire_{name}"] = {"flow_ohm_per_um": used["ohm_per_um"], "routed_ohm_per_um": ohm,
                                            "flow_ff_per_um": used["ff_per_um"], "routed_ff_per_um": farad}
        tree = values.get(("cts", name))
        if tree and name == "clock":
            summary["layers"]["wire_clock_tree"] = {"flow_ohm_per_um": tree["ohm_per_um"], "routed_ohm_per_um": ohm,
                                                   "flow_ff_per_um": tree["ff_per_um"], "routed_ff_per_um": farad}
            rows.append([f"wire {name}, tree", f"{tree['ohm_per_um']:.2f}", f"{ohm:.2f}",
                         signed(error_percent(tree["ohm_per_um"], ohm)), "", "", f"{tree['ff_per_um']:.4f}",
                         f"{farad:.4f}", signed(error_percent(tree["ff_per_um"], farad)), "", "", ""])
    print()
    print(f"Per-layer R (ohm/um) and C (fF/um), {args.label} against the extraction fitted per um of")
    print("routed wire and per um of global-route guide; err % is (used - fitted) / fitted")
    print(table(rows, ["layer", "R used", "R routed", "err %", "R guide", "err %",
                       "C used", "C routed", "err %", "C guide", "err %", "routed um"]))
    print()

    # The kinds of net that the per-layer values do not describe: each
    # kind's extracted capacitance against its guides at the per-layer values
    # (under test, and as fitted here)
    def per_layer_ff(net, value):
        return sum(net[f"guide_{layer}_um"] * value(layer) for layer in layers)
    used_value = lambda layer: values[("placement", layer)]["ff_per_um"]
    fitted_value = lambda layer: (guided[layer]["ff_per_um"] if layer in guided else values[("placement", layer)]["ff_per_um"])
    rows = []
    summary["kinds"] = {}
    factors = {}
    for kind in KINDS:
        chosen = [net for net in nets if net_kind(net, args.level) == kind]
        if not chosen:
            continue
        extracted = sum(net["extracted_ff"] for net in chosen)
        under_test = sum(per_layer_ff(net, used_value) for net in chosen)
        refitted = sum(per_layer_ff(net, fitted_value) for net in chosen)
        if under_test <= 0 or refitted <= 0:
            continue
        factors[kind] = extracted / refitted
        used = values.get(("placement", f"factor_{kind}"))
        used_factor = used["ff_per_um"] if used else 1.0
        summary["kinds"][kind] = {"nets": len(chosen), "extracted_pf": extracted / 1000,
                                  "factor_used": used_factor, "factor_needed": extracted / under_test,
                                  "factor_fitted": factors[kind]}
        rows.append([kind, str(len(chosen)), f"{extracted / 1000:.3f}", f"{under_test / 1000:.3f}",
                     f"{used_factor:.3f}", f"{extracted / under_test:.3f}",
                     signed(error_percent(used_factor, extracted / under_test)), f"{factors[kind]:.3f}"])
    if rows:
        print(f"Capacitance factors of the kinds of net in flow/net_rc.tcl, {args.label}: extracted against the")
        print("guides at the per-layer values under test (needed) and at the values fitted here (fitted)")
        print(table(rows, ["kind", "nets", "extracted pF", "per-layer pF", "factor used", "needed", "err %",
                           "fitted"]))
        print()

    # Total wire capacitance
    rows = []
    summary["capacitance"] = {}
    groups = (("signal", lambda net: net["type"] == "signal"),
              ("clock", lambda net: net["type"] == "clock"),
              ("all", lambda net: True),
              ("non-default rule", lambda net: net["rule"] != ""),
              ("on a port", lambda net: net["ports"] > 0))
    for name, keep in groups:
        chosen = [net for net in nets if keep(net)]
        if not chosen:
            continue
        extracted = sum(net["extracted_ff"] for net in chosen)
        entry = {"nets": len(chosen), "extracted_pf": extracted / 1000}
        cells = [name, str(len(chosen)), f"{extracted / 1000:.3f}"]
        for method in ("global_routing", "placement"):
            estimate = sum(net[f"{method}_ff"] for net in chosen)
            entry[f"{method}_pf"] = estimate / 1000
            entry[f"{method}_error_percent"] = error_percent(estimate, extracted)
            cells += [f"{estimate / 1000:.3f}", signed(error_percent(estimate, extracted))]
        summary["capacitance"][name] = entry
        rows.append(cells)
    print(f"Total wire capacitance (pF), {args.label}")
    print(table(rows, ["nets", "count", "extracted", "global route", "err %", "placement", "err %"]))
    print()

    # The 1,000 worst setup paths, each timed as the same path (startpoint to
    # endpoint) on the extraction and on each estimate. A path's delay is its
    # data path: from the launching register's clock pin, clock to output
    # included, or from an input port after its external delay, to the
    # endpoint. The launching clock network is shared by hundreds of paths and
    # by their capture side, where its error cancels in the slack; it is
    # reported apart, and so is the arrival (launch plus data path).
    for method in ("global_routing", "placement"):
        missing = [key for key in reports["extracted"] if key not in reports[method]]
        if missing:
            say(f"FAIL the -{method} estimate has no path from {missing[0][0]} to {missing[0][1]}")
            return 2
    listed = [(path["startpoint"], path["endpoint"]) for path in paths]
    absent = [key for key in listed if key not in reports["extracted"]]
    if absent:
        say(f"FAIL no extracted report of the path from {absent[0][0]} to {absent[0][1]}")
        return 2
    figures = (("data", "data path"), ("launch", "launch clock"), ("arrival", "arrival"))
    errors = {method: {figure: [] for figure, _ in figures} for method in ("global_routing", "placement")}
    with open(args.run / "path_errors.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        header = ["startpoint", "endpoint"]
        for figure, _ in figures:
            header += [f"extracted_{figure}_ps"] + [f"{method}_{figure}_{kind}" for method in errors
                                                     for kind in ("ps", "error_percent")]
        writer.writerow(header)
        for key in listed:
            reference = reports["extracted"][key]
            if reference["data"] <= 0 or reference["arrival"] <= 0:
                say(f"FAIL the path from {key[0]} to {key[1]} has an extracted data path of {reference['data']:.1f} ps")
                return 2
            line = list(key)
            for figure, _ in figures:
                line.append(f"{reference[figure]:.3f}")
                for method in errors:
                    estimate = reports[method][key][figure]
                    error = error_percent(estimate, reference[figure]) if reference[figure] > 0 else 0.0
                    errors[method][figure].append(error)
                    line += [f"{estimate:.3f}", f"{error:+.3f}"]
            writer.writerow(line)
    rows = []
    summary["paths"] = {"count": len(listed), "limit_percent": args.limit}
    for method, label in (("global_routing", "global route"), ("placement", "placement")):
        summary["paths"][method] = {}
        for figure, name in figures:
            values_percent = np.array(errors[method][figure])
            worst = int(np.argmax(np.abs(values_percent)))
            reference_sum = sum(reports["extracted"][key][figure] for key in listed)
            estimate_sum = sum(reports[method][key][figure] for key in listed)
            entry = {"mean_abs_percent": float(np.mean(np.abs(values_percent))),
                     "mean_percent": float(np.mean(values_percent)),
                     "worst_percent": float(values_percent[worst]),
                     "worst_endpoint": listed[worst][1], "worst_startpoint": listed[worst][0],
                     "outside": int(np.sum(np.abs(values_percent) > args.limit)),
                     "sum_percent": error_percent(estimate_sum, reference_sum)}
            summary["paths"][method][figure] = entry
            rows.append([label, name, f"{entry['mean_abs_percent']:.2f}", f"{entry['mean_percent']:+.2f}",
                         f"{entry['worst_percent']:+.2f}", entry["worst_endpoint"], str(entry["outside"]),
                         f"{entry['sum_percent']:+.2f}"])
        summary["paths"][method]["wns_ps"] = min(reports[method][key]["slack"] for key in listed)
    summary["paths"]["extracted_wns_ps"] = min(reports["extracted"][key]["slack"] for key in listed)
    print(f"The {len(listed)} worst setup paths, {args.label}, each path's error against the extraction "
          f"(extracted WNS {summary['paths']['extracted_wns_ps']:.1f} ps); held per path: the data path")
    print(table(rows, ["estimate", "delay", "mean |err| %", "mean err %", "worst err %", "worst endpoint",
                       f"outside {args.limit:g}%", "sum err %"]))
    print()

    # Held figures: the total capacitance, and each path's data path delay
    grt = summary["paths"]["global_routing"]
    held = [("total signal-net capacitance, global route estimate",
             summary["capacitance"]["signal"]["global_routing_error_percent"]),
            ("total net capacitance, global route estimate",
             summary["capacitance"]["all"]["global_routing_error_percent"]),
            (f"worst data path of {len(listed)}, global route estimate ({grt['data']['worst_endpoint']}, "
             f"{grt['data']['outside']} outside, mean |err| {grt['data']['mean_abs_percent']:.2f}%)",
             grt["data"]["worst_percent"])]
    say(f"note worst arrival, launch clock included: {grt['arrival']['worst_percent']:+.2f}% at "
        f"{grt['arrival']['worst_endpoint']}, {grt['arrival']['outside']} outside (not held)")
    say(f"note worst launch clock arrival: {grt['launch']['worst_percent']:+.2f}% at "
        f"{grt['launch']['worst_endpoint']}, {grt['launch']['outside']} outside (not held)")
    passed = True
    summary["held"] = []
    for name, value in held:
        verdict = "PASS" if abs(value) <= args.limit else "FAIL"
        passed = passed and verdict == "PASS"
        summary["held"].append({"figure": name, "error_percent": value, "verdict": verdict})
        say(f"{verdict} {name}: {value:+.2f}% (limit {args.limit:g}%)")
    summary["verdict"] = "PASS" if passed else "FAIL"
    (args.run / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    # Write the fitted values
    if not passed and args.write_corrected:
        wire_signal = wire_fit(plain, vias, via_ohms, layers, "routed", ("signal",))
        wire_clock = wire_fit(nets, vias, via_ohms, layers, "routed", ("clock",))
        lines = [f"# Generated by scripts/correlation_rc.py from {args.run}; do not edit",
                 f"# Fitted to the kit's extraction of {args.source or 'the routed block'}.",
                 "# Layer values are per um of global-route guide, which is the length the",
                 "# estimate multiplies; the wire values are per um of routed wire. Units are",
                 "# the Liberty's (kohm, fF). Source it after the platform's setRC.tcl, which",
                 "# keeps the layers and vias that are not fitted here. The per-layer values are",
                 "# fitted to the signal nets off the ports; flow/net_rc.tcl applies the factors",
                 "# at the end to the other kinds of net."]
        for layer in layers:
            if layer in guided:
                lines.append(f"set_layer_rc -layer {layer} -resistance {guided[layer]['ohm_per_um'] / 1000:.5E} "
                             f"-capacitance {guided[layer]['ff_per_um']:.5E}")
        lines.append(f"set_wire_rc -signal -resistance {wire_signal[0] / 1000:.5E} -capacitance {wire_signal[1]:.5E}")
        lines.append(f"set_wire_rc -clock -resistance {wire_clock[0] / 1000:.5E} -capacitance {wire_clock[1]:.5E}")
        lines.append("# Capacitance factors of the kinds of net that flow/net_rc.tcl scales, against")
        lines.append("# the per-layer values above")
        for kind, factor in factors.items():
            lines.append(f"set ::pcc_net_rc_factor({kind}) {factor:.4f}")
        args.write_corrected.parent.mkdir(parents=True, exist_ok=True)
        args.write_corrected.write_text("\n".join(lines) + "\n")
        say(f"wrote the fitted values to {args.write_corrected}")

    say(f"{summary['verdict']} {args.label}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # A crash must not read as a plain miss, which exits 1.
        say(f"FAIL {type(error).__name__}: {error}")
        sys.exit(2)
