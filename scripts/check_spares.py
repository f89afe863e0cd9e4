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

After a metal-only change (--eco), a group counts as used when any of
its cells has an input off the group's tie net or an output with a
load outside the group. Used groups are listed, the share of unused
spare instances is reported, and every flip-flop but the unused spares
must lie within 80 um of a group that still holds an unused gate or
flip-flop.

Usage: scripts/check_spares.py --def FILE [--def FILE ...] [--eco]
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


def spare_use(groups, path, masters):
    """Used cells and open inputs of each group, from the DEF's nets."""
    members = placed_def.read_net_members(path)
    spare_names = {cell["name"] for cells in groups.values() for cell in cells}
    pins = {}
    for net, connections in members.items():
        for instance, pin in connections:
            if instance in spare_names:
                pins.setdefault(instance, {})[pin] = net

    usage = {}
    for group, cells in groups.items():
        names = {cell["name"] for cell in cells}
        ties = [cell["name"] for cell in cells if cell["master"].startswith("sg13g2_tie")]
        tie_nets = {net for tie in ties for net in pins.get(tie, {}).values()}
        used, open_inputs = [], []
        for cell in cells:
            inputs = masters[cell["master"]]["inputs"]
            connected = pins.get(cell["name"], {})
            moved = False
            for pin in sorted(inputs - {"CLK"}):
                if pin not in connected:
                    open_inputs.append(f"{cell['name']}/{pin}")
                elif connected[pin] not in tie_nets:
                    moved = True
            loaded = any(instance not in names for pin, net in connected.items() if pin not in inputs
                         for instance, _ in members[net])
            if moved or loaded:
                used.append(cell)
        usage[group] = {"used": used, "open": open_inputs}
    return usage


def check(path, masters, eco=False):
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

    if eco:
        return failures + check_use(path, masters, cells, groups)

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


def check_use(path, masters, cells, groups):
    failures = []
    usage = spare_use(groups, path, masters)
    ordered = sorted(groups, key=int)

    # Use of each group
    used_groups = [group for group in ordered if usage[group]["used"]]
    print(f"  {'spare groups used':<26} {len(used_groups):8d}")
    for group in used_groups:
        roles = [cell["name"].rsplit("_", 1)[-1] for cell in usage[group]["used"]]
        print(f"  {'  group ' + group:<26} {' '.join(sorted(roles))}")
    used_names = {cell["name"] for group in ordered for cell in usage[group]["used"]}
    unused = sum(len(groups[group]) for group in ordered) - len(used_names)
    print(f"  {'unused spare instances':<26} {unused:8d} of {len(cells)} placed cells, "
          f"{100.0 * unused / len(cells):.2f}% (reported, not judged)")
    open_inputs = [pin for group in ordered for pin in usage[group]["open"]]
    print(f"  {'spare inputs open':<26} {len(open_inputs):8d}")
    if open_inputs:
        failures.append(f"{len(open_inputs)} spare inputs are on no net (first {open_inputs[:3]})")

    # Reach from every flip-flop to a group with an unused gate or flip-flop
    centres = []
    for group in ordered:
        members = groups[group]
        if any(not cell["master"].startswith("sg13g2_tie") and cell["name"] not in used_names for cell in members):
            centres.append((sum(m["x"] for m in members) / len(members), sum(m["y"] for m in members) / len(members)))
    print(f"  {'groups with unused cells':<26} {len(centres):8d}")
    if not centres:
        return failures + [f"{path}: every spare group is used"]
    unused_names = {cell["name"] for members in groups.values() for cell in members} - used_names
    farthest, worst, beyond = 0.0, None, 0
    for cell in cells:
        if not is_flop(cell["master"]) or cell["name"] in unused_names:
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
        failures.append(f"{beyond} flip-flops lie farther than {REACH_UM:.0f} um from a spare group with unused cells")

    # A group whose NAND and NOR are both used still counts above for
    # its flip-flop. Reach to an unused gate is given beside it.
    gate_centres = []
    for group in ordered:
        members = groups[group]
        if any(cell["master"].startswith(("sg13g2_nand", "sg13g2_nor")) and cell["name"] not in used_names
               for cell in members):
            gate_centres.append((sum(m["x"] for m in members) / len(members),
                                 sum(m["y"] for m in members) / len(members)))
    print(f"  {'groups with an unused gate':<26} {len(gate_centres):8d}")
    if gate_centres:
        gate_far, gate_worst, gate_beyond = 0.0, None, 0
        for cell in cells:
            if not is_flop(cell["master"]) or cell["name"] in unused_names:
                continue
            distance = min(math.hypot(cell["x"] - x, cell["y"] - y) for x, y in gate_centres)
            if distance > gate_far:
                gate_far, gate_worst = distance, cell
            if distance > REACH_UM:
                gate_beyond += 1
        print(f"  {'farthest from a gate':<26} {gate_far:8.1f} um  {gate_worst['name']} at "
              f"({gate_worst['x']:.1f}, {gate_worst['y']:.1f}) (reported, not judged)")
        print(f"  {'beyond 80 um of a gate':<26} {gate_beyond:8d} (reported, not judged)")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", help="placed DEF (repeatable)")
    parser.add_argument("--eco", action="store_true", help="count the groups that a metal-only change used")
    args = parser.parse_args()

    masters = placed_def.read_masters()
    paths = args.defs or [placed_def.latest_def(level) for level in ("hpe_part", "hpe_top")]
    failures = []
    for path in paths:
        failures += check(path, masters, args.eco)
    for failure in failures:
        print(f"FAIL  {failure}")
    print("SPARES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
