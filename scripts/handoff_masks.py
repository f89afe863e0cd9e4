#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_masks.py : masks that a metal-only ECO changed
# ---------------------------------------------------------------
"""Copy the list of changed layers, one layer name a line as the GDS
comparison writes it, under a header line that names the level, both
releases and the list's source. Every name must be a metal or via
layer of the kit, since a metal-only change leaves every other mask as
it was, and the list must name at least one.

Usage: scripts/handoff_masks.py --masks FILE --level hpe_top --base 1.0 --release 1.1 --out FILE"""

import argparse
import sys

METAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--masks", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="release compared against")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        names = [line.strip() for line in open(args.masks) if line.strip()]
    except OSError as error:
        stop(f"cannot read {args.masks}: {error.strerror}")
    if not names:
        stop(f"{args.masks} names no layer")
    other = [name for name in names if name not in METAL_LAYERS]
    if other:
        stop(f"{args.masks} names layers other than metal and via: {', '.join(other)}")
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        stop(f"{args.masks} names {', '.join(repeated)} more than once")

    with open(args.out, "w") as out:
        out.write(f"# masks of {args.level} changed from release {args.base} to {args.release}, "
                  f"{len(names)} layers, from {args.masks}\n")
        out.write("\n".join(names) + "\n")
    print(f"handoff_masks: {len(names)} layers changed: {' '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
