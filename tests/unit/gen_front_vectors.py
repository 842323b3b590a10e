#!/usr/bin/env python3
"""Stimulus and expected bank images for the pilot combiner, pilot store and interpolator testbench."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import tlde_model as model  # noqa: E402


PRELOAD_SYMBOL = 4092


def carrier_line(gap, enable, fft, pattern, pn, frame_first, symbol_last, symbol_first, k, re, im, preload=0):
    return ((gap << 56) | (enable << 55) | (fft << 53) | (pattern << 50) | (pn << 49) | (frame_first << 48)
            | (symbol_last << 47) | (symbol_first << 46) | (preload << 45) | (k << 32) | ((re & 0xFFF) << 12)
            | (im & 0xFFF))


class Front:
    """Carrier stream with the combiner's store and trigger rules, runs checked by the model."""

    def __init__(self, rng):
        self.rng = rng
        self.store = model.PilotStore()
        self.frame = None
        self.d = 0
        self.lines = []
        self.runs = []
        self.extreme = False
        self.full_scale_taps = 0

    def value(self):
        if self.extreme:
            return self.rng.choice((-2048, 2047))
        if self.rng.random() < 0.02:
            return -2048
        return self.rng.randrange(-2048, 2048)

    def symbol(self, frame_first, fft_control, pattern_control, enable, busy_gap, enable_off_carriers=0,
               enable_after=1, preload=False):
        """One data symbol of Kmax(fft_control) + 1 carriers. busy_gap = probability of an idle gap.
        preload sets the data symbol count before this symbol to PRELOAD_SYMBOL, which the testbench
        forces into the combiner during an idle gap of 8 cycles before the symbol's first carrier."""
        if preload:
            self.d = PRELOAD_SYMBOL
        if frame_first:
            self.frame = (fft_control, pattern_control)
            self.d = 0
        elif self.frame is not None:
            self.d = min(self.d + 1, 4095)
        fft = self.frame[0] if self.frame else fft_control
        kmax = model.KMAX[fft_control if self.frame is None else fft]
        pn = self.rng.randrange(2)
        for k in range(kmax + 1):
            re, im = self.value(), self.value()
            gap = self.rng.randrange(1, 4) if self.rng.random() < busy_gap else 0
            if preload and k == 0:
                gap = 8
            line_enable = enable if k >= enable_off_carriers else enable_after
            self.lines.append(carrier_line(gap, line_enable, fft_control, pattern_control, pn,
                                           int(frame_first and k == 0), int(k == kmax), int(k == 0), k, re, im,
                                           int(preload and k == 0)))
            if self.frame is None:
                continue
            pattern = self.frame[1]
            l = model.symbol_index(fft, self.d)
            if not model.is_pilot(k, l, fft, pattern):
                continue
            dx, dy = model.pattern_spacing(pattern)
            location = model.store_location(k // dx, l, fft, pattern)
            if location is not None:
                self.store.write(*location, *model.sign_strip(re, im, model.reference_sign(k, pn)))
            if (k == model.last_pilot(fft, pattern, l) and line_enable and self.d % 2 == 1
                    and self.d >= 2 * dy - 1):
                self.run(fft, pattern, l & 0xFFF)

    def run(self, fft, pattern, l_last):
        carriers = model.time_interpolate(self.store, fft, pattern, l_last)
        lane_length = len(carriers) // 2
        for lane in (carriers[0:2 * lane_length:2], carriers[1:2 * lane_length:2]):
            self.full_scale_taps += sum(part == 32768 for sample in model.rotate_lane(lane) for part in sample)
        group1, group2 = model.frequency_interpolate(carriers)
        self.runs.append(((fft, pattern, l_last), model.bank_write_order(group1), model.bank_write_order(group2)))


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/unit_front")
    out.mkdir(parents=True, exist_ok=True)
    front = Front(random.Random(20))

    # before the first frame start nothing is stored
    for _ in range(2):
        front.symbol(False, 0, 0, 1, 0.0)

    # 2K PP1 with idle gaps, then at full rate from d = 6, one run at d = 7. The pilot at k = 0 of
    # d = 8 comes four carriers after the trigger pilot and must wait for the interpolator's read.
    for d in range(9):
        front.symbol(d == 0, 0, 0, 1, 0.3 if d < 6 else 0.0)

    # 2K PP2 at full rate, enable low around d = 5 so only pairs (2, 3) and (6, 7) run
    for d in range(8):
        if d == 5:
            front.symbol(False, 0, 1, 0, 0.0)
        elif d == 6:
            front.symbol(False, 0, 1, 1, 0.0, enable_off_carriers=32, enable_after=0)
        else:
            front.symbol(d == 0, 0, 1, 1, 0.0)

    # 2K PP6 at full rate with full-scale pilots, so the cubic overshoots and saturates and the rotation
    # meets -32768. The trigger pilot
    # is at k = Kmax and the next carrier (k = 0 of d = 4) is a pilot, so its write reaches the store
    # between the trigger and interp_active.
    front.extreme = True
    for d in range(5):
        front.symbol(d == 0, 0, 5, 1, 0.0)
    front.extreme = False

    # 2K PP6 at full rate, one run at d = 3 (J = 36), and a 2K PP1 frame right after it with no gap. The
    # PP1 frame's second symbol writes odd indices at 12 cycles a word and catches up with lane O's pass
    # near its last words (59 cycles a word), so those writes must wait, while writes to even indices
    # and to words 18 and above go through.
    for d in range(4):
        front.symbol(d == 0, 0, 5, 1, 0.0)
    for d in range(8):
        front.symbol(d == 0, 0, 0, 1, 0.0)

    # 2K PP2 at full rate with the symbol count taken to saturation. From d = 4,093 on every symbol has
    # an odd index, so the symbol after a trigger writes odd grid carriers at once, and those writes must
    # wait for pass O's read of their word. Enable is low for the second symbol at d = 4,095, whose
    # trigger would meet the busy interpolator.
    for d in range(4):
        front.symbol(d == 0, 0, 1, 1, 0.0)
    front.symbol(False, 0, 1, 1, 0.0, preload=True)
    front.symbol(False, 0, 1, 1, 0.0)
    front.symbol(False, 0, 1, 1, 0.0)
    front.symbol(False, 0, 1, 0, 0.0)
    front.symbol(False, 0, 1, 1, 0.0)

    # 8K PP1 at full rate, one run at d = 7 from the windowed store
    for d in range(8):
        front.symbol(d == 0, 2, 0, 1, 0.0)

    with open(out / "front_stimulus.hex", "w") as stream:
        stream.write(f"{len(front.lines):016x}\n")
        for line in front.lines:
            stream.write(f"{line:016x}\n")

    with open(out / "front_expected.hex", "w") as stream:
        stream.write(f"{len(front.runs):016x}\n")
        for (fft, pattern, l_last), group1, group2 in front.runs:
            stream.write(f"{(fft << 15) | (pattern << 12) | l_last:016x}\n")
            for address in range(model.POINTS):
                stream.write(f"{model.pack_half(*group1[address]):08x}{model.pack_half(*group2[address]):08x}\n")
    saturated = sum(part in (-32768, 32767) for _, group1, group2 in front.runs
                    for sample in group1 + group2 for part in sample)
    print(f"{len(front.lines)} carriers, {len(front.runs)} runs, {saturated} saturated bank values, "
          f"{front.full_scale_taps} lane values rotated to +32768")
    if saturated == 0 or front.full_scale_taps == 0:
        sys.exit("the clamp or the 17-bit rotation is not exercised")


if __name__ == "__main__":
    main()
