"""V-by-One training handshake of the pixel domain, with the third revision's LOCKN loss filter as an option."""

from transmitter import aln_words, CDR_WORD, TX_LANES

OFF, CDR, ALN, DATA = 0, 1, 2, 3

# The pins pass two-stage synchronizers. A state shows on the lanes two pixel cycles after it is
# entered, which is the first revision's word pipeline. The specification leaves that latency open, and
# the filter does not change it.
SYNC_CYCLES = 2
LANE_CYCLES = 2

# the filter's count saturates here, so the eighth consecutive high read is taken as a loss
FILTER_LIMIT = 7

ALN_WORDS = aln_words()


class Handshake:
    """Training state, stepped once per pixel cycle on the synchronized HTPDN and LOCKN.

    lockn_filter=False is the first and second revisions, True the third.
    """

    def __init__(self, aln_cycles, lockn_filter=False, state=OFF, high_count=0):
        self.aln_cycles = aln_cycles
        self.lockn_filter = lockn_filter
        self.state = state
        self.high_count = high_count
        self.aln_sent = 0
        self.aln_phase = 0

    def reset(self):
        self.state = OFF
        self.high_count = 0
        self.aln_sent = 0
        self.aln_phase = 0

    def lost(self, lockn):
        if not lockn:
            return False
        return not self.lockn_filter or self.high_count == FILTER_LIMIT

    def step(self, htpdn, lockn, lvds=False):
        """One cycle on the reads of the two pins. Returns True when the cycle sets LOCK_LOST."""
        state = self.state
        lock_lost = False
        following = state
        if lvds or htpdn:
            following = OFF
        elif state == OFF:
            following = CDR
        elif state == CDR:
            if not lockn:
                following = ALN
        elif self.lost(lockn):
            following = CDR
            lock_lost = True
        elif state == ALN and self.aln_sent + 1 >= self.aln_cycles:
            following = DATA

        self.high_count = min(self.high_count + 1, FILTER_LIMIT) if lockn else 0
        if state == ALN and following == ALN:
            self.aln_sent += 1
            self.aln_phase ^= 1
        else:
            self.aln_sent = 0
            self.aln_phase = 0
        self.state = following
        return lock_lost

    def word(self):
        """Lane words of the current state, or None in data, where the line timing gives them."""
        if self.state == OFF:
            return 0
        if self.state == CDR:
            lane = CDR_WORD
        elif self.state == ALN:
            lane = ALN_WORDS[self.aln_phase]
        else:
            return None
        return sum(lane << (40 * index) for index in range(TX_LANES))


def pin_levels(start, changes, length):
    """Levels of one pin over `length` cycles from its level `start` and (cycle, level) changes."""
    levels = []
    level = start
    pending = sorted(changes)
    for cycle in range(length):
        while pending and pending[0][0] <= cycle:
            level = pending.pop(0)[1]
        levels.append(level)
    return levels


def pulse_changes(start, length, level=1):
    """A pulse of `length` cycles at `level` from cycle `start`."""
    return [(start, level), (start + length, 1 - level)]


def follow(handshake, htpdn, lockn, before=(0, 1)):
    """States and LOCK_LOST events, cycle by cycle, for pins driven from cycle 0 on.

    htpdn and lockn hold the pins as driven for each cycle, `before` their levels until then. Entry i of
    the result is the state in cycle i, as the handshake stands before the step, with the events of
    that step.
    """
    states = []
    for cycle in range(len(lockn)):
        read = cycle - SYNC_CYCLES
        htpdn_read = htpdn[read] if read >= 0 else before[0]
        lockn_read = lockn[read] if read >= 0 else before[1]
        word = handshake.word()
        state = handshake.state
        lost = handshake.step(htpdn_read, lockn_read)
        states.append((state, word, lost))
    return states


def lane_words(states, history, data_word):
    """Expected lane words per cycle: the word of the state LANE_CYCLES earlier.

    `history` gives the word before cycle 0, and data_word(cycle) a data word of the line timing.
    Returns the words up to the first data word that follows training, which the line timing alone
    does not fix, and that cycle.
    """
    words = []
    trained = False
    for cycle in range(len(states) + LANE_CYCLES):
        source = cycle - LANE_CYCLES
        if source < 0:
            word = history
        elif source < len(states):
            word = states[source][1]
        else:
            break
        if word is None:
            if trained:
                return words, cycle
            word = data_word(cycle)
        else:
            trained = True
        words.append(word)
    raise ValueError("training does not end within %d cycles" % len(states))


def link_state(aligned, state, htpdn, lockn):
    return int(aligned) | (state << 1) | (int(htpdn) << 3) | (int(lockn) << 4)
