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

# Stated bounds, from the model's own figures with some margin
TRANSFORM_ERROR_LSB = 4.0
TRANSFORM_RMS_LSB = 0.5
SEPARATION_BOUND_DB = -20.0
DOPPLER_FALSE_TAP_BOUND_DB = -30.0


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


def float_profiles(fft, pattern, group1, group2, l_last):
    """Same chain in floating point: exact pilots, linear time step, exact Catmull-Rom, numpy transform."""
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
    even = np.array(carriers[0:2 * lane_length:2])
    odd = np.array(carriers[1:2 * lane_length:2])
    step = (2 * lane_length - 3) / 1024
    group1_response = []
    group2_response = []
    for n in range(1024):
        position = 1 + n * step
        e = float_catmull_rom(even, position / 2)
        o = float_catmull_rom(odd, (position - 1) / 2)
        group1_response.append((e + o) / 2)
        group2_response.append((e - o) / 2)
    return np.fft.ifft(group1_response), np.fft.ifft(group2_response)


def float_catmull_rom(lane, position, phase_bits=None):
    j = int(math.floor(position))
    mu = position - j
    if phase_bits is not None:
        mu = math.floor(mu * 2 ** phase_bits) / 2 ** phase_bits
    coefficients = model.catmull_rom(mu)
    last = len(lane) - 1
    return sum(c * lane[min(max(j - 1 + t, 0), last)] for t, c in enumerate(coefficients))


def levels_of(profile):
    return np.array([model.tap_level(sample) for sample in profile], dtype=float)


def leakage_db(wrong, right, tap):
    """Strongest tap of the wrong group against the path's own tap (within 2) in its group."""
    own = max(right[(tap + offset) % 1024] for offset in range(-2, 3))
    return 10 * math.log10(max(wrong) / own)


def separation(fft, pattern, delay, bit_exact=True):
    """Leakage of a group-2-only channel and of a group-1 echo, in dB."""
    tap = round(1024 * tap_scale(fft, pattern) * delay)
    lone = [Path(delay, 0.8)]
    echo = [Path(0.0, 0.6), Path(delay, 0.4)]
    figures = []
    for group1, group2, right, wrong in (([], lone, 2, 1), (echo, [], 1, 2)):
        if bit_exact:
            run = run_channel(fft, pattern, group1, group2)
            levels = {group: levels_of(run["profiles"][group]) for group in (1, 2)}
        else:
            _, dy = model.pattern_spacing(pattern)
            l_last = model.N_P2[fft] + 2 * dy - 1
            profiles = float_profiles(fft, pattern, group1, group2, l_last)
            levels = {group: np.abs(profiles[group - 1]) ** 2 for group in (1, 2)}
        if wrong == 2:
            figures.append(leakage_db(levels[2], levels[1], tap))
        else:
            figures.append(leakage_db(levels[1], levels[2], tap))
    return figures


def tap_scale(fft, pattern):
    dx, _ = model.pattern_spacing(pattern)
    _, _, stored = model.grid_window(fft, pattern)
    return (2 * (stored // 2) - 3) / 1024 * dx


def false_tap_db(levels, taps, guard=3):
    peak = max(levels[tap] for tap in taps)
    far = [level for index, level in enumerate(levels)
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
    for e in range(512):
        angle = 2 * math.pi * e / 1024
        assert model.twiddle(e) == (model.round_half_away(16384 * math.cos(angle)),
                                    model.round_half_away(16384 * math.sin(angle)))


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

def test_catmull_rom_table():
    assert len(model.CATMULL_ROM_TABLE) == 32
    assert model.CATMULL_ROM_TABLE[0] == [0, 1024, 0, 0]
    for m, row in enumerate(model.CATMULL_ROM_TABLE):
        exact = model.catmull_rom(Fraction(m, 32))
        assert all(abs(value - 1024 * c) <= Fraction(1, 2) for value, c in zip(row, exact))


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


def test_frequency_interpolation_matches_catmull_rom():
    generator = random.Random(4)
    table_error = max(sum(abs(value - 1024 * c) for value, c in zip(row, model.catmull_rom(m / 32)))
                      for m, row in enumerate(model.CATMULL_ROM_TABLE))
    bound = table_error / 1024 * 16000 + 1
    for stored in (569, 285, 2048):
        carriers = [(generator.randint(-16000, 16000), generator.randint(-16000, 16000)) for _ in range(stored)]
        group1, group2 = model.frequency_interpolate(carriers)
        lane_length = stored // 2
        even = np.array([complex(*c) for c in carriers[0:2 * lane_length:2]])
        odd = np.array([complex(*c) for c in carriers[1:2 * lane_length:2]])
        step = (2 * lane_length - 3) / 1024
        for n in range(0, 1024, 7):
            position = 1 + n * step
            e = float_catmull_rom(even, position / 2, phase_bits=5)
            o = float_catmull_rom(odd, (position - 1) / 2, phase_bits=5)
            for value, exact in ((group1[n], (e + o) / 2), (group2[n], (e - o) / 2)):
                assert abs(value[0] - exact.real) <= bound and abs(value[1] - exact.imag) <= bound


# Whole chain

def test_single_path_gives_its_tap():
    fft, pattern, tap, gain = 0, 1, 12, 0.7
    delay = tap / (1024 * tap_scale(fft, pattern))
    run = run_channel(fft, pattern, [Path(delay, gain)], [], threshold=int((16000 * gain) ** 2 / 1000))
    first = run["lists"][1][0]
    assert first["valid"] and first["delay"] == tap
    assert abs(10 * math.log10(first["level"] / (16000 * gain) ** 2)) < 0.2
    assert not run["lists"][2][0]["valid"]
    reference = np.abs(float_profiles(fft, pattern, [Path(delay, gain)], [], run["l_last"])[0][tap]) ** 2
    assert abs(10 * math.log10(first["level"] / reference)) < 0.05


def test_group_separation_inside_band():
    for fft in (0, 2):
        delay = 1 / 24
        for figure in separation(fft, 0, delay) + separation(fft, 0, delay, bit_exact=False):
            assert figure < SEPARATION_BOUND_DB


@pytest.mark.xfail(strict=True, raises=AssertionError, reason="at Tu/12 in PP1 the lanes are sampled at their Nyquist rate")
def test_group_separation_at_band_edge():
    assert max(separation(0, 0, 1 / 12)) < SEPARATION_BOUND_DB


def test_doppler_with_four_symbol_pilots():
    fft, pattern = 2, 0
    taps = (0, 200)
    paths = [Path(taps[0] / (1024 * tap_scale(fft, pattern)), 0.6, 20.0),
             Path(taps[1] / (1024 * tap_scale(fft, pattern)), 0.3, -20.0)]
    run = run_channel(fft, pattern, paths, [])
    levels = levels_of(run["profiles"][1])
    assert false_tap_db(levels, taps) < DOPPLER_FALSE_TAP_BOUND_DB
    assert 10 * math.log10(max(levels_of(run["profiles"][2])) / levels[0]) < DOPPLER_FALSE_TAP_BOUND_DB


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


def chip_profile(delay, chips, lag, amplitude=1000):
    profile = [(0, 0)] * 1024
    for j in range(16):
        profile[(delay + j) % 1024] = (amplitude * model.chip_sign(chips, (j + lag) % 16), 0)
    return profile


def test_txid_finds_the_lag():
    chips, lag, delay = 0b0110_1011_0010_0011, 5, 100
    profile = chip_profile(delay, chips, lag)
    entries = model.peak_search(profile, 0)
    base = (delay - 3) % 1024
    table = [0] * 16
    table[9] = (1 << 31) | (base << 16) | chips
    model.txid_check(profile, entries, table, 16000)
    confirmed = [entry for entry in entries if entry["confirmed"]]
    assert len(confirmed) == 1
    assert (confirmed[0]["delay"], confirmed[0]["slot"], confirmed[0]["lag"]) == (delay, 9, lag)
    entries = model.peak_search(profile, 0)
    model.txid_check(profile, entries, table, 16001)
    assert not any(entry["confirmed"] for entry in entries)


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
        | (12 << 22)
    assert model.entry_register(entry) == (1 << 31) | (1 << 30) | (0xC << 26) | (0x6 << 22) | 0x3A5


def test_register_masks():
    registers = model.Registers()
    assert registers.read(model.ADDR_ID) == 0x544C010C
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
