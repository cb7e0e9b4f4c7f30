"""Self-checks of the second revision's additions to the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dp_source import Source, Wire, SR
from dp_receiver import Receiver
import gen_cases
from gen_eco_cases import group_queue, burst_units, aligned_split, BURST_PIXEL
from pixel_path import lane_bytes
from queue_model import simulate
from registers import register_table, REGISTERS, SPLIT_ANY
from transmitter import half_widths, lane_pixel, active_cycles, MODE_SPLIT


def received_lines(width, packing, ratio, units=None, count=2, seed=3):
    generator = random.Random(seed)
    source = Source(seed=seed)
    source.idle(20)
    source.line_period(4000, 1, start=SR)
    for _ in range(count):
        pixels = [tuple(generator.randrange(256) for _ in range(3)) for _ in range(width)]
        source.line_period(4000, 0, active=lane_bytes(pixels, packing), ratio=ratio, units=units)
    source.line_period(4000, 1)
    return Receiver().run(Wire(source, (0, 0, 0, 0)).cycles()).lines


class Registers(unittest.TestCase):
    def test_split_any_only_in_second_revision(self):
        first = {register.name: register for register in register_table(1)}
        second = {register.name: register for register in register_table(2)}
        self.assertEqual(first["PACKER_CTRL"].mask & SPLIT_ANY, 0)
        self.assertEqual(second["PACKER_CTRL"].mask, 0x13)
        self.assertEqual(second["PACKER_CTRL"].reset, 0)
        self.assertEqual(second["PACKER_CTRL"].copy, "L")
        for name, register in first.items():
            if name != "PACKER_CTRL":
                self.assertEqual(register, second[name])

    def test_default_map_is_first_revision(self):
        self.assertEqual(REGISTERS, register_table(1))


class Split(unittest.TestCase):
    def test_specification_examples(self):
        self.assertEqual(half_widths(1369), (685, 684))
        self.assertEqual(half_widths(3838), (1919, 1919))
        self.assertEqual(active_cycles(MODE_SPLIT, 1369), 172)
        # last left group: pixel 684 alone; right half from 685
        self.assertEqual([lane_pixel(MODE_SPLIT, 1369, 171, lane) for lane in range(4)], [684, None, None, None])
        self.assertEqual(lane_pixel(MODE_SPLIT, 1369, 0, 4), 685)
        self.assertEqual(lane_pixel(MODE_SPLIT, 1369, 170, 7), 1368)
        self.assertIsNone(lane_pixel(MODE_SPLIT, 1369, 171, 4))
        self.assertEqual([lane_pixel(MODE_SPLIT, 3838, 479, lane) for lane in range(8)],
                         [1916, 1917, 1918, None, 3835, 3836, 3837, None])


class Aligned(unittest.TestCase):
    def test_same_stream_and_picture_as_the_split_run(self):
        base, _ = gen_cases.split()
        second, _ = aligned_split()
        self.assertEqual(base.words, second.words)
        self.assertEqual(base.output_frames(), second.output_frames())
        self.assertEqual(second.settings["PACKER_CTRL"], SPLIT_ANY)


class Queue(unittest.TestCase):
    def test_groups_match_the_count_model(self):
        lines = received_lines(1284, 2, 500.0 * 16 / (32 * 540.0))
        for engines in (5, 6, 7):
            self.assertEqual(group_queue(lines, 2, 1284, engines=engines)[0],
                             simulate(lines, 2, 1284, engines=engines)[0])

    def test_review_burst(self):
        ratio = 594.0 * 16 / (32 * 540.0)
        units = burst_units(1920, ratio, 0)
        self.assertEqual(sum(data for data, _ in units), 1920)
        sent = 0
        for data, fill in units:
            if sent == 2 * (BURST_PIXEL // 4) + 1:
                self.assertEqual((data, fill), (35, 29))
                break
            sent += data
        else:
            self.fail("no unit starts after the held byte")
        peaks = []
        slow = []
        for delay in range(5):
            lines = received_lines(3838, 2, ratio, units=burst_units(1920, ratio, delay), count=1)
            peaks.append(group_queue(lines, 2, 3838)[0])
            slow.append(group_queue(lines, 2, 3838, stop_at_split=True)[0])
        self.assertLessEqual(max(peaks), 41)
        self.assertGreater(max(slow), max(peaks))


if __name__ == "__main__":
    unittest.main()
