#!/usr/bin/env python3
# ---------------------------------------------------------------
# ir_results.py : static drop of both levels from sign-off
# ---------------------------------------------------------------
"""Collect the static drop of every rail of each level from the
sign-off run's ir folder (the solver's log and its voltage file per
rail), with the power and the run that it was analysed at, and write
one table: each level's worst drop and where, at the workload's power
and at 1.25 times it, and both levels added. Nothing is recomputed
beyond the scaling: drop is taken as proportional to current.

Usage: scripts/ir_results.py --out FILE [--signoff DIR | --level LEVEL=DIR ...]
Exit status 1 when a report file is missing or cannot be read."""

import argparse
import csv
import json
import os
import re
import sys
import time
import tomllib

LEVELS = ["hpe_part", "hpe_top"]
RAILS = ["VDD", "VSS"]
LOAD_FACTOR = 1.25
SPEC_PCT = 2.0


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_log(path):
    if not os.path.isfile(path):
        stop(f"missing {path}; the sign-off run has no IR result for this rail")
    text = open(path, errors="replace").read()
    fields = {}
    for key, name in (("Total power", "power_w"), ("Supply voltage", "supply_v"),
                      ("Worstcase IR drop", "drop_v"), ("Percentage drop", "drop_pct")):
        match = re.search(rf"^{key}\s*:\s*(-?[\d.eE+-]+)", text, re.M)
        if not match:
            stop(f"{path}: no line '{key}'")
        fields[name] = float(match.group(1))
    return fields


def worst_point(path, rail, supply_v):
    """Terminal of the largest drop: the lowest voltage on a supply
    rail, the highest on a ground rail."""
    if not os.path.isfile(path):
        stop(f"missing {path}")
    worst = None
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                voltage = float(row["Voltage"])
                drop = supply_v - voltage if supply_v > 0 else voltage
                point = (drop, row["Instance"], row["Terminal"], row["Layer"],
                         float(row["X location"]), float(row["Y location"]))
            except (KeyError, ValueError):
                stop(f"{path}: unparsed row {row}")
            if worst is None or point[0] > worst[0]:
                worst = point
    if worst is None:
        stop(f"{path} holds no voltages")
    return worst


def power_run(report_path):
    """Power and its activity run, as the sign-off's power check gives them."""
    if not os.path.isfile(report_path):
        return None, "no sign-off report beside the ir folder"
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("power", {})
    figure = check.get("figures", {}).get("power_mw", {})
    power = figure.get("value") if isinstance(figure, dict) else figure
    run = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    match = re.search(r"on the run (.*)$", run)
    return power, match.group(1) if match else run or "not given"


def share_pct(level):
    limits = f"signoff/{level}.limits.toml"
    if not os.path.isfile(limits):
        return None
    return tomllib.load(open(limits, "rb")).get("limits", {}).get("ir_drop_pct")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off folder of a level (default: LEVEL under --signoff)")
    args = parser.parse_args()

    folders = {level: os.path.join(args.signoff, level) for level in LEVELS}
    for item in args.level:
        level, _, folder = item.partition("=")
        if level not in folders or not folder:
            parser.error(f"--level {item}: expected one of {', '.join(LEVELS)}=DIR")
        folders[level] = folder

    results = {}
    runs = {}
    for level in LEVELS:
        folder = os.path.join(folders[level], "ir")
        report = os.path.join(folders[level], "report.json")
        logs = {rail: read_log(os.path.join(folder, f"{rail}.log")) for rail in RAILS}
        supply_v = max(log["supply_v"] for log in logs.values())
        if supply_v <= 0:
            stop(f"{folder}: no rail has a supply voltage")
        power_mw, run = power_run(report)
        if power_mw is None:
            power_mw = logs["VDD"]["power_w"] * 1000
        stamp = os.path.getmtime(os.path.join(folder, "VDD.log"))
        runs[level] = (power_mw, run, os.path.realpath(folder), stamp)
        for rail, log in logs.items():
            drop_v, instance, terminal, layer, x, y = worst_point(
                os.path.join(folder, f"{rail}.voltage.csv"), rail, log["supply_v"])
            # The solver's log gives three digits. Its worst node can lie
            # on the grid rather than on a terminal, and then the log's
            # figure is taken.
            if log["drop_v"] > drop_v * 1.006 + 1e-6:
                print(f"note  {level} {rail}: worst terminal {drop_v * 1000:.3f} mV, "
                      f"solver's worst node {log['drop_v'] * 1000:.3f} mV")
                drop_v = log["drop_v"]
            results[(level, rail)] = {
                "drop_mv": drop_v * 1000,
                "drop_pct": 100.0 * drop_v / supply_v,
                "where": f"{instance}/{terminal} {layer} ({x:.2f}, {y:.2f})",
                "supply_v": supply_v,
            }

    lines = []
    lines.append("# static drop of both levels, generated by scripts/ir_results.py from the sign-off ir folders")
    lines.append("# worst terminal per rail in the level's own coordinates (um); drop scales with current, so x1.25 is")
    lines.append(f"# the drop at {LOAD_FACTOR} times the workload's power")
    lines.append("")
    lines.append(f"{'level':<10} {'power_mw':>9}  run")
    for level in LEVELS:
        power_mw, run, folder, stamp = runs[level]
        when = time.strftime("%Y-%m-%d %H:%M", time.localtime(stamp))
        lines.append(f"{level:<10} {power_mw:9.2f}  {run}; analysed {when} in {folder}")
    lines.append("")
    lines.append(f"{'rail':<5} {'level':<10} {'drop_mv':>8} {'drop_pct':>9} {'share_pct':>9} {'x1.25_pct':>9}  "
                 f"{'state':<5}  worst at")
    for rail in RAILS:
        total_pct = 0.0
        total_mv = 0.0
        for level in LEVELS:
            result = results[(level, rail)]
            share = share_pct(level)
            state = "-" if share is None else ("over" if result["drop_pct"] > share else "met")
            share_text = "-" if share is None else f"{share:.2f}"
            lines.append(f"{rail:<5} {level:<10} {result['drop_mv']:8.3f} {result['drop_pct']:9.3f} {share_text:>9} "
                         f"{result['drop_pct'] * LOAD_FACTOR:9.3f}  {state:<5}  {result['where']}")
            total_pct += result["drop_pct"]
            total_mv += result["drop_mv"]
        state = "over" if total_pct * LOAD_FACTOR > SPEC_PCT else "met"
        lines.append(f"{rail:<5} {'both':<10} {total_mv:8.3f} {total_pct:9.3f} {SPEC_PCT / LOAD_FACTOR:9.2f} "
                     f"{total_pct * LOAD_FACTOR:9.3f}  {state:<5}  worst points added, limit {SPEC_PCT}% at x1.25")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
