import cmath
import math
import random
import unittest

import ede_model as model
from ede_model import FRAME


def random_frame(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)) for _ in range(FRAME)]


def exact_dft(frame):
    roots = [cmath.exp(-2j * math.pi * n / FRAME) for n in range(FRAME)]
    values = [complex(re, im) for re, im in frame]
    spectrum = []
    for k in range(FRAME):
        total = 0j
        for n, value in enumerate(values):
            total += value * roots[(k * n) % FRAME]
        spectrum.append(total)
    return spectrum


def white_beats(rng, count, amplitude=8192):
    return [model.pack_sample((rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))) for _ in range(count)]


def delayed(beats, delay):
    return [0] * delay + beats[:len(beats) - delay]


def valid_with_gaps(ncyc, gaps):
    valid = [3] * ncyc
    for cycle, bits in gaps.items():
        valid[cycle] = bits
    return valid


class Rounding(unittest.TestCase):
    def test_ties_away_from_zero(self):
        cases = [(2, 2, 1), (-2, 2, -1), (6, 2, 2), (-6, 2, -2), (10, 2, 3), (-10, 2, -3),
                 (5, 2, 1), (-5, 2, -1), (7, 2, 2), (-7, 2, -2), (8, 4, 1), (-8, 4, -1),
                 (7, 4, 0), (-7, 4, 0), (3 << 14, 15, 2), (-(3 << 14), 15, -2), (-9, 0, -9)]
        for value, shift, expected in cases:
            self.assertEqual(model.rnd(value, shift), expected, (value, shift))

    def test_division(self):
        cases = [(1, 2, 1), (-1, 2, -1), (1, -2, -1), (-1, -2, 1), (3, -2, -2),
                 (128, 3, 43), (-128, 3, -43), (5, 10, 1), (4, 10, 0), (0, -7, 0)]
        for numerator, denominator, expected in cases:
            self.assertEqual(model.rnd_div(numerator, denominator), expected)

    def test_saturation(self):
        self.assertEqual(model.sat(40000, 16), 32767)
        self.assertEqual(model.sat(-40000, 16), -32768)
        self.assertEqual(model.sat(-32768, 16), -32768)

    def test_real_tie_is_refused(self):
        with self.assertRaises(AssertionError):
            model.round_real(2.5)
        self.assertEqual(model.round_real(-2.500001), -3)


class Addressing(unittest.TestCase):
    def test_digit_reverse(self):
        self.assertEqual(model.digit_reverse(1), 256)
        self.assertEqual(model.digit_reverse(4), 64)
        self.assertEqual(model.digit_reverse(0b1110010011), 0b1100011011)
        reversed_all = [model.digit_reverse(n) for n in range(FRAME)]
        self.assertEqual(sorted(reversed_all), list(range(FRAME)))
        for n in range(FRAME):
            self.assertEqual(model.digit_reverse(reversed_all[n]), n)

    def test_butterfly_banks_differ(self):
        for pass_index in range(model.PASSES):
            touched = []
            for m in range(FRAME // 4):
                positions, twiddle_indices = model.butterfly_positions(pass_index, m)
                self.assertEqual(len({model.bank_of(p) for p in positions}), 4)
                self.assertLess(max(twiddle_indices), 768)
                touched.extend(positions)
            self.assertEqual(sorted(touched), list(range(FRAME)))

    def test_twiddles(self):
        table = model.twiddle_table()
        self.assertEqual(table[0], (32767, 0))
        self.assertEqual(table[128], (23170, -23170))
        self.assertEqual(table[256], (0, -32768))
        self.assertEqual(table[512], (-32768, 0))
        for t, (wr, wi) in enumerate(table):
            for exact in (math.cos(2 * math.pi * t / FRAME) * 32768, -math.sin(2 * math.pi * t / FRAME) * 32768):
                self.assertGreater(abs(abs(exact) % 1 - 0.5), 1e-9)
            self.assertLessEqual(abs(wr - math.cos(2 * math.pi * t / FRAME) * 32768), 1.0)
            self.assertLessEqual(abs(wi + math.sin(2 * math.pi * t / FRAME) * 32768), 1.0)


class Transform(unittest.TestCase):
    # pass rounding and twiddle quantization stay below 3 lsb in every bin
    tolerance = 3.0

    def check_against_dft(self, frame):
        result = model.fft_forward(frame)
        reference = exact_dft(frame)
        for position, (re, im) in enumerate(result):
            expected = reference[model.digit_reverse(position)] / FRAME
            self.assertLess(abs(complex(re, im) - expected), self.tolerance, position)

    def test_forward_random(self):
        rng = random.Random(11)
        self.check_against_dft(random_frame(rng, 8192))
        self.check_against_dft(random_frame(rng, 16384))

    def test_forward_tone_and_impulse(self):
        tone = [(round(20000 * math.cos(2 * math.pi * 37 * n / FRAME)), round(20000 * math.sin(2 * math.pi * 37 * n / FRAME))) for n in range(FRAME)]
        self.check_against_dft(tone)
        impulse = [(0, 0)] * FRAME
        impulse[5] = (32767, -32768)
        self.check_against_dft(impulse)

    def test_inverse_of_forward(self):
        frame = random_frame(random.Random(12), 32768)
        spectrum = model.fft_forward(frame)
        natural = [spectrum[model.digit_reverse(k)] for k in range(FRAME)]
        lags = model.fft_inverse(natural)
        for n in range(FRAME):
            re, im = lags[model.digit_reverse(n)]
            self.assertLess(abs(complex(re, im) - complex(*frame[n]) / FRAME), 2.0)

    def test_butterfly_saturates(self):
        samples = [(32767, 0), (0, 32767), (-32768, 0), (0, -32768)]
        outputs = model.butterfly(samples, [(0, -32768), (32767, 0), (32767, 0)])
        self.assertEqual(outputs[0], (0, 0))
        self.assertEqual(outputs[1], (0, -32767))

    def test_unit_twiddle_still_rounds(self):
        samples = [(20000, -20000), (0, 0), (0, 0), (0, 0)]
        outputs = model.butterfly(samples, [model.TWIDDLES[0]] * 3)
        self.assertEqual(outputs[0], (5000, -5000))
        self.assertEqual(outputs[1], (5000, -5000))
        samples = [(32767, 0), (32767, 0), (32767, 0), (32767, 0)]
        outputs = model.butterfly(samples, [model.TWIDDLES[0]] * 3)
        self.assertEqual(outputs[0], (32767, 0))
        samples = [(32767, 0), (-32768, 0), (32767, 0), (-32768, 0)]
        outputs = model.butterfly(samples, [model.TWIDDLES[0]] * 3)
        self.assertEqual(outputs[2], (32766, 0))

    def test_cross_product(self):
        rng = random.Random(13)
        for _ in range(200):
            rx = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            tx = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            product = complex(*rx) * complex(*tx).conjugate() / 16
            re, im = model.cross_product(rx, tx)
            self.assertLessEqual(abs(re - product.real), 0.5)
            self.assertLessEqual(abs(im - product.imag), 0.5)
        self.assertEqual(model.cross_product((-32768, -32768), (-32768, -32768)), (2 ** 27, 0))
        self.assertEqual(model.cross_product((2, 2), (2, 2)), (1, 0))
        self.assertEqual(model.cross_product((-2, -2), (2, 2)), (-1, 0))

    def test_normalize_range(self):
        accumulator = [(0, 0)] * FRAME
        accumulator[1] = (1, -1)
        exponent, frame = model.normalize(accumulator, 1)
        self.assertEqual(exponent, -14)
        self.assertEqual(frame[256], (16384, -16384))
        accumulator[1] = (2 ** 30, -(2 ** 30))
        exponent, frame = model.normalize(accumulator, 2 ** 30)
        self.assertEqual(exponent, 16)
        self.assertEqual(frame[256], (16384, -16384))


class FineDelay(unittest.TestCase):
    def test_plateau_gives_zero(self):
        self.assertEqual(model.parabola_fraction(500, 500, 500), 0)

    def test_equal_neighbor(self):
        self.assertEqual(model.parabola_fraction(900, 900, 100), -128)
        self.assertEqual(model.parabola_fraction(100, 900, 900), 128)

    def test_equal_neighbor_across_wrap(self):
        lags = [(0, 0)] * FRAME
        lags[model.digit_reverse(0)] = (300, 400)
        lags[model.digit_reverse(1023)] = (-500, 0)
        lags[model.digit_reverse(1)] = (100, 0)
        delay, value, peak_power = model.peak(lags)
        self.assertEqual((delay, value, peak_power), (0, (300, 400), 250000))
        self.assertEqual(model.fine(lags, delay), -128)

    def test_cordic_phase(self):
        self.assertEqual(model.cordic_phase(0, 0), 0)
        self.assertEqual(model.cordic_phase(-32768, 0), -32768)
        self.assertEqual(model.cordic_phase(0, 20000), 16384)
        self.assertEqual(model.cordic_phase(0, -20000), -16384)
        self.assertEqual(model.cordic_phase(-20000, 1), -32768)

        # small vectors lose precision to the shifts, so the bound widens with 1/radius
        for step in range(-180, 180, 7):
            angle = math.radians(step + 0.3)
            for radius in (1000, 3000, 32767):
                x = round(radius * math.cos(angle))
                y = round(radius * math.sin(angle))
                expected = math.atan2(y, x) * 32768 / math.pi
                difference = (model.cordic_phase(x, y) - expected + 32768) % 65536 - 32768
                self.assertLess(abs(difference), 4 + 6000 / radius, (x, y))

    def test_pack_result(self):
        word = model.pack_result(delay=37, fraction=-1, phase=-32768, exponent=-14, flags=0)
        self.assertEqual(word, 0x0032_8000_01FF_0025)
        word = model.pack_result(delay=1023, fraction=128, phase=32767, exponent=16, flags=model.FLAG_TIMEOUT)
        self.assertEqual(word, 0x0410_7FFF_0080_03FF)
        self.assertEqual(model.unpack_result(word)["fraction"], 128)


class EndToEnd(unittest.TestCase):
    def loopback(self, delay, seed=21):
        beats = white_beats(random.Random(seed), 1040)
        config = model.Config(ncyc=1040)
        return model.estimate(config, beats, delayed(beats, delay))

    def test_loopback(self):
        for delay in (0, 37):
            result = self.loopback(delay)
            self.assertEqual(result.fields["delay"], delay)
            self.assertEqual(result.fields["fraction"], 0)
            self.assertEqual(result.fields["flags"], 0)
            self.assertEqual((result.start_cycles, result.last_cycles), ([6], [1029]))

    def test_wrong_expectation_fails(self):
        result = self.loopback(37)
        with self.assertRaises(AssertionError):
            self.assertEqual(result.fields["delay"], 38)

    def test_fractional_delay(self):
        rng = random.Random(22)
        coefficients = {k: cmath.rect(rng.uniform(0.5, 1.0), rng.uniform(0, 2 * math.pi)) for k in range(-100, 101)}

        def signal(t):
            return sum(c * cmath.exp(2j * math.pi * k * t / FRAME) for k, c in coefficients.items()) * 300

        def beat(value):
            return model.pack_sample((round(value.real), round(value.imag)))

        tx = [beat(signal(n)) for n in range(FRAME)]
        for offset in (0.3, -0.3):
            rx = [beat(signal(n - 20 - offset)) for n in range(FRAME)]
            result = model.estimate(model.Config(ncyc=FRAME + 6), tx[-6:] + tx, rx[-6:] + rx)
            fraction = result.fields["fraction"]
            self.assertEqual(result.fields["delay"], 20)
            self.assertGreater(fraction * offset, 0)
            self.assertLess(abs(fraction - offset * 256), 30)

    def test_zero_signal(self):
        beats = white_beats(random.Random(23), 1040)
        zeros = [0] * 1040
        for tx, rx in ((zeros, beats), (beats, zeros), (zeros, zeros)):
            result = model.estimate(model.Config(ncyc=1040), tx, rx)
            self.assertEqual(result.word, 1 << 56)
            self.assertEqual(result.flags, model.FLAG_NO_SIGNAL)

    def test_constant_signal_plateau(self):
        constant = [model.pack_sample((5000, -3000))] * 1040
        result = model.estimate(model.Config(ncyc=1040), constant, constant)
        self.assertEqual(result.fields["delay"], 0)
        self.assertEqual(result.fields["fraction"], 0)
        powers = {model.power(sample) for sample in result.rx_frame}
        self.assertEqual(len(powers), 1)

    def test_accumulation_matches_sum(self):
        beats = white_beats(random.Random(24), 3 * 4200)
        config = model.Config(captures=2, ncyc=3 * 4200)
        result = model.estimate(config, beats, delayed(beats, 9))
        self.assertEqual(result.fields["delay"], 9)
        total = [0] * FRAME
        for start in result.start_cycles:
            tx = model.fft_forward([model.unpack_sample(b) for b in beats[start:start + FRAME]])
            rx = model.fft_forward([model.unpack_sample(b) for b in delayed(beats, 9)[start:start + FRAME]])
            for p in range(FRAME):
                total[p] += model.cross_product(rx[p], tx[p])[0]
        self.assertEqual(result.accumulator_i, total)


class CaptureTiming(unittest.TestCase):
    def test_rearm_schedule(self):
        config = model.Config(captures=3, ncyc=14000)
        captures, flags = model.capture_timing(config)
        self.assertEqual(flags, 0)
        self.assertEqual([c.start for c in captures], [6, 4165, 8324, 12483])
        self.assertEqual([c.last for c in captures], [1029, 5188, 9347, 13506])
        config.ncyc = 16000
        captures, _ = model.capture_timing(config, lanes=1)
        self.assertEqual([c.start for c in captures], [6, 4677, 9348, 14019])

    def test_target_one_tick_behind_and_far_ahead(self):
        self.assertEqual(model.start_cycle(6, 1000, 1005), 6)
        self.assertEqual(model.start_cycle(6, 1000, 1006), 6)
        self.assertEqual(model.start_cycle(6, 1000, 1007), 7)
        self.assertEqual(model.start_cycle(6, 0, 6 + 2 ** 31 - 1), 6 + 2 ** 31 - 1)
        self.assertEqual(model.start_cycle(6, 0xFFFFFFF0, 6 - 0x10 - 2 ** 31 + 1), 6)
        self.assertEqual(model.start_cycle(0, 0xFFFFFF00, 0x100), 512)

    def test_wrapping_targets(self):
        ts0 = 0xFFFF0000 + 1 - model.ARM
        config = model.Config(start_time=0xFFFF0000, interval=0x8000, captures=3, ts0=ts0, ncyc=99400)
        captures, flags = model.capture_timing(config)
        self.assertEqual(flags, 0)
        self.assertEqual([c.start for c in captures], [6, 6 + 0x7FFF, 6 + 0xFFFF, 6 + 0x17FFF])

    def test_tolerated_gaps(self):
        # data follows the cycle, so a gap loses that sample slot
        signal = white_beats(random.Random(31), 1100)
        echo = delayed(signal, 37)
        config = model.Config(ncyc=1100)
        expectations = [({6: 1}, 36, 1030), ({6: 2}, 37, 1030), ({6 + 512: 1}, None, 1030), ({6 + 1023: 1}, 37, 1030)]
        for gaps, delay, last in expectations:
            valid = valid_with_gaps(1100, gaps)
            tx = [signal[c] for c in range(1100) if valid[c] & 1]
            rx = [echo[c] for c in range(1100) if valid[c] & 2]
            result = model.estimate(config, tx, rx, valid)
            self.assertEqual(result.flags, 0, gaps)
            self.assertEqual(result.last_cycles, [last], gaps)
            if delay is not None:
                self.assertEqual(result.fields["delay"], delay, gaps)

    def test_misalignment(self):
        beats = white_beats(random.Random(32), 1100)
        config = model.Config(ncyc=1100)
        for gaps, cycle in (({300: 1, 700: 1}, 700), ({6 + 512: 2}, 6 + 512), ({6 + 1023: 2}, 6 + 1023)):
            result = model.estimate(config, beats, beats, valid_with_gaps(1100, gaps))
            self.assertEqual(result.word, model.FLAG_MISALIGN << 56, gaps)
            self.assertEqual(result.last_cycles, [cycle], gaps)

    def test_misalignment_and_timeout_together(self):
        config = model.Config(timeout=1, ncyc=1100)
        captures, flags = model.capture_timing(config, valid_with_gaps(1100, {6 + 512: 2}))
        self.assertEqual(flags, model.FLAG_MISALIGN | model.FLAG_TIMEOUT)

    def test_timeout(self):
        config = model.Config(timeout=200, ncyc=1100)
        valid = [3] * 300 + [1] + [0] * 799
        captures, flags = model.capture_timing(config, valid)
        self.assertEqual(flags, model.FLAG_TIMEOUT)
        self.assertEqual(captures[0].last, 299 + 200)

        valid = [1] * 1100
        captures, flags = model.capture_timing(config, valid)
        self.assertEqual((flags, captures[0].last), (model.FLAG_MISALIGN, 7))

    def test_rx_counts_idle_before_tx_sample_zero(self):
        valid = [2] * 16 + [3] * 1100
        for timeout, expected in ((10, model.FLAG_TIMEOUT), (11, 0)):
            config = model.Config(timeout=timeout, ncyc=len(valid))
            captures, flags = model.capture_timing(config, valid)
            self.assertEqual(flags, expected, timeout)

    def test_stalled_capture(self):
        with self.assertRaises(model.CaptureStalled):
            model.capture_timing(model.Config(ncyc=1000))

    def test_even_odd_streams(self):
        ncyc = 4 * 6300
        valid = [1 if cycle % 2 == 0 else 2 for cycle in range(ncyc)]
        beats = white_beats(random.Random(33), ncyc // 2)
        config = model.Config(start_time=0x100, interval=2051, captures=3, timeout=3, ts0=0x100, ncyc=ncyc)
        result = model.estimate(config, beats, delayed(beats, 25), valid)
        self.assertEqual(result.flags, 0)
        self.assertEqual(result.fields["delay"], 25)
        self.assertEqual(len({start % 2 for start in result.start_cycles}), 2)
        for start in result.start_cycles:
            single = model.Config(start_time=0x100 + start, ts0=0x100, timeout=3, ncyc=ncyc)
            self.assertEqual(model.estimate(single, beats, delayed(beats, 25), valid).fields["delay"], 25)


if __name__ == "__main__":
    unittest.main()
