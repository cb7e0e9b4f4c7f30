"""Self-checks of the reference model: run with python3 -m unittest discover -s model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from line_code import encode, decode, Encoder, Scrambler, CONTROL_BYTES, DECODE_TABLE, NEGATIVE, POSITIVE, K28_5
from dp_source import Source, Wire, SR, BS
from dp_receiver import Receiver
from pixel_path import lane_bytes, unpack_line, convert, dither, IDENTITY
from transmitter import output_line, aln_words, nominal_frequency, CDR_WORD, lvds_word


def ones(symbol):
    return bin(symbol).count("1")


class LineCode(unittest.TestCase):
    def test_round_trip(self):
        for control in (False, True):
            for byte in range(256):
                if control and byte not in CONTROL_BYTES:
                    continue
                for disparity in (NEGATIVE, POSITIVE):
                    symbol, after = encode(byte, control, disparity)
                    self.assertEqual(decode(symbol), (byte, control, False))
                    self.assertIn(ones(symbol), (4, 5, 6))
                    balance = 2 * ones(symbol) - 10
                    if balance:
                        self.assertEqual(after, -disparity)
                        self.assertEqual(balance > 0, disparity == NEGATIVE)
                    else:
                        self.assertEqual(after, disparity)

    def test_table_size(self):
        # 256 data bytes and 12 control codes, most with two forms
        self.assertEqual(len({value for value in DECODE_TABLE.values()}), 268)

    def test_running_disparity_bounded(self):
        generator = random.Random(5)
        encoder = Encoder()
        total = 0
        for _ in range(20000):
            symbol = encoder(generator.randrange(256))
            total += 2 * ones(symbol) - 10
            self.assertIn(total, (-2, 0, 2))

    def test_known_codes(self):
        self.assertEqual(encode(K28_5, True, NEGATIVE)[0], 0x17C)
        self.assertEqual(encode(0x4A, False, NEGATIVE)[0], 0x2AA)

    def test_scrambler_sequence(self):
        scrambler = Scrambler()
        sequence = [scrambler.advance(0) for _ in range(8)]
        self.assertEqual(sequence, [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82])


class SourceAndReceiver(unittest.TestCase):
    def stream(self, packing, width, bits, skew, scramble=True):
        generator = random.Random(width)
        source = Source(seed=width)
        frames = []
        source.idle(37)
        for index in range(2):
            packet = {"kind": "msa", "mvid": 0x123456, "nvid": 0x8000, "htotal": 4400, "vtotal": 2250,
                      "hstart": 192, "vstart": 41, "hsp": 1, "hsw": 300, "vsp": 0, "vsw": 5,
                      "hwidth": width, "vheight": 2160, "misc0": 0x21, "misc1": 0x40}
            source.line_period(900, 1, start=SR if index == 0 else BS, packets=[packet])
        for frame in range(2):
            lines = []
            for line in range(3):
                pixels = [tuple(generator.randrange(1 << bits) for _ in range(3)) for _ in range(width)]
                lines.append(pixels)
                source.line_period(900, 0, active=lane_bytes(pixels, packing), ratio=0.8)
            source.line_period(900, 1, start=SR, packets=[{"kind": "other", "length": 5}])
            source.line_period(900, 1)
            frames.append(lines)
        source.idle(40)
        words = Wire(source, skew, scramble=scramble).cycles()
        return frames, Receiver(descramble=scramble).run(words)

    def check(self, packing, width, bits, skew, scramble=True):
        sent, receiver = self.stream(packing, width, bits, skew, scramble)
        self.assertFalse(any(receiver.errors))
        self.assertFalse(receiver.deskew_fail)
        self.assertEqual(len(receiver.frames), 2)
        self.assertEqual(receiver.msa[0]["mvid"], 0x123456)
        self.assertEqual(receiver.msa[0]["hsw"], 300)
        widen = 2 if bits == 8 else 0
        for frame, lines in zip(receiver.frames, sent):
            for line, pixels in zip(frame["lines"], lines):
                got = unpack_line(line["lanes"], packing, width)
                if packing < 2:
                    expected = [tuple(value << widen for value in pixel) for pixel in pixels]
                else:
                    expected = []
                    for position, pixel in enumerate(pixels):
                        even = position - position % 2
                        expected.append((pixels[even + 1][0] << widen, pixel[1] << widen,
                                         pixels[even][2] << widen))
                self.assertEqual(got, expected)

    def test_rgb24(self):
        self.check(0, 150, 8, [0, 3, 8, 5])

    def test_rgb30(self):
        self.check(1, 143, 10, [2, 2, 0, 7])

    def test_ycc422_8(self):
        self.check(2, 150, 8, [8, 0, 1, 4])

    def test_ycc422_10_unscrambled(self):
        self.check(3, 118, 10, [1, 6, 3, 0], scramble=False)

    def test_lost_bs(self):
        sent, _ = self.stream(0, 60, 8, [0, 0, 0, 0])
        source = Source(seed=3)
        source.idle(20)
        source.line_period(400, 1, start=SR)
        record = source.line_period(400, 1)
        source.line_period(400, 1)
        source.line_period(400, 0, active=lane_bytes(sent[0][0], 0), ratio=0.5)
        source.line_period(400, 1)
        wire = Wire(source, [1, 2, 3, 4])
        wire.replace[(2, record["start"])] = encode(0x00, False, NEGATIVE)[0]
        receiver = Receiver().run(wire.cycles())
        self.assertTrue(receiver.deskew_fail)
        self.assertEqual(len(receiver.frames), 1)


class Transmitter(unittest.TestCase):
    timing = {"mode": 1, "depth": 2, "width": 21, "htotal": 12, "hsync": 2, "hstart": 5, "vsync": 1,
              "vsync_start": 0}

    def decode_lane(self, words, lane):
        scrambler = Scrambler()
        decoded = []
        for word in words:
            lane_word = (word >> (40 * lane)) & ((1 << 40) - 1)
            for index in range(4):
                byte, control, error = decode((lane_word >> (10 * index)) & 0x3FF)
                self.assertFalse(error)
                if control:
                    self.assertEqual(byte, K28_5)
                    scrambler.reset()
                else:
                    byte = scrambler.advance(byte)
                decoded.append((byte, control))
        return decoded

    def test_vbo_line(self):
        generator = random.Random(9)
        pixels = [tuple(generator.randrange(1024) for _ in range(3)) for _ in range(21)]
        words = output_line(self.timing, 0, pixels)
        self.assertEqual(len(words), 12)
        for lane in range(8):
            decoded = self.decode_lane(words, lane)
            self.assertEqual(decoded[:4], [(K28_5, True), (0, False), (0, False), (0b110, False)])
            for cycle in range(3):
                position = 8 * cycle + lane
                chunk = [byte for byte, _ in decoded[4 * (5 + cycle):4 * (6 + cycle)]]
                if position < 21:
                    red, green, blue = pixels[position]
                    self.assertEqual(chunk[:3], [red >> 2, green >> 2, blue >> 2])
                    self.assertEqual(chunk[3], ((red & 3) << 6) | ((green & 3) << 4) | ((blue & 3) << 2) | 1)
                else:
                    self.assertEqual(chunk, [0, 0, 0, 1])

    def test_line_start_disparity(self):
        first = output_line(self.timing, 1, None)[0] & 0x3FF
        self.assertEqual(first, 0x17C)

    def test_aln(self):
        self.assertEqual(aln_words()[0] & 0x3FF, 0x17C)
        self.assertEqual(CDR_WORD, 0xAAAAAAAAAA)

    def test_lvds(self):
        word = lvds_word((0x3FF, 0, 0), 6, 1, 0, 1)
        self.assertEqual(word & 0x7F, 0x3F)
        self.assertEqual((word >> 18) & 7, 0b101)
        self.assertEqual(word >> 21, 0)

    def test_frequency(self):
        self.assertEqual(nominal_frequency(1, 1, 0), 270 << 20)
        self.assertEqual(nominal_frequency(148, 540, 1), (148 << 20) // 8)


class Conversion(unittest.TestCase):
    def test_identity(self):
        self.assertEqual(convert((1, 512, 1023), IDENTITY, [0, 0, 0], [0, 0, 0]), [1, 512, 1023])

    def test_clamp_and_rounding(self):
        matrix = [[0x1800, 0, 0], [0, -0x1000, 0], [0, 0, 0x0800]]
        self.assertEqual(convert((1000, 5, 3), matrix, [0, 0, 0], [0, 0, 0]), [1023, 0, 2])
        self.assertEqual(convert((1, 0, 0), [[0x800, 0, 0], [0, 0, 0], [0, 0, 0]], [0, 0, 0], [0, 0, 0])[0], 1)

    def test_dither(self):
        self.assertEqual(dither([1023, 5, 20], 1, 0, 0), [1008, 0, 16])
        self.assertEqual(dither([1023, 5, 20], 2, 1, 1), [1020, 8, 20])


if __name__ == "__main__":
    unittest.main()
