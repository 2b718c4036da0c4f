import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import felsite_model as model  # noqa: E402

GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))


class CordicTest(unittest.TestCase):
    def test_angle_table(self):
        for i, angle in enumerate(model.ANGLES):
            self.assertEqual(angle, math.floor(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi) + 0.5))

    def test_against_atan2_and_hypot(self):
        rng = random.Random(1)
        for iterations in range(13, 19):
            gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(iterations))
            for _ in range(3000):
                radius = rng.uniform(2000, 65000)
                angle = rng.uniform(-math.pi, math.pi)
                ic = max(-65408, min(65392, round(radius * math.cos(angle))))
                qc = max(-65408, min(65392, round(radius * math.sin(angle))))
                amplitude, phase = model.cordic(ic, qc, iterations)
                length = math.hypot(ic, qc)

                expected = math.atan2(qc, ic) % (2 * math.pi) * 65536 / (2 * math.pi)
                error = (phase - expected + 32768) % 65536 - 32768
                # residual angle of the last iteration plus the truncation of the shifts
                bound = 65536 / (2 * math.pi) * (2.0 ** (1 - iterations) + 2 * iterations / length) + 1
                self.assertLessEqual(abs(error), bound, (ic, qc, iterations))
                self.assertLessEqual(abs(amplitude - gain * length), 2 * iterations + 2,
                                     (ic, qc, iterations))

    def test_axes_and_extremes(self):
        self.assertEqual(model.cordic(40000, 0, 16)[1], 0)
        self.assertEqual(model.cordic(0, 40000, 16)[1], 16384)
        self.assertEqual(model.cordic(-40000, 0, 16)[1], 32768)
        self.assertEqual(model.cordic(0, -40000, 16)[1], 49152)
        for ic, qc in ((-65408, -65408), (65392, 65392), (-65408, 65392), (65392, -65408)):
            amplitude, _ = model.cordic(ic, qc, 18)
            self.assertTrue(0 <= amplitude < 2 ** 18)
            self.assertAlmostEqual(amplitude / (GAIN * math.hypot(ic, qc)), 1, delta=1e-3)


class UnwrapTest(unittest.TestCase):
    def test_noise_free_depths(self):
        scale = 1499
        for m in range(1, 16):
            for step in range(1, 400):
                fraction = step / 400
                p1 = round(m * fraction * 65536) % 65536
                p2 = round((m + 1) * fraction * 65536) % 65536
                depth, residual, error = model.unwrap(p1, p2, m, scale, 8192)
                expected = (m + 1) * fraction * scale
                self.assertLessEqual(abs(residual), m + 1, (m, step))
                self.assertFalse(error)
                self.assertLessEqual(abs(depth - min(expected, 16383)), 1 + scale / 65536, (m, step))

    def test_ratio_zero_acts_as_one(self):
        for p1, p2 in ((1000, 2000), (40000, 14464), (65535, 3)):
            self.assertEqual(model.unwrap(p1, p2, 0, 1499, 8192),
                             model.unwrap(p1, p2, 1, 1499, 8192))

    def test_disagreeing_phases(self):
        # a quarter turn of f2 against none of f1 leaves half a turn of residual
        _, residual, error = model.unwrap(0, 8192, 4, 1499, 8192)
        self.assertEqual(residual, -32768)
        self.assertTrue(error)
        self.assertFalse(model.unwrap(0, 8192, 4, 1499, 32768)[2])

    def test_depth_clamp(self):
        self.assertEqual(model.unwrap(0, 65535, 15, 65535, 8192)[0], 16383)


class EncodingTest(unittest.TestCase):
    def test_guard_never_sync(self):
        for value in range(128):
            byte = model.guard(value)
            self.assertNotIn(byte, (0x00, 0xFF))
            self.assertEqual(byte & 0x7F, value)

    def test_payload_bytes(self):
        rng = random.Random(2)
        for payload in [0, (1 << 28) - 1] + [rng.randrange(1 << 28) for _ in range(2000)]:
            encoded = model.encode_payload(payload)
            self.assertEqual(len(encoded), 4)
            for byte in encoded:
                self.assertNotIn(byte, (0x00, 0xFF))
                self.assertEqual(byte >> 7, (~byte >> 6) & 1)
            self.assertEqual(sum((byte & 0x7F) << 7 * k for k, byte in enumerate(encoded)), payload)

    def test_result_fields(self):
        payload = model.result_payload(16383, 2047, 1, 0, 1)
        self.assertEqual(payload, 16383 | 2047 << 14 | 1 << 25 | 1 << 27)

    def test_sync_codes(self):
        self.assertEqual([model.sync_code(f, v, h) for f, v, h in
                          ((0, 0, 0), (0, 0, 1), (0, 1, 0), (0, 1, 1), (1, 0, 0), (1, 0, 1))],
                         [0x80, 0x9D, 0xAB, 0xB6, 0xC7, 0xDA])

    def test_guarded_beats(self):
        for payload in (0, 0x3FFF, 0x1555, 0x2AAA):
            beat = model.guarded_beat(payload)
            self.assertNotIn(beat, (0x0000, 0xFFFF))
            self.assertEqual(model.beat_payload(beat), payload)
        self.assertIsNone(model.beat_payload(0xC040))
        self.assertIsNone(model.beat_payload(0x40C0))


class SmootherTest(unittest.TestCase):
    def uniform(self, si, sq, n):
        return [[(si, sq, n)] * 3 for _ in range(3)]

    def test_uniform_mean(self):
        # nine tiles of mean 100: NI = 16 * 6400, D = 16 * 64, FI = 102400 * 64 / 16384
        self.assertEqual(model.smoother_entry(self.uniform(6400, -3200, 64), 0x124, 64), (400, -200))

    def test_negative_rounds_towards_zero(self):
        # |NI| * 64 / 16384 = 400.06, so -400 and not the floor -401
        self.assertEqual(model.smoother_entry(self.uniform(-6401, 6401, 64), 0x124, 64), (-400, 400))

    def test_empty_tiles(self):
        self.assertEqual(model.smoother_entry(self.uniform(0, 0, 0), 0x124, 64), (0, 0))
        self.assertEqual(model.smoother_entry(self.uniform(6400, 6400, 64), 0x000, 64), (0, 0))

    def test_weights_by_position(self):
        grid = [[(1000, 0, 10), (2000, 0, 20), (3000, 0, 30)],
                [(4000, 0, 40), (5000, 0, 50), (6000, 0, 60)],
                [(7000, 0, 64), (8000, 0, 64), (9000, 0, 64)]]
        # corner 1 x (1000 + 3000 + 7000 + 9000), edge 2 x (2000 + 4000 + 6000 + 8000),
        # centre 4 x 5000: NI = 20000 + 40000 + 20000 = 80000
        # D = (10 + 30 + 64 + 64) + 2 (20 + 40 + 60 + 64) + 4 x 50 = 168 + 368 + 200 = 736
        # FI = floor(80000 x 200 / (16 x 736)) = floor(1358.69)
        self.assertEqual(model.smoother_entry(grid, 0x124, 200), (1358, 0))

    def test_extreme_field(self):
        self.assertEqual(model.smoother_entry(self.uniform(-131072, 131008, 64), 0xFFF, 255),
                         (-32640, 32624))

    def test_tile_sums_saturation(self):
        samples = [(10, -20, 30, -40, 0, 0), (2047, 2047, -2048, -2048, 1, 0),
                   (-5, 5, 7, 9, 0, 1)]
        self.assertEqual(model.tile_sums(samples, 1), [(5, -15, 2), (-2018, -2088, 2)])
        self.assertEqual(model.tile_sums(samples, 0), [(2052, 2032, 3), (-2011, -2079, 3)])


class InterpolationTest(unittest.TestCase):
    def test_points(self):
        self.assertEqual(model.interpolation_point(0, 0, 8), (0, 1, 0, 0, 0, 0))
        self.assertEqual(model.interpolation_point(4, 8, 8), (0, 1, 1, 0, 1, 0))
        self.assertEqual(model.interpolation_point(11, 19, 8), (0, 1, 15, 1, 2, 3))
        self.assertEqual(model.interpolation_point(63, 23, 8), (7, 7, 0, 1, 2, 7))
        self.assertEqual(model.interpolation_point(60, 30, 8), (7, 7, 0, 2, 3, 6))

    def test_constant_and_ramp(self):
        self.assertEqual(model.interpolate(37, 29, 8, lambda t, c: -1234), -1234)
        # halfway between columns 2 and 3 at x = 23 (u = 39, ax = 7): 16 F = 9 x 160 + 7 x 320
        value = model.interpolate(23, 8, 8, lambda t, c: 160 * (c - 1))
        self.assertEqual(value, (8 * (9 * 160 + 7 * 320)) >> 7)

    def test_zero_weight_not_read(self):
        def field(t, c):
            if t == 1:
                return None
            return 100

        self.assertEqual(model.interpolate(30, 3, 8, field), 100)


if __name__ == "__main__":
    unittest.main()
