#!/usr/bin/env python3
"""Input and expected bank images for the transform unit testbench."""
import argparse
import math
import random
import sys
from pathlib import Path

POINTS = 1024
STAGES = 10


def round_away(value):
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


def sat16(value):
    return max(-32768, min(32767, value))


def bitrev10(n):
    return int(f"{n:010b}"[::-1], 2)


def reference_transform(memory):
    """In-place radix-2 DIT inverse transform on a bank image indexed by sample address."""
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


def model_transform():
    """The transform of the reference model, or None where the model is not there."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
    try:
        import tlde_model
    except ImportError:
        return None
    return tlde_model.transform


def word(sample):
    re, im = sample
    return f"{(re & 0xffff) << 16 | (im & 0xffff):08x}"


def tone(delay, amplitude_re, amplitude_im):
    """Frequency response of one path at an integer delay, written at bit-reversed addresses."""
    memory = [None] * POINTS
    for n in range(POINTS):
        angle = -2 * math.pi * n * delay / POINTS
        re = amplitude_re * math.cos(angle) - amplitude_im * math.sin(angle)
        im = amplitude_re * math.sin(angle) + amplitude_im * math.cos(angle)
        memory[bitrev10(n)] = (sat16(round_away(re)), sat16(round_away(im)))
    return memory


def corner_tone(delay, phase):
    """A tone quantized to the corners of the full-scale square, whose transform saturates at its delay."""
    memory = [None] * POINTS
    for n in range(POINTS):
        angle = phase - 2 * math.pi * n * delay / POINTS
        re = 32767 if math.cos(angle) >= 0 else -32768
        im = 32767 if math.sin(angle) >= 0 else -32768
        memory[bitrev10(n)] = (re, im)
    return memory


def noise(generator, amplitude):
    return [(generator.randint(-amplitude, amplitude - 1), generator.randint(-amplitude, amplitude - 1))
            for _ in range(POINTS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # Group 1 and group 2 images of each case: noise and a tone, then the other way round, then
    # two tones on the corners of the square, which drive both saturation limits
    images = [
        noise(generator, 32768), tone(137, 30000, -12000),
        tone(901, -20000, 25000), noise(generator, 4096),
        corner_tone(300, 0.0), corner_tone(5, math.pi / 2),
    ]

    # Expected images come from the model where it exists, and both references must agree
    model = model_transform()
    print("expected images from", "model/tlde_model.py" if model else "the reference in this script")
    inputs = []
    expected = []
    for index, image in enumerate(images):
        result, saturations = reference_transform(image)
        print(f"image {index}: {saturations[0]} results clamped high, {saturations[1]} low")
        if model is not None:
            modelled = [tuple(sample) for sample in model(image)]
            if modelled != result:
                sys.exit(f"gen_transform_vectors: image {index} differs between the model and this script")
            result = modelled
        inputs += image
        expected += result

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "transform_input.mem").write_text("".join(word(sample) + "\n" for sample in inputs))
    (out / "transform_expected.mem").write_text("".join(word(sample) + "\n" for sample in expected))


if __name__ == "__main__":
    main()
