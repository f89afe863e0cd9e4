#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_topdp_cases.py : vectors for the combine, CORDIC and tilt bench
# ---------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hpe_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(REPO, "tests", "cases", "topdp")
WORKLOAD_DIR = os.path.join(REPO, "tests", "cases", "workload")

FRAMES = 10
CORDIC_VECTORS = 4096
TILT_VECTORS = 1024
SEED = 20261


# ---------------------------------------------------------------
# Partition results
# ---------------------------------------------------------------

def peak(u_p=8, v_p=8, cu=8, cv=8, dark=0, m=0, den=0, numx=0, numy=0):
    return dict(u_p=u_p, v_p=v_p, cu=cu, cv=cv, dark=dark, m=m, den=den, numx=numx, numy=numy)


def random_peak(rng):
    den = rng.choice([0, 1, rng.randrange(1, 1 << 21)])
    # The centroid sums never exceed den, and stay below 2^19 in size
    limit = min(den, (1 << 19) - 1)
    numx = rng.randint(-limit, limit)
    numy = rng.randint(-limit, limit)
    return peak(rng.randrange(32), rng.randrange(32), rng.randrange(32), rng.randrange(32),
                rng.randrange(2), rng.randrange(1 << 32), den, numx, numy)


def random_field(rng, scale=32768):
    return [(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(64)]


def constant_field(re, im):
    return [(re, im)] * 64


def quadrant_field(rng, ch):
    # Large fields steered into each quadrant and onto the axes
    sign_re = (1, -1, -1, 1)[ch & 3]
    sign_im = (1, 1, -1, -1)[ch & 3]
    scale = (32767, 4096, 64, 1)[ch >> 2]
    return [(sign_re * rng.randrange(scale // 2, scale + 1), sign_im * rng.randrange(0, scale + 1))
            for _ in range(64)]


def aligned_field(weights, ch, sign_im):
    # Every product takes the sign of the sum, so |S| is near 2^36
    field = []
    for weight in model.channel_weights(weights, ch):
        same = 32767 if weight >= 0 else -32768
        opposite = -32768 if weight >= 0 else 32767
        field.append((same, same if sign_im > 0 else opposite))
    return field


def corner_results(rng, weights):
    # Zero input, the three pre-rotation cases, full scale and tilt limits
    full = -32768
    results = [
        dict(peak(), field=constant_field(0, 0)),
        dict(peak(u_p=0, cu=31, v_p=31, cv=0, den=100, numx=100, numy=-100), field=constant_field(-20000, 300)),
        dict(peak(u_p=15, cu=31, v_p=16, cv=0, den=7, numx=-7, numy=7), field=constant_field(-20000, -300)),
        dict(peak(u_p=31, cu=15, den=(1 << 21) - 1, numx=(1 << 19) - 1, numy=-((1 << 19) - 1)),
             field=constant_field(full, full)),
        dict(peak(den=3, numx=1, numy=-2), field=constant_field(32767, 0)),
        dict(peak(den=0, numx=5, numy=-5, dark=1), field=constant_field(0, 1)),
        dict(peak(den=255, numx=-1, numy=1), field=constant_field(1, 0)),
        dict(peak(den=1, numx=-1, numy=1), field=constant_field(-1, -1)),
    ]
    while len(results) < 12:
        results.append(dict(random_peak(rng), field=random_field(rng)))
    for ch in range(12, 16):
        results.append(dict(random_peak(rng), field=aligned_field(weights, ch, (1, -1, 1, -1)[ch & 3])))
    return results


def workload_results():
    config = model.read_config(os.path.join(WORKLOAD_DIR, "config.hex"))
    frame = model.read_frame(os.path.join(WORKLOAD_DIR, "frame_0.hex"))
    region, carriers = config
    results = []
    for ch in range(16):
        result = model.window_field(model.window_of(frame, ch), region, carriers[ch])
        results.append(result)
    return results


# ---------------------------------------------------------------
# Weights
# ---------------------------------------------------------------

def make_weights(rng):
    weights = []
    for address in range(512):
        row = address >> 7
        if row == 3:
            low = rng.choice([0x8000, 0x7FFF])
            high = rng.choice([0x8000, 0x7FFF])
        else:
            low = rng.randrange(1 << 16)
            high = rng.randrange(1 << 16)
        weights.append((high << 16) | low)
    return weights


# ---------------------------------------------------------------
# Records
# ---------------------------------------------------------------

def record_words(result, weights, ch, frame, flags):
    xin, yin = model.combine(result["field"], model.channel_weights(weights, ch))
    piston, magnitude = model.cordic(xin, yin)
    tilt_x, tilt_y = model.tilt(result["u_p"], result["v_p"], result["cu"], result["cv"],
                                result["den"], result["numx"], result["numy"])
    flags |= result["dark"] << 1
    return [
        ((magnitude & 0xFFFF) << 16) | (piston & 0xFFFF),
        ((tilt_y & 0xFFFF) << 16) | (tilt_x & 0xFFFF),
        (frame << 20) | (ch << 16) | (flags << 10) | (result["v_p"] << 5) | result["u_p"],
        result["m"] & 0xFFFFFFFF,
    ]


def cordic_vectors(rng, count):
    limit = 1 << 21
    edges = [0, 1, -1, limit - 1, -limit, 1 << 20, -(1 << 20)]
    vectors = [(x, y) for x in edges for y in edges]
    while len(vectors) < count:
        kind = rng.randrange(4)
        if kind == 0:
            vectors.append((rng.randrange(-limit, limit), rng.randrange(-limit, limit)))
        elif kind == 1:
            scale = 1 << rng.randrange(1, 22)
            vectors.append((rng.randrange(-scale, scale), rng.randrange(-scale, scale)))
        elif kind == 2:
            value = rng.randrange(-limit, limit)
            vectors.append((value, rng.choice([value, -value - 1, 0, 1, -1])))
        else:
            vectors.append((rng.choice(edges), rng.randrange(-limit, limit)))
    words = []
    for x, y in vectors:
        piston, magnitude = model.cordic(x, y)
        words.append(((x & 0x3FFFFF) << 22) | (y & 0x3FFFFF))
        words.append(((magnitude & 0xFFFF) << 16) | (piston & 0xFFFF))
    return words


def tilt_vectors(rng, count):
    words = []
    for index in range(count):
        den = rng.choice([0, 1, 2, 255, (1 << 21) - 1, rng.randrange(1 << 21), rng.randrange(1 << 12)])
        limit = min(den, (1 << 19) - 1)
        if index % 5 == 0:
            numx, numy = limit, -limit
        else:
            numx, numy = rng.randint(-limit, limit), rng.randint(-limit, limit)
        u_p, v_p, cu, cv = (rng.randrange(32) for _ in range(4))
        tilt_x, tilt_y = model.tilt(u_p, v_p, cu, cv, den, numx, numy)
        words.append((u_p << 15) | (v_p << 10) | (cu << 5) | cv)
        words.append(den)
        words.append(((numx & 0xFFFFF) << 20) | (numy & 0xFFFFF))
        words.append(((tilt_y & 0xFFFF) << 16) | (tilt_x & 0xFFFF))
    return words


def write_hex(path, words, digits=8):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    rng = random.Random(SEED)
    weights = make_weights(rng)

    streams = []
    tags = []
    expect = []
    for frame in range(FRAMES):
        if frame == 0:
            results = workload_results()
        elif frame == 2:
            results = corner_results(rng, weights)
        elif frame in (4, 7):
            results = [dict(random_peak(rng), field=quadrant_field(rng, ch)) for ch in range(16)]
        else:
            results = [dict(random_peak(rng), field=random_field(rng)) for _ in range(16)]

        frame_number = (frame * 1367 + 5) & 0xFFF
        frame_expect = [0] * 64
        for row in range(4):
            bad = rng.randrange(2)
            settings = rng.randrange(2)
            update = rng.randrange(2)
            tags.append((update << 14) | (frame_number << 2) | (bad << 1) | settings)
            for c in range(4):
                ch = 4 * row + c
                result = results[ch]
                streams.extend(model.field_stream(result))
                flags = bad | (update << 2) | (settings << 3)
                frame_expect[4 * ch:4 * ch + 4] = record_words(result, weights, ch, frame_number, flags)
        expect.extend(frame_expect)

    os.makedirs(CASE_DIR, exist_ok=True)
    write_hex(os.path.join(CASE_DIR, "weights.hex"), weights)
    write_hex(os.path.join(CASE_DIR, "streams.hex"), streams)
    write_hex(os.path.join(CASE_DIR, "tags.hex"), tags, 4)
    write_hex(os.path.join(CASE_DIR, "expect.hex"), expect)
    write_hex(os.path.join(CASE_DIR, "cordic.hex"), cordic_vectors(rng, CORDIC_VECTORS), 11)
    write_hex(os.path.join(CASE_DIR, "tilt.hex"), tilt_vectors(rng, TILT_VECTORS), 10)
    with open(os.path.join(CASE_DIR, "case.txt"), "w") as handle:
        handle.write(f"frames = {FRAMES}\n")
        handle.write("combine, CORDIC and tilt records: workload, random and corner channels\n")
        handle.write(f"cordic.hex: {CORDIC_VECTORS} pairs of {{x[21:0], y[21:0]}} and {{magnitude, piston}}\n")
        handle.write(f"tilt.hex: {TILT_VECTORS} groups of {{u_p, v_p, cu, cv}}, den, {{numx, numy}}, {{tilt_y, tilt_x}}\n")


if __name__ == "__main__":
    main()
