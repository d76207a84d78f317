#!/usr/bin/env python3
import cmath
import os
import random
import shutil
import sys

import ede_model as model
from ede_model import FRAME

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
HISTORY = 256
SLACK = 5
QUARTER = 8192


def clip(value):
    return model.sat(round(value), 16)


def white(rng, count, sigma=QUARTER):
    return [complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for _ in range(count)]


class Signals:
    def __init__(self, tx, rx):
        self.tx = tx
        self.rx = rx

    def beats(self, valid, ncyc):
        tx_beats = []
        rx_beats = []
        for cycle in range(ncyc):
            bits = 3 if valid is None else valid[cycle]
            if bits & 1:
                tx_beats.append(self.sample(self.tx, cycle))
            if bits & 2:
                rx_beats.append(self.sample(self.rx, cycle))
        return tx_beats, rx_beats

    @staticmethod
    def sample(values, cycle):
        value = values[cycle + HISTORY]
        return model.pack_sample((clip(value.real), clip(value.imag)))


# stream values are indexed by cycle, so a gap loses its sample slot
def echo(rng, ncyc, taps, noise=64.0, tx=None):
    count = ncyc + HISTORY
    if tx is None:
        tx = white(rng, count)
    rx = []
    for index in range(count):
        value = complex(rng.gauss(0, noise), rng.gauss(0, noise)) if noise else 0j
        for delay, gain in taps:
            if index >= delay:
                value += gain * tx[index - delay]
        rx.append(value)
    return Signals(tx, rx)


class Case:
    def __init__(self, name, description, config, tx_beats, rx_beats, valid=None):
        self.name = name
        self.description = description
        self.config = config
        self.tx_beats = tx_beats
        self.rx_beats = rx_beats
        self.valid = valid
        self.result = model.estimate(config, tx_beats, rx_beats, valid)

    @property
    def expect_kind(self):
        return 1 if self.result.flags else 0

    def write(self, root):
        folder = os.path.join(root, self.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)

        config = self.config
        words = [config.start_time, config.interval, config.captures, config.timeout, config.ts0,
                 config.ncyc, 0 if self.valid is None else 1, self.expect_kind]
        write_words(os.path.join(folder, "config.hex"), words)
        write_words(os.path.join(folder, "tx.hex"), self.tx_beats)
        write_words(os.path.join(folder, "rx.hex"), self.rx_beats)
        if self.valid is not None:
            with open(os.path.join(folder, "valid.hex"), "w") as handle:
                handle.write("".join("%x\n" % bits for bits in self.valid))

        result = self.result
        expect = [result.word >> 32, result.word & 0xFFFFFFFF]
        if self.expect_kind == 0:
            expect += [model.pack_sample(sample) for sample in result.tx_frame]
            expect += [model.pack_sample(sample) for sample in result.rx_frame]
            expect += [value & 0xFFFFFFFF for value in result.accumulator_i]
            expect += [value & 0xFFFFFFFF for value in result.accumulator_q]
        write_words(os.path.join(folder, "expect.hex"), expect)

    def summary(self):
        fields = self.result.fields
        flags = [name for bit, name in ((1, "NO_SIGNAL"), (2, "MISALIGN"), (4, "TIMEOUT"), (8, "ABORT")) if fields["flags"] & bit]
        return "%-10s delay %4d fraction %4d phase %6d exponent %3d flags %-9s starts %s" % (
            self.name, fields["delay"], fields["fraction"], fields["phase"], fields["exponent"],
            ",".join(flags) or "-", " ".join(str(start) for start in self.result.start_cycles))


def write_words(path, words):
    with open(path, "w") as handle:
        handle.write("".join("%08x\n" % (word & 0xFFFFFFFF) for word in words))


# ncyc ends a few cycles after the last capture
def trimmed(config, valid_for, lanes=2):
    long_config = model.Config(**vars(config))
    long_config.ncyc = 1 << 20
    captures, _ = model.capture_timing(long_config, valid_for(long_config.ncyc), lanes)
    config.ncyc = captures[-1].last + 1 + SLACK
    return config


def windows(captures, before=8, after=4):
    spans = [(capture.start - before, capture.last + after) for capture in captures]

    def valid_for(ncyc):
        valid = [0] * ncyc
        for low, high in spans:
            for cycle in range(max(low, 0), min(high + 1, ncyc)):
                valid[cycle] = 3
        return valid

    return valid_for


def delay_case(name, description, seed, taps, start_offset=0, captures=0, ts0=0x3A5C_0000):
    rng = random.Random(seed)
    config = model.Config(start_time=ts0 + start_offset, captures=captures, ts0=ts0)
    config = trimmed(config, lambda ncyc: None)
    signals = echo(rng, config.ncyc, taps)
    tx_beats, rx_beats = signals.beats(None, config.ncyc)
    return Case(name, description, config, tx_beats, rx_beats)


# workload and delay cases

def workload():
    taps = [(37, 0.6 * cmath.exp(0.7j)), (41, 0.25 * cmath.exp(-1.9j))]
    return delay_case("workload", "four captures of a two-path echo at 37 and 41, targets reached", 101, taps, captures=3)


def capture1():
    return delay_case("capture1", "one capture, echo at 100, target 20 cycles ahead", 102, [(100, 0.8 * cmath.exp(-2.4j))], start_offset=20)


def loopback(delay):
    rng = random.Random(103 + delay)
    config = trimmed(model.Config(start_time=0x0000_1000, ts0=0x0000_1000), lambda ncyc: None)
    signals = echo(rng, config.ncyc, [(delay, 1.0)], noise=0)
    tx_beats, rx_beats = signals.beats(None, config.ncyc)
    case = Case("loopback%d" % delay, "rx equals tx delayed by %d samples" % delay, config, tx_beats, rx_beats)
    assert case.result.fields["delay"] == delay and case.result.fields["fraction"] == 0
    return case


def peak_case(lag, taps, seed):
    case = delay_case("peak%d" % lag, "peak at lag %d, neighbors in one bank" % lag, seed, taps)
    assert case.result.fields["delay"] == lag
    return case


# scheduled captures

def windowed_case(name, description, seed, taps, config):
    long_config = model.Config(**vars(config))
    long_config.ncyc = 1 << 20
    plan, _ = model.capture_timing(long_config, None)
    valid_for = windows(plan)
    config.ncyc = plan[-1].last + 1 + SLACK
    valid = valid_for(config.ncyc)
    signals = echo(random.Random(seed), config.ncyc, taps)
    tx_beats, rx_beats = signals.beats(valid, config.ncyc)
    case = Case(name, description, config, tx_beats, rx_beats, valid)
    assert case.result.start_cycles == [capture.start for capture in plan]
    return case


def capture8():
    ts0 = 0x0123_4000
    config = model.Config(start_time=ts0 + 200, interval=5000, captures=7, timeout=16, ts0=ts0)
    taps = [(300, 0.5 * cmath.exp(1.2j)), (301, 0.3 * cmath.exp(1.2j))]
    return windowed_case("capture8", "eight captures 5000 cycles apart, streams idle between them", 104, taps, config)


def wrap():
    start = 0xFFFF_0000
    config = model.Config(start_time=start, interval=0x8000, captures=3, ts0=start + 1 - model.ARM)
    case = windowed_case("wrap", "targets straddle the timestamp wrap, target 0 one tick behind", 105, [(58, 0.7 * cmath.exp(3.0j))], config)
    assert case.result.start_cycles == [model.ARM] + [model.ARM - 1 + k * 0x8000 for k in range(1, 4)]
    return case


# stream faults

def gaps():
    ts0 = 0x0000_8000
    config = model.Config(start_time=ts0, captures=3, ts0=ts0, ncyc=1 << 16)
    valid = [3] * config.ncyc

    # one gap per capture at sample 0, 512 or 1023, on tx or rx
    plan = [[(1, 0), (2, 512)], [(2, 0)], [(2, 1023)], [(1, 512)]]
    for number, holes in enumerate(plan):
        captures, _ = model.capture_timing(config, valid)
        first = captures[number].first
        for stream, sample in holes:
            valid[first + sample] &= ~stream
            if sample == 0 and stream == 1:
                first += 1

    captures, flags = model.capture_timing(config, valid)
    config.ncyc = captures[-1].last + 1 + SLACK
    valid = valid[:config.ncyc]
    signals = echo(random.Random(106), config.ncyc, [(70, 0.6)])
    tx_beats, rx_beats = signals.beats(valid, config.ncyc)
    case = Case("gaps", "one-stream gaps at samples 0, 512 and 1023, the last tx gap misaligns", config, tx_beats, rx_beats, valid)
    assert case.result.flags == model.FLAG_MISALIGN and len(case.result.start_cycles) == 4
    return case


def stuck():
    ts0 = 0x0000_9000
    config = model.Config(start_time=ts0, timeout=200, ts0=ts0)
    first = model.ARM

    # rx stops after sample 299 and tx after sample 300, so the frames never misalign
    ncyc = first + 300 + 200 + SLACK
    valid = [3] * (first + 300) + [1] + [0] * (ncyc - first - 301)
    config.ncyc = ncyc
    signals = echo(random.Random(107), ncyc, [(12, 0.5)])
    tx_beats, rx_beats = signals.beats(valid, ncyc)
    case = Case("stuck", "rx stuck low from sample 300, timeout 200 cycles", config, tx_beats, rx_beats, valid)
    assert case.result.flags == model.FLAG_TIMEOUT
    return case


def zero():
    rng = random.Random(108)
    config = trimmed(model.Config(start_time=0x0000_A000, ts0=0x0000_A000), lambda ncyc: None)
    signals = echo(rng, config.ncyc, [], noise=QUARTER, tx=[0j] * (config.ncyc + HISTORY))
    tx_beats, rx_beats = signals.beats(None, config.ncyc)
    case = Case("zero", "tx all zero, rx noise", config, tx_beats, rx_beats)
    assert case.result.flags == model.FLAG_NO_SIGNAL
    return case


# peak shapes

def plateau():
    # period-4 streams give exactly repeated lags, with lags 1023, 0 and 1 equal and lag 2 lower
    tx_pattern = [8192, 0, 0, 0]
    rx_pattern = [complex(4096, 4096), complex(4096, -4096), complex(1024, 1024), complex(-4096, 4096)]
    config = trimmed(model.Config(start_time=0x0000_B000, ts0=0x0000_B000), lambda ncyc: None)
    count = config.ncyc + HISTORY
    tx = [complex(tx_pattern[(index - HISTORY) % 4]) for index in range(count)]
    rx = [rx_pattern[(index - HISTORY) % 4] for index in range(count)]
    signals = Signals(tx, rx)
    tx_beats, rx_beats = signals.beats(None, config.ncyc)
    case = Case("plateau", "three equal magnitudes at the peak, lag 0 wins the tie", config, tx_beats, rx_beats)
    powers = [model.power(model.lag_value(case.result.rx_frame, lag)) for lag in (1023, 0, 1, 2)]
    assert powers[0] == powers[1] == powers[2] > powers[3]
    assert case.result.fields["delay"] == 0 and case.result.fields["fraction"] == 0
    return case


def evenodd():
    ts0 = 0x0000_C000
    delay = 45
    config = model.Config(start_time=ts0 + 40, interval=6001, captures=3, timeout=3, ts0=ts0)

    def valid_for(ncyc):
        return [1 if cycle % 2 == 0 else 2 for cycle in range(ncyc)]

    config = trimmed(config, valid_for)
    valid = valid_for(config.ncyc)

    # a rx beat trails its tx beat by one cycle, so 2 x delay + 1 cycles give the delay in samples
    signals = echo(random.Random(109), config.ncyc, [(2 * delay + 1, 0.7 * cmath.exp(0.4j))])
    tx_beats, rx_beats = signals.beats(valid, config.ncyc)
    case = Case("evenodd", "tx in even cycles, rx in odd cycles, odd interval", config, tx_beats, rx_beats, valid)
    assert case.result.fields["delay"] == delay
    assert len({start % 2 for start in case.result.start_cycles}) == 2
    for start in case.result.start_cycles:
        single = model.Config(start_time=ts0 + start, timeout=3, ts0=ts0, ncyc=config.ncyc)
        assert model.estimate(single, tx_beats, rx_beats, valid).fields["delay"] == delay
    return case


def build():
    return [
        workload(),
        capture1(),
        capture8(),
        loopback(0),
        loopback(37),
        wrap(),
        gaps(),
        stuck(),
        zero(),
        plateau(),
        peak_case(15, [(15, 0.6 * cmath.exp(0.5j)), (16, 0.4 * cmath.exp(0.5j))], 110),
        peak_case(16, [(15, 0.4 * cmath.exp(-1.0j)), (16, 0.6 * cmath.exp(-1.0j))], 111),
        peak_case(96, [(95, 0.25), (96, 0.7), (97, 0.1)], 112),
        evenodd(),
    ]


def main():
    root = os.path.normpath(sys.argv[1] if len(sys.argv) > 1 else CASES_DIR)
    os.makedirs(root, exist_ok=True)
    cases = build()
    for case in cases:
        case.write(root)
        print(case.summary())
    with open(os.path.join(root, "cases.txt"), "w") as handle:
        handle.write("".join("%s %s\n" % (case.name, case.description) for case in cases))


if __name__ == "__main__":
    main()
