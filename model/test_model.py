# ---------------------------------------------------------------
# test_model.py : properties of the reference model
# ---------------------------------------------------------------

import filecmp
import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import hpe_model as model

WIDTHS = [12, 14, 16]
WEIGHTS = gen_cases.raised_cosine_weights()
REGION = gen_cases.WORKLOAD_REGION


def natural_order(block, bits):
    values = np.zeros(len(block), dtype=complex)
    for p, (re, im) in enumerate(block):
        values[model.bitrev(p, bits)] = re + 1j * im
    return values


def random_block(rng, points, radius):
    # Points inside a circle of the given radius: every stage's output then
    # stays inside the same circle, which is the range the datapath sees.
    angle = rng.uniform(0, 2 * math.pi, points)
    length = radius * np.sqrt(rng.uniform(0, 1, points))
    block = np.stack([np.floor(length * np.cos(angle)), np.floor(length * np.sin(angle))], axis=1)
    return block.astype(np.int64)


def degrees_between(piston, phase):
    difference = piston * 2.0 * math.pi / 65536.0 - phase
    return math.degrees((difference + math.pi) % (2.0 * math.pi) - math.pi)


def measure(channel, rng, weights=WEIGHTS, region=REGION):
    window = gen_cases.synth_window(channel, rng)
    result = model.window_field(window, region, (channel.cu, channel.cv))
    piston, magnitude = model.cordic(*model.combine(result["field"], weights))
    tilt_x, tilt_y = model.tilt(result["u_p"], result["v_p"], channel.cu, channel.cv,
                                result["den"], result["numx"], result["numy"])
    result.update(piston=piston, magnitude=magnitude, tilt_x=tilt_x, tilt_y=tilt_y)
    return result


# ---------------------------------------------------------------
# Integer helpers and twiddles
# ---------------------------------------------------------------

def test_rnd_and_sat16():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-1, 1) == 0
    assert model.rnd(-2, 2) == 0
    assert model.rnd(-3, 2) == -1
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.bitrev(1, 5) == 16
    assert model.bitrev(6, 3) == 3


@pytest.mark.parametrize("T", range(12, 17))
def test_twiddle_table(T):
    tw_re, tw_im = model.twiddles(T)
    scale = (1 << (T - 1)) - 1
    assert len(tw_re) == len(tw_im) == 32
    assert tw_re[0] == scale and tw_im[0] == 0
    assert tw_re[8] == 0 and tw_im[8] == -scale
    for k in range(32):
        assert abs(tw_re[k] - math.cos(2 * math.pi * k / 32) * scale) <= 0.5
        assert abs(tw_im[k] + math.sin(2 * math.pi * k / 32) * scale) <= 0.5


def test_twiddle_values_default_width():
    tw_re, tw_im = model.twiddles()
    assert tw_re[:9] == [8191, 8034, 7567, 6811, 5792, 4551, 3135, 1598, 0]
    assert tw_im[1] == -1598 and tw_im[4] == -5792


# ---------------------------------------------------------------
# Transforms against the floating-point FFT
# ---------------------------------------------------------------

# Each of the five stages rounds once (at most 0.5 LSB a component, 0.71
# complex) and a later butterfly never amplifies an earlier error, so 3.6 LSB
# bounds rounding. A quantized twiddle is off by at most 0.71 LSB of its
# 2^(T-1) scale, which on a difference of up to 2^16 * sqrt(2) adds
# 0.71 * 92682 / 2^T per stage.
def fft32_bound(T):
    return 5 * 0.71 + 5 * 0.71 * 92682 / 2 ** T


# Random rounding alone gives about 0.6 LSB rms. Twiddle quantization adds
# a part that doubles per bit removed (3.9 LSB rms measured at T = 12, 1.1 at
# T = 14), so the limit keeps that slope with some margin.
def fft32_rms_limit(T):
    return 1.0 + 3.5 * 2.0 ** (12 - T)


@pytest.mark.parametrize("T", WIDTHS)
def test_fft32_against_numpy(T):
    rng = np.random.default_rng(10 + T)
    worst = 0.0
    squared = []
    for trial in range(200):
        block = random_block(rng, 32, 32767 if trial % 2 else 4000)
        got = natural_order(model.fft32([tuple(v) for v in block], T), 5)
        reference = np.fft.fft(block[:, 0] + 1j * block[:, 1]) / 32
        error = np.abs(got - reference)
        worst = max(worst, error.max())
        squared.extend(error ** 2)
    assert worst <= fft32_bound(T)
    assert math.sqrt(np.mean(squared)) <= fft32_rms_limit(T)


def test_fft32_pixel_rows():
    rng = np.random.default_rng(3)
    for _ in range(100):
        pixels = rng.integers(0, 4096, size=32)
        got = natural_order(model.fft32([(int(p) << 3, 0) for p in pixels]), 5)
        reference = np.fft.fft(pixels * 8.0) / 32
        assert np.abs(got - reference).max() <= fft32_bound(14)


def test_fft32_output_order():
    for b in range(32):
        tone = [(round(8000 * math.cos(2 * math.pi * b * n / 32)),
                 round(8000 * math.sin(2 * math.pi * b * n / 32))) for n in range(32)]
        out = model.fft32(tone)
        position = max(range(32), key=lambda p: model.magnitude2(out[p]))
        assert model.bitrev(position, 5) == b


# Stages 0 and 1 round only the 45-degree products (0.5 LSB) and a single
# quantized c8 is off by at most 0.5 / 2^(T-1) relative. Stage 1 passes them
# on with gain 2, stage 2 halves and rounds again.
def ifft8_bound(T):
    return 2 * 0.71 + 0.71 + 2 * 0.5 * 92682 / 2 ** (T - 1)


@pytest.mark.parametrize("T", WIDTHS)
def test_ifft8_against_numpy(T):
    rng = np.random.default_rng(20 + T)
    for trial in range(400):
        block = random_block(rng, 8, 8191 if trial % 2 else 2000)
        got = natural_order(model.ifft8_pass([tuple(v) for v in block], T), 3)
        reference = np.fft.ifft(block[:, 0] + 1j * block[:, 1]) * 8 / 2
        assert np.abs(got - reference).max() <= ifft8_bound(T)


def test_ifft8_stage0_wraps_at_17_bits(monkeypatch):
    # Opposite full-scale corners one 45-degree product apart give a stage 0
    # value of about 92,700, beyond the 17-bit register, so it wraps.
    block = [(0, 0), (32767, -32768), (0, 0), (0, 0),
             (0, 0), (-32768, 32767), (0, 0), (0, 0)]
    held = model.ifft8_pass(block)
    inside = [(v[0] // 4, v[1] // 4) for v in block]
    inside_held = model.ifft8_pass(inside)
    monkeypatch.setattr(model, "wrap", lambda value, bits: value)
    assert model.ifft8_pass(block) != held
    assert model.ifft8_pass(inside) == inside_held


# ---------------------------------------------------------------
# Peak search
# ---------------------------------------------------------------

def blank_spectrum():
    return [[(0, 0)] * 32 for _ in range(32)]


def test_peak_tie_goes_to_lowest_address():
    spectrum = blank_spectrum()
    spectrum[9][4] = (300, 400)
    spectrum[5][12] = (500, 0)
    spectrum[5][11] = (0, -500)
    peak = model.peak_search(spectrum, model.encode_region(1, 15, 1, 15))
    assert (peak["u_p"], peak["v_p"], peak["m"]) == (11, 5, 250000)


def test_peak_region_bounds():
    spectrum = blank_spectrum()
    spectrum[5][16] = (9000, 0)
    spectrum[5][15] = (100, 0)
    peak = model.peak_search(spectrum, model.encode_region(1, 15, 1, 15))
    assert (peak["u_p"], peak["v_p"]) == (15, 5)


def test_centroid_sums_wrap():
    spectrum = blank_spectrum()
    spectrum[0][0] = (1 << 10, 0)
    spectrum[31][0] = (1 << 9, 0)
    spectrum[0][31] = (1 << 8, 0)
    peak = model.peak_search(spectrum, model.encode_region(0, 0, 0, 0))
    assert peak["den"] == 64 + 16 + 4
    assert peak["numx"] == -4
    assert peak["numy"] == -16


def test_empty_region_is_dark():
    rng = random.Random(5)
    window = gen_cases.synth_window(gen_cases.Channel(), rng)
    result = model.window_field(window, model.encode_region(20, 10, 3, 13), (8, 8))
    assert (result["u_p"], result["v_p"], result["m"], result["dark"]) == (20, 3, 0, 1)


# ---------------------------------------------------------------
# Tilt and piston recovery
# ---------------------------------------------------------------

OFFSETS = [x / 10 for x in range(-9, 10)]


@pytest.mark.parametrize("carrier", [(8, 8), (7, 9), (10, 6)])
def test_tilt_recovery(carrier):
    rng = random.Random(sum(carrier))
    for offset_x in OFFSETS:
        offset_y = rng.uniform(-0.9, 0.9)
        channel = gen_cases.Channel(cu=carrier[0], cv=carrier[1],
                                    offset_x=offset_x, offset_y=offset_y)
        result = measure(channel, rng)
        if abs(abs(offset_x) - 0.5) > 0.05:
            assert result["u_p"] == carrier[0] + round(offset_x)
        if abs(abs(offset_y) - 0.5) > 0.05:
            assert result["v_p"] == carrier[1] + round(offset_y)
        assert abs(result["tilt_x"] / 256 - offset_x) < 0.1
        assert abs(result["tilt_y"] / 256 - offset_y) < 0.1


def pixel_weights(channel):
    # The combine is linear in the pixels: field sample (x, y) is the crop's
    # interpolation at pixel (4x, 4y), so each weight acts on a 4x4 pixel
    # area. Spread it over that area to get the pixels' own weights.
    weights = np.zeros((32, 32))
    for s, weight in enumerate(WEIGHTS):
        x, y = gen_cases.sample_position(s)
        weights[4 * y:4 * y + 4, 4 * x:4 * x + 4] = weight / 16.0
    y, x = np.mgrid[0:32, 0:32]
    envelope = np.exp(-((x - gen_cases.GRID_CENTRE) ** 2 + (y - gen_cases.GRID_CENTRE) ** 2)
                      / (2.0 * channel.waist ** 2))
    return weights, envelope


def piston_noise_degrees(channel):
    weights, envelope = pixel_weights(channel)
    signal = 0.5 * channel.contrast * np.sum(weights * envelope)
    noise = channel.noise * math.sqrt(np.sum(weights ** 2) / 2.0)
    return math.degrees(noise / signal)


# Without noise the fixed-point chain and the crop's truncation leave a bias
# measured below 0.06 degree over tilts of +-0.9 bin. 0.25 degree is allowed.
BIAS_DEGREES = 0.25


def test_piston_bias_without_noise():
    rng = random.Random(11)
    for offset_x in OFFSETS:
        for carrier in [(8, 8), (7, 9), (10, 6)]:
            phase = rng.uniform(-math.pi, math.pi)
            channel = gen_cases.Channel(cu=carrier[0], cv=carrier[1], offset_x=offset_x,
                                        offset_y=rng.uniform(-0.9, 0.9), piston=phase,
                                        contrast=1000.0, noise=0.0)
            result = measure(channel, rng)
            assert abs(degrees_between(result["piston"], phase)) < BIAS_DEGREES


def test_piston_recovery_with_noise():
    rng = random.Random(12)
    sigma = piston_noise_degrees(gen_cases.Channel(contrast=1000.0))
    tolerance = BIAS_DEGREES + 5.0 * sigma
    assert tolerance < 2.0
    for trial in range(40):
        phase = rng.uniform(-math.pi, math.pi)
        channel = gen_cases.Channel(cu=rng.choice([7, 8, 9]), cv=rng.choice([7, 8, 9]),
                                    offset_x=rng.uniform(-0.9, 0.9),
                                    offset_y=rng.uniform(-0.9, 0.9),
                                    piston=phase, contrast=rng.uniform(1000.0, 1600.0))
        result = measure(channel, rng)
        assert abs(degrees_between(result["piston"], phase)) < tolerance


# ---------------------------------------------------------------
# Piston across a half-bin boundary
# ---------------------------------------------------------------

SWEEP = [-0.7 + 0.025 * step for step in range(17)]
STEP_LIMIT_DEGREES = 3.0


def sweep_pistons():
    pistons = []
    peaks = set()
    for offset_x in SWEEP:
        channel = gen_cases.Channel(offset_x=offset_x, offset_y=0.1, piston=1.0, noise=0.0)
        result = measure(channel, random.Random(0))
        pistons.append(result["piston"])
        peaks.add(result["u_p"])
    return pistons, peaks


def largest_step(pistons):
    steps = [((b - a + 32768) % 65536) - 32768 for a, b in zip(pistons, pistons[1:])]
    return max(abs(step) for step in steps) * 360.0 / 65536


def test_piston_continuous_across_half_bin():
    pistons, peaks = sweep_pistons()
    assert peaks == {7, 8}
    assert largest_step(pistons) < STEP_LIMIT_DEGREES


def unrotated_crop(spectrum, u_peak, v_peak, cu, cv):
    return [[spectrum[(v_peak - 4 + b) % 32][(u_peak - 4 + a) % 32] for a in range(8)]
            for b in range(8)]


def test_sweep_detects_missing_rotation(monkeypatch):
    monkeypatch.setattr(model, "crop_rotated", unrotated_crop)
    pistons, _ = sweep_pistons()
    assert largest_step(pistons) > 90.0


# ---------------------------------------------------------------
# Dark windows
# ---------------------------------------------------------------

def test_dark_zero_window():
    channel = gen_cases.Channel(cu=9, cv=7, bias=0.0, noise=0.0, lit=False)
    result = measure(channel, random.Random(0))
    assert result["dark"] == 1
    assert (result["u_p"], result["v_p"]) == (3, 3)
    assert (result["den"], result["numx"], result["numy"]) == (0, 0, 0)
    assert (result["piston"], result["magnitude"]) == (0, 0)
    assert result["tilt_x"] == (3 - 9) * 256
    assert result["tilt_y"] == (3 - 7) * 256


def test_dark_flat_window():
    # A flat window leaves only the DC bin, which the crop around (3, 3)
    # still reaches, so piston and magnitude follow the DC term.
    channel = gen_cases.Channel(cu=8, cv=8, bias=900.0, noise=0.0, lit=False)
    result = measure(channel, random.Random(0))
    assert result["dark"] == 1
    assert result["den"] == 0
    assert (result["tilt_x"], result["tilt_y"]) == (-5 * 256, -5 * 256)


def test_cordic_zero_rule():
    assert model.cordic(0, 0) == (0, 0)
    assert model.cordic(0, -1) != (0, 0)


def test_cordic_against_atan2():
    rng = random.Random(13)
    for _ in range(2000):
        xin = rng.randint(-(1 << 20), 1 << 20)
        yin = rng.randint(-(1 << 20), 1 << 20)
        if abs(xin) + abs(yin) < 4096:
            continue
        piston, magnitude = model.cordic(xin, yin)
        expected = math.atan2(yin, xin) * 32768 / math.pi
        assert abs(((piston - expected + 32768) % 65536) - 32768) < 4
        assert abs(magnitude - min(65535, 1.64676 * math.hypot(xin, yin) / 32)) < 2


# ---------------------------------------------------------------
# Records and vector files
# ---------------------------------------------------------------

def test_record_fields():
    rng = random.Random(14)
    channels = gen_cases.workload_channels(rng)
    frame = gen_cases.synth_frame(channels, rng)
    weights = gen_cases.pack_weights([WEIGHTS] * 16)
    carriers = [model.encode_carrier(c.cu, c.cv) for c in channels]
    words = model.frame_records(frame, weights, REGION, carriers)
    assert len(words) == 64
    for ch in range(16):
        word = words[4 * ch + 2]
        assert word >> 20 == 0
        assert (word >> 16) & 15 == ch
        assert (word >> 10) & 0x3F in (0, 2)
        assert all(0 <= w < 1 << 32 for w in words[4 * ch:4 * ch + 4])


def test_weight_addressing():
    per_channel = [[ch * 100 + s - 3000 for s in range(64)] for ch in range(16)]
    words = gen_cases.pack_weights(per_channel)
    for ch in range(16):
        assert model.channel_weights(words, ch) == per_channel[ch]


def test_frame_file_round_trip(tmp_path):
    rng = random.Random(15)
    frame = [[rng.randint(0, 4095) for _ in range(128)] for _ in range(128)]
    path = tmp_path / "frame.hex"
    gen_cases.write_lines(path, model.frame_pairs(frame), 6)
    assert model.read_frame(path) == frame


def test_committed_cases_are_current(tmp_path):
    committed = os.path.join(os.path.dirname(gen_cases.CASES_DIR), "cases")
    gen_cases.main(["--out", str(tmp_path)])
    for name in gen_cases.CASES:
        fresh = tmp_path / name
        names = sorted(os.listdir(fresh))
        assert sorted(n for n in os.listdir(os.path.join(committed, name))) == names
        match, mismatch, errors = filecmp.cmpfiles(fresh, os.path.join(committed, name),
                                                   names, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def test_cli_matches_expect(capsys):
    case = os.path.join(gen_cases.CASES_DIR, "workload")
    assert model.main(["--case", case, "--frame", "0", "--channel", "5"]) == 0
    assert "(match)" in capsys.readouterr().out


# ---------------------------------------------------------------
# Committed vectors against the synthesized truth
# ---------------------------------------------------------------

def expected_records(name, k):
    words = model.read_hex(os.path.join(gen_cases.CASES_DIR, name, f"expect_{k}.hex"))
    assert len(words) == 64
    records = []
    for ch in range(16):
        magnitude_piston, tilts, position, peak = words[4 * ch:4 * ch + 4]
        records.append({
            "piston": model.wrap(magnitude_piston, 16),
            "magnitude": magnitude_piston >> 16,
            "tilt_x": model.wrap(tilts, 16),
            "tilt_y": model.wrap(tilts >> 16, 16),
            "frame": position >> 20,
            "ch": (position >> 16) & 15,
            "flags": (position >> 10) & 0x3F,
            "v_p": (position >> 5) & 31,
            "u_p": position & 31,
            "m": peak,
        })
    return records


def test_expect_files_leave_bench_fields_zero():
    for name in gen_cases.CASES:
        with open(os.path.join(gen_cases.CASES_DIR, name, "case.txt")) as handle:
            frames = int(handle.readline().split("=")[1])
        for k in range(frames):
            for ch, record in enumerate(expected_records(name, k)):
                assert record["frame"] == 0 and record["ch"] == ch
                assert record["flags"] & 0b111101 == 0


def test_workload_vectors_recover_truth():
    case = gen_cases.workload_case()
    for k, channels in enumerate(case.truth):
        for record, channel in zip(expected_records("workload", k), channels):
            tolerance = BIAS_DEGREES + 5.0 * piston_noise_degrees(channel)
            assert record["flags"] == 0
            assert abs(degrees_between(record["piston"], channel.piston)) < tolerance
            assert abs(record["tilt_x"] / 256 - channel.offset_x) < 0.1
            assert abs(record["tilt_y"] / 256 - channel.offset_y) < 0.1


def test_tilt_sweep_vectors_continuous():
    records = [expected_records("tilt_sweep", k)[5] for k in range(8)]
    assert {record["u_p"] for record in records} == {7, 8}
    assert largest_step([record["piston"] for record in records]) < STEP_LIMIT_DEGREES
    for record in records:
        assert abs(degrees_between(record["piston"], 1.0)) < 1.0


def test_dark_vectors():
    for k in range(2):
        records = expected_records("dark", k)
        zero, flat = records[5], records[10]
        assert zero["flags"] == 2 and flat["flags"] == 2
        assert (zero["piston"], zero["magnitude"], zero["m"]) == (0, 0, 0)
        assert (zero["u_p"], zero["v_p"]) == (3, 3)
        assert (zero["tilt_x"], zero["tilt_y"]) == (-5 * 256, -5 * 256)
        assert (flat["tilt_x"], flat["tilt_y"]) == (-4 * 256, -4 * 256)
        assert all(r["flags"] == 0 for ch, r in enumerate(records) if ch not in (5, 10))


def test_empty_region_vectors():
    for record in expected_records("empty_region", 0):
        assert record["flags"] == 2
        assert (record["u_p"], record["v_p"], record["m"]) == (20, 3, 0)


def test_extremes_zero_frame():
    for record in expected_records("extremes", 2):
        assert record["flags"] == 2
        assert (record["piston"], record["magnitude"], record["m"]) == (0, 0, 0)
