"""MISO transmitter and multipath channel for the scattered pilots of tlde test cases."""

import cmath
import math
import random

from tlde_model import (KMAX, NFFT, N_P2, TXID_OFFSET, grid_window, is_pilot, pattern_spacing, pilot_carriers,
                        reference_sign)

# 8 MHz channel, guard interval 1/8
ELEMENTARY_PERIOD = 7e-6 / 64
GUARD_FRACTION = 1 / 8


def useful_time(fft):
    return NFFT[fft] * ELEMENTARY_PERIOD


def symbol_time(fft):
    return useful_time(fft) * (1 + GUARD_FRACTION)


# Example identification sequences: aperiodic cross-correlation of at most 6 at lags -1, 0 and 1
SIGNATURE_CHIPS = [0xDA76, 0x9CA1, 0x905E, 0x797C, 0xBB0E, 0x3825, 0x3333, 0xF136,
                   0x178E, 0xAFE8, 0x62D3, 0xFBA4, 0xC11D, 0xEE05, 0x5B0D, 0xD845]


class Signature:
    """Transmitter signature filter: delta(t) + amplitude * sum of c(m) delta(t - (offset + m) T), m = 0..15,
    with T the profile's tap spacing and c(m) = -1 where bit m of chips is set."""

    def __init__(self, chips, offset=TXID_OFFSET, amplitude=1 / 16):
        self.chips = chips & 0xFFFF
        self.offset = offset
        self.amplitude = amplitude


class Path:
    """One echo: delay in fractions of Tu, complex gain, Doppler shift in Hz, and the signature of the
    transmitter that it comes from (None for a plain echo)."""

    def __init__(self, delay, gain, doppler=0.0, signature=None):
        self.delay = delay
        self.gain = complex(gain)
        self.doppler = doppler
        self.signature = signature

    @classmethod
    def in_samples(cls, fft, samples, gain, doppler=0.0, signature=None):
        return cls(samples / NFFT[fft], gain, doppler, signature)


def signature_paths(paths, fft, pattern):
    """Each path followed by the 16 chip taps of its signature, at the tap spacing of the mode."""
    spacing = delay_of_tap(fft, pattern, 1)
    expanded = []
    for path in paths:
        expanded.append(Path(path.delay, path.gain, path.doppler))
        signature = path.signature
        if signature is None:
            continue
        for m in range(16):
            sign = -1 if (signature.chips >> m) & 1 else 1
            expanded.append(Path(path.delay + (signature.offset + m) * spacing,
                                 sign * signature.amplitude * path.gain, path.doppler))
    return expanded


def response(paths, fft, k, l):
    """Channel at carrier k in symbol l, with carrier phase taken from the band centre."""
    offset = k - KMAX[fft] // 2
    time = l * symbol_time(fft)
    total = 0j
    for path in paths:
        total += path.gain * cmath.exp(-2j * math.pi * offset * path.delay
                                       + 2j * math.pi * path.doppler * time)
    return total


class Noise:
    """Deterministic complex Gaussian noise (Box-Muller on a seeded generator)."""

    def __init__(self, seed, rms):
        self.generator = random.Random(seed)
        self.rms = rms

    def sample(self):
        if self.rms == 0:
            return 0j
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        angle = 2.0 * math.pi * self.generator.random()
        return self.rms / math.sqrt(2.0) * radius * cmath.exp(1j * angle)


def quantize(value):
    return max(-2048, min(2047, int(math.floor(value + 0.5))))


def frame_pn(seed, count):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(count)]


def pilot_value(fft, pattern, k, l, pn, group1, group2, amplitude, noise=None):
    """Received 12-bit pilot: group 2 inverts pilots with odd k / Dx."""
    dx, _ = pattern_spacing(pattern)
    group2_sign = -1 if (k // dx) % 2 else 1
    value = response(group1, fft, k, l) + group2_sign * response(group2, fft, k, l)
    value *= amplitude * (1 - 2 * reference_sign(k, pn))
    if noise is not None:
        value += noise.sample()
    return quantize(value.real), quantize(value.imag)


def transmit_symbol(fft, pattern, d, pn, group1, group2, amplitude=1000.0, noise=None):
    """Scattered pilots of data symbol d as {k: (re, im)}, using l = N_P2 + d."""
    l = N_P2[fft] + d
    group1 = signature_paths(group1, fft, pattern)
    group2 = signature_paths(group2, fft, pattern)
    return {k: pilot_value(fft, pattern, k, l, pn, group1, group2, amplitude, noise)
            for k in pilot_carriers(fft, pattern, l) if is_pilot(k, l, fft, pattern)}


def tap_of_delay(fft, pattern, delay):
    """Expected profile tap (fractional) of a path delay in fractions of Tu."""
    return (1024 * tap_spacing(fft, pattern) * delay) % 1024


def delay_of_tap(fft, pattern, tap):
    return tap / (1024 * tap_spacing(fft, pattern))


def tap_spacing(fft, pattern):
    """Carrier spacing of the interpolated response, in carriers."""
    dx, _ = pattern_spacing(pattern)
    _, _, stored = grid_window(fft, pattern)
    return (2 * (stored // 2) - 3) / 1024 * dx
