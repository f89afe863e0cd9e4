#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_spares.py : spare share and flip-flop distance to spares
# ---------------------------------------------------------------
"""Spare groups are named spare_<group>_<cell> (spare_12_flop,
spare_12_nand, spare_12_nor, spare_12_tie): four instances, one scan
flip-flop, two gates and one tie cell. Every input of a spare is tied
(its clock may be on a clock net), the share of spare instances among
the placed cells lies within 1.5 to 3%, and every other flip-flop lies
within 80 um of a group's centre.

Usage: scripts/check_spares.py --def FILE [--def FILE ...]
       scripts/check_spares.py            (latest DEF of each level)"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placed_def  # noqa: E402

SPARE_NAME = re.compile(r"(?:.*/)?spare_(\d+)_\w+$")
SHARE_PCT = (1.5, 3.0)
REACH_UM = 80.0
SUPPLIES = {"VDD", "VSS"}


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def check(path, masters):
    failures = []
    layout = placed_def.read_def(path, masters)
    cells = [c for c in layout["components"] if placed_def.kind(c["master"], masters) == "cell"]
    unplaced = [c["name"] for c in cells if not c["placed"]]
    if unplaced:
        return [f"{path}: {len(unplaced)} cells unplaced (first {unplaced[:3]})"]

    groups = {}
    for cell in cells:
        match = SPARE_NAME.match(cell["name"])
        if match:
            groups.setdefault(match.group(1), []).append(cell)
    spares = sum(len(members) for members in groups.values())
    print(f"{path}")
    if not groups:
        return [f"{path}: no spare instances (names spare_<group>_<cell>)"]

    # Group makeup
    for group, members in sorted(groups.items(), key=lambda item: int(item[0])):
        masters_in = [member["master"] for member in members]
        flops = sum(is_flop(master) for master in masters_in)
        ties = sum(master.startswith("sg13g2_tie") for master in masters_in)
        if len(members) != 4 or flops != 1 or ties != 1:
            failures.append(f"spare group {group} holds {sorted(masters_in)}, not a flip-flop, two gates and a tie")

    share = 100.0 * spares / len(cells)
    print(f"  {'spare groups':<26} {len(groups):8d}")
    print(f"  {'spare instances':<26} {spares:8d} of {len(cells)} placed cells, {share:.2f}%")
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        failures.append(f"spare share {share:.2f}% outside {SHARE_PCT[0]} to {SHARE_PCT[1]}%")

    # Tied inputs
    nets = placed_def.read_nets(path)
    masters_of = {cell["name"]: cell["master"] for cell in cells}
    tie_nets = {net for (instance, pin), net in nets.items()
                if masters_of.get(instance, "").startswith("sg13g2_tie")}
    loose = []
    for members in groups.values():
        for member in members:
            for pin in sorted(masters[member["master"]]["inputs"]):
                net = nets.get((member["name"], pin))
                if net is None or (net not in tie_nets and net not in SUPPLIES and pin != "CLK"):
                    loose.append(f"{member['name']}/{pin}")
    print(f"  {'spare inputs not tied':<26} {len(loose):8d}")
    if loose:
        failures.append(f"{len(loose)} spare inputs are not tied (first {loose[:3]})")

    # Reach from every working flip-flop
    centres = [(sum(m["x"] for m in members) / len(members), sum(m["y"] for m in members) / len(members))
               for members in groups.values()]
    spare_names = {member["name"] for members in groups.values() for member in members}
    farthest, worst, beyond = 0.0, None, 0
    for cell in cells:
        if not is_flop(cell["master"]) or cell["name"] in spare_names:
            continue
        distance = min(math.hypot(cell["x"] - x, cell["y"] - y) for x, y in centres)
        if distance > farthest:
            farthest, worst = distance, cell
        if distance > REACH_UM:
            beyond += 1
    if worst is None:
        return failures + [f"{path}: no flip-flops to measure"]
    print(f"  {'farthest flip-flop':<26} {farthest:8.1f} um  {worst['name']} at "
          f"({worst['x']:.1f}, {worst['y']:.1f})")
    print(f"  {'flip-flops beyond 80 um':<26} {beyond:8d}")
    if beyond:
        failures.append(f"{beyond} flip-flops lie farther than {REACH_UM:.0f} um from a spare group")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", help="placed DEF (repeatable)")
    args = parser.parse_args()

    masters = placed_def.read_masters()
    paths = args.defs or [placed_def.latest_def(level) for level in ("hpe_part", "hpe_top")]
    failures = []
    for path in paths:
        failures += check(path, masters)
    for failure in failures:
        print(f"FAIL  {failure}")
    print("SPARES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
