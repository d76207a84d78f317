import math
from dataclasses import dataclass, field

FRAME = 1024
PASSES = 5
ARM = 6
REARM = {2: 3136, 1: 3648}

FLAG_NO_SIGNAL = 1
FLAG_MISALIGN = 2
FLAG_TIMEOUT = 4
FLAG_ABORT = 8


class CaptureStalled(Exception):
    pass


# rounding and saturation

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_real(value, guard=1e-9):
    magnitude = abs(value)
    assert abs(magnitude - math.floor(magnitude) - 0.5) > guard, value
    rounded = math.floor(magnitude + 0.5)
    return -rounded if value < 0 else rounded


def rnd_div(numerator, denominator):
    sign = -1 if (numerator < 0) != (denominator < 0) else 1
    magnitude = (2 * abs(numerator) + abs(denominator)) // (2 * abs(denominator))
    return sign * magnitude


# sample packing

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unpack_sample(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_sample(sample):
    re, im = sample
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


# addressing

def digit_reverse(index):
    reversed_index = 0
    for _ in range(PASSES):
        reversed_index = (reversed_index << 2) | (index & 3)
        index >>= 2
    return reversed_index


def bank_of(index):
    total = 0
    for _ in range(PASSES):
        total += index & 3
        index >>= 2
    return total & 3


def twiddle_table():
    table = []
    for t in range(768):
        angle = 2 * math.pi * t / FRAME
        wr = sat(round_real(math.cos(angle) * 32768), 16)
        wi = sat(round_real(-math.sin(angle) * 32768), 16)
        table.append((wr, wi))
    return table


TWIDDLES = twiddle_table()


def butterfly_positions(pass_index, m):
    group = 4 ** (PASSES - pass_index)
    quarter = group // 4
    j = m % quarter
    base = (m // quarter) * group
    positions = [base + j + k * quarter for k in range(4)]
    twiddle_indices = [k * j * 4 ** pass_index for k in range(4)]
    return positions, twiddle_indices


PASS_SCHEDULE = [
    [butterfly_positions(pass_index, m) for m in range(FRAME // 4)]
    for pass_index in range(PASSES)
]


# radix-4 butterfly

def butterfly(samples, twiddles):
    (a0r, a0i), (a1r, a1i), (a2r, a2i), (a3r, a3i) = samples
    sums = (
        (a0r + a1r + a2r + a3r, a0i + a1i + a2i + a3i),
        (a0r + a1i - a2r - a3i, a0i - a1r - a2i + a3r),
        (a0r - a1r + a2r - a3r, a0i - a1i + a2i - a3i),
        (a0r - a1i - a2r + a3i, a0i + a1r - a2i - a3r),
    )
    quarter = [(sat(rnd(re, 2), 16), sat(rnd(im, 2), 16)) for re, im in sums]
    outputs = [quarter[0]]
    for (ur, ui), (wr, wi) in zip(quarter[1:], twiddles):
        re = ur * wr - ui * wi
        im = ur * wi + ui * wr
        outputs.append((sat(rnd(re, 15), 16), sat(rnd(im, 15), 16)))
    return outputs


def fft_pass(frame, pass_index):
    result = list(frame)
    for positions, twiddle_indices in PASS_SCHEDULE[pass_index]:
        samples = [frame[p] for p in positions]
        twiddles = [TWIDDLES[t] for t in twiddle_indices[1:]]
        for p, value in zip(positions, butterfly(samples, twiddles)):
            result[p] = value
    return result


def fft_forward(frame):
    assert len(frame) == FRAME
    for pass_index in range(PASSES):
        frame = fft_pass(frame, pass_index)
    return frame


def swap(frame):
    return [(im, re) for re, im in frame]


def fft_inverse(frame):
    return swap(fft_forward(swap(frame)))


# cross-spectrum

def cross_product(rx_sample, tx_sample):
    rr, ri = rx_sample
    tr, ti = tx_sample
    return (rnd(rr * tr + ri * ti, 4), rnd(ri * tr - rr * ti, 4))


def cross_spectrum(rx_frame, tx_frame, accumulator=None):
    products = [cross_product(r, t) for r, t in zip(rx_frame, tx_frame)]
    if accumulator is None:
        return products
    return [(ar + cr, ai + ci) for (ar, ai), (cr, ci) in zip(accumulator, products)]


def largest_component(accumulator):
    return max(max(abs(re), abs(im)) for re, im in accumulator)


# normalization

def block_exponent(largest):
    return largest.bit_length() - 15


def scale(value, exponent):
    if exponent > 0:
        return sat(rnd(value, exponent), 16)
    return value << -exponent


def normalize(accumulator, largest):
    if largest == 0:
        raise ValueError("no signal")
    exponent = block_exponent(largest)
    frame = [None] * FRAME
    for position, (re, im) in enumerate(accumulator):
        frame[digit_reverse(position)] = (scale(re, exponent), scale(im, exponent))
    return exponent, frame


# peak and fine delay

def power(sample):
    re, im = sample
    return re * re + im * im


def lag_value(frame, lag):
    return frame[digit_reverse(lag % FRAME)]


def peak(frame):
    best_lag = 0
    best_power = -1
    for lag in range(FRAME):
        candidate = power(lag_value(frame, lag))
        if candidate > best_power:
            best_lag = lag
            best_power = candidate
    return best_lag, lag_value(frame, best_lag), best_power


def parabola_fraction(before, center, after):
    denominator = before - 2 * center + after
    if denominator == 0:
        return 0
    return rnd_div(128 * (before - after), denominator)


def fine(frame, lag):
    before = power(lag_value(frame, lag - 1))
    center = power(lag_value(frame, lag))
    after = power(lag_value(frame, lag + 1))
    return parabola_fraction(before, center, after)


CORDIC_ANGLES = [round_real(math.atan(2.0 ** -i) * 32768 / math.pi) for i in range(16)]


def cordic_phase(x, y):
    if x == 0 and y == 0:
        return 0
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    x *= 4
    y *= 4
    for i in range(16):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ANGLES[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ANGLES[i]
    return ((angle + 32768) % 65536) - 32768


# result word

def pack_result(delay=0, fraction=0, phase=0, exponent=0, flags=0):
    assert 0 <= delay < FRAME and -128 <= fraction <= 128
    word = delay
    word |= (fraction & 0x1FF) << 16
    word |= (phase & 0xFFFF) << 32
    word |= (exponent & 0x3F) << 48
    word |= (flags & 0xF) << 56
    return word


def unpack_result(word):
    return {
        "delay": word & 0x3FF,
        "fraction": to_signed(word >> 16, 9),
        "phase": to_signed(word >> 32, 16),
        "exponent": to_signed(word >> 48, 6),
        "flags": (word >> 56) & 0xF,
    }


def dsp_result(accumulator, rx_frame):
    largest = largest_component(accumulator)
    if largest == 0:
        return pack_result(flags=FLAG_NO_SIGNAL), FLAG_NO_SIGNAL, rx_frame
    exponent, natural = normalize(accumulator, largest)
    lags = fft_inverse(natural)
    delay, value, _ = peak(lags)
    fraction = fine(lags, delay)
    phase = cordic_phase(*value)
    return pack_result(delay, fraction, phase, exponent), 0, lags


# capture timing

@dataclass
class Config:
    start_time: int = 0
    interval: int = 0
    captures: int = 0
    timeout: int = 0
    ts0: int = 0
    ncyc: int = 0


@dataclass
class Capture:
    start: int
    first: int = None
    last: int = None
    tx_beats: list = field(default_factory=list)
    rx_beats: list = field(default_factory=list)


def target_of(config, k):
    return (config.start_time + k * config.interval) & 0xFFFFFFFF


def start_cycle(arm_cycle, ts0, target):
    behind = (ts0 + arm_cycle - target) & 0xFFFFFFFF
    if behind < 1 << 31:
        return arm_cycle
    return arm_cycle + (1 << 32) - behind


class Streams:
    def __init__(self, ncyc, valid=None):
        self.ncyc = ncyc
        if valid is None:
            valid = [3] * ncyc
        assert len(valid) == ncyc
        self.valid = valid
        self.tx_count = [0]
        self.rx_count = [0]
        for bits in valid:
            self.tx_count.append(self.tx_count[-1] + (bits & 1))
            self.rx_count.append(self.rx_count[-1] + ((bits >> 1) & 1))

    def at(self, cycle):
        if 0 <= cycle < self.ncyc:
            bits = self.valid[cycle]
            return bits & 1, (bits >> 1) & 1
        return 0, 0

    def tx_beat(self, cycle):
        return self.tx_count[min(cycle, self.ncyc)]

    def rx_beat(self, cycle):
        return self.rx_count[min(cycle, self.ncyc)]


def run_capture(config, streams, start):
    capture = Capture(start)
    tx_idle = 0
    rx_idle = 0
    cycle = start
    while True:
        tx_valid, rx_valid = streams.at(cycle)
        tx_taken = tx_valid and len(capture.tx_beats) < FRAME
        if tx_taken:
            if capture.first is None:
                capture.first = cycle
            capture.tx_beats.append(streams.tx_beat(cycle))
        rx_taken = rx_valid and capture.first is not None and len(capture.rx_beats) < FRAME
        if rx_taken:
            capture.rx_beats.append(streams.rx_beat(cycle))

        flags = 0
        if capture.first is not None:
            if not 0 <= len(capture.tx_beats) - len(capture.rx_beats) <= 1:
                flags |= FLAG_MISALIGN
        if config.timeout:
            tx_idle = 0 if tx_taken else tx_idle + 1
            rx_idle = 0 if rx_taken else rx_idle + 1
            tx_short = len(capture.tx_beats) < FRAME
            rx_short = len(capture.rx_beats) < FRAME
            if (tx_short and tx_idle >= config.timeout) or (rx_short and rx_idle >= config.timeout):
                flags |= FLAG_TIMEOUT
        if flags:
            capture.last = cycle
            return capture, flags

        if len(capture.tx_beats) == FRAME and len(capture.rx_beats) == FRAME:
            capture.last = cycle
            return capture, 0

        # no data after ncyc, so only a timeout can end the capture
        if cycle >= streams.ncyc and not config.timeout:
            raise CaptureStalled("capture at cycle %d never completes" % start)
        cycle += 1


def capture_timing(config, valid=None, lanes=2):
    streams = Streams(config.ncyc, valid)
    captures = []
    arm = ARM
    for k in range(config.captures + 1):
        start = start_cycle(arm, config.ts0, target_of(config, k))
        capture, flags = run_capture(config, streams, start)
        captures.append(capture)
        if flags:
            return captures, flags
        arm = capture.last + REARM[lanes]
    return captures, 0


# estimate

@dataclass
class Estimate:
    word: int
    flags: int
    start_cycles: list
    last_cycles: list
    tx_frame: list
    rx_frame: list
    accumulator_i: list
    accumulator_q: list

    @property
    def fields(self):
        return unpack_result(self.word)


def beat_sample(beats, index):
    return unpack_sample(beats[index]) if index < len(beats) else (0, 0)


def estimate(config, tx_beats, rx_beats, valid=None, lanes=2):
    captures, flags = capture_timing(config, valid, lanes)
    tx_frame = [(0, 0)] * FRAME
    rx_frame = [(0, 0)] * FRAME
    accumulator = [(0, 0)] * FRAME

    for number, capture in enumerate(captures):
        for n, index in enumerate(capture.tx_beats):
            tx_frame[n] = beat_sample(tx_beats, index)
        for n, index in enumerate(capture.rx_beats):
            rx_frame[n] = beat_sample(rx_beats, index)
        if flags and number == len(captures) - 1:
            break
        tx_frame = fft_forward(tx_frame)
        rx_frame = fft_forward(rx_frame)
        accumulator = cross_spectrum(rx_frame, tx_frame, accumulator if number else None)

    if flags:
        word = pack_result(flags=flags)
    else:
        word, flags, rx_frame = dsp_result(accumulator, rx_frame)

    return Estimate(
        word=word,
        flags=flags,
        start_cycles=[capture.start for capture in captures],
        last_cycles=[capture.last for capture in captures],
        tx_frame=tx_frame,
        rx_frame=rx_frame,
        accumulator_i=[re for re, _ in accumulator],
        accumulator_q=[im for _, im in accumulator],
    )
