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

After a metal-only ECO, --changes DEF=LIST names the ECO's list of
changed instances for that DEF. Its spare lines are the spares that the
ECO took: those are exempt from the ties, and each must be in use (an
input off the ties or an output that drives a load).

Usage: scripts/check_spares.py --def FILE [--def FILE ...] [--changes DEF=LIST]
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


def listed_spares(path):
    if not os.path.isfile(path):
        placed_def.stop(f"missing change list {path}")
    return [words[1] for words in (line.split() for line in open(path)) if len(words) == 2 and words[0] == "spare"]


def nets_to_pins(path):
    """Nets that reach a pin of the block."""
    text = open(path, errors="replace").read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    return {match.group(1).replace("\\", "") for match in re.finditer(r"^\s*- (\S+)[^;]*?\( PIN ", section.group(1), re.M)}


def check(path, masters, changes=None):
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
    listed = listed_spares(changes) if changes else []
    loose = []
    for members in groups.values():
        for member in members:
            if member["name"] in listed:
                continue
            for pin in sorted(masters[member["master"]]["inputs"]):
                net = nets.get((member["name"], pin))
                if net is None or (net not in tie_nets and net not in SUPPLIES and pin != "CLK"):
                    loose.append(f"{member['name']}/{pin}")
    print(f"  {'spare inputs not tied':<26} {len(loose):8d}")
    if loose:
        failures.append(f"{len(loose)} spare inputs are not tied (first {loose[:3]})")

    # Spares that the ECO took. A tie cell's loads in its own group
    # are its ties, not a use.
    if changes:
        pins_on = {}
        for (instance, pin), net in nets.items():
            pins_on.setdefault(net, []).append((instance, pin))
        spare_group = {member["name"]: group for group, members in groups.items() for member in members}
        master_of = {component["name"]: component["master"] for component in layout["components"]}
        to_pins = nets_to_pins(path)
        idle = []
        for name in listed:
            if name not in spare_group:
                failures.append(f"{changes} lists {name}, which is no spare of {path}")
                continue
            inputs = masters[masters_of[name]]["inputs"]
            is_tie = masters_of[name].startswith("sg13g2_tie")
            off_tie = any(pin != "CLK" and nets.get((name, pin)) not in tie_nets | SUPPLIES for pin in inputs)
            loads = 0
            for (instance, pin), net in nets.items():
                if instance != name or pin in inputs or net in SUPPLIES:
                    continue
                loads += net in to_pins
                for other, other_pin in pins_on[net]:
                    if is_tie and spare_group.get(other) == spare_group[name]:
                        continue
                    if other_pin in masters.get(master_of.get(other, ""), {}).get("inputs", set()):
                        loads += 1
            if not off_tie and not loads:
                idle.append(name)
        used = len(listed) - len(idle)
        print(f"  {'spare instances used':<26} {used:8d} of {len(listed)} listed in {changes}")
        if idle:
            failures.append(f"{len(idle)} spares listed in {changes} are not in use (first {idle[:3]})")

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
    parser.add_argument("--changes", action="append", default=[], metavar="DEF=LIST",
                        help="an ECO's list of changed instances for one of the DEFs")
    args = parser.parse_args()

    masters = placed_def.read_masters()
    paths = args.defs or [placed_def.latest_def(level) for level in ("hpe_part", "hpe_top")]
    changes = {}
    for item in args.changes:
        path, _, listing = item.partition("=")
        if path not in paths or not listing:
            parser.error(f"--changes {item}: expected DEF=LIST with DEF one of the --def files")
        changes[path] = listing
    failures = []
    for path in paths:
        failures += check(path, masters, changes.get(path))
    for failure in failures:
        print(f"FAIL  {failure}")
    print("SPARES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
