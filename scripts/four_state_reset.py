#!/usr/bin/env python3
# ---------------------------------------------------------------
# four_state_reset.py : no unknown hpe_top output after reset
# ---------------------------------------------------------------
"""Run tb/checks/reset_x_tb.sv in the four-state simulator on the RTL,
or on the top's netlist with the partition's, and fail when any output
of hpe_top is X or Z in the window after the three resets.

Usage: scripts/four_state_reset.py [--netlist TOP.v --partition PART.v] [--files LIST] [--bench FILE]"""

import argparse
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
KIT_CELLS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in (
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
BENCH = "tb/checks/reset_x_tb.sv"
OUTPUTS = ["axis_tvalid", "axis_tlast", "apb_pready", "apb_pslverr", "jtag_tdo_en",
           "axis_tdata", "apb_prdata", "jtag_tdo", "scan_out"]

# With scan_en low, scan_out carries the last flip-flop of each chain,
# which may hold unread SRAM data, so it is printed and not judged.
UNJUDGED = {"scan_out"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list")
    parser.add_argument("--netlist", help="netlist of hpe_top")
    parser.add_argument("--partition", help="netlist of hpe_part, with --netlist")
    parser.add_argument("--bench", default=BENCH, help="reset testbench")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if bool(args.netlist) != bool(args.partition):
        sys.exit("FAIL  --netlist and --partition go together")

    view = "netlist" if args.netlist else "rtl"
    work = args.work or f"build/checks/reset_{view}"
    os.makedirs(work, exist_ok=True)

    # Sources
    if view == "rtl":
        if not os.path.isfile(args.files):
            sys.exit(f"FAIL  missing {args.files}")
        design = [line.strip() for line in open(args.files)
                  if line.strip() and not line.lstrip().startswith(("#", "//", "+", "-"))]
        models = KIT_CELLS
    else:
        design = [args.netlist, args.partition]
        # Models written from the Liberty take their flip-flops'
        # outputs in the nonblocking region, so that no bit races
        # through a clock tree as it does with the kit's own models.
        models = [os.path.join(work, "cells.v"), "tb/checks/clock_gate_cells.v"]
        command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {models[0]}"]
        if subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit("FAIL  cell models not written from the Liberty")
    missing = [path for path in design + models + SRAM_MODELS + [args.bench] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"FAIL  missing {' '.join(missing)}")
    # Scan width, which the testbench takes as a parameter
    top_source = args.netlist or next((path for path in design if path.endswith("/hpe_top.sv")), None)
    width = re.search(r"\[(\d+):0\]\s*scan_out\b", open(top_source).read()) if top_source else None
    if not width:
        sys.exit("FAIL  no scan_out bus found in the source of hpe_top")
    chains = int(width.group(1)) + 1

    sources = os.path.join(work, "sources.f")
    with open(sources, "w") as out:
        out.write("\n".join(design + models + SRAM_MODELS + [args.bench]) + "\n")

    # Run
    log = os.path.join(work, "reset_x.log")
    try:
        command = ["tools/check_sim.sh", sources, "reset_x_tb", log, "-G", f"SCAN_CHAINS={chains}"]
        status = subprocess.run(command, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL  simulation timed out after {args.timeout} s, see {log}")

    # Judgement
    seen = {}
    verdict = None
    for line in open(log, errors="replace"):
        match = re.match(r"OUTPUT (\w+) (known|unknown.*)$", line.strip())
        if match:
            seen[match.group(1)] = match.group(2)
        if line.strip() == "RESET X DONE":
            verdict = "done"
    print(f"view      {view}")
    for name in OUTPUTS:
        note = "  (not judged)" if name in UNJUDGED else ""
        print(f"{name:<12} {seen.get(name, 'not reported')}{note}")
    if status != 0 or verdict is None or set(seen) != set(OUTPUTS):
        print(f"FAIL  the run did not finish ({status}), see {log}")
        return 1
    failed = [name for name in OUTPUTS if seen[name] != "known" and name not in UNJUDGED]
    print("FOUR-STATE RESET " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
