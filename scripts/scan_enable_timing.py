#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_enable_timing.py : scan enable timed in shift
# ---------------------------------------------------------------
"""Time scan_en in mode shift as an input from its port, with the scan
ports' budget of half the period against clk and apb_pclk, at the slow
and the fast corner: the partition alone, the top alone and the block
flat. Spare flip-flops, whose inputs are tied, are counted and left
out. Fails when a scan flip-flop's scan-enable pin is not driven from
scan_en or is not timed, on negative setup or hold slack at any such
pin, and on any missing input or unfinished session.

Usage: scripts/scan_enable_timing.py                 final netlists and parasitics of the sign-off runs
       scripts/scan_enable_timing.py --extra-ns 41   bad input: the port's net made slower than the period"""

import argparse
import glob
import os
import re
import subprocess
import sys

LEVELS = ["hpe_part", "hpe_top", "flat"]
CORNERS = ["slow", "fast"]
BUDGET_PCT = 50
FIGURES = ["pins", "spares"]


def stop(message):
    print(f"FAIL  {message}")
    print("SCAN ENABLE TIMING FAIL")
    sys.exit(1)


def one(pattern, what):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        stop(f"{what}: {len(found)} files match {pattern}")
    return found[0]


ROW = re.compile(r"^(\S+) \((\w+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
HEADERS = [re.compile(pattern) for pattern in (r"^(max_delay/setup|min_delay/hold) group .+$", r"^Required\s+Actual$",
                                                r"^Endpoint\s+Delay\s+Delay\s+Slack$", r"^-+$", r"^$")]


def end_slacks(report):
    """Slack by endpoint from a report in end format, and a problem found in it."""
    slacks = {}
    if not os.path.isfile(report):
        return slacks, f"missing {report}"
    for number, line in enumerate(open(report), 1):
        text = line.strip()
        row = ROW.match(text)
        if row:
            slacks[row.group(1)] = min(float(row.group(5)), slacks.get(row.group(1), 1e30))
        elif not any(header.match(text) for header in HEADERS):
            return slacks, f"{report}:{number}: unparsed line: {text}"
    return slacks, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--work", default="build/checks/scan_enable")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=sign-off folder")
    parser.add_argument("--extra-ns", default="", help="delay added on the port's net, for the bad input")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    args = parser.parse_args()

    folders = {level: f"build/signoff/{level}" for level in ("hpe_part", "hpe_top")}
    for entry in args.signoff:
        level, _, folder = entry.partition("=")
        if level not in folders or not folder:
            stop(f"--signoff takes hpe_part=DIR or hpe_top=DIR, not {entry}")
        folders[level] = folder
    os.makedirs(args.work, exist_ok=True)

    inputs = {}
    for level, out in folders.items():
        inputs[level] = {"netlist": one(f"{out}/layout/final.v", f"final netlist of {level}")}
        for corner in CORNERS:
            inputs[level][corner] = one(f"{out}/parasitics/{corner}*.spef", f"{corner} parasitics of {level}")
    part_lib = {corner: one(f"build/hpe_part/hpe_part_{corner}.lib", f"{corner} view of hpe_part")
                for corner in CORNERS}
    for level in ("hpe_part", "hpe_top"):
        print(f"{level:<9} {inputs[level]['netlist']} with {inputs[level]['slow']}, {inputs[level]['fast']}")

    failures = []
    print(f"{'level':<9} {'corner':<6} {'pins':>6} {'spares':>7} {'no setup':>8} {'no hold':>8} {'setup WNS':>10} {'hold WNS':>10}")
    for level in args.levels.split(","):
        if level not in LEVELS:
            stop(f"unknown level {level}")
        sdc = "constraints/hpe_part/shift.sdc" if level == "hpe_part" else "constraints/hpe_top/shift.sdc"
        if not os.path.isfile(sdc):
            stop(f"missing {sdc}")
        for corner in args.corners.split(","):
            environment = dict(os.environ, SCAN_EN_LEVEL=level, SCAN_EN_CORNER=corner, SCAN_EN_OUT=args.work,
                               SCAN_EN_SDC=sdc, SCAN_EN_BUDGET_PCT=str(BUDGET_PCT), SCAN_EN_EXTRA_NS=args.extra_ns,
                               SCAN_EN_TOP_NETLIST=inputs["hpe_top"]["netlist"],
                               SCAN_EN_PART_NETLIST=inputs["hpe_part"]["netlist"],
                               SCAN_EN_TOP_SPEF=inputs["hpe_top"][corner],
                               SCAN_EN_PART_SPEF=inputs["hpe_part"][corner], SCAN_EN_PART_LIB=part_lib[corner])
            log = f"{args.work}/{level}_{corner}.log"
            try:
                with open(log, "w") as out:
                    status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                             "scripts/scan_enable_timing.tcl"], env=environment, stdout=out,
                                            stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
            text = open(log).read()
            figures = dict(re.findall(r"^SCAN_EN (\w+) (\S+)$", text, re.M))
            if status != 0 or "SCAN_EN done" not in text or any(name not in figures for name in FIGURES):
                failures.append(f"{level} {corner}: the session did not finish ({status}), see {log}")
                print(f"{level:<9} {corner:<6} {'-':>6}")
                continue
            names = [line.strip() for line in open(f"{args.work}/{level}_{corner}_pins.txt") if line.strip()]
            slacks = {}
            for check in ("setup", "hold"):
                report = f"{args.work}/{level}_{corner}_{check}_pins.rpt"
                slacks[check], problem = end_slacks(report)
                if problem:
                    failures.append(f"{level} {corner}: {problem}")
            pins = int(figures["pins"])
            if pins != len(names):
                failures.append(f"{level} {corner}: {pins} pins counted, {len(names)} listed")
            untimed = {check: [name for name in names if name not in slacks[check]] for check in slacks}
            worst = {check: min((slacks[check][name] for name in names if name in slacks[check]), default=None)
                     for check in slacks}
            shown = [f"{worst[check]:10.3f}" if worst[check] is not None else f"{'-':>10}"
                     for check in ("setup", "hold")]
            print(f"{level:<9} {corner:<6} {pins:6d} {int(figures['spares']):7d} {len(untimed['setup']):8d} "
                  f"{len(untimed['hold']):8d} {shown[0]} {shown[1]}")
            with open(f"{args.work}/{level}_{corner}_pins.tsv", "w") as table:
                table.write("pin\tsetup_ns\thold_ns\n")
                for name in names:
                    table.write(f"{name}\t{slacks['setup'].get(name, 'untimed')}\t{slacks['hold'].get(name, 'untimed')}\n")
            if pins == 0:
                failures.append(f"{level} {corner}: no scan-enable pin found")
            for check in ("setup", "hold"):
                if untimed[check]:
                    failures.append(f"{level} {corner}: {len(untimed[check])} scan-enable pins without a {check} "
                                    f"path from scan_en, first {untimed[check][0]}")
                if worst[check] is not None and worst[check] < 0:
                    count = sum(1 for name in names if slacks[check].get(name, 0) < 0)
                    failures.append(f"{level} {corner}: scan_en {check} {worst[check]:.3f} ns, "
                                    f"{count} pins negative")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("SCAN ENABLE TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
