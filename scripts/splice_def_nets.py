#!/usr/bin/env python3
# ---------------------------------------------------------------
# splice_def_nets.py : puts rerouted nets' wiring into a DEF
# ---------------------------------------------------------------
"""Replace the NETS entries of the routed nets in a DEF with those of a
second DEF in which only they were routed, append the wiring of each
branch to its net's own, and add any via that the second DEF defines
and the first lacks. Every other line is kept."""

import argparse
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        raise SystemExit(f"FAIL  no {name} section")
    return start, end


def entries(lines, start, end):
    """NETS or VIAS entries between the header and END, by name."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            order.append(current)
            found[current] = []
        if current is None:
            raise SystemExit(f"FAIL  unparsed line in section: {line}")
        found[current].append(line)
    for name, body in found.items():
        if not body[-1].rstrip().endswith(";"):
            raise SystemExit(f"FAIL  entry {name} does not end with ;")
    return found, order


def routed_wiring(body, name):
    """The wiring lines of a routed entry, each a NEW segment."""
    start = next((i for i, line in enumerate(body) if "+ ROUTED" in line), None)
    if start is None:
        raise SystemExit(f"FAIL  net {name} has no wiring in the routed DEF")
    lines = []
    for line in body[start:]:
        text = line.rstrip()
        if text.strip() == ";":
            break
        ends = text.endswith(";")
        text = text[:-1].rstrip() if ends else text
        if re.search(r"\+ (USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", text):
            raise SystemExit(f"FAIL  unexpected property in the wiring of {name}: {text}")
        lines.append(text.replace("+ ROUTED", "NEW", 1))
        if ends:
            break
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with every net, touched ones unrouted")
    parser.add_argument("--routed", required=True, help="DEF in which only the touched nets are routed")
    parser.add_argument("--nets", required=True, help="changes file; its 'net NAME' lines name the nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = []
    branched = []
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "net":
                touched.append(words[1])
            elif len(words) == 3 and words[0] == "branch" and words[1] not in branched:
                branched.append(words[1])
    if not touched and not branched:
        raise SystemExit("FAIL  no net named in " + args.nets)

    base = read_lines(args.base)
    routed = read_lines(args.routed)

    # DEF escapes brackets and some characters in names
    def def_name(name):
        return re.sub(r"([\[\]$.])", r"\\\1", name)

    base_start, base_end = section(base, "NETS")
    base_nets, base_order = entries(base, base_start, base_end)
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)

    replaced = 0
    for name in touched:
        key = next((k for k in (name, def_name(name)) if k in base_nets), None)
        if key is None or key not in routed_nets:
            raise SystemExit(f"FAIL  net {name} missing from the base or the routed DEF")
        if not any("ROUTED" in line for line in routed_nets[key]):
            raise SystemExit(f"FAIL  net {name} has no wiring in the routed DEF")
        if any("ROUTED" in line for line in base_nets[key]):
            raise SystemExit(f"FAIL  net {name} still has wiring in the base DEF")
        base_nets[key] = routed_nets[key]
        replaced += 1

    # A branch's wiring continues its net's released wiring
    for name in branched:
        key = next((k for k in (name, def_name(name)) if k in base_nets), None)
        if key is None or key not in routed_nets:
            raise SystemExit(f"FAIL  net {name} missing from the base or the routed DEF")
        wiring = routed_wiring(routed_nets[key], name)
        body = base_nets[key]
        if not any("ROUTED" in line for line in body):
            raise SystemExit(f"FAIL  net {name} has no released wiring to extend")
        last = body[-1].rstrip()
        if last.strip() == ";":
            body = body[:-1]
        else:
            body = body[:-1] + [last[:-1].rstrip()]
        base_nets[key] = body + wiring + ["      ;"]
        replaced += 1

    nets_body = [line for name in base_order for line in base_nets[name]]
    out = base[:base_start + 1] + nets_body + base[base_end:]

    # Vias that the router defined for the new wiring
    out_start, out_end = section(out, "VIAS")
    have, have_order = entries(out, out_start, out_end)
    routed_vias_start, routed_vias_end = section(routed, "VIAS")
    new_vias, new_order = entries(routed, routed_vias_start, routed_vias_end)
    added = [name for name in new_order if name not in have]
    if added:
        body = [line for name in have_order for line in have[name]]
        body += [line for name in added for line in new_vias[name]]
        out = out[:out_start] + [f"VIAS {len(have_order) + len(added)} ;"] + body + out[out_end:]

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {replaced} nets replaced, {len(added)} vias added, {args.out}")


if __name__ == "__main__":
    sys.exit(main())
