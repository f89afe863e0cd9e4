#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_decap.py : decap share of standard-cell area per level
# ---------------------------------------------------------------
"""Decap (sg13g2_decap_*) must make up at least 4% of the standard-cell
area of each level. Standard-cell area counts every placed cell but
fill, so decap, taps and spares are in it and macros are not.

Usage: scripts/check_decap.py [--def FILE ...]   (default: latest DEF of each level)"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placed_def  # noqa: E402

MINIMUM_PCT = 4.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", help="placed DEF (repeatable)")
    args = parser.parse_args()

    masters = placed_def.read_masters()
    paths = args.defs or [placed_def.latest_def(level) for level in ("hpe_part", "hpe_top")]
    failures = []
    print(f"{'database':<34} {'decap um2':>12} {'cells um2':>12} {'share':>7}")
    for path in paths:
        layout = placed_def.read_def(path, masters)
        decap = 0.0
        cells = 0.0
        for component in layout["components"]:
            kind = placed_def.kind(component["master"], masters)
            if kind in ("block", "fill"):
                continue
            area = placed_def.area(component["master"], masters)
            cells += area
            if kind == "decap":
                decap += area
        if cells == 0.0:
            failures.append(f"{path} holds no standard cells")
            continue
        share = 100.0 * decap / cells
        print(f"{path:<34} {decap:12,.0f} {cells:12,.0f} {share:6.2f}%")
        if share < MINIMUM_PCT:
            failures.append(f"{path}: decap is {share:.2f}% of standard-cell area, under {MINIMUM_PCT:.0f}%")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("DECAP " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
