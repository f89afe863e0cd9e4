#!/usr/bin/env python3
# ---------------------------------------------------------------
# count_cells.py : placed cells and utilization of each level
# ---------------------------------------------------------------
"""Count placed cells as the plan does (standard cells without fill,
decap and taps, clock tree included), the utilization (those cells and
the macros over the core) and the block total of four partitions and
the top, against the planned sizes and release 1.2's ceilings.

Usage: scripts/count_cells.py [--part DEF] [--top DEF]
Exit status 1 when a level is not placed, the partition's utilization
is outside 50 to 54%, or a level or the block is over its ceiling."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placed_def  # noqa: E402

# Planned sizes, and the utilization band of the partition. The top
# holds the partitions as macros, so its figure has no band.
PLAN = {
    "hpe_part": {"cells": 18000, "band": (50.0, 54.0), "ceiling": 26500},
    "hpe_top":  {"cells": 13000, "band": None, "ceiling": 22000},
}
PLANNED_TOTAL = 85000
BLOCK_CEILING = 128000
PARTITION_COPIES = 4
TARGET_PCT = 52.0


def measure(level, path, masters):
    layout = placed_def.read_def(path, masters)
    components = layout["components"]
    unplaced = [component["name"] for component in components if not component["placed"]]
    if not components or unplaced:
        placed_def.stop(f"{path} is not placed: {len(unplaced)} of {len(components)} instances unplaced "
                        f"(first {unplaced[:3]})")

    counts = {"cell": 0, "block": 0, "fill": 0, "decap": 0, "tap": 0}
    areas = dict.fromkeys(counts, 0.0)
    tree = 0
    for component in components:
        kind = placed_def.kind(component["master"], masters)
        counts[kind] += 1
        areas[kind] += placed_def.area(component["master"], masters)
        if kind == "cell" and component["name"].startswith(("clkbuf", "clkload")):
            tree += 1

    left, bottom, right, top = placed_def.core_box(layout)
    core = (right - left) * (top - bottom)
    utilization = 100.0 * (areas["cell"] + areas["block"]) / core
    print(f"{level}  {path}")
    print(f"  {'core':<24} {right - left:10.2f} x {top - bottom:.2f} um, {core:,.0f} um2")
    print(f"  {'placed cells':<24} {counts['cell']:10,d}   {areas['cell']:12,.0f} um2")
    print(f"  {'clock tree buffers':<24} {tree:10,d}   " + ("" if tree else "(no tree in this database)"))
    print(f"  {'macros':<24} {counts['block']:10,d}   {areas['block']:12,.0f} um2")
    print(f"  {'fill, decap, taps':<24} {counts['fill']:10,d} {counts['decap']:6,d} {counts['tap']:6,d}   (not counted)")
    print(f"  {'utilization':<24} {utilization:10.2f} %   target {TARGET_PCT:.0f}%"
          if level == "hpe_part" else f"  {'utilization':<24} {utilization:10.2f} %   (partitions as macros)")

    if level == "hpe_top":
        partitions = [c for c in components if c["master"] == "hpe_part"]
        outside = core - len(partitions) * placed_def.area("hpe_part", masters)
        own = areas["block"] - len(partitions) * placed_def.area("hpe_part", masters)
        print(f"  {'outside the partitions':<24} {100.0 * (areas['cell'] + own) / outside:10.2f} %")
    plan = PLAN[level]["cells"]
    print(f"  {'planned cells':<24} {plan:10,d}   placed {100.0 * counts['cell'] / plan:.0f}% of plan")
    return counts["cell"], utilization


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", help="DEF of hpe_part (default: latest stage)")
    parser.add_argument("--top", help="DEF of hpe_top (default: latest stage)")
    parser.add_argument("--only", choices=sorted(PLAN), help="measure one level")
    args = parser.parse_args()

    masters = placed_def.read_masters()
    levels = [args.only] if args.only else ["hpe_part", "hpe_top"]
    paths = {"hpe_part": args.part, "hpe_top": args.top}
    failures = []
    cells = {}
    for level in levels:
        path = paths[level] or placed_def.latest_def(level)
        cells[level], utilization = measure(level, path, masters)
        band = PLAN[level]["band"]
        if band and not band[0] <= utilization <= band[1]:
            failures.append(f"{level} utilization {utilization:.2f}% outside {band[0]:.0f} to {band[1]:.0f}%")
        ceiling = PLAN[level]["ceiling"]
        if cells[level] > ceiling:
            failures.append(f"{level} has {cells[level]:,d} placed cells, over its ceiling of {ceiling:,d}")

    if len(cells) == 2:
        total = PARTITION_COPIES * cells["hpe_part"] + cells["hpe_top"]
        print(f"block total  {PARTITION_COPIES} x {cells['hpe_part']:,d} + {cells['hpe_top']:,d} = {total:,d} cells, "
              f"planned {PLANNED_TOTAL:,d} ({100.0 * total / PLANNED_TOTAL:.0f}%), ceiling {BLOCK_CEILING:,d}")
        if total > BLOCK_CEILING:
            failures.append(f"the block has {total:,d} placed cells, over its ceiling of {BLOCK_CEILING:,d}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("CELL COUNT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
