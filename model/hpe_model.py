#!/usr/bin/env python3
# ---------------------------------------------------------------
# hpe_model.py : bit-exact reference model of the datapath
# ---------------------------------------------------------------

import argparse
import functools
import math
import os
import sys

TWIDDLE_WIDTH = 14


# ---------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat16(x):
    return max(-32768, min(32767, x))


def wrap(x, bits):
    mask = (1 << bits) - 1
    x &= mask
    return x - (1 << bits) if x >> (bits - 1) else x


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ---------------------------------------------------------------
# Twiddle table
# ---------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def _twiddle_table(T):
    scale = (1 << (T - 1)) - 1
    tw_re = [math.floor(math.cos(2 * math.pi * k / 32) * scale + 0.5) for k in range(32)]
    tw_im = [math.floor(-math.sin(2 * math.pi * k / 32) * scale + 0.5) for k in range(32)]
    return tuple(tw_re), tuple(tw_im)


def twiddles(T=TWIDDLE_WIDTH):
    tw_re, tw_im = _twiddle_table(T)
    return list(tw_re), list(tw_im)


# ---------------------------------------------------------------
# Forward 32-point transform
# ---------------------------------------------------------------

def fft32(block, T=TWIDDLE_WIDTH):
    tw_re, tw_im = _twiddle_table(T)
    data = [(int(re), int(im)) for re, im in block]
    assert len(data) == 32

    for s in range(5):
        h = 16 >> s
        out = []
        for base in range(0, 32, 2 * h):
            sums = []
            diffs = []
            for j in range(h):
                a_re, a_im = data[base + j]
                b_re, b_im = data[base + j + h]
                sums.append((rnd(a_re + b_re, 1), rnd(a_im + b_im, 1)))

                d_re = a_re - b_re
                d_im = a_im - b_im
                k = j << s
                if k == 0:
                    diff = (rnd(d_re, 1), rnd(d_im, 1))
                elif k == 8:
                    diff = (rnd(d_im, 1), rnd(-d_re, 1))
                else:
                    diff = (rnd(d_re * tw_re[k] - d_im * tw_im[k], T),
                            rnd(d_re * tw_im[k] + d_im * tw_re[k], T))
                diffs.append((sat16(diff[0]), sat16(diff[1])))
            out.extend(sums)
            out.extend(diffs)
        data = out

    return data


# ---------------------------------------------------------------
# Inverse 8-point pass
# ---------------------------------------------------------------

def ifft8_pass(block, T=TWIDDLE_WIDTH):
    c8 = _twiddle_table(T)[0][4]
    data = [(int(re), int(im)) for re, im in block]
    assert len(data) == 8

    # Stages 0 and 1 are not scaled. Their outputs are held in 17 and 18
    # bits, and a 45-degree product of a full-scale difference wraps there.
    for s, width in ((0, 17), (1, 18)):
        h = 4 >> s
        out = []
        for base in range(0, 8, 2 * h):
            sums = []
            diffs = []
            for j in range(h):
                a_re, a_im = data[base + j]
                b_re, b_im = data[base + j + h]
                sums.append((a_re + b_re, a_im + b_im))

                d_re = a_re - b_re
                d_im = a_im - b_im
                k = j << s
                if k == 0:
                    diff = (d_re, d_im)
                elif k == 2:
                    diff = (-d_im, d_re)
                elif k == 1:
                    diff = (rnd(d_re * c8 - d_im * c8, T - 1),
                            rnd(d_re * c8 + d_im * c8, T - 1))
                else:
                    diff = (rnd(-d_re * c8 - d_im * c8, T - 1),
                            rnd(d_re * c8 - d_im * c8, T - 1))
                diffs.append(diff)
            out.extend(sums)
            out.extend(diffs)
        data = [(wrap(re, width), wrap(im, width)) for re, im in out]

    # Stage 2 halves and saturates
    out = []
    for base in range(0, 8, 2):
        a_re, a_im = data[base]
        b_re, b_im = data[base + 1]
        out.append((sat16(rnd(a_re + b_re, 1)), sat16(rnd(a_im + b_im, 1))))
        out.append((sat16(rnd(a_re - b_re, 1)), sat16(rnd(a_im - b_im, 1))))
    return out


# ---------------------------------------------------------------
# Settings words
# ---------------------------------------------------------------

def decode_region(region):
    if isinstance(region, (tuple, list)):
        return tuple(region)
    return (region & 31, (region >> 5) & 31, (region >> 10) & 31, (region >> 15) & 31)


def encode_region(u_min, u_max, v_min, v_max):
    return (v_max << 15) | (v_min << 10) | (u_max << 5) | u_min


def decode_carrier(carrier):
    if isinstance(carrier, (tuple, list)):
        return tuple(carrier)
    return (carrier & 31, (carrier >> 5) & 31)


def encode_carrier(cu, cv):
    return (cv << 5) | cu


# ---------------------------------------------------------------
# Window spectrum
# ---------------------------------------------------------------

def row_pass(window, T=TWIDDLE_WIDTH):
    rows = []
    for r in range(32):
        out = fft32([(int(window[r][n]) << 3, 0) for n in range(32)], T)
        natural = [None] * 32
        for p in range(32):
            natural[bitrev(p, 5)] = out[p]
        rows.append(natural)
    return rows


def column_pass(rows, T=TWIDDLE_WIDTH):
    spectrum = [[None] * 32 for _ in range(32)]
    for u in range(32):
        out = fft32([rows[r][u] for r in range(32)], T)
        for p in range(32):
            spectrum[bitrev(p, 5)][u] = out[p]
    return spectrum


def window_spectrum(window, T=TWIDDLE_WIDTH):
    return column_pass(row_pass(window, T), T)


def magnitude2(value):
    return value[0] * value[0] + value[1] * value[1]


# ---------------------------------------------------------------
# Peak search and centroid sums
# ---------------------------------------------------------------

def peak_search(spectrum, region):
    u_min, u_max, v_min, v_max = decode_region(region)

    # An empty or all-zero region leaves the peak at (u_min, v_min) with m = 0
    u_peak, v_peak, m_peak = u_min, v_min, 0
    for v in range(v_min, v_max + 1):
        for u in range(u_min, u_max + 1):
            m = magnitude2(spectrum[v][u])
            if m > m_peak:
                u_peak, v_peak, m_peak = u, v, m

    den = numx = numy = 0
    for dv in (-1, 0, 1):
        for du in (-1, 0, 1):
            q = magnitude2(spectrum[(v_peak + dv) % 32][(u_peak + du) % 32]) >> 14
            den += q
            numx += du * q
            numy += dv * q

    return {"u_p": u_peak, "v_p": v_peak, "m": m_peak, "dark": int(m_peak == 0),
            "den": den, "numx": numx, "numy": numy}


# ---------------------------------------------------------------
# Crop and inverse transform
# ---------------------------------------------------------------

def crop_rotated(spectrum, u_peak, v_peak, cu, cv):
    grid = [[None] * 8 for _ in range(8)]
    for b in range(8):
        for a in range(8):
            u = (u_peak - 4 + a) % 32
            v = (v_peak - 4 + b) % 32
            grid[(v - cv) % 8][(u - cu) % 8] = spectrum[v][u]
    return grid


def inverse_row_pass(grid, T=TWIDDLE_WIDTH):
    pass1 = [[None] * 8 for _ in range(8)]
    for b in range(8):
        out = ifft8_pass(grid[b], T)
        for p in range(8):
            pass1[b][bitrev(p, 3)] = out[p]
    return pass1


def inverse_column_pass(pass1, T=TWIDDLE_WIDTH):
    stream = []
    for x in range(8):
        stream.extend(ifft8_pass([pass1[b][x] for b in range(8)], T))
    return stream


def field_from_crop(grid, T=TWIDDLE_WIDTH):
    return inverse_column_pass(inverse_row_pass(grid, T), T)


# ---------------------------------------------------------------
# Partition output for one window
# ---------------------------------------------------------------

def window_field(window, region, carrier, T=TWIDDLE_WIDTH):
    cu, cv = decode_carrier(carrier)
    spectrum = window_spectrum(window, T)
    peak = peak_search(spectrum, region)
    grid = crop_rotated(spectrum, peak["u_p"], peak["v_p"], cu, cv)
    pass1 = inverse_row_pass(grid, T)
    result = dict(peak)
    result.update(cu=cu, cv=cv, spectrum=spectrum, crop=grid, pass1=pass1,
                  field=inverse_column_pass(pass1, T))
    return result


def peak_beats(result):
    beat64 = ((result["cv"] << 16) | (result["cu"] << 11) | (result["dark"] << 10)
              | (result["v_p"] << 5) | result["u_p"])
    return [beat64, result["m"], result["den"],
            result["numx"] & 0xFFFFFFFF, result["numy"] & 0xFFFFFFFF]


def field_beats(result):
    return [((im & 0xFFFF) << 16) | (re & 0xFFFF) for re, im in result["field"]]


def field_stream(result):
    return field_beats(result) + peak_beats(result)


# ---------------------------------------------------------------
# Combine
# ---------------------------------------------------------------

def signed16(value):
    return wrap(value, 16)


def channel_weights(weights, ch):
    row, c = ch >> 2, ch & 3
    base = 64 * (2 * row + (c >> 1))
    shift = 16 * (c & 1)
    return [signed16((weights[base + s] >> shift) & 0xFFFF) for s in range(64)]


def combine(field, channel_weight):
    sum_re = sum(w * re for w, (re, _) in zip(channel_weight, field))
    sum_im = sum(w * im for w, (_, im) in zip(channel_weight, field))
    return sum_re >> 16, sum_im >> 16


# ---------------------------------------------------------------
# Vectoring CORDIC
# ---------------------------------------------------------------

CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -i) * 32768 / math.pi + 0.5) for i in range(14)]


def cordic(xin, yin):
    # Forced zero, because the iterations would return the sum of the angles
    if xin == 0 and yin == 0:
        return 0, 0

    if xin >= 0:
        x, y, z = xin, yin, 0
    elif yin >= 0:
        x, y, z = yin, -xin, 16384
    else:
        x, y, z = -yin, xin, -16384

    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        x, y = wrap(x, 24), wrap(y, 24)

    return wrap(z, 16), min((x & 0xFFFFFF) >> 5, 65535)


# ---------------------------------------------------------------
# Tilt
# ---------------------------------------------------------------

def centroid_fraction(numerator, den):
    if den == 0:
        return 0
    fraction = (abs(numerator) * 256) // den
    return -fraction if numerator < 0 else fraction


def tilt(u_peak, v_peak, cu, cv, den, numx, numy):
    du = ((u_peak - cu + 16) % 32) - 16
    dv = ((v_peak - cv + 16) % 32) - 16
    tilt_x = wrap(du * 256 + centroid_fraction(numx, den), 16)
    tilt_y = wrap(dv * 256 + centroid_fraction(numy, den), 16)
    return tilt_x, tilt_y


# ---------------------------------------------------------------
# Result records
# ---------------------------------------------------------------

def window_of(frame_pixels, ch):
    row, c = ch >> 2, ch & 3
    return [[int(frame_pixels[32 * row + r][32 * c + n]) for n in range(32)] for r in range(32)]


def channel_result(frame_pixels, weights, region, carriers, ch, T=TWIDDLE_WIDTH):
    result = window_field(window_of(frame_pixels, ch), region, carriers[ch], T)
    xin, yin = combine(result["field"], channel_weights(weights, ch))
    piston, magnitude = cordic(xin, yin)
    tilt_x, tilt_y = tilt(result["u_p"], result["v_p"], result["cu"], result["cv"],
                          result["den"], result["numx"], result["numy"])
    flags = result["dark"] << 1
    words = [
        ((magnitude & 0xFFFF) << 16) | (piston & 0xFFFF),
        ((tilt_y & 0xFFFF) << 16) | (tilt_x & 0xFFFF),
        (ch << 16) | (flags << 10) | (result["v_p"] << 5) | result["u_p"],
        result["m"],
    ]
    result.update(ch=ch, xin=xin, yin=yin, piston=piston, magnitude=magnitude,
                  tilt_x=tilt_x, tilt_y=tilt_y, words=words)
    return result


def frame_channels(frame_pixels, weights, region, carriers, T=TWIDDLE_WIDTH):
    return [channel_result(frame_pixels, weights, region, carriers, ch, T) for ch in range(16)]


def frame_records(frame_pixels, weights, region, carriers, T=TWIDDLE_WIDTH):
    words = []
    for result in frame_channels(frame_pixels, weights, region, carriers, T):
        words.extend(result["words"])
    return words


# ---------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle
                if line.split("//")[0].strip()]


def read_config(path):
    words = read_hex(path)
    assert len(words) == 17, f"{path}: {len(words)} words, expected 17"
    return words[0], words[1:]


def read_frame(path):
    pairs = read_hex(path)
    assert len(pairs) == 8192, f"{path}: {len(pairs)} pairs, expected 8192"
    frame = [[0] * 128 for _ in range(128)]
    for line in range(128):
        for p in range(64):
            pair = pairs[64 * line + p]
            frame[line][2 * p] = pair & 0xFFF
            frame[line][2 * p + 1] = pair >> 12
    return frame


def frame_pairs(frame_pixels):
    return [(int(frame_pixels[line][2 * p + 1]) << 12) | int(frame_pixels[line][2 * p])
            for line in range(128) for p in range(64)]


# ---------------------------------------------------------------
# Debug listing of one channel
# ---------------------------------------------------------------

def print_grid(title, grid, row_name, column_name):
    print(title)
    for row in range(8):
        cells = "  ".join(f"{re:6d} {im:6d}" for re, im in grid[row])
        print(f"  {row_name} {row}  {cells}")
    print(f"  (columns {column_name} 0..7, each re im)")
    print()


def print_channel(result, details=False):
    print(f"channel {result['ch']}  carrier (cu, cv) = ({result['cu']}, {result['cv']})")
    print(f"peak (u_p, v_p) = ({result['u_p']}, {result['v_p']})  m = {result['m']}  "
          f"dark = {result['dark']}")
    print(f"den = {result['den']}  numx = {result['numx']}  numy = {result['numy']}")
    print()
    if details:
        print_grid("crop at ifft8 positions", result["crop"], "b'", "a'")
        print_grid("row pass output", result["pass1"], "b", "x")
    print("peak record")
    for beat, word in zip(range(64, 69), peak_beats(result)):
        print(f"  beat {beat:2d}  {word:08x}")
    print()
    print("field samples")
    for s, (re, im) in enumerate(result["field"]):
        print(f"  beat {s:2d}  {((im & 0xFFFF) << 16) | (re & 0xFFFF):08x}  "
              f"x {s >> 3}  y {bitrev(s & 7, 3)}  re {re:6d}  im {im:6d}")
    print()
    print(f"xin = {result['xin']}  yin = {result['yin']}")
    print(f"piston = {result['piston']} ({result['piston'] * 360.0 / 65536:.3f} deg)  "
          f"magnitude = {result['magnitude']}")
    print(f"tilt_x = {result['tilt_x']} ({result['tilt_x'] / 256:.3f} bin)  "
          f"tilt_y = {result['tilt_y']} ({result['tilt_y'] / 256:.3f} bin)")
    print()
    print("result words")
    for j, word in enumerate(result["words"]):
        print(f"  word {4 * result['ch'] + j:2d}  {word:08x}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print one channel of a test case.")
    parser.add_argument("--case", required=True, help="case folder, e.g. tests/cases/workload")
    parser.add_argument("--frame", type=int, default=0)
    parser.add_argument("--channel", type=int, default=0)
    parser.add_argument("--twiddle-width", type=int, default=TWIDDLE_WIDTH)
    parser.add_argument("--twiddles", action="store_true", help="print the twiddle table")
    parser.add_argument("--crop", action="store_true",
                        help="also print the rotated crop and the inverse row pass")
    parser.add_argument("--stream", action="store_true",
                        help="print only the 69 field stream beats in hex")
    args = parser.parse_args(argv)

    if args.twiddles:
        tw_re, tw_im = twiddles(args.twiddle_width)
        for k in range(32):
            print(f"{k:2d}  {tw_re[k]:6d}  {tw_im[k]:6d}")
        return 0

    region, carriers = read_config(os.path.join(args.case, "config.hex"))
    weights = read_hex(os.path.join(args.case, "weights.hex"))
    frame = read_frame(os.path.join(args.case, f"frame_{args.frame}.hex"))
    result = channel_result(frame, weights, region, carriers, args.channel, args.twiddle_width)
    if args.stream:
        for word in field_stream(result):
            print(f"{word:08x}")
        return 0
    print_channel(result, args.crop)

    expect_path = os.path.join(args.case, f"expect_{args.frame}.hex")
    if os.path.exists(expect_path):
        expected = read_hex(expect_path)[4 * args.channel:4 * args.channel + 4]
        status = "match" if expected == result["words"] else "DIFFER"
        print(f"  expect file {' '.join(f'{w:08x}' for w in expected)}  ({status})")
        return 0 if expected == result["words"] else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
