#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_part_cases.py : window vectors for the partition testbench
# ---------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hpe_model  # noqa: E402

DEFAULT_REGION = hpe_model.encode_region(1, 15, 1, 15)


# ---------------------------------------------------------------
# Window pictures
# ---------------------------------------------------------------

def fringes(rng, fu, fv, mean, swing, noise, phase=None):
    phase = rng.uniform(0, 2 * math.pi) if phase is None else phase
    window = []
    for r in range(32):
        row = []
        for n in range(32):
            value = mean + swing * math.cos(2 * math.pi * (fu * n + fv * r) / 32 + phase)
            value += rng.gauss(0, noise)
            row.append(max(0, min(4095, int(round(value)))))
        window.append(row)
    return window


def flat(value):
    return [[value] * 32 for _ in range(32)]


def noise(rng):
    return [[rng.randrange(4096) for _ in range(32)] for _ in range(32)]


def windows(rng):
    # (description, window, region, carrier)
    yield ("fringes at the nominal carrier", fringes(rng, 8, 8, 1800, 900, 40),
           DEFAULT_REGION, hpe_model.encode_carrier(8, 8))
    yield ("fringes half a bin off their carrier", fringes(rng, 5.45, 11.3, 2000, 1200, 25),
           DEFAULT_REGION, hpe_model.encode_carrier(5, 11))
    yield ("dark, all pixels zero", flat(0),
           DEFAULT_REGION, hpe_model.encode_carrier(8, 8))
    yield ("full-scale noise", noise(rng),
           DEFAULT_REGION, hpe_model.encode_carrier(3, 4))
    yield ("flat at full scale", flat(4095),
           hpe_model.encode_region(0, 31, 0, 31), hpe_model.encode_carrier(0, 0))
    yield ("fringes at the region corner", fringes(rng, 2, 14, 1500, 1400, 10),
           hpe_model.encode_region(2, 6, 10, 14), hpe_model.encode_carrier(2, 14))
    yield ("fringes at full swing", fringes(rng, 12, 3, 2047, 2048, 0),
           DEFAULT_REGION, hpe_model.encode_carrier(12, 3))
    yield ("fringes near bin 1, crop wraps", fringes(rng, 1, 1, 2000, 1500, 60),
           DEFAULT_REGION, hpe_model.encode_carrier(1, 1))


# ---------------------------------------------------------------
# Files
# ---------------------------------------------------------------

def word32(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def write_case(folder, seed):
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    cases = list(windows(rng))

    pixels = []
    config = []
    spectrum = []
    field = []
    lines = []
    for index, (description, window, region, carrier) in enumerate(cases):
        for r in range(32):
            for k in range(16):
                pixels.append(f"{(window[r][2 * k + 1] << 12) | window[r][2 * k]:06x}")
        config.append(f"{region:08x}")
        config.append(f"{carrier:08x}")
        result = hpe_model.window_field(window, region, carrier)
        for v in range(32):
            for u in range(32):
                spectrum.append(f"{word32(*result['spectrum'][v][u]):08x}")
        beats = hpe_model.field_beats(result) + hpe_model.peak_beats(result)
        field.extend(f"{beat:08x}" for beat in beats)
        lines.append(f"window {index} = {description}, peak ({result['u_p']}, {result['v_p']}), "
                     f"dark {result['dark']}")

    for name, rows in (("windows.hex", pixels), ("config.hex", config),
                       ("spectrum.hex", spectrum), ("field.hex", field)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(rows) + "\n")
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write(f"windows = {len(cases)}\n")
        handle.write(f"seed = {seed}\n")
        handle.write("\n".join(lines) + "\n")
    return len(cases)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the partition testbench vectors")
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "part")
    parser.add_argument("--out", default=root)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args(argv)
    count = write_case(args.out, args.seed)
    print(f"{count} windows written to {os.path.normpath(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
