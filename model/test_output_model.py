"""Self-checks of the model's additions for the output timing and line buffer cases."""

import math
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_builder
import gen_cases
import gen_output_cases
from case_builder import Case, output_timing, engine_settings
from gen_output_cases import OutputCase, SegmentView, pixel_period, htotal_for
from pixel_path import engine
from transmitter import output_line, active_cycles, MODE_LVDS


def small_case(case_type, name="small", **options):
    case = case_type(name, seed=5, **options)
    gen_cases.clock_ratio(case, 150.0)
    case.video(32, 0, 400, 0.5)
    case.configure({"HACTIVE": 32, "OUT_CTRL": 0x8, "TX_HTOTAL": 60, "TX_HSYNC": 4, "TX_HSTART": 20,
                    "TX_VTOTAL": 4, "TX_VSYNC": 1, "TX_VSYNC_START": 3, "VACTIVE": 3, "START_ROWS": 4})
    case.lead_in(100)
    case.vertical_blank(2)
    case.frame(3, 2)
    case.frame(3, 2)
    case.lead_in(4)
    return case.build()


class PixelPeriod(unittest.TestCase):
    def test_period_and_derived_figures_follow_and_come_back(self):
        with pixel_period(13.4):
            self.assertEqual(case_builder.PIX_PERIOD, 13.4)
            self.assertEqual(gen_cases.PIX_PERIOD, 13.4)
            self.assertAlmostEqual(case_builder.READ_AHEAD_NS, 8 * 13.4)
            self.assertAlmostEqual(case_builder.SYNC_NS, 4 * 13.4)
            self.assertEqual(case_builder.tx_htotal_for(1000), int(round(1000 * 9.259 / 5 / 13.4)))
        self.assertEqual(case_builder.PIX_PERIOD, 12.5)
        self.assertEqual(gen_cases.PIX_PERIOD, 12.5)
        self.assertEqual(case_builder.READ_AHEAD_NS, 8 * 12.5)
        self.assertEqual(case_builder.SYNC_NS, 4 * 12.5)

    def test_output_line_matches_input_line_at_fraction_one(self):
        self.assertEqual(htotal_for(6480, 13.4, 0.75), int(round(0.75 * 6480 * 9.259 / 5 / 13.4)))
        self.assertEqual(htotal_for(1000, 12.5), case_builder.tx_htotal_for(1000))

    def test_plusargs(self):
        self.assertEqual(OutputCase("a", 1).plusargs, "")
        self.assertEqual(OutputCase("a", 1, pix_period=12.7).plusargs, "+pix_period_ns=12.7")
        self.assertEqual(OutputCase("a", 1, pix_period=13.4).plusargs, "+pix_period_ns=13.4")
        self.assertEqual(OutputCase("a", 1, pix_period=20.0).plusargs, "+pix_period_ns=20")


class LineSettings(unittest.TestCase):
    def test_without_line_settings_the_frames_are_those_of_the_builder(self):
        plain = small_case(Case)
        plain.expect_frame(0)
        plain.expect_frame(1, masked=(0,))
        ours = small_case(OutputCase)
        ours.expect_frame(0)
        ours.expect_frame(1, masked=(0,))
        self.assertEqual(plain.output_frames(), ours.output_frames())

    def test_later_lines_take_their_own_start(self):
        case = small_case(OutputCase)
        early = dict(case.settings, TX_HSTART=6)
        case.expect_frame(0, masked=(1,), lines={2: early, 3: early})
        order, offsets, table = case.output_frames()
        sync_line, sync_cycle, entries = table[0]
        self.assertEqual((sync_line, sync_cycle), (0, 20))
        self.assertFalse(entries[1][1])
        self.assertTrue(entries[2][1])
        words = order[entries[2][0]]
        self.assertEqual(list(words), output_line(output_timing(early), 2, self._converted(case, 2)))
        # cycle 6 is active at the new start and blanking at the old one
        old = output_line(output_timing(case.settings), 2, self._converted(case, 2))
        self.assertNotEqual(words[6], old[6])
        self.assertEqual(words[6 + active_cycles(MODE_LVDS, 32)], old[20 + active_cycles(MODE_LVDS, 32)])

    def test_sync_cycle_follows_the_first_checked_line(self):
        case = small_case(OutputCase)
        early = dict(case.settings, TX_HSTART=6)
        case.expect_frame(0, masked=(0, 1), lines={2: early})
        _, _, table = case.output_frames()
        self.assertEqual(table[0][:2], (2, 6))

    def test_files_hold_the_plusargs(self):
        case = small_case(OutputCase, pix_period=12.7)
        case.expect_frame(0)
        with tempfile.TemporaryDirectory() as folder:
            case.write(folder)
            with open(os.path.join(folder, "small", "plusargs.txt")) as handle:
                self.assertEqual(handle.read(), "+pix_period_ns=12.7\n")
            self.assertTrue(os.path.exists(os.path.join(folder, "small", "frames.hex")))

    @staticmethod
    def _converted(case, line):
        pixels = case.unpacked(0, case.settings)[line]
        return engine(pixels, line, engine_settings(case.settings))


class Segments(unittest.TestCase):
    def test_view_holds_its_own_lines_and_frames(self):
        case = small_case(OutputCase)
        case.expect_frame(0)
        case.expect_frame(1, masked=(2,))
        view = SegmentView(case, 1, 1, case.settings)
        self.assertEqual(len(view.received_frames), 1)
        self.assertEqual(view.received_frames[0], case.received_frames[1])
        self.assertEqual(view.receivers[0].lines, case.received_frames[1]["lines"])
        self.assertEqual([(expected["frame"], expected["masked"]) for expected in view.expected], [(0, {2})])

    def test_view_timing_counts_slots_from_its_first_line(self):
        case = small_case(OutputCase)
        view = SegmentView(case, 1, 1, case.settings)
        timeline = case_builder.Timeline(view).run()
        first = case.received_frames[1]["lines"][0]
        self.assertEqual(timeline.starts[id(first)], (0, None))
        self.assertEqual(len(timeline.info), 1)


class Cases(unittest.TestCase):
    def test_hstart_steps_land_in_masked_lines(self):
        with pixel_period(gen_output_cases.PIXEL_PERIODS["hstart_midline"]):
            case, order = gen_output_cases.hstart_midline()
        self.assertEqual(order, [0, 1, 2, 3, 4])
        starts = [gen_output_cases.HSTART_FIRST] + list(gen_output_cases.HSTART_STEPS)
        for number, expected in enumerate(case.expected):
            step = number // 2
            self.assertEqual(expected["settings"]["TX_HSTART"], starts[step])
            if number % 2:
                self.assertEqual(expected["masked"], {1})
                self.assertEqual({values["TX_HSTART"] for values in expected["lines"].values()}, {starts[step + 1]})
                self.assertEqual(min(expected["lines"]), 2)
            else:
                self.assertEqual(expected["lines"], {})

    def test_short_last_lines_leave_the_right_half_far_behind(self):
        with pixel_period(gen_output_cases.PIXEL_PERIODS["split_half_behind"]):
            case, order = gen_output_cases.split_half_behind()
            settings = case.streams[0][1]
            timeline = case_builder.Timeline(SegmentView(case, 0, 3, settings)).run()
        self.assertIsNone(order)
        self.assertEqual(settings["HACTIVE"], 4096)
        left, right = 2048, 2048
        for index in range(len(gen_output_cases.RIGHT_PIXELS_LEFT) - 1):
            short = case.received_frames[index]["lines"][-1]
            following = case.received_frames[index + 1]["lines"][0]
            pixels = len(case_builder.completions(short, 1, 4096))
            self.assertGreater(pixels, left)
            self.assertLessEqual(pixels, left + 100)
            write_row = (timeline.starts[id(short)][1] + pixels - left - 1) // 6
            first_row = timeline.starts[id(following)][1] // 6
            self.assertGreater((first_row - write_row) % 512, 256)
            self.assertLess(gen_output_cases.half_ready(timeline, index + 1, 0) + 500,
                            gen_output_cases.half_ready(timeline, index + 1, 1))
        self.assertEqual(right, 4096 - left)

    def test_overflowing_lines_keep_only_their_left_half(self):
        with pixel_period(gen_output_cases.PIXEL_PERIODS["split_half_behind"]):
            case, _ = gen_output_cases.split_half_behind()
        count = len(gen_output_cases.RIGHT_PIXELS_LEFT)
        width = gen_output_cases.OVERFLOW_WIDTH
        view = SegmentView(case, count, 3, case.settings)
        for index, frame in enumerate(view.received_frames):
            kept = [len(case_builder.completions(line, 0, width)) for line in frame["lines"]]
            if index < 2:
                self.assertTrue(all(300 < pixels < width // 2 for pixels in kept), kept)
            else:
                self.assertEqual(kept, [width, width])
        # the overflowing frames become ready only once the last one writes its right half, and the
        # last one, being newer, is taken
        timeline = case_builder.Timeline(view).run()
        for entry in timeline.info[:2]:
            self.assertGreater(entry["condition"], timeline.info[2]["start"])
        self.assertLess(timeline.info[2]["condition"], float("inf"))
        shown = timeline.sequence(case.cycle_ns(len(case.words)))
        self.assertEqual([entry[0] for entry in shown], [2])
        self.assertEqual([expected["frame"] for expected in case.expected], list(range(count)) + [count + 2])

    def test_short_frames_are_written_before_their_start_can_be_seen(self):
        period = gen_output_cases.PIXEL_PERIODS["short_frame_rows"]
        with pixel_period(period):
            case, order = gen_output_cases.short_frame_rows()
            timeline = case_builder.Timeline(case).run()
        count = len(gen_output_cases.ROWS_START_ROWS)
        self.assertEqual(order, list(range(count)))
        self.assertEqual(sorted(set(gen_output_cases.ROWS_START_ROWS)), [1, 2, 3])
        for number, entry in enumerate(timeline.info):
            lines = entry["frame"]["lines"]
            self.assertEqual([len(line["arrivals"]) for line in lines], [18, 18])
            own = {id(line) for line in lines}
            written = max(moment for moment, _, _, line, _ in timeline.writes if line in own)
            self.assertLess(written - case_builder.WRITE_LATENCY_NS - entry["start"], 160)
            phase = gen_output_cases.start_phase(case, entry["start"])
            self.assertLess(abs(phase - (number + 0.5) * period / count), 5)

        # START_ROWS for every frame but the first, and a deadline for every frame
        ops = case.script.entries
        start_rows = [b for op, a, b, _, _ in ops if op == 0x01 and a & 0xFFF == 0x078]
        self.assertEqual(start_rows, list(gen_output_cases.ROWS_START_ROWS))
        self.assertEqual([c for op, _, _, c, _ in ops if op == 0x15], list(range(1, count + 1)))

    def test_frame_start_pairs_fall_within_one_pixel_cycle(self):
        period = gen_output_cases.PIXEL_PERIODS["frame_start_pair"]
        with pixel_period(period):
            case, order = gen_output_cases.frame_start_pair()
            timeline = case_builder.Timeline(case).run()
            shown = timeline.sequence(case.cycle_ns(len(case.words)))
        count = gen_output_cases.PAIR_COUNT
        self.assertEqual(order, list(range(1, 2 * count, 2)))
        self.assertEqual([entry[0] for entry in shown], order)
        self.assertEqual([expected["frame"] for expected in case.expected], order)
        for number in range(count):
            first, second = timeline.info[2 * number], timeline.info[2 * number + 1]
            self.assertEqual(len(first["frame"]["lines"]), 1)
            self.assertEqual(len(second["frame"]["lines"]), 4)
            self.assertLess(second["start"] - first["start"], period)
            arrivals = [line["arrivals"][0] for line in second["frame"]["lines"]]
            for earlier, later in zip(arrivals[1:], arrivals[2:]):
                self.assertAlmostEqual((later - earlier) * 9.259 / 5, 4000, delta=10)
            phase = gen_output_cases.start_phase(case, first["start"])
            self.assertLess(abs(phase - (number + 0.5) * period / count), 5)
        self.assertEqual([c for op, _, _, c, _ in case.script.entries if op == 0x15], list(range(1, count + 1)))

    def test_early_read_case_expects_no_frame(self):
        case, order = gen_output_cases.split_early_read()
        self.assertEqual(order, [])
        self.assertEqual(case.expected, [])
        self.assertEqual(case.settings["START_ROWS"], 0)
        self.assertLess(case.settings["TX_HTOTAL"] * 12.5, 0.35 * 400 * 9.259 / 5)

    def test_early_read_widths_skip_a_row_after_every_half_line(self):
        for width, _, _ in gen_output_cases.EARLY_STREAMS:
            left, right = (width + 1) // 2, width // 2
            self.assertIn(width % 8, (0, 7))
            for half in (left, right):
                used_rows = (half + 5) // 6
                next_row = (half + 11) // 12 * 12 // 6
                self.assertEqual(next_row, used_rows + 1)


def steady_split(width, start_rows, out_ctrl=0x6, lines=3, line_symbols=4050, ratio=None):
    """Two frames, by default at the 4K reduced-blanking line period, with output lines as long as the input's."""
    case = Case("start_rule", seed=7)
    gen_cases.clock_ratio(case, 520.0)
    if ratio is None:
        ratio = min(1.0, (width + 80) * 0.75 / line_symbols)
    case.video(width, 0, line_symbols, ratio)
    htotal = (width + 80) // (2 if out_ctrl & 3 == 0 else 8)
    case.settings.update({"HACTIVE": width, "OUT_CTRL": out_ctrl, "TX_HTOTAL": htotal, "TX_HSTART": 4,
                          "TX_VTOTAL": lines + 1, "VACTIVE": lines, "START_ROWS": start_rows})
    case.lead_in(50)
    case.vertical_blank(1)
    case.frame(lines, 1)
    case.frame(lines, 1)
    case.lead_in(4)
    return case.build(), line_symbols * case_builder.LINK_PERIOD / 5


class SplitStart(unittest.TestCase):
    """The start rule: a line boundary, or the left writer within a stride of a lap."""

    def phases(self, case, line_ns, period, steps=12):
        """Begin and worst margin of the first frame for pixel releases spread over one line."""
        with pixel_period(period):
            timeline = case_builder.Timeline(case).run()
            start = timeline.info[0]["start"]
            for step in range(steps):
                release = start - 2 * line_ns + step * line_ns / steps
                timeline.pix_releases = [release]
                index, begin, _ = timeline.sequence(start + 8 * line_ns)[0]
                self.assertEqual(index, 0)
                yield timeline, release, begin, min(timeline.margins(0, begin))

    def test_wide_split_frame_begins_with_its_start_conditions(self):
        case, line_ns = steady_split(3840, 31)
        period = line_ns / case.settings["TX_HTOTAL"]
        for timeline, release, begin, margin in self.phases(case, line_ns, period):
            entry = timeline.info[0]
            self.assertLess(entry["wrap"], entry["condition"])
            self.assertAlmostEqual(begin, entry["condition"] + 4 * period, delta=1.0)
            self.assertGreater(margin, 0)
            # the output's lines count from that begin
            _, following, _ = timeline.sequence(entry["start"] + 12 * line_ns)[1]
            self.assertAlmostEqual((following - begin) / line_ns, round((following - begin) / line_ns))

    def test_narrow_split_frame_keeps_the_line_boundary(self):
        case, line_ns = steady_split(960, 12)
        period = line_ns / case.settings["TX_HTOTAL"]
        for timeline, release, begin, _ in self.phases(case, line_ns, period):
            lines = (begin - release - 3 * period) / line_ns
            self.assertAlmostEqual(lines, round(lines))
            self.assertGreater(timeline.info[0]["wrap"], begin)

    def test_normal_mode_begins_by_the_time_the_writer_is_a_line_from_coming_round(self):
        case, line_ns = steady_split(3840, 31, out_ctrl=0x5)
        period = line_ns / case.settings["TX_HTOTAL"]
        cut = 0
        for timeline, release, begin, margin in self.phases(case, line_ns, period):
            entry = timeline.info[0]
            self.assertLess(entry["condition"], entry["wrap"])
            self.assertLessEqual(begin, entry["wrap"] + 4 * period + 1.0)
            lines = (begin - release - 3 * period) / line_ns
            if abs(lines - round(lines)) > 1e-6:
                self.assertAlmostEqual(begin, entry["wrap"] + 4 * period, delta=1.0)
                cut += 1
            self.assertGreater(margin, 0)
        self.assertTrue(0 < cut < 12)

    def test_one_line_frame_keeps_the_line_boundary(self):
        case, line_ns = steady_split(3840, 31, out_ctrl=0x5, lines=1)
        period = line_ns / case.settings["TX_HTOTAL"]
        for timeline, release, begin, _ in self.phases(case, line_ns, period):
            self.assertEqual(timeline.info[0]["wrap"], float("inf"))
            lines = (begin - release - 3 * period) / line_ns
            self.assertAlmostEqual(lines, round(lines))

    def test_start_rows_bound_outside_split_mode(self):
        # START_ROWS of 512 less one line's rows, at which the writer comes round to the frame's first
        # row a line period after the start rows. Waiting for the boundary loses rows at some phases.
        for width, out_ctrl, lines, line_symbols, ratio in ((3840, 0x5, 3, 4050, 0.75), (4096, 0x5, 3, 4050, 0.8),
                                                             (1920, 0x0, 4, 6750, 0.267)):
            start_rows = 512 - (width + 11) // 12
            case, line_ns = steady_split(width, start_rows, out_ctrl, lines, line_symbols, ratio)
            period = line_ns / case.settings["TX_HTOTAL"]
            losses = 0
            for timeline, release, begin, margin in self.phases(case, line_ns, period, steps=96):
                self.assertGreater(margin, 0, width)
                origin = release + 3 * period
                held = timeline.info[0]["condition"] + 4 * period
                boundary = origin + math.ceil((held - origin) / line_ns) * line_ns
                losses += timeline.margins(0, boundary)[1] < 0
            self.assertGreater(losses, 0, width)

    def test_one_half_line_of_start_rows_at_3840(self):
        case, line_ns = steady_split(3840, 320)
        period = line_ns / case.settings["TX_HTOTAL"]
        self.assertTrue(all(margin > 0 for _, _, _, margin in self.phases(case, line_ns, period)))
        case.settings["START_ROWS"] = 321
        self.assertTrue(all(margin < 0 for _, _, _, margin in self.phases(case, line_ns, period)))

    def test_only_a_blanking_last_line_is_cut_short(self):
        # output frames of five lines against input frames of four line periods, so that each frame's
        # start conditions come in the last line of the output frame before
        case, line_ns = steady_split(3840, 31)
        period = line_ns / case.settings["TX_HTOTAL"]
        case.settings["TX_VTOTAL"] = 5
        begins = []
        for vactive in (4, 5):
            case.settings["VACTIVE"] = vactive
            with pixel_period(period):
                timeline = case_builder.Timeline(case).run()
                timeline.pix_releases = [timeline.info[0]["start"] - 1000.0]
                shown = timeline.sequence(timeline.info[1]["start"] + 8 * line_ns)
            self.assertEqual([index for index, _, _ in shown], [0, 1])
            self.assertLess(shown[0][1] + 3 * line_ns, timeline.info[1]["condition"])
            self.assertLess(timeline.info[1]["condition"], shown[0][1] + 4 * line_ns)
            begins.append(shown[1][1] - shown[0][1])
        self.assertLess(begins[0], 4 * line_ns + 10 * period)
        self.assertAlmostEqual(begins[1], 5 * line_ns)

    def test_release_distance_cases(self):
        for builder, start_rows, lost in ((gen_output_cases.split_release_distance, 31, 3),
                                          (gen_output_cases.split_release_start_rows, 320, 5)):
            period = gen_output_cases.PIXEL_PERIODS[builder.__name__]
            with pixel_period(period):
                case, order = builder()
                timeline = case_builder.Timeline(case, case.pix_releases).run()
                shown = timeline.sequence(case.cycle_ns(len(case.words)))
            line_ns = case.settings["TX_HTOTAL"] * period
            self.assertEqual([index for index, _, _ in shown], order)
            self.assertEqual(len(order), len(gen_output_cases.RELEASE_DISTANCES))
            self.assertEqual(case.settings["START_ROWS"], start_rows)
            resets = [entry for entry in case.script.entries if entry[0] == 0x14]
            self.assertEqual([entry[1] for entry in resets], [1, 0] * len(order))
            for number, distance in enumerate(gen_output_cases.RELEASE_DISTANCES):
                pix, link = resets[2 * number], resets[2 * number + 1]
                pix_release = (pix[2] + pix[3]) / 1000.0
                link_release = (link[2] + link[3]) / 1000.0
                self.assertAlmostEqual((link_release - pix_release) / line_ns, distance, delta=0.001)
                self.assertAlmostEqual(pix_release, case.pix_releases[number + 1], delta=0.001)
                start = timeline.info[order[number]]["start"]
                self.assertAlmostEqual(start - link_release, gen_output_cases.RELEASE_FRAME_NS, delta=150)
                # the begin follows the start conditions, whatever the distance
                entry = timeline.info[order[number]]
                self.assertAlmostEqual(shown[number][1], entry["condition"] + 4 * period, delta=1.0)
            self.assertEqual([expected["masked"] for expected in case.expected], [{3}] * len(order))
            self.assertIn("%d of 6 tries lose rows at the next line boundary" % lost, case.notes)
        self.assertIn(0.42, gen_output_cases.RELEASE_DISTANCES)

    def test_release_distance_cases_outside_split_mode(self):
        for builder, width, tries in ((gen_output_cases.normal_release_distance, 3840, 6),
                                      (gen_output_cases.normal_release_width, 4096, 6),
                                      (gen_output_cases.lvds_release_distance, 1920, 2)):
            period = gen_output_cases.PIXEL_PERIODS[builder.__name__]
            with pixel_period(period):
                case, order = builder()
                timeline = case_builder.Timeline(case, case.pix_releases).run()
                shown = timeline.sequence(case.cycle_ns(len(case.words)))
                self.assertEqual([index for index, _, _ in shown], order)
                self.assertEqual(len(order), tries)
                self.assertEqual(case.settings["HACTIVE"], width)
                self.assertEqual(case.settings["START_ROWS"], 512 - (width + 11) // 12)
                # every frame begins with its start rows, and keeps every pixel there
                for number, index in enumerate(order):
                    entry = timeline.info[index]
                    self.assertAlmostEqual(shown[number][1], entry["condition"] + 4 * period, delta=1.0)
                    self.assertEqual(timeline.overwritten(index, shown[number][1]), 0)
            self.assertIn("1 of %d tries lose rows at the next line boundary" % tries, case.notes)

if __name__ == "__main__":
    unittest.main()
