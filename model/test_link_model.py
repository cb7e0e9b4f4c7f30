"""Checks of the receiver model's link input rules: ignored K codes, MSA packets and deskew reports."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dp_source import Source, Wire, BS, SR
from dp_receiver import Receiver
from pixel_path import lane_bytes

K28_1, K28_3, K28_4, K28_6, K28_7 = 0x3C, 0x7C, 0x9C, 0xDC, 0xFC
LINE = 120


def msa(mvid, **extra):
    packet = {"kind": "msa", "mvid": mvid, "nvid": 0x8000, "htotal": 4400, "vtotal": 2250, "hstart": 192,
              "vstart": 41, "hsp": 1, "hsw": 88, "vsp": 0, "vsw": 5, "hwidth": 40, "vheight": 2160,
              "misc0": 0x21, "misc1": 0x04}
    packet.update(extra)
    return packet


def pixels(width, seed):
    return [((seed * 7 + index) & 0xFF, (seed * 3 + 2 * index) & 0xFF, (index * 5) & 0xFF) for index in range(width)]


def receive(source, skew=(0, 0, 0, 0)):
    return Receiver().run(Wire(source, skew).cycles())


def frames(source, count, header_control=None, packets=None):
    """Frames of two lines of 40 pixels after two vertical blanking periods."""
    for number in range(count):
        for index in range(2):
            source.line_period(LINE, 1, start=SR if index == 0 else BS, header_control=header_control,
                               packets=(packets or {}).get(number, ()) if index == 0 else ())
        for line in range(2):
            source.line_period(LINE, 0, active=lane_bytes(pixels(40, 2 * number + line), 0),
                               header_control=header_control)


class IgnoredCodes(unittest.TestCase):
    def test_header_code_before_vbid(self):
        for code in (K28_1, K28_3, K28_4, K28_6, K28_7):
            source = Source(3)
            source.idle(20)
            frames(source, 3, header_control=code)
            source.idle(20)
            receiver = receive(source, (1, 0, 2, 0))
            self.assertEqual(len(receiver.frames), 3)
            for frame in receiver.frames:
                self.assertEqual(len(frame["lines"]), 2)
                self.assertEqual(len(frame["lines"][0]["lanes"][0]), 30)

    def test_codes_inside_msa(self):
        layouts = [{0: K28_1}, {4: K28_3, 8: K28_4}, {9: K28_6}, {1: K28_7, 2: K28_7, 9: K28_1}]
        source = Source(4)
        source.idle(20)
        sent = [msa(0x4000 + 0x10 * number, controls=controls) for number, controls in enumerate(layouts)]
        frames(source, len(sent), packets={number: [packet] for number, packet in enumerate(sent)})
        source.idle(20)
        receiver = receive(source)
        self.assertEqual([packet["mvid"] for packet in receiver.msa], [packet["mvid"] for packet in sent])
        for got, packet in zip(receiver.msa, sent):
            for name in ("nvid", "htotal", "vtotal", "hstart", "vstart", "hsp", "hsw", "vsp", "vsw", "hwidth",
                         "vheight", "misc0", "misc1"):
                self.assertEqual(got[name], packet[name], name)

    def test_packets_back_to_back(self):
        source = Source(5)
        source.idle(20)
        frames(source, 1, packets={0: [msa(0x5000), msa(0x5100, gap=0)]})
        source.idle(20)
        record = [packet for packet in Receiver().run(Wire(source).cycles()).msa]
        self.assertEqual([packet["mvid"] for packet in record], [0x5000, 0x5100])
        self.assertEqual(record[1]["position"] - record[0]["position"], 12)


class DeskewReports(unittest.TestCase):
    def slip(self, source, lane, position, count):
        if count > 0:
            source.lanes[lane][position:position] = [(0x33, False)] * count
        else:
            del source.lanes[lane][position:position - count]

    def test_reported_once_while_hunting(self):
        source = Source(6)
        source.idle(20)
        frames(source, 6)
        source.idle(20)
        # lane 2 falls 13 symbols behind in frame 1, catches up in frame 3 and falls 15 behind in frame 4
        slips = [(4 * LINE + 40, 13), (12 * LINE + 40 + 13, -13), (16 * LINE + 40, 15)]
        for position, count in reversed(slips):
            self.slip(source, 2, 20 + position, count)
        receiver = receive(source)
        self.assertTrue(receiver.deskew_fail)
        self.assertEqual(len(receiver.deskew_reports), 2)
        self.assertEqual(receiver.deskew_reports, [20 + 5 * LINE, 20 + 17 * LINE])

    def test_reset_starts_unreported(self):
        source = Source(7)
        source.idle(20)
        frames(source, 4)
        source.idle(20)
        self.slip(source, 1, 20 + LINE + 30, 14)
        words = Wire(source).cycles()
        before = Receiver().run(words[:(20 + 6 * LINE) // 5])
        after = Receiver().run(words, start_cycle=(20 + 6 * LINE + LINE // 2) // 5)
        self.assertEqual(before.deskew_reports, [20 + 2 * LINE])
        self.assertEqual(after.deskew_reports, [20 + 7 * LINE])

    def test_mixed_marker_keeps_the_line(self):
        source = Source(8)
        source.idle(20)
        frames(source, 2)
        source.idle(20)
        # the marker that ends the first line of frame 1 is SR on lane 3
        source.lanes[3][20 + 7 * LINE] = (SR, True)
        receiver = receive(source)
        self.assertEqual(len(receiver.deskew_reports), 1)
        self.assertEqual([len(frame["lines"]) for frame in receiver.frames], [2, 1])
        self.assertEqual(len(receiver.frames[1]["lines"][0]["lanes"][0]), 30)


if __name__ == "__main__":
    unittest.main()
