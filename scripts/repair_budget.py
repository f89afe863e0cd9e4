#!/usr/bin/env python3
# ---------------------------------------------------------------
# repair_budget.py : cells added by layout, counted by cause
# ---------------------------------------------------------------
"""Count the cells that layout adds to a level's synthesized netlist, by
cause, from the tables that scripts/repair_buffers.tcl writes in a
layout session of the stage (FLOW_LEVEL, FLOW_BUILD, FLOW_SDC,
FLOW_CORNERS='slow fast' and FLOW_STAGE, as for flow/common/timing.tcl).

Usage: scripts/repair_budget.py --level hpe_part [--stage 6_final] [--list FILE]"""

import argparse
import collections
import math
import os
import re
import sys

FANOUT_LIMIT = 8
SIDE_PATH_SLACK_NS = 2.0
TREE_SINKS = 1000
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|hpe_part)\s+(\\\S+|[\w$]+)\s*\(", re.M)


def plain(name):
    return name.replace("\\", "")


def synthesized_names(path):
    with open(path) as netlist:
        return {plain(match.group(2)) for match in INSTANCE.finditer(netlist.read())}


def read_table(path):
    with open(path) as table:
        lines = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    return lines


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def minimum_tree(sinks):
    buffers = 0
    while sinks > 1:
        sinks = math.ceil(sinks / FANOUT_LIMIT)
        buffers += sinks
    return buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["hpe_part", "hpe_top"])
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--list", help="table of every added cell with its cause")
    args = parser.parse_args()

    folder = os.path.join(args.build, args.level)
    synthesized = synthesized_names(os.path.join(folder, "synth.v"))
    cells = {plain(name): master for name, master in read_table(
        os.path.join(folder, f"{args.stage}_cells.tsv"))}
    rows = read_table(os.path.join(folder, f"{args.stage}_buffers.tsv"))
    header = rows[0]
    buffers = {}
    for row in rows[1:]:
        entry = dict(zip(header, row))
        entry["name"] = plain(entry["name"])
        entry["driver"] = plain(entry["driver"])
        buffers[entry["name"]] = entry

    standard = {name: master for name, master in cells.items()
                if not re.match(r"sg13g2_(fill|decap)", master) and master.startswith("sg13g2_")}
    inserted = {name: master for name, master in standard.items() if name not in synthesized}
    repair = {name for name in inserted if name in buffers
              and not re.match(r"(clkbuf|clkload|bank_clk_root|input|output)", name)
              and not name.startswith("remap")}

    # Trace each repair buffer to the first cell that is not one
    roots = {}
    for name in repair:
        current = name
        for _ in range(200):
            driver = buffers[current]["driver"]
            if driver not in repair:
                roots[name] = driver if driver != "port" else "port:" + buffers[current]["input"]
                break
            current = driver
    members = collections.defaultdict(list)
    for name, root in roots.items():
        members[root].append(name)

    # Levels: repair buffers in series from the root's net down
    depths = {}
    for name in roots:
        chain = []
        current = name
        while current in repair and current not in depths and len(chain) < 200:
            chain.append(current)
            current = buffers[current]["driver"]
        depth = depths.get(current, 0)
        for member in reversed(chain):
            depth += 1
            depths[member] = depth
    sinks = {}
    for root, group in members.items():
        count = 0
        for name in group:
            for kind in buffers[name]["kinds"].split(","):
                if kind and kind not in ("buf", "inv", "dlygate"):
                    count += 1
        sinks[root] = count

    by_input = collections.defaultdict(list)
    for name in repair:
        by_input[buffers[name]["driver"]].append(name)

    def hold_end(name, depth=0):
        ends = set()
        for kind in buffers[name]["kinds"].split(","):
            if kind in ("buf", "inv", "dlygate"):
                if depth < 50:
                    for follower in by_input[name]:
                        ends |= hold_end(follower, depth + 1)
            elif re.match(r"macro:[AB]_", kind):
                ends.add("sram")
            elif kind.startswith("macro"):
                ends.add("partition")
            elif kind == "port":
                ends.add("port")
            elif kind == "flop:SCD":
                ends.add("scan")
            else:
                ends.add("other")
        return ends

    causes = collections.Counter()
    listing = []
    for name, master in inserted.items():
        root = roots.get(name, "")
        if name.startswith("spare"):
            cause = "spare groups"
        elif master.startswith("sg13g2_tie"):
            cause = "tie cells"
        elif master.startswith("sg13g2_antenna"):
            cause = "antenna diodes"
        elif name.startswith("remap") or name not in buffers:
            cause = "rebuilt logic"
        elif re.match(r"(clkbuf|clkload|bank_clk_root)", name):
            cause = "clock trees"
        elif re.match(r"(input|output)", name):
            cause = "port buffers"
        elif not re.match(r"(rebuffer|fanout|hold|load_slew|max_|wire|split|control_tree)", name):
            cause = "rebuilt logic"
        elif root in ("port:scan_en", "port:test_mode") or sinks.get(root, 0) > TREE_SINKS:
            cause = "reset, scan-enable and test-mode trees"
        elif root in cells and cells[root].startswith("sg13g2_tie"):
            cause = "buffers behind tie cells"
        elif name.startswith("hold"):
            ends = hold_end(name)
            if "sram" in ends:
                cause = "hold into SRAM inputs"
            elif "partition" in ends or root.startswith("u_part"):
                cause = "hold behind partition outputs"
            elif "scan" in ends:
                cause = "hold on scan data"
            else:
                cause = "hold at ports and other registers"
        elif sinks.get(root, 0) > FANOUT_LIMIT:
            cause = "fanout of other nets over 8 loads"
        elif re.match(r"(load_slew|max_|wire)", name):
            cause = "long wires, slew and load limits"
        else:
            setup = number(buffers[name]["setup_ns"])
            if setup is not None and setup >= SIDE_PATH_SLACK_NS:
                cause = "buffers on paths with 2 ns of slack or more"
            else:
                cause = "setup repair, under 2 ns of slack"
        causes[cause] += 1
        listing.append((name, master, cause, buffers.get(name, {}).get("setup_ns", "NA")))

    kept = len(standard) - len(inserted)
    print(f"{args.level} {args.stage}: {len(standard)} cells, {kept} from synthesis, "
          f"{len(inserted)} added")
    for cause, count in sorted(causes.items(), key=lambda item: -item[1]):
        print(f"  {cause:46s} {count:6d}")
    for root, count in sorted(sinks.items(), key=lambda item: -item[1]):
        if count > TREE_SINKS or root in ("port:scan_en", "port:test_mode"):
            levels = max(depths.get(name, 0) for name in members[root])
            print(f"  tree {root:41s} {len(members[root]):6d} buffers, {count} sinks, "
                  f"{levels} levels, {minimum_tree(count)} at fanout {FANOUT_LIMIT}")
    if args.list:
        with open(args.list, "w") as out:
            out.write("cell\tmaster\tcause\tsetup_ns\n")
            for row in sorted(listing):
                out.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
