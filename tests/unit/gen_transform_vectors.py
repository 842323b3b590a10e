#!/usr/bin/env python3
"""Lane images, mode constants and expected bank images and pass streams for the transform testbench."""
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import tlde_model as model  # noqa: E402

POINTS = 1024
STAGES = 10


def round_away(value):
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


def sat16(value):
    return max(-32768, min(32767, value))


def reference_transform(memory):
    """In-place radix-2 DIT inverse transform written from the decisions, to cross-check the model."""
    memory = list(memory)
    saturations = [0, 0]
    for stage in range(STAGES):
        mask = (1 << stage) - 1
        for butterfly in range(POINTS // 2):
            top = ((butterfly >> stage) << (stage + 1)) | (butterfly & mask)
            bottom = top | (1 << stage)
            exponent = (butterfly & mask) << (9 - stage)
            angle = 2 * math.pi * exponent / POINTS
            wr = round_away(16384 * math.cos(angle))
            wi = round_away(16384 * math.sin(angle))
            top_re, top_im = memory[top]
            bottom_re, bottom_im = memory[bottom]
            product_re = bottom_re * wr - bottom_im * wi
            product_im = bottom_re * wi + bottom_im * wr
            results = []
            for sign in (1, -1):
                pair = []
                for a, p in ((top_re << 14, product_re), (top_im << 14, product_im)):
                    scaled = (a + sign * p + 16384) >> 15
                    saturations[0] += scaled > 32767
                    saturations[1] += scaled < -32768
                    pair.append(sat16(scaled))
                results.append(tuple(pair))
            memory[top], memory[bottom] = results
    return memory, saturations


def word(sample):
    re, im = sample
    return f"{(re & 0xffff) << 16 | (im & 0xffff):08x}"


def mode_constants(fft, pattern):
    if fft == 3:
        return 0, 0, 0, 0, 0
    _, _, stored = model.grid_window(fft, pattern)
    lane_length = stored // 2
    span = 2 * lane_length - 3
    return lane_length, span * 64, model.separation_ratio(lane_length), model.delay_offset(lane_length), span >> 2


def channel_lanes(generator, fft, pattern):
    """Both lanes of the interpolator, in output order n, for a channel of two paths per group."""
    dx, _ = model.pattern_spacing(pattern)
    start, _, stored = model.grid_window(fft, pattern)
    nfft = model.NFFT[fft]
    span = nfft / dx
    paths = {
        1: [(0.35, 0.0), (0.2 * cmath.exp(1j), 0.3 * span / 8)],
        2: [(0.25 * cmath.exp(-2j), 0.5 * span / 8), (0.15j, -0.5 * span / 8)],
    }
    carriers = []
    for i in range(stored):
        g = start + i
        k = g * dx
        response = {group: sum(a * cmath.exp(-2j * math.pi * k * tau / nfft) for a, tau in paths[group])
                    for group in (1, 2)}
        value = response[1] + (response[2] if g % 2 == 0 else -response[2])
        value *= 2047 * 16 * 0.8
        value += complex(generator.gauss(0, 300), generator.gauss(0, 300))
        carriers.append((sat16(round_away(value.real)), sat16(round_away(value.imag))))
    return model.frequency_interpolate(carriers)


def tone(delay, amplitude_re, amplitude_im):
    samples = []
    for n in range(POINTS):
        angle = -2 * math.pi * n * delay / POINTS
        re = amplitude_re * math.cos(angle) - amplitude_im * math.sin(angle)
        im = amplitude_re * math.sin(angle) + amplitude_im * math.cos(angle)
        samples.append((sat16(round_away(re)), sat16(round_away(im))))
    return samples


def corner_tone(delay, phase):
    """A tone on the corners of the full-scale square, whose transform saturates at its delay."""
    samples = []
    for n in range(POINTS):
        angle = phase - 2 * math.pi * n * delay / POINTS
        samples.append((32767 if math.cos(angle) >= 0 else -32768, 32767 if math.sin(angle) >= 0 else -32768))
    return samples


def noise(generator, amplitude):
    return [(generator.randint(-amplitude, amplitude - 1), generator.randint(-amplitude, amplitude - 1))
            for _ in range(POINTS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # Cases (fft, pattern, lane E, lane O): channels through the model interpolator, then full-scale
    # images that drive both saturation limits of the transform and of the pass
    cases = [(0, 0, *channel_lanes(generator, 0, 0)),
             (2, 0, *channel_lanes(generator, 2, 0)),
             (1, 5, *channel_lanes(generator, 1, 5)),
             (0, 5, *channel_lanes(generator, 0, 5)),
             (1, 2, noise(generator, 32768), tone(137, 30000, -12000)),
             (2, 3, corner_tone(300, 0.0), corner_tone(5, math.pi / 2))]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Case files: mode, lanes in write order n, transformed images and the pass stream by address d
    lines = {"case_mode": [], "case_input": [], "case_transformed": [], "case_pass": []}
    for index, (fft, pattern, even, odd) in enumerate(cases):
        lane_length = mode_constants(fft, pattern)[0]
        lines["case_mode"].append(f"{fft * 8 + pattern:02x}")
        for n in range(POINTS):
            lines["case_input"].append(word(even[n]) + word(odd[n]))
        transformed = []
        for lane in (even, odd):
            image = model.bank_write_order(lane)
            result, saturations = reference_transform(image)
            if [tuple(sample) for sample in model.transform(image)] != result:
                sys.exit(f"gen_transform_vectors: case {index} transform differs between the model and this script")
            transformed.append(result)
            print(f"case {index}: {saturations[0]} transform results clamped high, {saturations[1]} low")
        for d in range(POINTS):
            lines["case_transformed"].append(word(transformed[0][d]) + word(transformed[1][d]))
        group1, group2 = model.separate(transformed[0], transformed[1], lane_length)
        for d in range(POINTS):
            flags = model.reported_delay(d, lane_length) << 1 | int(model.in_band(d, lane_length))
            lines["case_pass"].append(f"{flags:03x}" + word(group1[d]) + word(group2[d]))
        print(f"case {index}: fft {fft} pattern {pattern} J {lane_length}, "
              f"{sum(model.in_band(d, lane_length) for d in range(POINTS))} taps in band")

    # Every mode: constants, then per tap the twiddle exponent, reported delay and band flag
    lines["mode_constants"] = []
    lines["mode_taps"] = []
    for fft in range(4):
        for pattern in range(8):
            lane_length, step, ratio, offset, band = mode_constants(fft, pattern)
            packed = (((lane_length << 18 | step) << 20 | ratio) << 10 | offset) << 10 | band
            lines["mode_constants"].append(f"{packed:018x}")
            if fft == 3:
                continue
            for d in range(POINTS):
                exponent = model.separation_index(d, ratio)
                flags = model.reported_delay(d, lane_length) << 1 | int(model.in_band(d, lane_length))
                lines["mode_taps"].append(f"{exponent:03x}{flags:03x}")

    # Full-circle twiddles
    lines["twiddles"] = [f"{wr & 0xffff:04x}{wi & 0xffff:04x}" for wr, wi in map(model.full_twiddle, range(POINTS))]

    for name, content in lines.items():
        (out / f"{name}.mem").write_text("".join(line + "\n" for line in content))


if __name__ == "__main__":
    main()
