#!/usr/bin/env python3
"""Draw one cell of a Verilog netlist as another master, for a check
that has to be seen failing on a netlist with a fault.

The first instance of --from with a pin on a net whose name holds
--near is given the master --to (the two masters must share their pin
names). The netlist is rewritten in place and the instance is printed.
Exits 1 if no instance matches.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--to", dest="target", required=True)
    parser.add_argument("--near", required=True, help="text that a net on the instance holds")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)" + re.escape(args.source) + r"(\s+)(\S+)(\s*\((?:[^;])*?\);)", re.M)
    for match in pattern.finditer(text):
        if args.near in match.group(4):
            start, end = match.span()
            swapped = f"{match.group(1)}{args.target}{match.group(2)}{match.group(3)}{match.group(4)}"
            open(args.netlist, "w").write(text[:start] + swapped + text[end:])
            print(f"swap_cell: {match.group(3)} drawn as {args.target} in place of {args.source}")
            return 0
    print(f"swap_cell: no {args.source} with a net holding '{args.near}'", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
