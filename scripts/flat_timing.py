#!/usr/bin/env python3
# ---------------------------------------------------------------
# flat_timing.py : setup and hold of the flat block
# ---------------------------------------------------------------
"""Time hpe_top flat, linked with the partition's netlist in all four
places, in every mode at the slow and the fast corner, one corner a
session, and fail on any missing input, on negative slack, or on the
final netlists below release 1.2's margins: setup +0.25 ns at slow and
hold +0.05 ns at fast.

Usage: scripts/flat_timing.py                  final netlists and parasitics of the sign-off runs
       scripts/flat_timing.py --source placed  netlists of the placed DEFs, without parasitics
       scripts/flat_timing.py --signoff hpe_top=DIR   another sign-off run of a level"""

import argparse
import glob
import os
import re
import subprocess
import sys

MODES = ["func", "mbist", "shift"]
CORNERS = ["slow", "fast"]
MARGINS = {("setup_wns", "slow"): 0.25, ("hold_wns", "fast"): 0.05}
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STAGES = ["7_eco", "6_final", "5_route", "4_cts", "3_place"]


def stop(message):
    print(f"FAIL  {message}")
    print("FLAT TIMING FAIL")
    sys.exit(1)


def one(pattern, what):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        stop(f"{what}: {len(found)} files match {pattern}")
    return found[0]


def final_inputs(folders):
    inputs = {}
    for level in ("hpe_part", "hpe_top"):
        out = folders[level]
        inputs[level] = {"netlist": one(f"{out}/layout/final.v", f"final netlist of {level}")}
        for corner in CORNERS:
            inputs[level][corner] = one(f"{out}/parasitics/{corner}*.spef", f"{corner} parasitics of {level}")
    return inputs


def placed_inputs(work, timeout):
    inputs = {}
    lefs = [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef",
            f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
            f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef", "build/hpe_part/hpe_part.lef"]
    for level in ("hpe_part", "hpe_top"):
        found = [f"build/{level}/{stage}.def" for stage in STAGES if os.path.isfile(f"build/{level}/{stage}.def")]
        if not found:
            stop(f"no placed DEF of {level}")
        netlist = f"{work}/{level}.v"
        script = f"{work}/write_{level}.tcl"
        with open(script, "w") as out:
            out.writelines(f"read_lef {lef}\n" for lef in lefs if level == "hpe_top" or "hpe_part.lef" not in lef)
            out.write(f"read_def {found[0]}\nwrite_verilog {netlist}\n")
        with open(f"{work}/write_{level}.log", "w") as log:
            status = subprocess.run(["openroad", "-no_splash", "-exit", script], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        if status != 0 or not os.path.isfile(netlist):
            stop(f"netlist of {found[0]} not written, see {work}/write_{level}.log")
        print(f"{level:<9} {found[0]} (placed, no parasitics)")
        inputs[level] = {"netlist": netlist, "slow": "", "fast": ""}
    return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", choices=["final", "placed"], default="final")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=sign-off folder, with --source final")
    parser.add_argument("--threads", type=int, default=4, help="threads a session")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--hold-margin", type=float, default=MARGINS[("hold_wns", "fast")],
                        help="least hold slack at fast, ns, with --source final")
    args = parser.parse_args()
    folders = {level: f"build/signoff/{level}" for level in ("hpe_part", "hpe_top")}
    for entry in args.signoff:
        level, _, folder = entry.partition("=")
        if level not in folders or not folder:
            stop(f"--signoff takes hpe_part=DIR or hpe_top=DIR, not {entry}")
        folders[level] = folder
    os.makedirs(args.work, exist_ok=True)
    for mode in args.modes.split(","):
        if not os.path.isfile(f"constraints/hpe_top/{mode}.sdc"):
            stop(f"missing constraints/hpe_top/{mode}.sdc")

    if args.signoff and args.source != "final":
        stop("--signoff reads the final netlists, so it goes with --source final")
    inputs = final_inputs(folders) if args.source == "final" else placed_inputs(args.work, args.timeout)
    if args.source == "final":
        for level in inputs:
            print(f"{level:<9} {inputs[level]['netlist']} with {inputs[level]['slow']}, {inputs[level]['fast']}")

    failures = []
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'hold WNS':>10} {'setup TNS':>11} {'hold TNS':>10}")
    for mode in args.modes.split(","):
        sdc = f"constraints/hpe_top/{mode}.sdc"
        for corner in args.corners.split(","):
            environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_OUT=args.work, FLAT_SDC=sdc,
                               FLAT_TOP_NETLIST=inputs["hpe_top"]["netlist"],
                               FLAT_PART_NETLIST=inputs["hpe_part"]["netlist"],
                               FLAT_TOP_SPEF=inputs["hpe_top"][corner], FLAT_PART_SPEF=inputs["hpe_part"][corner])
            log = f"{args.work}/{mode}_{corner}.log"
            try:
                with open(log, "w") as out:
                    status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                             "scripts/flat_timing.tcl"], env=environment, stdout=out,
                                            stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
            figures = dict(re.findall(r"^FLAT (\w+) (\S+)$", open(log).read(), re.M))
            names = ["setup_wns", "hold_wns", "setup_tns", "hold_tns"]
            if status != 0 or "done" not in open(log).read() or any(name not in figures for name in names):
                failures.append(f"{mode} {corner}: the session did not finish ({status}), see {log}")
                print(f"{mode:<6} {corner:<6} {'-':>10} {'-':>10}")
                continue
            values = {name: float(figures[name]) for name in names}
            print(f"{mode:<6} {corner:<6} {values['setup_wns']:10.3f} {values['hold_wns']:10.3f} "
                  f"{values['setup_tns']:11.3f} {values['hold_tns']:10.3f}")
            for name in ("setup_wns", "hold_wns"):
                margin = 0.0
                if args.source == "final":
                    margin = args.hold_margin if (name, corner) == ("hold_wns", "fast") else MARGINS.get((name, corner), 0.0)
                if abs(values[name]) > 1e20:
                    failures.append(f"{mode} {corner}: no path timed for {name}")
                elif values[name] < margin:
                    failures.append(f"{mode} {corner}: {name} {values[name]:.3f} ns, under {margin:.3f} ns")

    if args.source == "placed":
        print("note: placed netlists with ideal clocks and no parasitics, so these figures are estimates")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
