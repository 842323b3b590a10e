"""MISO transmitter and multipath channel for the scattered pilots of tlde test cases."""

import cmath
import math
import random

from tlde_model import KMAX, NFFT, N_P2, grid_window, is_pilot, pattern_spacing, pilot_carriers, reference_sign

# 8 MHz channel, guard interval 1/8
ELEMENTARY_PERIOD = 7e-6 / 64
GUARD_FRACTION = 1 / 8


def useful_time(fft):
    return NFFT[fft] * ELEMENTARY_PERIOD


def symbol_time(fft):
    return useful_time(fft) * (1 + GUARD_FRACTION)


class Path:
    """One echo: delay in fractions of Tu, complex gain, Doppler shift in Hz."""

    def __init__(self, delay, gain, doppler=0.0):
        self.delay = delay
        self.gain = complex(gain)
        self.doppler = doppler

    @classmethod
    def in_samples(cls, fft, samples, gain, doppler=0.0):
        return cls(samples / NFFT[fft], gain, doppler)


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
