#!/usr/bin/env python3
"""Unit tests of the reference model and the generated test inputs."""

import itertools
import unittest

import numpy as np

import bounds
import gen_cases
import packing
import secded
import transform


def scalar_forward_step(x):
    """The forward step written term by term, for comparison."""
    n = len(x)
    sample = lambda i: x[n - 2] if i == n else x[i]  # noqa: E731
    detail = [sample(2 * i + 1) - (sample(2 * i) + sample(2 * i + 2)) // 2 for i in range(n // 2)]
    smooth = [x[2 * i] + (detail[max(i - 1, 0)] + detail[i] + 2) // 4 for i in range(n // 2)]
    out = [0] * n
    out[0::2], out[1::2] = smooth, detail
    return out


def scalar_forward(channel):
    rows = [scalar_forward_step([v - 512 for v in row]) for row in channel]
    columns = [scalar_forward_step([rows[r][c] for r in range(4)]) for c in range(8)]
    return [[columns[c][r] for c in range(8)] for r in range(4)]


def read_hex(name):
    lines = (gen_cases.CASES / name).read_text().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


class TransformTest(unittest.TestCase):

    def test_matches_term_by_term_formulas(self):
        rng = np.random.default_rng(1)
        tiles = [rng.integers(0, 1024, (4, 8)) for _ in range(300)]
        tiles += [rng.integers(0, 2, (4, 8)) * 1023 for _ in range(300)]
        for tile in tiles:
            expected = scalar_forward(tile.tolist())
            self.assertEqual(transform.forward(tile).tolist(), expected)

    def test_checkerboard_row(self):
        row = np.array([0, 1023] * 4)
        self.assertEqual(transform.forward_step(row - 512).tolist(), [0, 1023] * 4)

    def test_flat_tile_is_dc_only(self):
        for level in (0, 1, 511, 512, 513, 1023):
            coefficients = transform.forward(np.full((4, 8), level))
            expected = np.zeros((4, 8), dtype=np.int64)
            expected[0::2, 0::2] = level - 512
            self.assertEqual(coefficients.tolist(), expected.tolist())

    def test_subband_positions(self):
        tile = np.arange(32).reshape(4, 8)
        for name, (row, column) in transform.SUBBAND_OFFSET.items():
            values = transform.subband(tile, name)
            for m, n in itertools.product(range(2), range(4)):
                self.assertEqual(values[4 * m + n], tile[2 * m + row, 2 * n + column])
        self.assertEqual(transform.join_subbands(transform.split_subbands(tile)).tolist(), tile.tolist())

    def test_round_trip_every_value_at_every_pixel(self):
        rng = np.random.default_rng(2)
        tiles = rng.integers(0, 1024, (32, 1024, 32))
        tiles[np.arange(32), :, np.arange(32)] = np.arange(1024)
        tiles = tiles.reshape(-1, 4, 8)
        self.assertTrue(np.array_equal(transform.inverse(transform.forward(tiles)), tiles))

    def test_round_trip_flat_random_and_extreme(self):
        rng = np.random.default_rng(3)
        flat = np.broadcast_to(np.arange(1024)[:, None, None], (1024, 4, 8))
        noise = rng.integers(0, 1024, (200000, 4, 8))
        codes = np.arange(1 << 20)
        extreme = np.zeros((1 << 20, 32), dtype=np.int64)
        extreme[:, :20] = ((codes[:, None] >> np.arange(20)) & 1) * 1023
        extreme[:, 20:] = rng.integers(0, 2, (1 << 20, 12)) * 1023
        for tiles in (flat, noise, extreme.reshape(-1, 4, 8)):
            self.assertTrue(np.array_equal(transform.inverse(transform.forward(tiles)), tiles))


class PackingTest(unittest.TestCase):

    def test_value_width(self):
        cases = {0: 0, -1: 1, 1: 2, -2: 2, 2: 3, 1023: 11, -1024: 11, 1024: 12, -1025: 12, 2047: 12, -2048: 12}
        for value, width in cases.items():
            self.assertEqual(packing.value_width(value), width, value)

    def test_beat_count(self):
        self.assertEqual(packing.beat_count([0] * 12), 1)
        self.assertEqual(packing.beat_count([18] + [0] * 11), 1)
        self.assertEqual(packing.beat_count([19] + [0] * 11), 2)
        self.assertEqual(packing.beat_count([12] * 12), 5)

    def test_header_fields(self):
        groups = np.zeros((12, 8), dtype=np.int64)
        groups[5, 3] = -3
        beats = packing.pack(groups, frame=0xA5, band=0x3FF, column=0x1FF)
        header = beats[0]
        self.assertEqual(header & 0xF, 1)
        self.assertEqual(header >> 4 & 7, 0)
        self.assertEqual(header >> 8 & 0xFF, 0xA5)
        self.assertEqual(header >> 16 & 0x3FF, 0x3FF)
        self.assertEqual(header >> 26 & 0x1FF, 0x1FF)
        self.assertEqual(header >> 35 & ((1 << 29) - 1), 0)
        self.assertEqual(header >> (64 + 4 * 5) & 0xF, 3)
        self.assertEqual(header >> 64 & ((1 << 48) - 1), 3 << 20)

    def test_payload_bit_positions(self):
        rng = np.random.default_rng(4)
        for _ in range(200):
            widths = rng.integers(0, 13, 12)
            while packing.beat_count(widths) > 5:
                widths[rng.integers(12)] //= 2
            groups = np.zeros((12, 8), dtype=np.int64)
            for g, width in enumerate(widths):
                if width:
                    groups[g] = rng.integers(-(1 << (width - 1)), 1 << (width - 1), 8)
                    groups[g, rng.integers(8)] = -(1 << (width - 1))
            beats = packing.pack(groups)
            packet = sum(beat << (256 * b) for b, beat in enumerate(beats))
            self.assertEqual(len(beats), packing.beat_count(widths))
            for g, j in itertools.product(range(12), range(8)):
                width = int(widths[g])
                position = 112 + 8 * int(sum(widths[:g])) + j * width
                raw = packet >> position & ((1 << width) - 1)
                self.assertEqual(raw, int(groups[g, j]) & ((1 << width) - 1))
            self.assertEqual(packet >> (112 + 8 * int(sum(widths))), 0)

    def test_round_trip(self):
        rng = np.random.default_rng(5)
        tiles = [rng.integers(0, 1 << 30, (4, 8)) for _ in range(300)]
        tiles += [packing.pixels_of(rng.integers(0, 2, (3, 4, 8)) * 1023) for _ in range(300)]
        tiles += [np.full((4, 8), 512 | 512 << 10 | 512 << 20)]
        for pixels in tiles:
            beats = packing.encode_tile(pixels, frame=7, band=300, column=479)
            fields = packing.unpack(beats)
            self.assertEqual((fields["frame"], fields["band"], fields["column"]), (7, 300, 479))
            self.assertTrue(np.array_equal(packing.decode_tile(beats), pixels))

    def test_mid_grey_is_one_empty_beat(self):
        beats = packing.encode_tile(np.full((4, 8), 512 | 512 << 10 | 512 << 20))
        self.assertEqual(beats, [1])

    def test_malformed_tiles_are_refused(self):
        groups = np.zeros((12, 8), dtype=np.int64)
        groups[0:2, 0] = 1000
        beats = packing.pack(groups)
        self.assertEqual(len(beats), 2)
        with self.assertRaises(ValueError):
            packing.unpack(beats[:1])
        with self.assertRaises(ValueError):
            packing.unpack([beats[0] ^ 0x3] + beats[1:])
        with self.assertRaises(ValueError):
            packing.unpack([beats[0] | 0xD << 64] + beats[1:])
        with self.assertRaises(ValueError):
            packing.unpack([beats[0] | 1 << 4, beats[1], 0])
        groups[0, 0] = 2048
        with self.assertRaises(ValueError):
            packing.pack(groups)


class SecdedTest(unittest.TestCase):
    WORDS = [0, 0xFFFFFFFF, 0x3FFFFFFF, 0xA5A5A5A5, 0x12345678, 0x3FF003FF]

    def test_columns(self):
        self.assertEqual(secded.DATA_VECTORS[:5], [7, 11, 13, 14, 19])
        self.assertEqual(len(set(secded.DATA_VECTORS)), 32)
        self.assertTrue(all(bin(v).count("1") == 3 for v in secded.DATA_VECTORS))
        self.assertEqual(secded.DATA_VECTORS[-1], 98)

    def test_check_bits_by_row(self):
        rng = np.random.default_rng(6)
        for data in [int(v) for v in rng.integers(0, 1 << 32, 500, dtype=np.uint64)] + self.WORDS:
            check = secded.encode(data) >> 32
            for k in range(7):
                parity = 0
                for i in range(32):
                    if secded.DATA_VECTORS[i] >> k & 1:
                        parity ^= data >> i & 1
                self.assertEqual(check >> k & 1, parity)

    def test_pixel_spare_bits(self):
        word = secded.encode_pixel(0x3FFFFFFF)
        self.assertEqual(word >> 30 & 3, 0)
        self.assertEqual(word & 0x3FFFFFFF, 0x3FFFFFFF)

    def test_clean(self):
        for data in self.WORDS:
            self.assertEqual(secded.decode(secded.encode(data)), (data, secded.CLEAN))

    def test_blank_word(self):
        # The line buffer clear after a core reset writes word 0 as a blank pixel
        self.assertEqual(secded.encode_pixel(0), 0)
        self.assertEqual(secded.decode(0), (0, secded.CLEAN))

    def test_random_words(self):
        # Power-up contents: one random word in 128 reads clean, the rest as errors
        rng = np.random.default_rng(7)
        words = [int(v) for v in rng.integers(0, 1 << secded.WORD_BITS, 20000, dtype=np.uint64)]
        clean = sum(secded.decode(word)[1] == secded.CLEAN for word in words)
        self.assertLess(clean, len(words) // 50)

    def test_every_single_error(self):
        for data in self.WORDS:
            word = secded.encode(data)
            for bit in range(secded.WORD_BITS):
                status = secded.CORRECTED_DATA if bit < 32 else secded.CORRECTED_CHECK
                self.assertEqual(secded.decode(word ^ 1 << bit), (data, status), (data, bit))

    def test_every_double_error(self):
        for data in self.WORDS:
            word = secded.encode(data)
            for first, second in itertools.combinations(range(secded.WORD_BITS), 2):
                _, status = secded.decode(word ^ 1 << first ^ 1 << second)
                self.assertEqual(status, secded.UNCORRECTABLE, (data, first, second))


class BoundsTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.bound_low, cls.bound_high = bounds.interval_bounds()
        cls.reached = bounds.search_extremes()

    def test_bounds_fit_12_bits(self):
        self.assertGreaterEqual(self.bound_low.min(), -2048)
        self.assertLessEqual(self.bound_high.max(), 2047)

    def test_reached_values_are_real(self):
        for (row, column), (low, high, low_tile, high_tile) in self.reached.items():
            self.assertEqual(transform.forward(low_tile)[row, column], low)
            self.assertEqual(transform.forward(high_tile)[row, column], high)
            self.assertGreaterEqual(low, self.bound_low[row, column])
            self.assertLessEqual(high, self.bound_high[row, column])

    def test_random_tiles_stay_inside_bounds(self):
        rng = np.random.default_rng(7)
        tiles = np.concatenate([rng.integers(0, 1024, (100000, 4, 8)), rng.integers(0, 2, (100000, 4, 8)) * 1023])
        coefficients = transform.forward(tiles)
        self.assertTrue((coefficients >= self.bound_low).all())
        self.assertTrue((coefficients <= self.bound_high).all())

    def test_every_subband_needs_12_bits(self):
        for name, (row0, column0) in transform.SUBBAND_OFFSET.items():
            positions = [(r, c) for r in range(row0, 4, 2) for c in range(column0, 8, 2)]
            widest = max(max(packing.value_width(self.reached[p][0]), packing.value_width(self.reached[p][1]))
                         for p in positions)
            self.assertEqual(widest, 12, name)

    def test_support(self):
        support = bounds.supports()
        rng = np.random.default_rng(8)
        base = rng.integers(0, 1024, (4, 8))
        before = transform.forward(base)
        for pixel in range(32):
            changed = base.copy().reshape(-1)
            changed[pixel] ^= 0x2AA
            after = transform.forward(changed.reshape(4, 8))
            for row, column in zip(*np.nonzero(after != before)):
                self.assertIn(pixel, support[row][column])


class CasesTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.headers = {}
        cls.data = {}
        for name in ("tile_beats.hex", "tile_pixels.hex", "tile_words.hex"):
            cls.headers[name], cls.data[name] = read_hex(name)

    def test_files_match_a_fresh_run(self):
        self.assertTrue(gen_cases.check(), "tests/cases differs from a fresh run of model/gen_cases.py")

    def test_generator_named(self):
        for header in self.headers.values():
            self.assertIn("model/gen_cases.py", header)
        self.assertIn("model/gen_cases.py", (gen_cases.CASES / "README.rst").read_text())

    def test_sizes(self):
        self.assertEqual(len(self.data["tile_beats.hex"]), 5 * 1024)
        self.assertEqual(len(self.data["tile_pixels.hex"]), 32 * 1024)
        self.assertEqual(len(self.data["tile_words.hex"]), 16 * 1024)
        for name in self.data:
            self.assertLess((gen_cases.CASES / name).stat().st_size, 400000)

    def tile(self, index):
        beat_words = self.data["tile_beats.hex"][5 * index:5 * index + 5]
        beats = beat_words[:(beat_words[0] >> 4 & 7) + 1]
        pixels = np.array(self.data["tile_pixels.hex"][32 * index:32 * index + 32]).reshape(4, 8)
        words = self.data["tile_words.hex"][16 * index:16 * index + 16]
        return beat_words, beats, pixels, words

    def test_every_tile(self):
        for index in range(1024):
            beat_words, beats, pixels, words = self.tile(index)
            fields = packing.unpack(beats)
            self.assertEqual((fields["frame"], fields["band"], fields["column"]), (0, 0, 0))
            self.assertTrue(all(word == 0 for word in beat_words[len(beats):]))
            self.assertTrue(np.array_equal(packing.decode_tile(beats), pixels), index)
            for row, pair in itertools.product(range(4), range(4)):
                word = words[4 * row + pair]
                self.assertEqual(secded.decode(word & (1 << 39) - 1), (int(pixels[row, 2 * pair]), secded.CLEAN))
                self.assertEqual(secded.decode(word >> 39), (int(pixels[row, 2 * pair + 1]), secded.CLEAN))

    def test_classes(self):
        ranges = {name: (first, last) for name, first, last, _ in gen_cases.class_ranges()}
        beats = [(self.data["tile_beats.hex"][5 * i] >> 4 & 7) + 1 for i in range(1024)]
        widths = [packing.unpack(self.tile(i)[1])["widths"] for i in range(1024)]

        first, last = ranges["worst case"]
        self.assertTrue(all(beats[i] == 5 for i in range(first, last + 1)))
        for i in range(64, last + 1):
            self.assertEqual(widths[i], [12] * 12)
        first, last = ranges["flat, one beat"]
        self.assertTrue(all(beats[i] == 1 for i in range(first, last + 1)))

        first, _ = ranges["width sweep"]
        for group, width in itertools.product(range(12), range(13)):
            self.assertEqual(widths[first + 13 * group + width][group], width)

    def test_extremes_present(self):
        groups = np.stack([packing.unpack(self.tile(i)[1])["groups"] for i in range(128)])
        for position, (low, high, _, _) in bounds.search_extremes().items():
            row, column = position
            name = transform.SUBBANDS[2 * (row % 2) + column % 2]
            j = 4 * (row // 2) + column // 2
            index = 2 * (8 * row + column)
            subband = transform.SUBBANDS.index(name)
            values = groups[index, 3 * subband:3 * subband + 3, j].tolist()
            self.assertIn(low, values, position)
            values = groups[index + 1, 3 * subband:3 * subband + 3, j].tolist()
            self.assertIn(high, values, position)


if __name__ == "__main__":
    unittest.main(verbosity=1)
