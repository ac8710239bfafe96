#!/usr/bin/env python3
import math
import unittest

import numpy as np

import krh_model as krh


def zero_network():
    return krh.Network(w1=[[0] * krh.WINDOW for _ in range(krh.HIDDEN)],
                       w2=[[0] * krh.HIDDEN for _ in range(krh.HIDDEN)],
                       w3=[[0] * krh.HIDDEN for _ in range(krh.OUTPUTS)],
                       b1=[0] * krh.HIDDEN,
                       b2=[0] * krh.HIDDEN,
                       b3=[0] * krh.OUTPUTS)


def blank_memory(lines):
    return np.zeros(lines * krh.BEAT_BYTES, dtype=np.uint8)


def put_feature(image, address, channels):
    offset = address - krh.MEM_BASE
    image[offset:offset + len(channels)] = np.array(channels, dtype=np.int64) & 0xFF


class RequantizerTest(unittest.TestCase):

    def test_ties_go_to_even(self):
        cases = [
            (5, 1, 1, 2), (7, 1, 1, 4), (-5, 1, 1, -2), (-7, 1, 1, -4),
            (6, 1, 2, 2), (10, 1, 2, 2), (-6, 1, 2, -2), (-10, 1, 2, -2),
            (100, 3, 3, 38), (-100, 3, 3, -38), (1, 1, 1, 0), (-1, 1, 1, 0),
            (3, 1 << 15, 16, 2), (5, 1 << 15, 16, 2), (-3, 1 << 15, 16, -2),
        ]
        for value, scale, shift, expected in cases:
            with self.subTest(value=value, scale=scale, shift=shift):
                self.assertEqual(krh.requantize(value, scale, shift), expected)
                self.assertTrue(krh.is_tie(value * scale, shift))

    def test_nearest_without_tie(self):
        cases = [(9, 1, 2, 2), (11, 1, 2, 3), (-9, 1, 2, -2), (-11, 1, 2, -3),
                 (1000, 7, 6, 109), (-1000, 7, 6, -109)]
        for value, scale, shift, expected in cases:
            with self.subTest(value=value, scale=scale, shift=shift):
                self.assertEqual(krh.requantize(value, scale, shift), expected)
                self.assertFalse(krh.is_tie(value * scale, shift))

    def test_saturation(self):
        self.assertEqual(krh.requantize(127, 1, 0), 127)
        self.assertEqual(krh.requantize(128, 1, 0), 127)
        self.assertEqual(krh.requantize(-128, 1, 0), -128)
        self.assertEqual(krh.requantize(-129, 1, 0), -128)
        # 127.5 rounds to 128 before saturation, -128.5 to -128
        self.assertEqual(krh.requantize(255, 1, 1), 127)
        self.assertEqual(krh.requantize(-257, 1, 1), -128)
        self.assertEqual(krh.requantize(1000, 0x8000, 16), 127)

    def test_widest_operands(self):
        largest = (1 << 23) - 1
        self.assertEqual(krh.requantize(largest, 0xFFFF, 32), 127)
        self.assertEqual(krh.requantize(largest, 0xFFFF, 33), 64)
        self.assertEqual(krh.requantize(-(1 << 23), 0xFFFF, 33), -64)
        self.assertEqual(krh.requantize(-(1 << 23), 0xFFFF, 63), 0)
        self.assertEqual(krh.requantize(largest, 0, 0), 0)

    def test_accumulator_wraps(self):
        self.assertEqual(krh.wrap(1 << 23, 24), -(1 << 23))
        self.assertEqual(krh.wrap(-(1 << 23) - 1, 24), (1 << 23) - 1)
        self.assertEqual(krh.wrap(0xFF_FFFF, 24), -1)
        self.assertEqual(krh.dense([127], [[127]], [(1 << 23) - 1]), [-(1 << 23) + 127 * 127 - 1])


class SigmoidTest(unittest.TestCase):

    def test_entries(self):
        expected = {-128: 0, -80: 2, -16: 69, 0: 128, 16: 187, 80: 254, 88: 255, 127: 255}
        for value, entry in expected.items():
            with self.subTest(value=value):
                self.assertEqual(krh.sigmoid(value), entry)

    def test_no_entry_near_rounding_boundary(self):
        for value in range(-128, 128):
            exact = 256 / (1 + math.exp(-value / 16))
            if value != 0:
                self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-6)

    def test_symmetry(self):
        for value in range(-127, 128):
            self.assertIn(krh.sigmoid(value) + krh.sigmoid(-value), (255, 256))


class WordTest(unittest.TestCase):

    def test_match_fields(self):
        match = krh.Match(ax=1, ay=2, bx=3, by=4, score=0xBEEF, tag=0x55, set=1)
        word = match.encode()
        self.assertEqual(word, 0xD5BE_EF01_0030_0801)
        self.assertEqual(krh.Match.decode(word), match)

    def test_result_fields(self):
        word = krh.pack_result(155, 327, -3, 730, 0x55, 1, True, False)
        self.assertEqual(word, 0x1D50_2DAF_D051_C09B)


class WeightImageTest(unittest.TestCase):

    def setUp(self):
        network = zero_network()
        network.w1[3][7] = -2
        network.w2[5][2] = 0x11
        network.w3[1][2] = 0x22
        network.w3[1][10] = -128
        network.b1[9] = -1
        network.b2[15] = 0x12_3456
        network.b3[3] = -(1 << 22)
        network.scale = [0x1234, 1, 2, 0xFFFF]
        network.shift = [63, 0, 5, 16]
        self.network = network
        self.words = krh.pack_weights(network)

    def byte(self, word, index):
        return self.words[word] >> 8 * index & 0xFF

    def test_layout(self):
        self.assertEqual(self.byte(7, 3), 0xFE)
        self.assertEqual(self.byte(2, 21), 0x11)
        self.assertEqual(self.byte(18, 17), 0x22)
        self.assertEqual(self.byte(18, 21), 0x80)
        self.assertEqual(self.words[33] >> 32 & 0xFFFF_FFFF, 0xFFFF_FFFF)
        self.assertEqual(self.words[35] >> 224, 0x0012_3456)
        self.assertEqual(self.words[36] >> 96 & 0xFFFF_FFFF, 0xFFC0_0000)
        self.assertEqual(self.words[37] & 0xFFFF_FFFF, 0x003F_1234)
        self.assertEqual(self.words[37] >> 96 & 0xFFFF_FFFF, 0x0010_FFFF)
        self.assertEqual(sum(1 for word in self.words if word), 7)

    def test_round_trip(self):
        self.assertEqual(krh.unpack_weights(self.words), self.network)

    def test_unused_bits_ignored(self):
        filler = [bytes([0xA5] * krh.WORD_BYTES) for _ in range(krh.WEIGHT_WORDS)]
        words = krh.pack_weights(self.network, filler)
        self.assertEqual(words[33] >> 56 & 0xFF, 0xA5)
        self.assertEqual(words[63], int.from_bytes(filler[63], "little"))
        self.assertEqual(krh.unpack_weights(words), self.network)


class MapTest(unittest.TestCase):

    def setUp(self):
        # 5 x 5 maps with three spare positions per row
        self.registers = krh.RegisterSet(base_a=krh.MEM_BASE, base_b=krh.MEM_BASE + 0x400,
                                         width=5, height=5, pitch=8 * 32)
        image = blank_memory(256)
        put_feature(image, self.registers.base_a, [1])
        for y in range(8):
            for x in range(-2, 8):
                address = self.registers.address(self.registers.base_b, x, y)
                put_feature(image, address, [x + 10 * y + 1])
        self.image = image

    def test_window_at_corner(self):
        memory = krh.Memory(self.image)
        match = krh.Match(ax=0, ay=0, bx=0, by=0, score=0, tag=0, set=0)
        corr = krh.correlate(match, self.registers, memory)
        expected = [0] * 10
        for dy in range(3):
            expected += [0, 0] + [dx + 10 * dy + 1 for dx in range(3)]
        self.assertEqual(corr, expected)
        self.assertTrue(krh.match_edge(match, self.registers))

    def test_window_beyond_width(self):
        memory = krh.Memory(self.image)
        match = krh.Match(ax=0, ay=0, bx=4, by=3, score=0, tag=0, set=0)
        corr = krh.correlate(match, self.registers, memory)
        expected = []
        for dy in range(-2, 3):
            y = 3 + dy
            expected += [x + 10 * y + 1 if x < 5 and y < 5 else 0 for x in range(2, 7)]
        self.assertEqual(corr, expected)

    def test_window_inside(self):
        match = krh.Match(ax=0, ay=0, bx=2, by=2, score=0, tag=0, set=0)
        self.assertFalse(krh.match_edge(match, self.registers))
        match.ay = 5
        self.assertTrue(krh.match_edge(match, self.registers))

    def test_error_reads_zero(self):
        address = self.registers.address(self.registers.base_b, 1, 1)
        memory = krh.Memory(self.image, address, address + 32)
        match = krh.Match(ax=0, ay=0, bx=0, by=0, score=0, tag=0, set=0)
        corr = krh.correlate(match, self.registers, memory)
        self.assertEqual(corr[18], 0)
        self.assertEqual(corr[17], 11)
        self.assertTrue(krh.match_error(match, self.registers, memory))

    def test_error_outside_map_ignored(self):
        # x = 5 lies in the row padding and x = -1 in the row before
        for x, y in ((5, 0), (-1, 1), (0, 5)):
            address = self.registers.address(self.registers.base_b, x, y)
            memory = krh.Memory(self.image, address, address + 32)
            match = krh.Match(ax=0, ay=0, bx=0, by=0, score=0, tag=0, set=0)
            self.assertFalse(krh.match_error(match, self.registers, memory))


class TileTest(unittest.TestCase):

    registers = krh.RegisterSet(base_a=krh.MEM_BASE, base_b=krh.MEM_BASE + 0x10000,
                                width=40, height=30, pitch=40 * 32)

    def error_at(self, base, x, y):
        address = self.registers.address(base, x, y)
        memory = krh.Memory(blank_memory(4096), address, address + 32)
        return memory

    def test_b_tiles_overlap(self):
        self.assertEqual(krh.b_tile_origin(0, 0), (-2, -2))
        self.assertEqual(krh.b_tile_origin(11, 12), (-2, 10))
        self.assertEqual(krh.b_tile_origin(35, 36), (22, 34))
        memory = self.error_at(self.registers.base_b, 13, 13)
        for bx, by, expected in ((5, 5, True), (12, 12, True), (12, 5, True),
                                 (24, 12, False), (0, 24, False)):
            match = krh.Match(ax=0, ay=0, bx=bx, by=by, score=0, tag=0, set=0)
            with self.subTest(bx=bx, by=by):
                self.assertEqual(krh.match_error(match, self.registers, memory), expected)

    def test_a_tile_at_map_edge(self):
        self.assertEqual(krh.a_tile_origin(39, 29), (32, 16))
        memory = self.error_at(self.registers.base_a, 39, 17)
        for ax, ay, expected in ((32, 16, True), (45, 29, True), (31, 16, False), (39, 15, False)):
            match = krh.Match(ax=ax, ay=ay, bx=20, by=20, score=0, tag=0, set=0)
            with self.subTest(ax=ax, ay=ay):
                self.assertEqual(krh.match_error(match, self.registers, memory), expected)

    def test_tile_positions_in_map(self):
        addresses = krh.tile_addresses(self.registers, self.registers.base_b, 34, 22)
        self.assertEqual(len(addresses), 6 * 8)


class ResultTest(unittest.TestCase):

    def setUp(self):
        self.network = zero_network()
        self.network.b3 = [-5, 7, -3, 16]
        self.registers = krh.RegisterSet(base_a=krh.MEM_BASE, base_b=krh.MEM_BASE + 0x10000,
                                         width=64, height=64, pitch=64 * 32)
        self.memory = krh.Memory(blank_memory(64))

    def evaluate(self, match):
        return krh.evaluate(match, [self.registers, self.registers], self.network, self.memory)

    def test_result_word(self):
        match = krh.Match(ax=1, ay=1, bx=10, by=20, score=1000, tag=0x55, set=1)
        result = self.evaluate(match)
        self.assertEqual(result.trace.y, [-5, 7, -3, 16])
        self.assertEqual(result.word, krh.pack_result(155, 327, -3, 730, 0x55, 1, False, False))

    def test_position_clamp(self):
        match = krh.Match(ax=1, ay=1, bx=0, by=1023, score=0xFFFF, tag=0, set=0)
        self.network.b3 = [-5, 16, 0, 127]
        word = self.evaluate(match).word
        self.assertEqual(word & 0x3FFF, 0)
        self.assertEqual(word >> 14 & 0x3FFF, 16383)
        self.assertEqual(word >> 36 & 0xFFFF, 0xFFFF * 255 >> 8)
        self.assertEqual(word >> 61 & 1, 1)

    def test_score_truncates(self):
        self.network.b3 = [0, 0, 0, 0]
        match = krh.Match(ax=1, ay=1, bx=10, by=10, score=3, tag=0, set=0)
        self.assertEqual(self.evaluate(match).word >> 36 & 0xFFFF, 1)

    def test_keypoint_outside_map(self):
        match = krh.Match(ax=64, ay=1, bx=10, by=10, score=0, tag=0, set=0)
        self.assertTrue(self.evaluate(match).edge)


if __name__ == "__main__":
    unittest.main()
