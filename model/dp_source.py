"""DisplayPort main-link source: line periods, transfer units, scrambling, coding, faults and lane skew."""

import random

from line_code import (Encoder, Scrambler, K28_0, K28_5, K27_7, K30_7, K23_7, K28_2, K29_7,
                       invalid_symbols)

LANES = 4
SLOTS = 5

BS = K28_5
SR = K28_0
BE = K27_7
FS = K30_7
FE = K23_7
SS = K28_2
SE = K29_7


def msa_lanes(msa):
    """Nine MSA bytes for each lane, in order."""
    mvid = msa["mvid"]
    nvid = msa["nvid"]
    head = [(mvid >> 16) & 0xFF, (mvid >> 8) & 0xFF, mvid & 0xFF]

    def pair(value):
        return [(value >> 8) & 0xFF, value & 0xFF]

    lane0 = head + pair(msa["htotal"]) + pair(msa["vtotal"]) + \
        [(msa["hsp"] << 7) | ((msa["hsw"] >> 8) & 0x7F), msa["hsw"] & 0xFF]
    lane1 = head + pair(msa["hstart"]) + pair(msa["vstart"]) + \
        [(msa["vsp"] << 7) | ((msa["vsw"] >> 8) & 0x7F), msa["vsw"] & 0xFF]
    lane2 = head + pair(msa["hwidth"]) + pair(msa["vheight"]) + [0, 0]
    lane3 = head + [(nvid >> 16) & 0xFF, (nvid >> 8) & 0xFF, nvid & 0xFF, msa["misc0"], msa["misc1"], 0]
    return [lane0, lane1, lane2, lane3]


def transfer_units(byte_count, ratio, size):
    """Data and fill counts of each transfer unit of an active line; the last unit has no fill."""
    units = []
    sent = 0
    index = 0
    while sent < byte_count:
        target = int((index + 1) * ratio * size) - int(index * ratio * size)
        data = max(1, min(size, target))
        data = min(data, byte_count - sent)
        sent += data
        fill = size - data if sent < byte_count else 0
        units.append((data, fill))
        index += 1
    return units


class Source:
    """Builds each lane's symbols as (byte, control) pairs before scrambling.

    Every lane carries the same framing in the same positions; only data bytes differ between lanes.
    """

    def __init__(self, seed=1):
        self.random = random.Random(seed)
        self.lanes = [[] for _ in range(LANES)]

    @property
    def position(self):
        return len(self.lanes[0])

    def _same(self, byte, control):
        for lane in self.lanes:
            lane.append((byte, control))

    def _dummy(self, count):
        for _ in range(count):
            value = self.random.randrange(256)
            for lane in self.lanes:
                lane.append((value, False))

    def _per_lane(self, values):
        for lane, byte in zip(self.lanes, values):
            lane.append((byte, False))

    def idle(self, count):
        self._dummy(count)

    def line_period(self, length, vertical_blank, start=BS, mvid=0, maud=0, packets=(), active=None,
                    ratio=1.0, tu_size=64, stray_control=None, units=None, min_dummy=4, header_control=None):
        """One line period of `length` symbols: blanking, then an active line if `active` holds lane bytes.

        Each one-symbol fill takes the next code of `stray_control`, if any are left, instead of FE. The
        blanking holds at least `min_dummy` ignored bytes after its header and packets. A `header_control`
        code goes on every lane between the marker and VB-ID. A packet's `gap` is the number of ignored
        bytes before it, and an MSA packet's `controls` maps a byte index (9 for SE) to a code sent on
        every lane before that byte.
        """
        begin = self.position
        record = {"start": begin, "fill": [], "packets": []}
        active_length = 0
        if active is not None:
            if units is None:
                units = transfer_units(len(active[0]), ratio, tu_size)
            assert sum(data for data, _ in units) == len(active[0])
            active_length = sum(data + fill for data, fill in units)

        self._same(start, True)
        if header_control is not None:
            self._same(header_control, True)
        self._same(vertical_blank & 1, False)
        self._same(mvid & 0xFF, False)
        self._same(maud & 0xFF, False)

        for packet in packets:
            self._dummy(packet.get("gap", 2))
            packet_start = self.position
            if packet["kind"] == "msa":
                controls = packet.get("controls", {})
                self._same(SS, True)
                self._same(SS, True)
                for index, values in enumerate(zip(*msa_lanes(packet))):
                    if index in controls:
                        self._same(controls[index], True)
                    self._per_lane(values)
                if 9 in controls:
                    self._same(controls[9], True)
            else:
                self._same(SS, True)
                self._dummy(packet.get("length", 6))
            self._same(SE, True)
            record["packets"].append((packet_start, self.position, packet["kind"]))

        blank_end = begin + length - active_length - (1 if active is not None else 0)
        if blank_end - self.position < min_dummy:
            raise ValueError("line period of %d symbols too short" % length)
        record["dummy"] = (self.position, blank_end)
        self._dummy(blank_end - self.position)

        if active is not None:
            self._same(BE, True)
            sent = 0
            strays = list(stray_control or [])
            for data, fill in units:
                for offset in range(data):
                    self._per_lane([lane[sent + offset] for lane in active])
                sent += data
                fill_start = self.position
                if fill == 1 and strays:
                    self._same(strays.pop(0), True)
                elif fill == 1:
                    self._same(FE, True)
                elif fill >= 2:
                    self._same(FS, True)
                    self._dummy(fill - 2)
                    self._same(FE, True)
                if fill:
                    record["fill"].append((fill_start, self.position))
        assert self.position == begin + length
        return record


class Wire:
    """Scrambles, codes and skews the lane symbols, with faults, into per-cycle dp_symbols words."""

    def __init__(self, source, skew=(0, 0, 0, 0), scramble=True, seed=2):
        self.source = source
        self.skew = list(skew)
        self.scramble = scramble
        self.random = random.Random(seed)
        self.replace = {}

    def symbol_error(self, lane, position, code=None):
        choices = [0x000, 0x3FF] + [symbol for symbol in invalid_symbols() if symbol & 0x3C0 in (0x000, 0x3C0)]
        self.replace[(lane, position)] = code if code is not None else self.random.choice(choices)

    def lose_lane(self, lane, start, end):
        for position in range(start, end):
            self.replace[(lane, position)] = 0x000

    def coded_lanes(self):
        result = []
        for lane, symbols in enumerate(self.source.lanes):
            scrambler = Scrambler()
            encoder = Encoder()
            coded = []
            for position, (byte, control) in enumerate(symbols):
                if control:
                    scrambler.advance()
                    symbol = encoder(byte, True)
                    if byte == SR:
                        scrambler.reset()
                else:
                    value = scrambler.advance(byte)
                    symbol = encoder(value if self.scramble else byte)
                coded.append(self.replace.get((lane, position), symbol))
            result.append(coded)
        return result

    def cycles(self, total=None):
        lanes = self.coded_lanes()
        length = max(len(lane) + skew for lane, skew in zip(lanes, self.skew))
        if total is None:
            total = (length + SLOTS - 1) // SLOTS
        idle = Encoder()(0)
        delayed = []
        for lane, skew in zip(lanes, self.skew):
            stream = [idle] * skew + lane
            stream += [idle] * (total * SLOTS - len(stream))
            delayed.append(stream[:total * SLOTS])
        words = []
        for cycle in range(total):
            word = 0
            for lane in range(LANES):
                for slot in range(SLOTS):
                    word |= delayed[lane][cycle * SLOTS + slot] << (10 * (SLOTS * lane + slot))
            words.append(word)
        return words
