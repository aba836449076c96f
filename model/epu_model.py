import math
from dataclasses import dataclass

import numpy as np

# SIZES
W = 20
SAMPLES = 4096
POINTS = 2048
BINS = 2048
PASSES = 11
WORDS = 1024
LOAD_SHIFT = 38 - W

# CONTROL BITS
CTRL_ENABLE = 1 << 0
CTRL_MAP_EN = 1 << 3
CTRL_STREAM_EN = 1 << 4
CTRL_LARGEST = 1 << 5
CTRL_IRQ_EN = 1 << 6

# CONSTANT TABLES
CORR = (3, 9, 14, 17, 20, 21, 22, 22, 21, 20, 18, 16, 13, 10, 6, 2)
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CENTRE_TURN = 32760


def round_half_up(value):
    return math.floor(value + 0.5)


LOGN = {n: round_half_up(512 * math.log2(n)) for n in range(1, 65)}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def check_width(bits, *parts):
    for part in parts:
        if part.min() < -(1 << (bits - 1)) or part.max() >= 1 << (bits - 1):
            raise OverflowError(f"value outside {bits} bits")


# HOST TABLES
def hann_window():
    return [round_half_up(65535 * 0.5 * (1 - math.cos(2 * math.pi * (n + 0.5) / SAMPLES)))
            for n in range(POINTS)]


def pack_halves(low, high):
    return [(a & 0xFFFF) | (b & 0xFFFF) << 16 for a, b in zip(low, high)]


def unpack_halves(words):
    words = np.asarray(words, dtype=np.int64)
    return words & 0xFFFF, (words >> 16) & 0xFFFF


def window_words(window):
    return pack_halves(window[0::2], window[1::2])


def twiddle_words():
    # S[1022] and S[1023] round to 65536 like C[0] to C[2], so both halves
    # are limited to 65535 to fit their 16-bit fields.
    angle = [2 * math.pi * m / SAMPLES for m in range(WORDS)]
    cosine = [min(65535, round_half_up(65536 * math.cos(a))) for a in angle]
    sine = [min(65535, round_half_up(65536 * math.sin(a))) for a in angle]
    return pack_halves(cosine, sine)


def twiddle(t, twid):
    t = np.asarray(t, dtype=np.int64)
    if t.min() < 0 or t.max() >= 2 * WORDS:
        raise ValueError("twiddle index outside 0 to 2047")
    low, high = unpack_halves(twid)
    quadrant = t >> 10
    m = t & (WORDS - 1)
    c = np.where(quadrant == 0, low[m], -high[m])
    s = np.where(quadrant == 0, high[m], low[m])
    return c, s


@dataclass
class Tables:
    win: list
    twid: list
    map: list = None

    @classmethod
    def default(cls, map_words=None):
        return cls(window_words(hann_window()), twiddle_words(), map_words)


# ACCUMULATE
def accumulate(chirps):
    total = np.zeros(SAMPLES, dtype=np.int64)
    for chirp in chirps:
        chirp = np.asarray(chirp, dtype=np.int64)
        if chirp.shape != (SAMPLES,) or chirp.min() < -32768 or chirp.max() > 32767:
            raise ValueError("a chirp is 4096 samples of 16 bits")
        total += chirp
    check_width(32, total)
    return total


def acc_banks(total):
    return np.asarray(total, dtype=np.int64).reshape(WORDS, 4).T.copy()


# LOAD
def load(banks, win):
    k = np.arange(WORDS)
    w_even, w_odd = unpack_halves(win)

    def sample(n):
        return banks[n % 4, n // 4]

    re = np.empty(POINTS, dtype=np.int64)
    im = np.empty(POINTS, dtype=np.int64)
    re[k] = (sample(2 * k) * w_even) >> LOAD_SHIFT
    im[k] = (sample(2 * k + 1) * w_odd) >> LOAD_SHIFT
    re[POINTS - 1 - k] = (sample(4094 - 2 * k) * w_odd) >> LOAD_SHIFT
    im[POINTS - 1 - k] = (sample(4095 - 2 * k) * w_even) >> LOAD_SHIFT
    check_width(W, re, im)
    return re, im


# BLOCK FLOATING POINT
def block_shift(re, im):
    parts = np.concatenate([re, im])
    top2 = (parts >> (W - 2)) & 3
    top3 = (parts >> (W - 3)) & 7
    if np.any((top2 == 1) | (top2 == 2)):
        return 2
    if np.any((top3 != 0) & (top3 != 7)):
        return 1
    return 0


# FFT
PARITY = np.array([bin(i).count("1") & 1 for i in range(POINTS)], dtype=np.int64)
BITREV = np.array([int(f"{i:011b}"[::-1], 2) for i in range(POINTS)], dtype=np.int64)


def point_bank(index):
    return PARITY[index]


def point_address(index):
    return index >> 1


def butterfly_indices(p):
    s = PASSES - p
    h = 1 << s
    b = np.arange(WORDS)
    top = ((b >> s) << (s + 1)) | (b & (h - 1))
    exponent = (b & (h - 1)) << (10 - s)
    return top, top + h, exponent


class BankPairs:
    def __init__(self):
        self.re = np.zeros((2, 2, WORDS), dtype=np.int64)
        self.im = np.zeros((2, 2, WORDS), dtype=np.int64)

    def write(self, pair, index, re, im):
        bank, address = point_bank(index), point_address(index)
        self.re[pair, bank, address] = re
        self.im[pair, bank, address] = im

    def read(self, pair, index):
        bank, address = point_bank(index), point_address(index)
        return self.re[pair, bank, address], self.im[pair, bank, address]


@dataclass
class FftResult:
    re: np.ndarray
    im: np.ndarray
    shifts: list
    exponent: int
    pairs: BankPairs


def fft(re, im, first_shift, twid):
    pairs = BankPairs()
    everything = np.arange(POINTS)
    pairs.write(0, everything, re, im)
    shift = first_shift
    shifts = []

    for p in range(1, PASSES + 1):
        source, target = (p - 1) % 2, p % 2
        top, bottom, exponent = butterfly_indices(p)
        c, s = twiddle(2 * exponent, twid)
        a_re, a_im = pairs.read(source, top)
        b_re, b_im = pairs.read(source, bottom)
        a_re, a_im, b_re, b_im = a_re >> shift, a_im >> shift, b_re >> shift, b_im >> shift

        sum_re, sum_im = a_re + b_re, a_im + b_im
        d_re, d_im = a_re - b_re, a_im - b_im
        out_re = (d_re * c + d_im * s) >> 16
        out_im = (d_im * c - d_re * s) >> 16
        check_width(W, sum_re, sum_im, out_re, out_im)

        pairs.write(target, top, sum_re, sum_im)
        pairs.write(target, bottom, out_re, out_im)
        shifts.append(shift)
        shift = block_shift(*pairs.read(target, everything))

    z_re, z_im = pairs.read(1, BITREV)
    return FftResult(z_re, z_im, shifts, sum(shifts), pairs)


# SPLIT STEP
def split(z_re, z_im, twid):
    k = np.arange(BINS)
    partner = (POINTS - k) % POINTS
    c, s = twiddle(k, twid)
    even_re, even_im = z_re[k] + z_re[partner], z_im[k] - z_im[partner]
    odd_re, odd_im = z_re[k] - z_re[partner], z_im[k] + z_im[partner]
    turn_re = (c * odd_im - s * odd_re) >> 16
    turn_im = (c * odd_re + s * odd_im) >> 16
    x_re = (even_re + turn_re) >> 1
    x_im = (even_im - turn_im) >> 1
    check_width(W + 1, x_re, x_im)
    return x_re, x_im


# LOG MAGNITUDE
def log_power(x_re, x_im):
    result = []
    for re, im in zip(x_re.tolist(), x_im.tolist()):
        power = re * re + im * im
        if power == 0:
            result.append(0)
            continue
        lead = power.bit_length() - 1
        if lead >= 8:
            fraction = (power >> (lead - 8)) & 0xFF
        else:
            fraction = (power << (8 - lead)) & 0xFF
        result.append(256 * lead + fraction + CORR[fraction >> 4])
    return result


def curve(raw, exponent, chirps):
    offset = 512 * exponent - 512 * (W - 22) - LOGN[chirps]
    return [clamp(value + offset, 0, 65535) for value in raw]


def apply_map(levels, map_words):
    if map_words is None:
        return list(levels)
    low, high = unpack_halves(map_words)
    stored = np.empty(BINS, dtype=np.int64)
    stored[0::2], stored[1::2] = low, high
    return [max(0, level - int(entry)) for level, entry in zip(levels, stored)]


def curve_words(mapped):
    return pack_halves(mapped[0::2], mapped[1::2])


# ECHO SELECTION
def select_echo(mapped, threshold, largest):
    padded = [0] + list(mapped) + [0]
    candidates = [k for k in range(BINS)
                  if padded[k + 1] >= threshold
                  and padded[k + 1] >= padded[k]
                  and padded[k + 1] > padded[k + 2]]
    if not candidates:
        return None
    if largest:
        return max(candidates, key=lambda k: (mapped[k], -k))
    return candidates[0]


def interpolate(levels, k):
    # The offset points toward the larger neighbour, so num is taken as c - a.
    if 0 < k < BINS - 1:
        a, b, c = levels[k - 1], levels[k], levels[k + 1]
        if b >= a and b >= c and (b > a or b > c):
            num = c - a
            den = 2 * b - a - c
            delta = (128 * abs(num)) // den
            return 256 * k + (-delta if num < 0 else delta)
    return 256 * k


# PHASE TRACKER
def cordic_phase(x, y, angles=CORDIC_ANGLES):
    phase = 0
    if x < 0:
        x, y, phase = -x, -y, 32768
    for i, angle in enumerate(angles):
        if y >= 0:
            x, y, phase = x + (y >> i), y - (x >> i), phase + angle
        else:
            x, y, phase = x - (y >> i), y + (x >> i), phase - angle
    return phase % 65536


def centre_phase(phase, k):
    return (phase + CENTRE_TURN * k) % 65536


@dataclass
class Setup:
    chirps: int = 1
    threshold: int = 0
    phase_scale: int = 0
    alpha: int = 0
    beta: int = 0
    ctrl: int = 0

    @property
    def map_en(self):
        return bool(self.ctrl & CTRL_MAP_EN)

    @property
    def largest(self):
        return bool(self.ctrl & CTRL_LARGEST)


@dataclass
class Tracker:
    distance: int = 0
    rate: int = 0
    unwrapped: int = 0
    last_bin: int = 0
    last_phase: int = 0
    valid: bool = False

    def update(self, k, position, phase, setup):
        if k is None:
            self.valid = False
            return False, 0

        if not self.valid or abs(k - self.last_bin) > 1:
            self.distance = 256 * position
            self.unwrapped = 256 * position
            self.rate = 0
            step = 0
            seeded = True
        else:
            step = to_signed(phase - self.last_phase, 16)
            moved = (step * setup.phase_scale) >> 16
            self.unwrapped = (self.unwrapped + moved) % (1 << 32)
            predicted = self.distance + self.rate
            error = clamp(to_signed(self.unwrapped - predicted, 32), -32768, 32767)
            self.distance = (self.distance + self.rate + ((setup.alpha * error) >> 16)) % (1 << 32)
            self.rate = (self.rate + ((setup.beta * error) >> 16)) % (1 << 32)
            seeded = False

        self.last_bin, self.last_phase, self.valid = k, phase, True
        return seeded, step


# MEASUREMENT
@dataclass
class Measurement:
    number: int
    chirps: int
    total: np.ndarray
    first_shift: int
    fft: FftResult
    x_re: np.ndarray
    x_im: np.ndarray
    levels: list
    mapped: list
    echo: int
    position: int
    phase: int
    step: int
    seeded: bool
    distance: int
    rate: int

    @property
    def exponent(self):
        return self.fft.exponent

    def record(self):
        found = self.echo is not None
        info = (self.number & 0xFFFF) | found << 16 | self.seeded << 17 | (self.exponent & 0x1F) << 24
        if not found:
            return [info, self.distance, self.rate, 0, 0, 0]
        level = self.mapped[self.echo] | self.levels[self.echo] << 16
        phase = self.phase | (self.step & 0xFFFF) << 16
        return [info, self.distance, self.rate, self.position, level, phase]

    def curve_words(self):
        return curve_words(self.mapped)


class Epu:
    def __init__(self, tables):
        self.tables = tables
        self.tracker = Tracker()
        self.count = 0

    def measure(self, chirps, setup):
        if len(chirps) != setup.chirps:
            raise ValueError("a measurement takes exactly N chirps")
        total = accumulate(chirps)
        points = load(acc_banks(total), self.tables.win)
        first_shift = block_shift(*points)
        result = fft(*points, first_shift, self.tables.twid)
        x_re, x_im = split(result.re, result.im, self.tables.twid)
        levels = curve(log_power(x_re, x_im), result.exponent, setup.chirps)
        mapped = apply_map(levels, self.tables.map if setup.map_en else None)

        k = select_echo(mapped, setup.threshold, setup.largest)
        position = phase = 0
        if k is not None:
            position = interpolate(levels, k)
            phase = centre_phase(cordic_phase(int(x_re[k]), int(x_im[k])), k)
        seeded, step = self.tracker.update(k, position, phase, setup)

        number = self.count
        self.count += 1
        return Measurement(number, setup.chirps, total, first_shift, result, x_re, x_im,
                           levels, mapped, k, position, phase, step, seeded,
                           self.tracker.distance, self.tracker.rate)


def chirp_order(distinct, chirps, measurements):
    return [[(m * chirps + j) % distinct for j in range(chirps)] for m in range(measurements)]


def run(chirps, setup, measurements, tables):
    epu = Epu(tables)
    return [epu.measure([chirps[c] for c in order], setup)
            for order in chirp_order(len(chirps), setup.chirps, measurements)]


# FLOATING-POINT REFERENCE
def full_window(win):
    low, high = unpack_halves(win)
    half = np.empty(POINTS)
    half[0::2], half[1::2] = low, high
    return np.concatenate([half, half[::-1]]) / 65536


def float_spectrum(total, chirps, win):
    average = np.asarray(total, dtype=float) / chirps
    return np.fft.rfft(average * full_window(win))[:BINS]


def float_curve(total, chirps, win):
    power = np.abs(float_spectrum(total, chirps, win)) ** 2
    return 256 * np.log2(np.maximum(power, 1e-30))
