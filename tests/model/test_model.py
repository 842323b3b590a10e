"""Checks of the tlde reference model against floating-point references."""

import math
import os
import random
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import tlde_model as model  # noqa: E402
from channel import Path, frame_pn, response, transmit_symbol  # noqa: E402

# Stated bounds, from the model's own figures with margin
TRANSFORM_ERROR_LSB = 4.0
TRANSFORM_RMS_LSB = 0.5
SEPARATION_BOUND_DB = -35.0
EDGE_FOLD_TOLERANCE_DB = 3.0
DOPPLER_FALSE_TAP_BOUND_DB = -30.0
CUBIC_DROOP_DB = 0.6

SEPARATION_MODES = [(0, 0), (0, 1), (1, 2), (2, 0)]
SEPARATION_DELAYS = [Fraction(-1, 16), Fraction(0), Fraction(1, 16), Fraction(1, 8), Fraction(3, 16),
                     Fraction(1, 4), Fraction(3, 10)]


def run_channel(fft, pattern, group1, group2, threshold=0, symbols=None, amplitude=1000.0):
    block = model.Tlde()
    block.write(model.ADDR_CONTROL, 1 | (fft << 1) | (pattern << 4))
    block.write(model.ADDR_LEVEL_THRESHOLD, threshold)
    _, dy = model.pattern_spacing(pattern)
    count = symbols or 2 * dy
    pn = frame_pn(11, model.N_P2[fft] + count)
    for d in range(count):
        l = model.N_P2[fft] + d
        block.symbol(d == 0, pn[l], transmit_symbol(fft, pattern, d, pn[l], group1, group2, amplitude))
    return block.runs[-1]


def lane_length_of(fft, pattern):
    _, _, stored = model.grid_window(fft, pattern)
    return stored // 2


def span_of(fft, pattern):
    return 2 * lane_length_of(fft, pattern) - 3


def expected_delay(fft, pattern, delay_dx):
    """Reported delay of a path at tau, given as Dx * tau in fractions of Tu: 1024 * step * Dx * tau."""
    return model.round_half_away(span_of(fft, pattern) * Fraction(delay_dx))


def on_tap(fft, pattern, tap):
    """Dx * tau of a path that falls exactly on pass tap d: the rotation shifts the taps by (2J - 3) / 8,
    which is never an integer, so a path at an integer reported delay lies between two taps."""
    span = span_of(fft, pattern)
    return (Fraction(tap) + Fraction(span, 8)) / span


def band_taps(lane_length):
    """Pass taps d with -B <= d_signed < B, B = (2J - 3) >> 2."""
    bound = (2 * lane_length - 3) >> 2
    return [d for d in range(1024) if -bound <= (d - 1024 if d >= 512 else d) < bound]


# Floating-point chain

def catmull_rom(mu):
    return ((-mu ** 3 + 2 * mu ** 2 - mu) / 2, (3 * mu ** 3 - 5 * mu ** 2 + 2) / 2,
            (-3 * mu ** 3 + 4 * mu ** 2 + mu) / 2, (mu ** 3 - mu ** 2) / 2)


def rotated(lane):
    return np.asarray(lane) * (1j ** (np.arange(len(lane)) % 4))


def float_interpolate(lane, positions):
    """Exact Catmull-Rom at real lane positions, indices clamped."""
    index = np.floor(positions).astype(int)
    mu = positions - index
    last = len(lane) - 1
    total = np.zeros(len(positions), dtype=complex)
    for t, weight in enumerate(catmull_rom(mu)):
        total += weight * lane[np.clip(index - 1 + t, 0, last)]
    return total


def float_separation(even, odd, lane_length):
    """Half sum and difference with the exact phase of the one-carrier lane offset and the rotation."""
    span = 2 * lane_length - 3
    signed = np.arange(1024)
    signed = np.where(signed >= 512, signed - 1024, signed)
    weight = np.exp(2j * np.pi * (signed / span + 1 / 8))
    return (even + odd * weight) / 2, (even - odd * weight) / 2


def float_profiles(fft, pattern, group1, group2, l_last):
    """Exact pilots, linear time step, rotation, exact Catmull-Rom, numpy transform, exact separation."""
    dx, dy = model.pattern_spacing(pattern)
    start, _, stored = model.grid_window(fft, pattern)
    carriers = []
    for i in range(stored):
        g = i + start
        delta, _ = model.time_weights(g, l_last, dy)
        t1 = l_last - dy + 1 + delta
        sign = -1 if g % 2 else 1
        latest = response(group1, fft, g * dx, t1) + sign * response(group2, fft, g * dx, t1)
        previous = response(group1, fft, g * dx, t1 - dy) + sign * response(group2, fft, g * dx, t1 - dy)
        carriers.append(16000.0 * (latest * (dy - delta) + previous * delta) / dy)
    lane_length = stored // 2
    positions = (1 + np.arange(1024) * (2 * lane_length - 3) / 1024) / 2
    profiles = [np.fft.ifft(float_interpolate(rotated(carriers[offset:2 * lane_length:2]), positions))
                for offset in (0, 1)]
    return float_separation(*profiles, lane_length)


def levels_of(profile):
    return np.array([model.tap_level(sample) for sample in profile], dtype=float)


def profile_levels(fft, pattern, group1, group2, bit_exact):
    if bit_exact:
        run = run_channel(fft, pattern, group1, group2)
        return {group: levels_of(run["profiles"][group]) for group in (1, 2)}
    _, dy = model.pattern_spacing(pattern)
    l_last = model.N_P2[fft] + 2 * dy - 1
    profiles = float_profiles(fft, pattern, group1, group2, l_last)
    return {group: np.abs(profiles[group - 1]) ** 2 for group in (1, 2)}


def fold_db(fft, pattern, delay_dx, lone_group, bit_exact=True):
    """Strongest in-band tap of the other group against the path's own tap (within 2) in its group.
    lone_group 2: a group-2-only path; lone_group 1: a group-1 main path at 0 and an echo at tau."""
    dx, _ = model.pattern_spacing(pattern)
    delay = float(delay_dx) / dx
    if lone_group == 2:
        group1, group2 = [], [Path(delay, 0.8)]
    else:
        group1, group2 = [Path(0.0, 0.6), Path(delay, 0.4)], []
    levels = profile_levels(fft, pattern, group1, group2, bit_exact)
    lane_length = lane_length_of(fft, pattern)
    tap = (expected_delay(fft, pattern, delay_dx) - model.delay_offset(lane_length)) & 1023
    own = max(levels[lone_group][(tap + offset) % 1024] for offset in range(-2, 3))
    wrong = max(levels[3 - lone_group][d] for d in band_taps(lane_length))
    return 10 * math.log10(max(wrong, 1e-3) / own)


def false_tap_db(levels, taps, allowed, guard=3):
    peak = max(levels[tap] for tap in taps)
    far = [levels[index] for index in allowed
           if all(min((index - tap) % 1024, (tap - index) % 1024) > guard for tap in taps)]
    return 10 * math.log10(max(far) / peak)


# Reference sign and pilots

def test_prbs_is_maximal_length():
    sequence = model.prbs(2047 + 11)
    assert sequence[:11] == [1] * 11
    assert sequence[11] == 0
    assert sequence[2047:2047 + 11] == sequence[:11]
    assert all(sequence[shift:shift + 11] != sequence[:11] for shift in range(1, 2047))


def test_sign_strip_saturates():
    assert model.sign_strip(-2048, 5, 1) == (2047, -5)
    assert model.sign_strip(-2048, 2047, 0) == (-2048, 2047)


def test_pilot_grid_and_first_runs():
    for fft in (0, 1, 2):
        for pattern in range(8):
            dx, dy = model.pattern_spacing(pattern)
            for l in range(dy):
                carriers = model.pilot_carriers(fft, pattern, l)
                assert [k // dx for k in carriers] == list(range(l % dy, model.KMAX[fft] // dx + 1, dy))
                last = model.last_pilot(fft, pattern, l)
                assert last + dx * dy > model.KMAX[fft] >= last
    block = model.Tlde()
    block.write(model.ADDR_CONTROL, 1 | (0 << 1) | (5 << 4))
    triggered = []
    for d in range(8):
        pilots = {k: (100, 0) for k in model.pilot_carriers(0, 5, model.N_P2[0] + d)}
        if block.symbol(d == 0, 0, pilots):
            triggered.append(d)
    assert triggered == [3, 5, 7]


# Transform

def test_twiddle_table():
    assert len(model.QUARTER_WAVE) == 257
    for e in range(1024):
        angle = 2 * math.pi * e / 1024
        expected = (model.round_half_away(16384 * math.cos(angle)), model.round_half_away(16384 * math.sin(angle)))
        assert model.full_twiddle(e) == expected
        if e < 512:
            assert model.twiddle(e) == expected


def test_transform_matches_numpy():
    generator = np.random.default_rng(1)
    errors = []
    for _ in range(3):
        values = generator.integers(-8000, 8000, size=(1024, 2))
        samples = [tuple(int(v) for v in pair) for pair in values]
        result = np.array(model.transform(model.bank_write_order(samples)), dtype=float)
        reference = np.fft.ifft(values[:, 0] + 1j * values[:, 1])
        errors += list(result[:, 0] - reference.real) + list(result[:, 1] - reference.imag)
    errors = np.array(errors)
    assert np.max(np.abs(errors)) <= TRANSFORM_ERROR_LSB
    assert np.sqrt(np.mean(errors ** 2)) <= TRANSFORM_RMS_LSB


def test_butterfly_rounds_and_saturates():
    assert model.butterfly((3, -3), (1, 0), (16384, 0)) == ((2, -1), (1, -1))
    assert model.butterfly((32767, 32767), (32767, -32768), model.twiddle(128)) == ((32767, 16383), (-6786, 16384))


# Interpolation

def test_time_interpolation_is_exact():
    generator = random.Random(3)
    for dy in (2, 4, 16):
        for delta in range(dy):
            latest = (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
            previous = (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
            value = model.time_interpolate_carrier(latest, previous, delta, dy)
            for part in range(2):
                exact = 16 * (latest[part] + Fraction(delta, dy) * (previous[part] - latest[part]))
                assert value[part] == exact


def test_horner_is_exact_catmull_rom():
    generator = random.Random(4)
    for m in range(32):
        weights = catmull_rom(Fraction(m, 32))
        for _ in range(50):
            samples = [generator.randint(-32768, 32768) for _ in range(4)]
            exact = sum(w * p for w, p in zip(weights, samples))
            assert model.cubic_horner(*samples, m) == 65536 * exact


def test_lane_rotation():
    lane = [(3, -7)] * 8 + [(-32768, 5)]
    assert model.rotate_lane(lane)[:4] == [(3, -7), (7, 3), (-3, 7), (-7, -3)]
    assert model.rotate_lane(lane)[4:8] == model.rotate_lane(lane)[:4]
    assert model.rotate_lane([(0, 0)] * 2 + [(-32768, 5)])[2] == (32768, -5)
    assert model.rotate_lane([(0, 0)] + [(5, -32768)])[1] == (32768, 5)


def test_frequency_interpolation_is_exact():
    generator = random.Random(5)
    for stored in (569, 285, 2048):
        carriers = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(stored)]
        lanes = model.frequency_interpolate(carriers)
        lane_length = stored // 2
        span = 2 * lane_length - 3
        for offset, lane in enumerate(lanes):
            samples = rotated([complex(*c) for c in carriers[offset:2 * lane_length:2]])
            for n in range(0, 1024, 5):
                position = Fraction(1024 + n * span, 2048)
                j = math.floor(position)
                mu = Fraction(math.floor((position - j) * 32), 32)
                taps = [samples[min(max(j - 1 + t, 0), lane_length - 1)] for t in range(4)]
                for part, value in zip((0, 1), (lambda c: int(c.real), lambda c: int(c.imag))):
                    exact = sum(w * value(tap) for w, tap in zip(catmull_rom(mu), taps))
                    assert lane[n][part] == max(-32768, min(32767, math.floor(exact + Fraction(1, 2))))


# Separation pass

def test_separation_ratio_and_twiddle_index():
    for lane_length in (284, 142, 1024, 568):
        span = 2 * lane_length - 3
        ratio = model.separation_ratio(lane_length)
        assert abs(ratio - Fraction(1 << 26, span)) < Fraction(1, 2)
        for d in range(1024):
            signed = d - 1024 if d >= 512 else d
            exact = Fraction(signed * ratio, 65536) + 128
            assert model.separation_index(d, ratio) == math.floor(exact + Fraction(1, 2)) % 1024
        assert model.delay_offset(lane_length) == model.round_half_away(Fraction(span, 8))


def test_separation_pass_matches_float():
    generator = np.random.default_rng(6)
    for lane_length in (284, 1024):
        values = generator.integers(-12000, 12000, size=(2, 1024, 2))
        even, odd = ([tuple(int(v) for v in pair) for pair in lane] for lane in values)
        group1, group2 = model.separate(even, odd, lane_length)
        lanes = values[:, :, 0] + 1j * values[:, :, 1]
        reference = float_separation(lanes[0], lanes[1], lane_length)
        phase_step = math.pi / 1024 + 2 * math.pi / 16384
        bound = 12000 * math.sqrt(2) * phase_step / 2 + 1
        for result, exact in zip((group1, group2), reference):
            result = np.array(result, dtype=float)
            assert np.max(np.abs(result[:, 0] + 1j * result[:, 1] - exact)) <= bound


def test_only_band_taps_are_listed():
    for lane_length in (284, 142, 1024):
        allowed = set(band_taps(lane_length))
        assert [d for d in range(1024) if model.in_band(d, lane_length)] == sorted(allowed)
        profile = [(100 + d, 0) for d in range(1024)]
        entries = model.peak_search(profile, 0, depth=1024, offset=7, lane_length=lane_length)
        listed = {(entry["delay"] - 7) & 1023 for entry in entries if entry["valid"]}
        assert listed == allowed


# Whole chain

@pytest.mark.parametrize("fft, pattern", SEPARATION_MODES, ids=["2K-PP1", "2K-PP2", "4K-PP3", "8K-PP1"])
def test_group_separation(fft, pattern):
    figures = [fold_db(fft, pattern, delay_dx, lone_group, bit_exact)
               for delay_dx in SEPARATION_DELAYS for lone_group in (2, 1) for bit_exact in (True, False)]
    assert max(figures) < SEPARATION_BOUND_DB


@pytest.mark.parametrize("fft, pattern", [(0, 0), (2, 0)], ids=["2K-PP1", "8K-PP1"])
def test_window_edge_is_not_separated(fft, pattern):
    """A path at 3 Tu / (8 Dx) sits on the rotated band edge, so it shows in both groups at one level."""
    for bit_exact in (True, False):
        assert abs(fold_db(fft, pattern, Fraction(3, 8), 2, bit_exact)) < EDGE_FOLD_TOLERANCE_DB


@pytest.mark.parametrize("fft, pattern", SEPARATION_MODES, ids=["2K-PP1", "2K-PP2", "4K-PP3", "8K-PP1"])
def test_single_path_reports_its_delay(fft, pattern):
    dx, _ = model.pattern_spacing(pattern)
    gain = 0.7
    cases = [(Fraction(-1, 10), 1, False), (Fraction(1, 20), 2, False), (Fraction(2, 9), 1, False),
             (on_tap(fft, pattern, -20), 2, True), (on_tap(fft, pattern, 33), 1, True)]
    for delay_dx, group, on_grid in cases:
        paths = [Path(float(delay_dx) / dx, gain)]
        group1, group2 = (paths, []) if group == 1 else ([], paths)
        run = run_channel(fft, pattern, group1, group2, threshold=int((16000 * gain) ** 2 / 1000))
        first = run["lists"][group][0]
        assert first["valid"]
        error = (first["delay"] - expected_delay(fft, pattern, delay_dx)) % 1024
        assert min(error, 1024 - error) <= 1
        assert not run["lists"][3 - group][0]["valid"]
        reference = float_profiles(fft, pattern, group1, group2, run["l_last"])[group - 1]
        tap = (first["delay"] - run["offset"]) & 1023
        assert abs(10 * math.log10(first["level"] / np.abs(reference[tap]) ** 2)) < 0.1
        if on_grid:
            assert abs(10 * math.log10(first["level"] / (16000 * gain) ** 2)) < CUBIC_DROOP_DB


def test_doppler_with_four_symbol_pilots():
    fft, pattern = 2, 0
    dx, _ = model.pattern_spacing(pattern)
    lane_length = lane_length_of(fft, pattern)
    taps = (768, 968)
    paths = [Path(float(on_tap(fft, pattern, taps[0] - 1024)) / dx, 0.6, 20.0),
             Path(float(on_tap(fft, pattern, taps[1] - 1024)) / dx, 0.3, -20.0)]
    run = run_channel(fft, pattern, paths, [])
    allowed = band_taps(lane_length)
    levels = levels_of(run["profiles"][1])
    assert false_tap_db(levels, taps, allowed) < DOPPLER_FALSE_TAP_BOUND_DB
    other = levels_of(run["profiles"][2])
    assert 10 * math.log10(max(other[d] for d in allowed) / levels[taps[0]]) < DOPPLER_FALSE_TAP_BOUND_DB


# Peak list and TxID

def test_peak_list_order_and_ties():
    generator = random.Random(8)
    amplitudes = [generator.choice([0, 30, 40, 50, 60, 60, 70, 90]) for _ in range(1024)]
    profile = [(a, 0) for a in amplitudes]
    for threshold in (0, 2500, 3600):
        entries = model.peak_search(profile, threshold)
        reference = sorted(((-a * a, d) for d, a in enumerate(amplitudes) if a * a > threshold))[:model.PEAK_DEPTH]
        listed = [(-entry["level"], entry["delay"]) for entry in entries if entry["valid"]]
        assert listed == reference
        assert all(entry == model.empty_entry() for entry in entries[len(listed):])


def chip_profile(start, chips, lag, amplitude=1000):
    profile = [(0, 0)] * 1024
    for j in range(16):
        profile[(start + j) % 1024] = (amplitude * model.chip_sign(chips, (j + lag) % 16), 0)
    return profile


def test_txid_finds_the_lag():
    chips, lag, offset, delay = 0b0110_1011_0010_0011, 5, 254, 100
    profile = chip_profile(delay - offset, chips, lag)
    table = [0] * 16
    table[9] = (1 << 31) | (((delay - 3) % 1024) << 16) | chips
    for threshold, count in ((16000, 1), (16001, 0)):
        entries = model.peak_search(profile, 0, offset=offset)
        model.txid_check(profile, entries, table, threshold, offset)
        confirmed = [entry for entry in entries if entry["confirmed"]]
        assert len(confirmed) == count
    assert (confirmed or entries)[0]["delay"] == delay
    entries = model.peak_search(profile, 0, offset=offset)
    model.txid_check(profile, entries, table, 16000, offset)
    assert [(entry["delay"], entry["slot"], entry["lag"]) for entry in entries if entry["confirmed"]] == [(delay, 9, lag)]


@pytest.mark.xfail(strict=True, raises=AssertionError, reason="the profile carries no identification sequence")
def test_txid_tells_transmitters_apart():
    profile = [(0, 0)] * 1024
    profile[300] = (9000, -4000)
    scores = [max(model.txid_scores(profile, 300, chips)) for chips in (0x1234, 0xBEEF)]
    assert scores[0] != scores[1]


# Result words and registers

def test_result_words():
    entry = {"valid": 1, "delay": 0x3A5, "level": 0xDEADBEEF, "confirmed": 1, "slot": 0xC, "lag": 0x6}
    assert model.entry_word(2, entry) == 0x2F18_03A5_DEADBEEF
    assert model.header_word(7, 0x123, 2, 5) == (0xA << 60) | (7 << 44) | (0x123 << 32) | (2 << 30) | (5 << 27) \
        | (8 << 22)
    assert model.entry_register(entry) == (1 << 31) | (1 << 30) | (0xC << 26) | (0x6 << 22) | 0x3A5


def test_register_masks():
    registers = model.Registers()
    assert registers.read(model.ADDR_ID) == 0x544C0108
    registers.write(model.ADDR_CONTROL, 0xFFFFFFFF)
    registers.write(model.ADDR_TXID_THRESHOLD, 0xFFFFFFFF)
    registers.write(model.ADDR_TXID_TABLE[2] + 60, 0xFFFFFFFF)
    assert registers.read(model.ADDR_CONTROL) == 0x77
    assert registers.read(model.ADDR_TXID_THRESHOLD) == 0x1FFFFF
    assert registers.read(model.ADDR_TXID_TABLE[2] + 60) == 0x83FFFFFF
    assert registers.read(0x0020) == 0


def test_store_window_and_halves():
    assert model.store_location(112, 9, 2, 0) == (0, 0, 0)
    assert model.store_location(111, 9, 2, 0) is None
    assert model.store_location(112 + 2048, 9, 2, 0) is None
    assert model.store_location(6, 13, 0, 1) == (2, 1, 0)
    assert model.store_location(6, 15, 0, 1) == (2, 1, 1)
