#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_sideband_cases.py : sideband unit vectors from the model
# ---------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hpe_model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT_DIR = os.path.join(ROOT, "tests", "cases", "sideband")
FULL_REGION = (0, 31, 0, 31)


# ---------------------------------------------------------------
# Spectra
# ---------------------------------------------------------------

def fringe_window(rng, fx, fy, contrast):
    phase = rng.uniform(-math.pi, math.pi)
    window = []
    for y in range(32):
        row = []
        for x in range(32):
            value = 1600 + contrast * math.cos(2 * math.pi * (fx * x + fy * y) / 32 + phase)
            value += rng.gauss(0, 20)
            row.append(max(0, min(4095, int(round(value)))))
        window.append(row)
    return window


def noise_spectrum(rng, level):
    return [[(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(32)]
            for _ in range(32)]


def zero_spectrum():
    return [[(0, 0)] * 32 for _ in range(32)]


def put(spectrum, u, v, value):
    spectrum[v % 32][u % 32] = value


# ---------------------------------------------------------------
# Windows of each case
# ---------------------------------------------------------------

def lit_windows(rng):
    windows = []
    for fx, fy, carrier in ((8.3, 8.1, (8, 8)), (7.6, 9.4, (8, 9)), (4.5, 12.2, (5, 12)),
                            (11.9, 3.3, (12, 3))):
        spectrum = hpe_model.window_spectrum(fringe_window(rng, fx, fy, 1300))
        windows.append((spectrum, (1, 15, 1, 15), carrier))
    return windows


def mixed_windows(rng):
    windows = []

    # Peak at the spectrum corner, crop and 3x3 wrap in both axes
    spectrum = noise_spectrum(rng, 300)
    put(spectrum, 0, 31, (9000, -7000))
    put(spectrum, 31, 31, (4000, 1000))
    put(spectrum, 1, 0, (-3000, 2500))
    windows.append((spectrum, FULL_REGION, (2, 29)))

    # Equal peaks: the smaller 32*v + u wins although it is seen later
    spectrum = noise_spectrum(rng, 200)
    put(spectrum, 5, 9, (6000, 0))
    put(spectrum, 7, 3, (0, -6000))
    put(spectrum, 12, 3, (-6000, 0))
    windows.append((spectrum, (1, 15, 1, 15), (8, 8)))

    # Region without a lit bin, bright bins outside it
    spectrum = zero_spectrum()
    put(spectrum, 20, 20, (5000, 5000))
    put(spectrum, 3, 2, (100, 0))
    windows.append((spectrum, (4, 10, 5, 12), (7, 9)))

    # Empty region
    windows.append((noise_spectrum(rng, 3000), (20, 10, 1, 15), (9, 6)))

    # Extreme values: largest magnitude and saturating inverse transform
    spectrum = [[(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(32)]
                for _ in range(32)]
    put(spectrum, 9, 6, (-32768, -32768))
    windows.append((spectrum, (2, 14, 2, 14), (11, 4)))

    # Peak on the region edge, neighbours outside it
    spectrum = noise_spectrum(rng, 500)
    put(spectrum, 15, 1, (20000, 15000))
    put(spectrum, 16, 1, (25000, 25000))
    put(spectrum, 15, 0, (-12000, 3000))
    windows.append((spectrum, (1, 15, 1, 15), (8, 8)))

    # Every carrier offset modulo 8 in both axes
    for offset in range(8):
        spectrum = noise_spectrum(rng, 1000)
        u_peak = rng.randrange(32)
        v_peak = rng.randrange(32)
        put(spectrum, u_peak, v_peak, (30000, -20000))
        carrier = ((u_peak + offset) % 32, (v_peak + 3 * offset + 1) % 32)
        windows.append((spectrum, FULL_REGION, carrier))

    return windows


CASES = {
    "lit": ("fringe windows through the model's forward transform", lit_windows),
    "mixed": ("wrapped crops, ties, dark and empty regions, extremes, all rotations",
              mixed_windows),
}


# ---------------------------------------------------------------
# Files
# ---------------------------------------------------------------

def window_lines(spectrum, region, carrier):
    cu, cv = carrier
    u_min, u_max, v_min, v_max = region
    region_word = hpe_model.encode_region(u_min, u_max, v_min, v_max)
    carrier_word = hpe_model.encode_carrier(cu, cv)

    peak = hpe_model.peak_search(spectrum, region)
    grid = hpe_model.crop_rotated(spectrum, peak["u_p"], peak["v_p"], cu, cv)
    result = dict(peak)
    result.update(cu=cu, cv=cv, field=hpe_model.field_from_crop(grid))
    beats = hpe_model.field_beats(result) + hpe_model.peak_beats(result)
    assert len(beats) == 69

    lines = [f"{(carrier_word << 20) | region_word:08x}"]
    for v in range(32):
        for u in range(32):
            re, im = spectrum[v][u]
            lines.append(f"{((im & 0xFFFF) << 16) | (re & 0xFFFF):08x}")
    lines.extend(f"{beat:08x}" for beat in beats)
    return lines


def write_case(name, seed):
    description, build = CASES[name]
    rng = random.Random(seed)
    windows = build(rng)
    lines = [f"{len(windows):08x}"]
    for spectrum, region, carrier in windows:
        lines.extend(window_lines(spectrum, region, carrier))

    folder = os.path.join(OUT_DIR, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "windows.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write(f"windows = {len(windows)}\ndescription = {description}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the sideband unit vectors.")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--seed", type=int, default=20)
    args = parser.parse_args(argv)
    for name in args.cases:
        write_case(name, args.seed)


if __name__ == "__main__":
    main()
