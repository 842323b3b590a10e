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
from channel import SIGNATURE_CHIPS, Noise, Path, Signature, frame_pn, response, transmit_symbol  # noqa: E402

# Stated bounds, from the model's own figures with margin
TRANSFORM_ERROR_LSB = 4.0
TRANSFORM_RMS_LSB = 0.5
EDGE_FOLD_TOLERANCE_DB = 3.0
DOPPLER_FALSE_TAP_BOUND_DB = -30.0
CUBIC_DROOP_DB = 0.6

SEPARATION_MODES = [(0, 0), (0, 1), (1, 2), (2, 0)]
SEPARATION_DELAYS = [Fraction(-1, 16), Fraction(0), Fraction(1, 16), Fraction(1, 8), Fraction(3, 16),
                     Fraction(1, 4), Fraction(3, 10)]

# Short lanes, where a path between taps sets the leakage
BETWEEN_TAP_MODES = [(0, 4), (0, 5), (0, 6), (2, 1)]
BETWEEN_TAP_DELAYS = [Fraction(-11, 200), Fraction(1, 20), Fraction(3, 20), Fraction(19, 100), Fraction(1, 4),
                      Fraction(29, 100)]

# Stated leakage bounds by lane length J: (group 2 path alone, group 1 echo beside a main path)
SEPARATION_BOUNDS_DB = {36: (-30.9, -22.9), 71: (-35.0, -29.0), 142: (-35.0, -35.0), 284: (-35.0, -35.0),
                        568: (-35.0, -35.0), 1024: (-35.0, -35.0)}
SEPARATION_LIMIT_DB = -35.0
FLOOR_MARGIN_DB = 2.0
FLOOR_TOLERANCE_DB = 0.3
ECHO_MAIN_RATIO = 1.5

# K - (2J - 3) / 8 by lane length J, in delay steps
DELAY_BIAS = {36: Fraction(3, 8), 71: Fraction(-3, 8), 142: Fraction(-1, 8), 284: Fraction(3, 8),
              568: Fraction(3, 8), 1024: Fraction(3, 8)}


def run_channel(fft, pattern, group1, group2, threshold=0, symbols=None, amplitude=1000.0, writes=(),
                noise=None, seed=11):
    block = model.Tlde()
    block.write(model.ADDR_CONTROL, 1 | (fft << 1) | (pattern << 4))
    block.write(model.ADDR_LEVEL_THRESHOLD, threshold)
    for address, data in writes:
        block.write(address, data)
    _, dy = model.pattern_spacing(pattern)
    count = symbols or 2 * dy
    pn = frame_pn(seed, model.N_P2[fft] + count)
    for d in range(count):
        l = model.N_P2[fft] + d
        block.symbol(d == 0, pn[l], transmit_symbol(fft, pattern, d, pn[l], group1, group2, amplitude, noise))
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


def between_taps(fft, pattern, delay_dx):
    """Dx * tau of a path halfway between the two pass taps around Dx * tau = delay_dx."""
    span = span_of(fft, pattern)
    tap = math.floor(span * (Fraction(delay_dx) - Fraction(1, 8)))
    return on_tap(fft, pattern, Fraction(2 * tap + 1, 2))


def mode_id(fft, pattern):
    return "%dK-PP%d" % (2 << fft, pattern + 1)


def separation_floor_db(lane_length):
    """Leakage of a path alone halfway between taps, where W(d) is off by half a tap step."""
    return 20 * math.log10(math.pi / (2 * (2 * lane_length - 3)))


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


def test_separation_bounds_follow_the_floor():
    modes = [(fft, pattern) for fft in range(3) for pattern in range(8)]
    assert {lane_length_of(fft, pattern) for fft, pattern in modes} == set(SEPARATION_BOUNDS_DB)
    for lane_length, (alone, echo) in SEPARATION_BOUNDS_DB.items():
        floor = round(separation_floor_db(lane_length), 1)
        echo_floor = round(separation_floor_db(lane_length) + 20 * math.log10(1 + ECHO_MAIN_RATIO), 1)
        assert alone == max(SEPARATION_LIMIT_DB, round(floor + FLOOR_MARGIN_DB, 1))
        assert echo == max(SEPARATION_LIMIT_DB, round(echo_floor + FLOOR_MARGIN_DB, 1))


@pytest.mark.parametrize("fft, pattern", [(0, 4), (0, 6)], ids=["2K-PP5", "2K-PP7"])
def test_between_tap_floor_matches_float_chain(fft, pattern):
    figures = [fold_db(fft, pattern, between_taps(fft, pattern, delay_dx), 2, bit_exact=False)
               for delay_dx in BETWEEN_TAP_DELAYS]
    assert abs(max(figures) - separation_floor_db(lane_length_of(fft, pattern))) < FLOOR_TOLERANCE_DB


# Whole chain

def separation_figures(fft, pattern, bit_exact):
    """Worst leakage over the test delays and the half-tap points beside the later ones, by lone group."""
    delays = SEPARATION_DELAYS + BETWEEN_TAP_DELAYS + [between_taps(fft, pattern, delay_dx)
                                                       for delay_dx in BETWEEN_TAP_DELAYS]
    return {lone_group: max(fold_db(fft, pattern, delay_dx, lone_group, bit_exact) for delay_dx in delays)
            for lone_group in (2, 1)}


@pytest.mark.parametrize("fft, pattern", SEPARATION_MODES + BETWEEN_TAP_MODES,
                         ids=[mode_id(*mode) for mode in SEPARATION_MODES + BETWEEN_TAP_MODES])
def test_group_separation(fft, pattern):
    alone, echo = SEPARATION_BOUNDS_DB[lane_length_of(fft, pattern)]
    for bit_exact in (True, False):
        figures = separation_figures(fft, pattern, bit_exact)
        assert figures[2] < alone
        assert figures[1] < echo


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


def test_delay_example_and_bias():
    modes = [(fft, pattern) for fft in range(3) for pattern in range(8)]
    assert {lane_length_of(fft, pattern) for fft, pattern in modes} == set(DELAY_BIAS)
    for lane_length, bias in DELAY_BIAS.items():
        assert model.delay_offset(lane_length) - Fraction(2 * lane_length - 3, 8) == bias

    # 2K PP1: Tu/12 lies at pass position 70.625, so tap 71 and delay 142
    gain = 0.7
    cases = [(Fraction(1, 12), 1, 142), (Fraction(1, 12), 2, 142), (Fraction(-1, 48), 2, 989)]
    for delay, group, reported in cases:
        paths = [Path(float(delay), gain)]
        group1, group2 = (paths, []) if group == 1 else ([], paths)
        run = run_channel(0, 0, group1, group2, threshold=int((16000 * gain) ** 2 / 1000))
        assert run["lists"][group][0]["delay"] == reported
        assert not run["lists"][3 - group][0]["valid"]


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


def test_txid_rule():
    """Exact decision on a hand-made profile: 16 * score >= amplitude * threshold, best enabled slot wins."""
    chips = 0x6B23
    profile = [(0, 0)] * 1024
    profile[100] = (800, -200)
    for j in range(16):
        sign = model.chip_sign(chips, j) * (-1 if j & 1 else 1)
        profile[100 + model.TXID_OFFSET + j] = (40 * sign, 25 * sign)
    entries = model.peak_search(profile, 200_000, offset=7)
    assert [(entry["delay"], entry["level"]) for entry in entries if entry["valid"]] == [(107, 680_000)]
    table = [0] * 16
    table[3] = chips
    table[9] = (1 << 31) | chips
    table[12] = (1 << 31) | (chips ^ 0x00FF)
    assert model.txid_scores(profile, 100, table)[9] == 16 * 65
    for threshold, confirmed in ((16, 1), (17, 0), (0x110, 1)):
        checked = model.txid_check(profile, [dict(entry) for entry in entries], table, threshold, offset=7)
        assert (checked[0]["confirmed"], checked[0]["slot"]) == ((1, 9) if confirmed else (0, 0))
    table[2] = (1 << 31) | chips
    checked = model.txid_check(profile, [dict(entry) for entry in entries], table, 16, offset=7)
    assert (checked[0]["confirmed"], checked[0]["slot"]) == (1, 2)
    table = [0] * 16
    table[4] = chips
    checked = model.txid_check(profile, [dict(entry) for entry in entries], table, 0, offset=7)
    assert not checked[0]["confirmed"]

    # local peak, amp 1000 at address 100, ties allowed
    table[9] = (1 << 31) | chips
    for sample, confirmed in (((700, -300), 1), ((-701, 300), 0), ((0, 1001), 0)):
        for address in (98, 99, 101, 102):
            peaked = list(profile)
            peaked[address] = sample
            checked = model.txid_check(peaked, [dict(entry) for entry in entries], table, 0, offset=7)
            assert (checked[0]["confirmed"], checked[0]["slot"]) == ((1, 9) if confirmed else (0, 0))
    peaked = list(profile)
    peaked[97] = (0, 5000)
    assert model.txid_check(peaked, [dict(entry) for entry in entries], table, 0, offset=7)[0]["confirmed"]

    # neighbours wrap past address 1023
    wrapped = [(0, 0)] * 1024
    wrapped[1] = (500, 0)
    entry = dict(model.empty_entry(), valid=1, delay=1)
    for sample, confirmed in (((0, -500), 1), ((0, -501), 0)):
        wrapped[1023] = sample
        assert model.txid_check(wrapped, [dict(entry)], table, 0)[0]["confirmed"] == confirmed


TXID_SNR_DB = 10.0
TXID_GAIN = 0.35
TXID_MODES = [(0, 0), (0, 1), (2, 0)]


def txid_noise(seed):
    """Noise at TXID_SNR_DB per pilot carrier against the pilot of one path of gain TXID_GAIN."""
    return Noise(seed, 1000.0 * TXID_GAIN / 10 ** (TXID_SNR_DB / 20))


def signed_path(fft, pattern, tap, phase, slot=None, gain=TXID_GAIN):
    """A path at pass tap position tap (fractional), carrying the sequence of slot unless slot is None."""
    dx, _ = model.pattern_spacing(pattern)
    signature = None if slot is None else Signature(SIGNATURE_CHIPS[slot])
    delay = float(on_tap(fft, pattern, 0)) / dx + tap / (span_of(fft, pattern) * dx)
    return Path(delay, gain * complex(math.cos(phase), math.sin(phase)), signature=signature)


def table_writes(tables, threshold=model.TXID_THRESHOLD_RESET):
    writes = [(model.ADDR_TXID_THRESHOLD, threshold)]
    for group, slots in tables.items():
        for slot in slots:
            writes.append((model.ADDR_TXID_TABLE[group] + 4 * slot, (1 << 31) | SIGNATURE_CHIPS[slot]))
    return writes


def listed_near(run, group, tap):
    """Strongest listed entry within one tap of pass position tap, or None."""
    near = [entry for entry in run["lists"][group] if entry["valid"]
            and min((entry["delay"] - run["offset"] - round(tap)) % 1024,
                    (round(tap) - entry["delay"] + run["offset"]) % 1024) <= 1]
    return near[0] if near else None


def entry_at(run, group, tap):
    entry = listed_near(run, group, tap)
    assert entry, "no listed entry at pass tap %g of group %d" % (tap, group)
    return entry


# 3 dB under a path of gain TXID_GAIN midway between taps, well above its signature taps
TXID_LEVEL_THRESHOLD = int((16000 * TXID_GAIN * 0.6) ** 2 / 2)


@pytest.mark.parametrize("fft, pattern", TXID_MODES, ids=["2K-PP1", "2K-PP2", "8K-PP1"])
def test_txid_confirms_only_its_own_sequence(fft, pattern):
    group1 = [signed_path(fft, pattern, -30.2, 0.4, slot=3)]
    group2 = [signed_path(fft, pattern, 21.2, 2.1, slot=8)]
    outcomes = []
    for tables in ({1: [3, 10], 2: [8, 13]}, {1: [10], 2: [13]}):
        run = run_channel(fft, pattern, group1, group2, TXID_LEVEL_THRESHOLD,
                          writes=table_writes(tables), noise=txid_noise(21), seed=21)
        outcomes.append([(entry_at(run, group, tap)["confirmed"], entry_at(run, group, tap)["slot"])
                         for group, tap in ((1, -30.2), (2, 21.2))])
    assert outcomes == [[(1, 3), (1, 8)], [(0, 0), (0, 0)]]


@pytest.mark.parametrize("fft, pattern", TXID_MODES, ids=["2K-PP1", "2K-PP2", "8K-PP1"])
def test_txid_two_transmitters_and_a_plain_echo(fft, pattern):
    """Two transmitters of each group confirm their own slot, an echo without signature and the slot that
    matches nothing confirm nothing."""
    positions = {1: [(-41.2, 5), (12.1, 11), (58.3, None)], 2: [(-22.4, 0), (35.2, 14), (-60.1, None)]}
    paths = {group: [signed_path(fft, pattern, tap, 0.9 * index + group, slot)
                     for index, (tap, slot) in enumerate(positions[group])] for group in (1, 2)}
    tables = {1: [5, 11, 7], 2: [0, 14, 9]}
    run = run_channel(fft, pattern, paths[1], paths[2], TXID_LEVEL_THRESHOLD,
                      writes=table_writes(tables), noise=txid_noise(22), seed=22)
    for group in (1, 2):
        for tap, slot in positions[group]:
            entry = entry_at(run, group, tap)
            assert (entry["confirmed"], entry["slot"]) == ((0, 0) if slot is None else (1, slot))
        assert not any(entry["confirmed"] and entry["slot"] == tables[group][2] for entry in run["lists"][group])


@pytest.mark.parametrize("tap", [-60.5, -10.5, 30.5])
@pytest.mark.parametrize("fft, pattern", TXID_MODES, ids=["2K-PP1", "2K-PP2", "8K-PP1"])
def test_txid_between_taps_confirms_one_tap(fft, pattern, tap):
    """A path halfway between taps with LEVEL_THRESHOLD 12 dB under its strongest tap lists its side taps
    too, and only the local peak is confirmed."""
    group1 = [signed_path(fft, pattern, tap, 0.0, slot=3, gain=0.5)]
    first = run_channel(fft, pattern, group1, [])
    strongest = max(model.tap_level(sample) for sample in first["profiles"][1])
    tables = {1: [3, 5, 9, 12]}
    run = run_channel(fft, pattern, group1, [], int(strongest / 10 ** 1.2), writes=table_writes(tables))
    listed = [entry for entry in run["lists"][1] if entry["valid"]]
    confirmed = [entry for entry in listed if entry["confirmed"]]
    assert len(listed) >= 4
    assert [entry["slot"] for entry in confirmed] == [3]
    assert confirmed[0] is entry_at(run, 1, tap)


# Noiseless reach by lane length J: mode, highest pass tap confirmed at every position and phase tried, and
# the range of 16 * S / amp of the path's own slot over the band
TXID_REACH = {284: ((0, 0), 114.25, (10.4, 21.1)), 142: ((0, 1), 36.25, (6.3, 23.6))}


def txid_reach(fft, pattern, step):
    """Paths of gain 0.5 at pass taps from -B upwards in steps of step, slot 3 in group 1 and slot 5 in
    group 2 half a tap later, slots 3, 5, 9 and 12 enabled. Returns (tap, confirmed with own slot, ratio)
    per path, the ratio taken at the path's local peak within one tap, or its strongest listed tap."""
    bound = span_of(fft, pattern) >> 2
    tables = {1: [3, 5, 9, 12], 2: [3, 5, 9, 12]}
    everything = [(1 << 31) | chips for chips in SIGNATURE_CHIPS]
    results = []
    tap = -bound
    while tap < bound - 0.5:
        group1 = [signed_path(fft, pattern, tap, 0.4, slot=3, gain=0.5)]
        group2 = [signed_path(fft, pattern, tap + 0.5, 2.0, slot=5, gain=0.5)]
        run = run_channel(fft, pattern, group1, group2, writes=table_writes(tables))
        for group, position, own in ((1, tap, 3), (2, tap + 0.5, 5)):
            profile = run["profiles"][group]
            near = [entry for entry in run["lists"][group] if entry["valid"]
                    and min((entry["delay"] - run["offset"] - round(position)) % 1024,
                            (round(position) - entry["delay"] + run["offset"]) % 1024) <= 1]
            addresses = [(entry["delay"] - run["offset"]) & 1023 for entry in near]
            peaks = [address for address in addresses if model.local_peak(profile, address)]
            address = (peaks + addresses)[0]
            score = model.txid_scores(profile, address, everything)[own]
            ratio = 16 * score / model.txid_amplitude(profile[address])
            confirmed = any(entry["confirmed"] and entry["slot"] == own for entry in near)
            results.append((position, confirmed, ratio))
        tap += step
    return results


@pytest.mark.parametrize("lane_length", sorted(TXID_REACH))
def test_txid_reach_by_lane_length(lane_length):
    (fft, pattern), highest, (low, high) = TXID_REACH[lane_length]
    assert lane_length_of(fft, pattern) == lane_length
    results = txid_reach(fft, pattern, 1.25)
    assert all(confirmed for tap, confirmed, _ in results if tap <= highest)
    assert not all(confirmed for tap, confirmed, _ in results if tap > highest)
    ratios = [ratio for _, _, ratio in results]
    assert low <= min(ratios) and max(ratios) <= high, (min(ratios), max(ratios))


# Monte Carlo rates at TXID_SNR_DB, stated in the specification (TxID check)
TXID_RATE_RUNS = {(0, 0): 150, (2, 0): 60}
TXID_RATE_SEEDS = {31: 1000, 77: 5000, 123: 9000}
TXID_RATE_LIMITS = {(0, 0): {"missed": 30, "wrong": 3, "false": 16},
                    (2, 0): {"missed": 12, "wrong": 2, "false": 8}}


def txid_rate_counts(fft, pattern, runs, seed=31, noise_seed=1000):
    """Two transmitters per group at random phases, one at a pass tap from 16 - B to -32 and one from 0 to
    B - 40, and four enabled slots per group of which two are on air. Each path's strongest listed tap is
    checked with its own slot enabled (missed or wrongly attributed) and with it disabled (falsely
    confirmed). A path with no listed tap within one tap of it counts as missed and as unlisted."""
    generator = random.Random(seed)
    bound = span_of(fft, pattern) >> 2
    counts = {"trials": 0, "missed": 0, "wrong": 0, "false": 0, "unlisted": 0}
    for index in range(runs):
        paths = {}
        trials = []
        for group in (1, 2):
            slots = generator.sample(range(16), 4)
            paths[group] = []
            for half, (low, high) in enumerate(((16 - bound, -32), (0, bound - 40))):
                tap = generator.uniform(low, high)
                phase = generator.uniform(0, 2 * math.pi)
                paths[group].append(signed_path(fft, pattern, tap, phase, slots[half]))
                trials.append((group, tap, slots[half], slots))
        run = run_channel(fft, pattern, paths[1], paths[2], TXID_LEVEL_THRESHOLD,
                          noise=txid_noise(noise_seed + index), seed=noise_seed + index)
        for group, tap, own, slots in trials:
            counts["trials"] += 1
            entry = listed_near(run, group, tap)
            if entry is None:
                counts["missed"] += 1
                counts["unlisted"] += 1
                continue
            for enabled in (slots, [slot for slot in slots if slot != own]):
                table = [(1 << 31) | SIGNATURE_CHIPS[slot] if slot in enabled else 0 for slot in range(16)]
                checked = dict(entry, confirmed=0, slot=0)
                model.txid_check(run["profiles"][group], [checked], table, model.TXID_THRESHOLD_RESET,
                                 run["offset"])
                if own in enabled:
                    counts["missed"] += checked["confirmed"] == 0
                    counts["wrong"] += checked["confirmed"] == 1 and checked["slot"] != own
                else:
                    counts["false"] += checked["confirmed"]
    return counts


@pytest.mark.parametrize("seed", sorted(TXID_RATE_SEEDS))
@pytest.mark.parametrize("fft, pattern", sorted(TXID_RATE_RUNS), ids=["2K-PP1", "8K-PP1"])
def test_txid_rates(fft, pattern, seed):
    counts = txid_rate_counts(fft, pattern, TXID_RATE_RUNS[(fft, pattern)], seed, TXID_RATE_SEEDS[seed])
    print("%s seed %d: %s" % (mode_id(fft, pattern), seed, counts))
    assert counts["trials"] == 4 * TXID_RATE_RUNS[(fft, pattern)]
    for name, limit in TXID_RATE_LIMITS[(fft, pattern)].items():
        assert counts[name] <= limit, counts


# Result words and registers

def test_result_words():
    entry = {"valid": 1, "delay": 0x3A5, "level": 0xDEADBEEF, "confirmed": 1, "slot": 0xC}
    assert model.entry_word(2, entry) == 0x2F00_03A5_DEADBEEF
    assert model.header_word(7, 0x123, 2, 5) == (0xA << 60) | (7 << 44) | (0x123 << 32) | (2 << 30) | (5 << 27) \
        | (8 << 22)
    assert model.entry_register(entry) == (1 << 31) | (1 << 30) | (0xC << 26) | 0x3A5


def test_register_masks():
    registers = model.Registers()
    assert registers.read(model.ADDR_ID) == 0x544C0108
    assert registers.read(model.ADDR_TXID_THRESHOLD) == 12
    registers.write(model.ADDR_CONTROL, 0xFFFFFFFF)
    registers.write(model.ADDR_TXID_THRESHOLD, 0xFFFFFFFF)
    registers.write(model.ADDR_TXID_TABLE[2] + 60, 0xFFFFFFFF)
    assert registers.read(model.ADDR_CONTROL) == 0x77
    assert registers.read(model.ADDR_TXID_THRESHOLD) == 0xFF
    assert registers.read(model.ADDR_TXID_TABLE[2] + 60) == 0x8000FFFF
    assert registers.read(0x0020) == 0


def test_store_window_and_halves():
    assert model.store_location(112, 9, 2, 0) == (0, 0, 0)
    assert model.store_location(111, 9, 2, 0) is None
    assert model.store_location(112 + 2048, 9, 2, 0) is None
    assert model.store_location(6, 13, 0, 1) == (2, 1, 0)
    assert model.store_location(6, 15, 0, 1) == (2, 1, 1)
