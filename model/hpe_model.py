#!/usr/bin/env python3
# ---------------------------------------------------------------
# hpe_model.py : bit-exact reference model of the datapath
# ---------------------------------------------------------------

import math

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

def twiddles(T=TWIDDLE_WIDTH):
    scale = (1 << (T - 1)) - 1
    tw_re = [math.floor(math.cos(2 * math.pi * k / 32) * scale + 0.5) for k in range(32)]
    tw_im = [math.floor(-math.sin(2 * math.pi * k / 32) * scale + 0.5) for k in range(32)]
    return tw_re, tw_im


# ---------------------------------------------------------------
# Forward 32-point transform
# ---------------------------------------------------------------

def fft32(block, T=TWIDDLE_WIDTH):
    tw_re, tw_im = twiddles(T)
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
    tw_re, _ = twiddles(T)
    c8 = tw_re[4]
    data = [(int(re), int(im)) for re, im in block]
    assert len(data) == 8

    # Stage 0 and 1 keep full precision, held in 17 and 18 bits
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
