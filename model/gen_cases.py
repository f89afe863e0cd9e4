#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_cases.py : writes the test vectors under tests/cases
# ---------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hpe_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPO, "tests", "cases")

# Fringe phase is referenced to pixel 14, the centre of the 8x8 field grid
# (samples at pixels 0, 4, .. 28), so a tilt does not move the piston.
GRID_CENTRE = 14.0

WORKLOAD_REGION = model.encode_region(3, 13, 3, 13)


# ---------------------------------------------------------------
# Interferogram synthesis
# ---------------------------------------------------------------

class Channel:
    def __init__(self, cu=8, cv=8, offset_x=0.0, offset_y=0.0, piston=0.0,
                 bias=600.0, beam=1200.0, contrast=1600.0, waist=8.0, noise=20.0,
                 lit=True):
        self.cu = cu
        self.cv = cv
        self.offset_x = offset_x
        self.offset_y = offset_y
        self.piston = piston
        self.bias = bias
        self.beam = beam
        self.contrast = contrast
        self.waist = waist
        self.noise = noise
        self.lit = lit


def synth_window(channel, rng):
    window = [[0] * 32 for _ in range(32)]
    for y in range(32):
        for x in range(32):
            value = channel.bias
            if channel.lit:
                dx = x - GRID_CENTRE
                dy = y - GRID_CENTRE
                envelope = math.exp(-(dx * dx + dy * dy) / (2.0 * channel.waist ** 2))
                phase = (2.0 * math.pi * (channel.cu * x + channel.cv * y
                                          + channel.offset_x * dx + channel.offset_y * dy) / 32.0
                         + channel.piston)
                value += channel.beam * envelope * envelope
                value += channel.contrast * envelope * math.cos(phase)
            if channel.noise:
                value += rng.gauss(0.0, channel.noise)
            window[y][x] = min(4095, max(0, int(math.floor(value + 0.5))))
    return window


def synth_frame(channels, rng):
    frame = [[0] * 128 for _ in range(128)]
    for ch, channel in enumerate(channels):
        row, c = ch >> 2, ch & 3
        window = synth_window(channel, rng)
        for y in range(32):
            frame[32 * row + y][32 * c:32 * c + 32] = window[y]
    return frame


def constant_frame(value):
    return [[value] * 128 for _ in range(128)]


# ---------------------------------------------------------------
# Weights
# ---------------------------------------------------------------

def sample_position(s):
    return s >> 3, model.bitrev(s & 7, 3)


def raised_cosine_weights(peak=32767):
    weights = []
    for s in range(64):
        x, y = sample_position(s)
        taper = math.sin(math.pi * (x + 0.5) / 8) ** 2 * math.sin(math.pi * (y + 0.5) / 8) ** 2
        weights.append(int(math.floor(peak * taper + 0.5)))
    return weights


def pack_weights(per_channel):
    words = [0] * 512
    for ch, weights in enumerate(per_channel):
        row, c = ch >> 2, ch & 3
        base = 64 * (2 * row + (c >> 1))
        shift = 16 * (c & 1)
        for s, weight in enumerate(weights):
            words[base + s] |= (weight & 0xFFFF) << shift
    return words


# ---------------------------------------------------------------
# Case writer
# ---------------------------------------------------------------

class Case:
    def __init__(self, name, description, region, carriers, weights, frames, truth=None):
        self.name = name
        self.description = description
        self.region = region
        self.carriers = [model.encode_carrier(cu, cv) for cu, cv in carriers]
        self.weights = weights
        self.frames = frames
        self.truth = truth


def write_lines(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(case, root=CASES_DIR):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    for entry in os.listdir(folder):
        if entry.startswith(("frame_", "expect_")):
            os.remove(os.path.join(folder, entry))

    write_lines(os.path.join(folder, "config.hex"), [case.region] + case.carriers, 8)
    write_lines(os.path.join(folder, "weights.hex"), case.weights, 8)
    for k, frame in enumerate(case.frames):
        write_lines(os.path.join(folder, f"frame_{k}.hex"), model.frame_pairs(frame), 6)
        write_lines(os.path.join(folder, f"expect_{k}.hex"),
                    model.frame_records(frame, case.weights, case.region, case.carriers), 8)
    with open(os.path.join(folder, "case.txt"), "w", newline="\n") as handle:
        handle.write(f"frames = {len(case.frames)}\n")
        handle.write(f"description = {case.description}\n")


# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------

WORKLOAD_CARRIERS = [(8, 8), (7, 8), (8, 7), (9, 8),
                     (8, 9), (8, 8), (7, 9), (9, 7),
                     (8, 8), (9, 9), (7, 7), (8, 8),
                     (8, 10), (10, 8), (6, 8), (8, 8)]


def apodized_weights():
    return pack_weights([raised_cosine_weights()] * 16)


def workload_channels(rng, spread=0.9):
    channels = []
    for cu, cv in WORKLOAD_CARRIERS:
        channels.append(Channel(cu=cu, cv=cv,
                                offset_x=rng.uniform(-spread, spread),
                                offset_y=rng.uniform(-spread, spread),
                                piston=rng.uniform(-math.pi, math.pi),
                                contrast=rng.uniform(1000.0, 1600.0)))
    return channels


def workload_case():
    rng = random.Random(1001)
    truth = []
    frames = []
    for _ in range(4):
        truth.append(workload_channels(rng))
        frames.append(synth_frame(truth[-1], rng))
    return Case("workload", "16 lit channels, random pistons and tilts, pixel noise",
                WORKLOAD_REGION, WORKLOAD_CARRIERS, apodized_weights(), frames, truth)


def tilt_sweep_channels(step, steps=8):
    rng = random.Random(2002)
    channels = workload_channels(rng, spread=0.3)
    channels[5].offset_x = -0.7 + 0.4 * step / (steps - 1)
    channels[5].offset_y = 0.1
    channels[5].piston = 1.0
    return channels


def tilt_sweep_case():
    truth = []
    frames = []
    for step in range(8):
        rng = random.Random(2100 + step)
        truth.append(tilt_sweep_channels(step))
        frames.append(synth_frame(truth[-1], rng))
    return Case("tilt_sweep", "channel 5 x tilt stepped from -0.7 to -0.3 bin, others fixed",
                WORKLOAD_REGION, WORKLOAD_CARRIERS, apodized_weights(), frames, truth)


def dark_channels(rng):
    channels = workload_channels(rng)
    channels[5] = Channel(cu=8, cv=8, bias=0.0, lit=False, noise=0.0)
    channels[10] = Channel(cu=7, cv=7, bias=900.0, lit=False, noise=0.0)
    return channels


def dark_case():
    rng = random.Random(3003)
    truth = []
    frames = []
    for _ in range(2):
        truth.append(dark_channels(rng))
        frames.append(synth_frame(truth[-1], rng))
    return Case("dark", "channel 5 all zero, channel 10 flat without fringes",
                WORKLOAD_REGION, WORKLOAD_CARRIERS, apodized_weights(), frames, truth)


def extremes_case():
    rng = random.Random(4004)
    clipped = workload_channels(rng)
    for channel in clipped:
        channel.bias = 1500.0
        channel.beam = 1500.0
        channel.contrast = 6000.0
        channel.waist = 20.0
        channel.noise = 0.0
    frames = [constant_frame(4095), synth_frame(clipped, rng), constant_frame(0)]

    per_channel = []
    for ch in range(16):
        if ch < 4:
            per_channel.append([32767] * 64)
        elif ch < 8:
            per_channel.append([-32768] * 64)
        elif ch < 12:
            per_channel.append([32767 if s % 2 else -32768 for s in range(64)])
        else:
            per_channel.append([(-1) ** s for s in range(64)])
    return Case("extremes", "saturated frame, clipped high-contrast fringes, zero frame, "
                "full-scale and tiny weights",
                WORKLOAD_REGION, WORKLOAD_CARRIERS, pack_weights(per_channel), frames)


EDGE_CARRIERS = [(0, 24), (31, 24), (1, 28), (30, 28),
                 (16, 20), (15, 31), (0, 16), (31, 17),
                 (2, 26), (29, 26), (4, 30), (27, 18),
                 (8, 24), (24, 24), (0, 31), (31, 31)]


def edges_case():
    rng = random.Random(5005)
    truth = []
    frames = []
    for _ in range(2):
        channels = []
        for cu, cv in EDGE_CARRIERS:
            channels.append(Channel(cu=cu, cv=cv,
                                    offset_x=rng.uniform(-0.9, 0.9),
                                    offset_y=rng.uniform(-0.9, 0.9),
                                    piston=rng.uniform(-math.pi, math.pi),
                                    bias=300.0, beam=300.0, contrast=600.0,
                                    waist=rng.uniform(4.0, 12.0), noise=8.0))
        truth.append(channels)
        frames.append(synth_frame(channels, rng))

    per_channel = [raised_cosine_weights(peak=rng.choice([1, 3, 100, 32767, -32768]))
                   for _ in range(16)]
    return Case("edges", "carriers at the spectrum edges, wrapped crops, mixed weight scales",
                model.encode_region(0, 31, 16, 31), EDGE_CARRIERS, pack_weights(per_channel),
                frames, truth)


def empty_region_case():
    rng = random.Random(6006)
    truth = [workload_channels(rng)]
    frames = [synth_frame(truth[0], rng)]
    return Case("empty_region", "u_min above u_max, so every window is dark",
                model.encode_region(20, 10, 3, 13), WORKLOAD_CARRIERS, apodized_weights(),
                frames, truth)


CASES = {
    "workload": workload_case,
    "tilt_sweep": tilt_sweep_case,
    "dark": dark_case,
    "extremes": extremes_case,
    "edges": edges_case,
    "empty_region": empty_region_case,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vector cases.")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args(argv)

    for name in args.cases or list(CASES):
        write_case(CASES[name](), args.out)
        print(f"wrote {os.path.join(args.out, name)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
