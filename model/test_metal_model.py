"""Self-checks of the training handshake and the third revision's LOCKN loss filter."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from training import (Handshake, OFF, CDR, ALN, DATA, FILTER_LIMIT, ALN_WORDS, follow, lane_words, pin_levels,
                      pulse_changes, link_state)
from transmitter import CDR_WORD, TX_LANES


def states_for(reads, lockn_filter, state=DATA, aln_cycles=1024, htpdn_reads=None):
    """State in each cycle and the cycles that set LOCK_LOST, for a list of LOCKN reads."""
    handshake = Handshake(aln_cycles, lockn_filter=lockn_filter, state=state)
    states = []
    lost = []
    for cycle, lockn in enumerate(reads):
        states.append(handshake.state)
        htpdn = htpdn_reads[cycle] if htpdn_reads else 0
        if handshake.step(htpdn, lockn):
            lost.append(cycle)
    states.append(handshake.state)
    return states, lost


def high_reads(first, count, total=200):
    return [1 if first <= cycle < first + count else 0 for cycle in range(total)]


class FirstRevision(unittest.TestCase):
    def test_filter_is_off_by_default(self):
        self.assertFalse(Handshake(16).lockn_filter)

    def test_one_high_read_drops_data_to_cdr(self):
        states, lost = states_for(high_reads(100, 1), lockn_filter=False)
        self.assertEqual(states[100], DATA)
        self.assertEqual(states[101], CDR)
        self.assertEqual(lost, [100])

    def test_handshake_from_off(self):
        handshake = Handshake(3, state=OFF)
        sequence = []
        for htpdn, lockn in [(1, 1), (0, 1), (0, 1), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]:
            sequence.append(handshake.state)
            handshake.step(htpdn, lockn)
        self.assertEqual(sequence, [OFF, OFF, CDR, CDR, ALN, ALN, ALN, DATA])


class Filter(unittest.TestCase):
    def test_short_pulses_change_nothing(self):
        for count in range(1, FILTER_LIMIT + 1):
            for state in (ALN, DATA):
                states, lost = states_for(high_reads(100, count), lockn_filter=True, state=state)
                self.assertEqual(set(states), {state}, "%d reads in state %d" % (count, state))
                self.assertEqual(lost, [])

    def test_specification_example(self):
        # high from cycle 100 on: taken in cycle 107, CDR from 108
        states, lost = states_for(high_reads(100, 100), lockn_filter=True)
        self.assertEqual(lost, [107])
        self.assertEqual(states[107], DATA)
        self.assertEqual(states[108], CDR)

    def test_eight_and_nine_reads_in_aln(self):
        for count in (8, 9):
            states, lost = states_for(high_reads(10, count), lockn_filter=True, state=ALN, aln_cycles=1000)
            self.assertEqual(lost, [17])
            self.assertEqual(states[18:10 + count + 1], [CDR] * (count - 7))
            self.assertEqual(states[10 + count + 1], ALN)

    def test_count_clears_on_every_low_read(self):
        reads = high_reads(10, 7) + [0] + [1] * 7 + [0] * 5
        states, lost = states_for(reads, lockn_filter=True)
        self.assertEqual(lost, [])
        self.assertEqual(set(states), {DATA})

    def test_count_clears_in_cdr(self):
        # a low read leaves CDR for ALN at once and restarts the count
        handshake = Handshake(1000, lockn_filter=True, state=CDR, high_count=FILTER_LIMIT)
        handshake.step(0, 0)
        self.assertEqual((handshake.state, handshake.high_count), (ALN, 0))

    def test_count_saturates(self):
        handshake = Handshake(16, lockn_filter=True, state=OFF)
        for _ in range(20):
            handshake.step(1, 1)
        self.assertEqual(handshake.high_count, FILTER_LIMIT)

    def test_htpdn_during_a_short_pulse(self):
        reads = high_reads(100, 5)
        htpdn = high_reads(102, 2)
        states, lost = states_for(reads, lockn_filter=True, htpdn_reads=htpdn)
        self.assertEqual(lost, [])
        self.assertEqual(states[103], OFF)
        self.assertEqual(states[105], CDR)
        self.assertEqual(states[106], ALN)
        states, lost = states_for(reads, lockn_filter=False, htpdn_reads=htpdn)
        self.assertEqual(lost, [100])

    def test_reset_clears_the_count(self):
        handshake = Handshake(16, lockn_filter=True, state=DATA)
        for _ in range(5):
            handshake.step(0, 1)
        handshake.reset()
        self.assertEqual((handshake.state, handshake.high_count), (OFF, 0))


class Words(unittest.TestCase):
    def test_pipeline_and_patterns(self):
        # lockn falls in cycle 0 in CDR: read in cycle 2, ALN from 3, on the lanes from 5
        handshake = Handshake(4, lockn_filter=True, state=CDR, high_count=FILTER_LIMIT)
        length = 20
        states = follow(handshake, [0] * length, pin_levels(1, [(0, 0)], length))
        cdr = sum(CDR_WORD << (40 * lane) for lane in range(TX_LANES))
        words, end = lane_words(states, cdr, lambda cycle: None)
        aln = [sum(word << (40 * lane) for lane in range(TX_LANES)) for word in ALN_WORDS]
        self.assertEqual(words, [cdr] * 5 + [aln[0], aln[1], aln[0], aln[1]])
        self.assertEqual(end, 9)

    def test_pulse_levels(self):
        self.assertEqual(pin_levels(0, pulse_changes(2, 3), 7), [0, 0, 1, 1, 1, 0, 0])

    def test_link_state(self):
        self.assertEqual(link_state(1, DATA, 0, 0), 0x07)
        self.assertEqual(link_state(0, CDR, 0, 1), 0x12)


if __name__ == "__main__":
    unittest.main()
