"""Self-checks of the reset cases' timing helpers and script entries."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_builder
import gen_cases
import gen_reset_cases
from gen_reset_cases import (ResetCase, ResetScript, EXTRA_OP, HCLK_FIRST_RISE_NS, HCLK_PERIOD, pixel_period,
                             hreset_pulse, link_pulse, hclk_rise_after, clear_of_edges, edge_distance,
                             PIX_FIRST_NS, LINK_FIRST_NS, assert_after, link_count_at, bench_link_edge)
from case_builder import LINK_PERIOD, OP


class Script(unittest.TestCase):
    def test_new_operations_do_not_reuse_codes(self):
        self.assertFalse(set(EXTRA_OP.values()) & set(OP.values()))
        self.assertNotIn("reset_at", OP)

    def test_reset_at_entry(self):
        script = ResetScript()
        script.reset_at("ahb", 19571.0, 23.5, on_hclk=True)
        script.reset_at("link", 29441.5, 12.0)
        self.assertEqual(script.entries[0], (0x14, 2, 19571000, 23500, 1))
        self.assertEqual(script.entries[1], (0x14, 0, 29441500, 12000, 0))

    def test_frames_by_entry(self):
        script = ResetScript()
        script.frames_by(601, 3)
        self.assertEqual(script.entries, [(0x15, 0, 601, 3, 0)])

    def test_plusargs(self):
        self.assertEqual(ResetCase("a", 1).plusargs(), "")
        self.assertEqual(ResetCase("b", 1, pix_period=53.7).plusargs(), "+pix_period_ns=53.7")


class Timing(unittest.TestCase):
    def test_pixel_period_is_restored(self):
        with pixel_period(70.0):
            self.assertEqual(case_builder.PIX_PERIOD, 70.0)
            self.assertEqual(case_builder.SYNC_NS, 280.0)
            self.assertEqual(gen_cases.PIX_PERIOD, 70.0)
        self.assertEqual(case_builder.PIX_PERIOD, 12.5)
        self.assertEqual(case_builder.READ_AHEAD_NS, 100.0)
        self.assertEqual(gen_cases.PIX_PERIOD, 12.5)

    def test_hclk_rises(self):
        self.assertEqual(hclk_rise_after(0.0), HCLK_FIRST_RISE_NS)
        self.assertEqual(hclk_rise_after(15.0), 15.0)
        self.assertEqual(hclk_rise_after(15.5), 35.0)

    def test_hreset_width_as_the_bench_releases_it(self):
        for width in (25, 32, 37, 44, 49, 120, 300):
            assert_ns, requested = hreset_pulse(19000.0, width, 53.7)
            release = hclk_rise_after(assert_ns + requested) + 1.0
            self.assertAlmostEqual(release - assert_ns, width)
            self.assertTrue(clear_of_edges(assert_ns, 53.7))

    def test_link_pulse_after_a_pixel_rise(self):
        period = 70.0
        assert_ns = link_pulse(19000.0, 10.0, period, after_rise_ns=2.0)
        since_rise = (assert_ns - PIX_FIRST_NS - period / 2.0) % period
        self.assertGreaterEqual(since_rise, 2.0)
        self.assertLess(since_rise + 10.0 + 3 * LINK_PERIOD, period)
        self.assertTrue(clear_of_edges(assert_ns + 10.0, period))

    def test_edge_distance(self):
        self.assertAlmostEqual(edge_distance(LINK_FIRST_NS + 4.63, LINK_FIRST_NS, LINK_PERIOD), 0.0)
        self.assertAlmostEqual(edge_distance(HCLK_FIRST_RISE_NS + 5.0, HCLK_FIRST_RISE_NS, HCLK_PERIOD), 5.0)


class ResetInFlight(unittest.TestCase):
    def test_assertion_on_an_hclk_edge_after_the_time_asked_for(self):
        for time_ns in (24528.0, 24530.4, 24547.9, 31000.0):
            target, assert_ns = assert_after(time_ns)
            self.assertGreaterEqual(assert_ns, time_ns)
            self.assertAlmostEqual((assert_ns - 2.0 - HCLK_FIRST_RISE_NS) % HCLK_PERIOD, 0.0)
            # wait_link looks one hclk cycle before, and the count is then exactly the target
            check = assert_ns - 2.0 - HCLK_PERIOD + 1.0
            self.assertEqual(link_count_at(check), target)
            self.assertLess(link_count_at(check - HCLK_PERIOD), target)
            self.assertGreaterEqual(edge_distance(check, LINK_FIRST_NS, LINK_PERIOD), 0.5)

    def test_link_edges_on_the_rounded_period(self):
        self.assertAlmostEqual(bench_link_edge(1), 10.26)
        self.assertEqual(link_count_at(10.25), 0)
        self.assertEqual(link_count_at(10.27), 1)

    def test_resets_sweep_the_copy_window(self):
        case, order = gen_reset_cases.perf_reset_in_flight()
        self.assertEqual(order, [0, 1])
        self.assertIn("every frame counts 256 / 42", case.notes)
        offsets = [float(note.split()[3]) for note in case.notes if note.startswith("try ")]
        self.assertEqual(len(offsets), gen_reset_cases.FLIGHT_TRIES)
        self.assertLess(min(offsets), 70)
        self.assertGreater(max(offsets), 145)
        self.assertTrue(all(later - earlier < 20 for earlier, later in zip(offsets, offsets[1:])))
        # PERF reads give a whole frame's counts, or after the first frame start after a reset the counts
        # of the lines stored since it, never zero
        reads = [(entry[1] & 0xFFF, entry[2]) for entry in case.script.entries if entry[0] == OP["read"]]
        values = {address: set() for address in (0x130, 0x134)}
        for address, value in reads:
            if address in values:
                values[address].add(value)
        self.assertEqual(values[0x130], {256, 64})
        self.assertNotIn(0, values[0x134])
        self.assertEqual(len(case.link_resets), gen_reset_cases.FLIGHT_TRIES)


if __name__ == "__main__":
    unittest.main()
