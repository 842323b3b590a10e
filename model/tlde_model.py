"""Bit-exact reference model of tlde, one function per hardware stage.

Every integer step follows the design decisions record. Where that record left a choice open,
the docstring of the function concerned states what the model does, and the RTL must do the same:

* chips[m] of a transmitter table entry is bit m of chips[15:0] (chip 0 is the LSB).
* CONTROL.enable is the register value when the last pilot of the pair is accepted.
* The trigger of 8K PP1 comes from a pilot outside the store window (g > 2159), which is never
  written. The run still starts, from the acceptance of that pilot.
* d saturates at 4095 and l_L in the header is (N_P2 + d) mod 4096.
* RUN_COUNT counts triggers (the model has no timing, so it knows no drops). STATUS, DROP_COUNT
  and OVERRUN_COUNT are not modelled.
* Symbols before the first dm_frame_first after reset, and frames with fft = 3, store nothing.

The groups are split after the transform. Lane E (H1 + H2) and lane O (H1 - H2) are rotated by
i^(j mod 4) per lane sample j and interpolated on their own grids with one index and phase (the exact
Catmull-Rom cubic in Horner form), so lane O runs one grid carrier (Dx carriers) ahead of lane E. After
the transform that offset is a phase at each tap, which the separation pass removes with the twiddle
W(d) before taking the half sum and half difference. The rotation moves the lanes' passband by a quarter
lane period, so the groups separate for -Tu/(8 Dx) <= tau < 3 Tu/(8 Dx) (PP1: -Tu/24 to Tu/8). Each
list entry reports delay (d + K) & 1023 with K = round((2J - 3) / 8), so a path at tau reports about
1024 * step * Dx * tau. Only taps inside the lanes' band (-B <= d_signed < B, B = (2J - 3) >> 2) enter
the lists, because the others hold only the interpolator's images.

Cycles of one run, from the trigger to the last result word (res_ready held high):

    ==============================================  ======
    phase                                           cycles
    ==============================================  ======
    interpolation, both lanes                       1,160
    transform of lane E                             5,200
    transform of lane O                             5,200
    separation pass with both peak searches         1,040
    TxID check, group 1                             576
    TxID check, group 2 (header and group 1 leave)  576
    rest of the stream                              40
    total                                           13,792
    ==============================================  ======
"""

import math

PEAK_DEPTH = 8
ID_VALUE = 0x544C_0100

KMAX = {0: 1704, 1: 3408, 2: 6816}
N_P2 = {0: 8, 1: 4, 2: 2}
NFFT = {0: 2048, 1: 4096, 2: 8192}
PATTERNS = [(3, 4), (6, 2), (6, 4), (12, 2), (12, 4), (24, 2), (24, 4), (6, 16)]

STORE_WORDS = 512
STORE_MACROS = 4
STORE_CARRIERS = 2048
POINTS = 1024
TXID_OFFSET = 8
TXID_THRESHOLD_RESET = 12

ADDR_ID = 0x0000
ADDR_CONTROL = 0x0004
ADDR_STATUS = 0x0008
ADDR_LEVEL_THRESHOLD = 0x000C
ADDR_TXID_THRESHOLD = 0x0010
ADDR_RUN_COUNT = 0x0014
ADDR_DROP_COUNT = 0x0018
ADDR_OVERRUN_COUNT = 0x001C
ADDR_TXID_TABLE = {1: 0x0100, 2: 0x0140}
ADDR_LIST = {1: 0x0200, 2: 0x0300}


def round_half_away(value):
    """round() of the decisions record: ties go away from zero."""
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


def sat16(value):
    return max(-32768, min(32767, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev10(n):
    result = 0
    for bit in range(10):
        result |= ((n >> bit) & 1) << (9 - bit)
    return result


# Mode tables

def pattern_spacing(pattern):
    return PATTERNS[pattern]


def symbol_index(fft, d):
    """Frame-level symbol number l = N_P2 + d, with d saturating at 4095."""
    return N_P2[fft] + min(d, 4095)


def grid_window(fft, pattern):
    """Returns (g0, G, G'): window start, grid carriers of the mode, stored grid carriers."""
    dx, _ = pattern_spacing(pattern)
    total = KMAX[fft] // dx + 1
    start = 112 if (fft == 2 and pattern == 0) else 0
    return start, total, min(total - start, STORE_CARRIERS)


def is_pilot(k, l, fft, pattern):
    dx, dy = pattern_spacing(pattern)
    return k <= KMAX[fft] and k % (dx * dy) == dx * (l % dy)


def pilot_carriers(fft, pattern, l):
    dx, dy = pattern_spacing(pattern)
    return list(range(dx * (l % dy), KMAX[fft] + 1, dx * dy))


def last_pilot(fft, pattern, l):
    return pilot_carriers(fft, pattern, l)[-1]


def pilot_count(fft, pattern, l):
    return len(pilot_carriers(fft, pattern, l))


# Reference sign

_PRBS = []


def prbs(length=KMAX[2] + 1):
    """w_k for k = 0..length-1: x^11 + x^2 + 1, x[0..10] = 1, x[n] = x[n-9] ^ x[n-11]."""
    while len(_PRBS) < length:
        n = len(_PRBS)
        _PRBS.append(1 if n < 11 else _PRBS[n - 9] ^ _PRBS[n - 11])
    return _PRBS[:length]


def reference_sign(k, pn):
    return prbs(k + 1)[k] ^ (pn & 1)


def sign_strip(re, im, r):
    """(1 - 2r) * (re, im); negating -2048 gives +2047."""
    if not r:
        return re, im
    return min(-re, 2047), min(-im, 2047)


# Pilot store

def store_location(g, l, fft, pattern):
    """(macro, word, half) of grid carrier g in symbol l, or None outside the window."""
    start, _, _ = grid_window(fft, pattern)
    _, dy = pattern_spacing(pattern)
    i = g - start
    if i < 0 or i >= STORE_CARRIERS:
        return None
    return i % STORE_MACROS, i >> 2, (l // dy) % 2


def pack_half(re, im):
    return (to_unsigned(re, 16) << 16) | to_unsigned(im, 16)


def unpack_half(value):
    return to_signed(value >> 16, 16), to_signed(value, 16)


class PilotStore:
    """Four 512x64 macros; a write replaces one half through the bit mask."""

    def __init__(self):
        self.words = [[0] * STORE_WORDS for _ in range(STORE_MACROS)]

    def write(self, macro, word, half, re, im):
        shift = 32 * half
        old = self.words[macro][word]
        self.words[macro][word] = (old & ~(0xFFFFFFFF << shift)) | (pack_half(re, im) << shift)

    def read(self, macro, word):
        return self.words[macro][word]

    def carrier(self, i, half):
        return unpack_half(self.words[i % STORE_MACROS][i >> 2] >> (32 * half))

    def copy(self):
        other = PilotStore()
        other.words = [list(row) for row in self.words]
        return other


# Time interpolation

def time_weights(g, l_last, dy):
    """(delta, h1 offset): the latest pilot of g was at t1 = t0 + delta, t0 = l_L - Dy + 1."""
    t0 = l_last - dy + 1
    delta = (g - l_last - 1) % dy
    t1 = t0 + delta
    return delta, (t1 // dy) % 2


def time_interpolate_carrier(latest, previous, delta, dy):
    scale = 16 // dy
    return tuple((a * (dy - delta) + b * delta) * scale for a, b in zip(latest, previous))


def time_interpolate(store, fft, pattern, l_last):
    """T(i) for i = 0..G'-1, 4 fractional bits, all carriers at the instant l_L - Dy + 1."""
    start, _, stored = grid_window(fft, pattern)
    _, dy = pattern_spacing(pattern)
    result = []
    for i in range(stored):
        delta, half = time_weights(i + start, l_last, dy)
        latest = store.carrier(i, half)
        previous = store.carrier(i, 1 - half)
        result.append(time_interpolate_carrier(latest, previous, delta, dy))
    return result


# Frequency interpolation

def frequency_positions(lane_length):
    """Per output n: (j, m) of lane position x / 2, x = 1 + n * (2J - 3) / 1024, shared by both lanes."""
    step = (2 * lane_length - 3) * 64
    positions = []
    for n in range(POINTS):
        x = 65536 + n * step
        positions.append((x >> 17, (x >> 12) & 31))
    return positions


def rotate_lane(lane):
    """Lane sample j times i^(j mod 4): shifts the interpolator's passband by a quarter lane period."""
    rotated = []
    for j, (re, im) in enumerate(lane):
        quadrant = j & 3
        if quadrant == 0:
            rotated.append((re, im))
        elif quadrant == 1:
            rotated.append((-im, re))
        elif quadrant == 2:
            rotated.append((-re, -im))
        else:
            rotated.append((im, -re))
    return rotated


def cubic_horner(p0, p1, p2, p3, m):
    """65536 times the Catmull-Rom value at mu = m / 32, exact."""
    b1 = p2 - p0
    b2 = 2 * p0 - 5 * p1 + 4 * p2 - p3
    b3 = -p0 + 3 * p1 - 3 * p2 + p3
    return 65536 * p1 + m * (1024 * b1 + m * (32 * b2 + m * b3))


def lane_filter(lane, j, m):
    """Exact Catmull-Rom of lane(j - 1 .. j + 2) at phase m, indices clamped to the lane."""
    last = len(lane) - 1
    taps = [lane[min(max(j - 1 + t, 0), last)] for t in range(4)]
    re = cubic_horner(*(tap[0] for tap in taps), m)
    im = cubic_horner(*(tap[1] for tap in taps), m)
    return re, im


def lane_scale(value):
    """Bank sample of a filtered lane: sat16((Y + 32768) >> 16)."""
    return tuple(sat16((part + 32768) >> 16) for part in value)


def frequency_interpolate(carriers):
    """Returns (E', O'), 1024 scaled points each in output order n, for the g1 and g2 banks."""
    lane_length = len(carriers) // 2
    even_lane = rotate_lane(carriers[0:2 * lane_length:2])
    odd_lane = rotate_lane(carriers[1:2 * lane_length:2])
    even = []
    odd = []
    for j, m in frequency_positions(lane_length):
        even.append(lane_scale(lane_filter(even_lane, j, m)))
        odd.append(lane_scale(lane_filter(odd_lane, j, m)))
    return even, odd


# Profile banks

def bank_location(address):
    """(parity bank, word) of a 10-bit sample address."""
    return bin(address & 0x3FF).count("1") & 1, (address >> 1) & 0x1FF


def bank_write_order(samples):
    """Interpolator output as a memory image indexed by sample address a = bitrev10(n)."""
    memory = [None] * POINTS
    for n, sample in enumerate(samples):
        memory[bitrev10(n)] = sample
    return memory


def bank_images(memory):
    """The two 512x32 words lists {re, im} of one group, index = parity."""
    banks = [[0] * 512, [0] * 512]
    for address, sample in enumerate(memory):
        parity, word = bank_location(address)
        banks[parity][word] = pack_half(*sample)
    return banks


# Transform

QUARTER_WAVE = [round_half_away(16384 * math.sin(2 * math.pi * i / 1024)) for i in range(257)]


def twiddle(e):
    """(wr, wi) for exponent e in 0..511, from the quarter-wave table."""
    if e <= 256:
        return QUARTER_WAVE[256 - e], QUARTER_WAVE[e]
    return -QUARTER_WAVE[e - 256], QUARTER_WAVE[512 - e]


def butterfly(top, bottom, weight):
    wr, wi = weight
    product_re = bottom[0] * wr - bottom[1] * wi
    product_im = bottom[0] * wi + bottom[1] * wr
    a_re = top[0] << 14
    a_im = top[1] << 14
    new_top = (sat16((a_re + product_re + 16384) >> 15), sat16((a_im + product_im + 16384) >> 15))
    new_bottom = (sat16((a_re - product_re + 16384) >> 15), sat16((a_im - product_im + 16384) >> 15))
    return new_top, new_bottom


def butterfly_addresses(stage, b):
    """(top, bottom, e) of butterfly b in stage s."""
    low = b & ((1 << stage) - 1)
    top = ((b >> stage) << (stage + 1)) | low
    return top, top | (1 << stage), low << (9 - stage)


def transform(memory):
    """In-place DIT inverse transform of a bit-reversed image; returns p(d) at natural address d."""
    data = list(memory)
    for stage in range(10):
        for b in range(512):
            top, bottom, e = butterfly_addresses(stage, b)
            data[top], data[bottom] = butterfly(data[top], data[bottom], twiddle(e))
    return data


# Separation pass

def separation_ratio(lane_length):
    """R = round(2^26 / (2J - 3)); 2J - 3 is odd, so there is no tie."""
    span = 2 * lane_length - 3
    return (2 * (1 << 26) + span) // (2 * span)


def separation_index(d, ratio):
    """Twiddle exponent of tap d: taps from 512 up are negative lane frequencies, and the quarter-period
    rotation of the lanes adds 128."""
    signed = d - 1024 if d >= 512 else d
    return (((signed * ratio + 32768) >> 16) + 128) & 1023


def delay_offset(lane_length):
    """K = round((2J - 3) / 8), added to the tap index to give the reported delay."""
    return (2 * lane_length + 1) >> 3


def full_twiddle(e):
    """(wr, wi) for exponent e in 0..1023, the quarter-wave table mirrored over the full circle."""
    if e < 512:
        return twiddle(e)
    wr, wi = twiddle(e - 512)
    return -wr, -wi


def separate(even, odd, lane_length):
    """h1(d), h2(d) at their own address d, from the transformed lanes with the butterfly and W(d)."""
    ratio = separation_ratio(lane_length)
    group1 = []
    group2 = []
    for d in range(POINTS):
        top, bottom = butterfly(even[d], odd[d], full_twiddle(separation_index(d, ratio)))
        group1.append(top)
        group2.append(bottom)
    return group1, group2


def reported_delay(d, lane_length):
    return (d + delay_offset(lane_length)) & 1023


# Peak search

def tap_level(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def empty_entry():
    return {"valid": 0, "delay": 0, "level": 0, "confirmed": 0, "slot": 0}


def in_band(d, lane_length):
    """Tap d lies inside the lanes' band: -B <= d_signed < B, B = (2J - 3) >> 2."""
    bound = (2 * lane_length - 3) >> 2
    signed = d - 1024 if d >= 512 else d
    return -bound <= signed < bound


def peak_search(profile, threshold, depth=PEAK_DEPTH, offset=0, lane_length=None):
    """Sorted list of the strongest in-band taps with level > threshold, in pass order d = 0..1023 (equal
    levels keep that order); each entry's delay is (d + offset) & 1023. Without lane_length every tap
    counts as in band."""
    entries = []
    for d, sample in enumerate(profile):
        if lane_length is not None and not in_band(d, lane_length):
            continue
        delay = (d + offset) & 1023
        level = tap_level(sample)
        if level <= threshold:
            continue
        if len(entries) == depth and level <= entries[-1]["level"]:
            continue
        position = len(entries)
        while position > 0 and entries[position - 1]["level"] < level:
            position -= 1
        entry = empty_entry()
        entry.update(valid=1, delay=delay, level=level)
        entries.insert(position, entry)
        del entries[depth:]
    return entries + [empty_entry() for _ in range(depth - len(entries))]


# TxID check

def chip_sign(chips, m):
    """c(m) = +1 for chips[m] = 0, else -1 (chips[m] is bit m)."""
    return -1 if (chips >> m) & 1 else 1


def txid_amplitude(sample):
    return abs(sample[0]) + abs(sample[1])


def txid_scores(profile, address, table):
    """|Re A_s| + |Im A_s| for slots s = 0..15, A_s = sum over j of (-1)^j c_s(j) p(address + O + j), exact.
    The profile turns a gain by about pi per tap, so every second window sample is negated."""
    window = [profile[(address + TXID_OFFSET + j) & 1023] for j in range(16)]
    scores = []
    for value in table:
        re = 0
        im = 0
        for j, sample in enumerate(window):
            sign = chip_sign(value & 0xFFFF, j) * (-1 if j & 1 else 1)
            re += sign * sample[0]
            im += sign * sample[1]
        scores.append(abs(re) + abs(im))
    return scores


def best_slot(scores, table):
    """Enabled slot with the largest score, the smallest s on ties, or None with no slot enabled."""
    best = None
    for slot, value in enumerate(table):
        if (value >> 31) & 1 and (best is None or scores[slot] > scores[best]):
            best = slot
    return best


def local_peak(profile, address):
    """amp(n) >= amp(n + k) for k = -2, -1, 1, 2, addresses mod 1024."""
    amplitude = txid_amplitude(profile[address])
    return all(amplitude >= txid_amplitude(profile[(address + k) & 1023]) for k in (-2, -1, 1, 2))


def txid_check(profile, entries, table, threshold, offset=0):
    """Step i checks list entry i at profile address delay - offset. The entry is confirmed with the best
    enabled slot when it is a local peak and score * 16 >= amplitude * TXID_THRESHOLD[7:0]."""
    threshold &= 0xFF
    for entry in entries:
        if not entry["valid"]:
            continue
        address = (entry["delay"] - offset) & 1023
        if not local_peak(profile, address):
            continue
        scores = txid_scores(profile, address, table)
        slot = best_slot(scores, table)
        if slot is not None and 16 * scores[slot] >= threshold * txid_amplitude(profile[address]):
            entry.update(confirmed=1, slot=slot)
    return entries


# Result words

def header_word(run_number, l_last, fft, pattern, depth=PEAK_DEPTH):
    return ((0xA << 60) | ((run_number & 0xFFFF) << 44) | ((l_last & 0xFFF) << 32)
            | ((fft & 3) << 30) | ((pattern & 7) << 27) | ((depth & 31) << 22))


def entry_word(group, entry):
    return ((group << 60) | (entry["valid"] << 59) | (entry["confirmed"] << 58) | (entry["slot"] << 54)
            | (entry["delay"] << 32) | entry["level"])


def entry_register(entry):
    """LIST_Gx_ENTRY[i] read value."""
    return (entry["valid"] << 31) | (entry["confirmed"] << 30) | (entry["slot"] << 26) | entry["delay"]


def run_words(run_number, run, depth=PEAK_DEPTH):
    words = [header_word(run_number, run["l_last"], run["fft"], run["pattern"], depth)]
    for group in (1, 2):
        words += [entry_word(group, entry) for entry in run["lists"][group]]
    return words


# One run

def compute_run(store, fft, pattern, l_last, registers, depth=PEAK_DEPTH):
    carriers = time_interpolate(store, fft, pattern, l_last)
    lanes = frequency_interpolate(carriers)
    transformed = [transform(bank_write_order(lane)) for lane in lanes]
    lane_length = len(carriers) // 2
    offset = delay_offset(lane_length)
    profiles = separate(*transformed, lane_length)
    run = {"fft": fft, "pattern": pattern, "l_last": l_last, "carriers": carriers,
           "lanes": dict(zip((1, 2), lanes)), "transformed": dict(zip((1, 2), transformed)),
           "profiles": {}, "lists": {}, "offset": offset}
    for group, profile in zip((1, 2), profiles):
        run["profiles"][group] = profile
        run["lists"][group] = peak_search(profile, registers.level_threshold, depth, offset, lane_length)
    for group in (1, 2):
        txid_check(run["profiles"][group], run["lists"][group], registers.table(group),
                   registers.txid_threshold, offset)
    return run


# Registers

class Registers:
    def __init__(self, depth=PEAK_DEPTH):
        self.depth = depth
        self.values = {ADDR_CONTROL: 0, ADDR_LEVEL_THRESHOLD: 0, ADDR_TXID_THRESHOLD: TXID_THRESHOLD_RESET}
        for group in (1, 2):
            for slot in range(16):
                self.values[ADDR_TXID_TABLE[group] + 4 * slot] = 0
        self.run_count = 0
        self.lists = {group: [empty_entry() for _ in range(depth)] for group in (1, 2)}

    masks = {ADDR_CONTROL: 0x77, ADDR_LEVEL_THRESHOLD: 0xFFFFFFFF, ADDR_TXID_THRESHOLD: 0xFF}

    def write(self, address, data):
        address &= 0xFFFC
        if address in (ADDR_DROP_COUNT, ADDR_OVERRUN_COUNT):
            return
        if address in self.values:
            self.values[address] = data & self.masks.get(address, 0x8000FFFF)

    def read(self, address):
        address &= 0xFFFC
        if address == ADDR_ID:
            return ID_VALUE | self.depth
        if address == ADDR_RUN_COUNT:
            return self.run_count & 0xFFFF
        if address in self.values:
            return self.values[address]
        for group in (1, 2):
            offset = address - ADDR_LIST[group]
            if 0 <= offset < 8 * self.depth:
                entry = self.lists[group][offset // 8]
                return entry["level"] if offset % 8 == 0 else entry_register(entry)
        return 0

    @property
    def control(self):
        value = self.values[ADDR_CONTROL]
        return value & 1, (value >> 1) & 3, (value >> 4) & 7

    @property
    def level_threshold(self):
        return self.values[ADDR_LEVEL_THRESHOLD]

    @property
    def txid_threshold(self):
        return self.values[ADDR_TXID_THRESHOLD]

    def table(self, group):
        return [self.values[ADDR_TXID_TABLE[group] + 4 * slot] for slot in range(16)]


# Whole block

class Tlde:
    """Carrier-level model: feed symbols and register writes in order, collect the runs."""

    def __init__(self, depth=PEAK_DEPTH):
        self.depth = depth
        self.registers = Registers(depth)
        self.store = PilotStore()
        self.frame = None
        self.d = 0
        self.runs = []

    def write(self, address, data):
        self.registers.write(address, data)

    def read(self, address):
        return self.registers.read(address)

    def symbol(self, frame_first, pn, carriers):
        """One data symbol; carriers maps k to (re, im) and needs at least every scattered pilot."""
        if frame_first:
            _, fft, pattern = self.registers.control
            self.frame = (fft, pattern)
            self.d = 0
        elif self.frame is not None:
            self.d = min(self.d + 1, 4095)
        if self.frame is None or self.frame[0] == 3:
            return None
        fft, pattern = self.frame
        l = symbol_index(fft, self.d)
        dx, dy = pattern_spacing(pattern)
        for k in pilot_carriers(fft, pattern, l):
            location = store_location(k // dx, l, fft, pattern)
            if location is None:
                continue
            re, im = sign_strip(*carriers[k], reference_sign(k, pn))
            self.store.write(*location, re, im)
        enable = self.registers.control[0]
        if not (enable and self.d % 2 == 1 and self.d >= 2 * dy - 1):
            return None
        l_last = l & 0xFFF
        run = compute_run(self.store, fft, pattern, l_last, self.registers, self.depth)
        self.registers.run_count += 1
        self.registers.lists = run["lists"]
        self.runs.append(run)
        return run
