"""Receiver model: decoding, deskew, descrambling, framing, MSA and lines of each frame."""

from line_code import decode, Scrambler
from dp_source import LANES, SLOTS, BS, SR, BE, FS, FE, SS, SE
from pixel_path import BITS_PER_PIXEL

ALIGN_WINDOW = 8
FAIL_WINDOW = 16
KNOWN_CONTROL = {BS, SR, BE, FS, FE, SS, SE}


def split_lanes(words):
    lanes = [[] for _ in range(LANES)]
    for word in words:
        for lane in range(LANES):
            for slot in range(SLOTS):
                lanes[lane].append((word >> (10 * (SLOTS * lane + slot))) & 0x3FF)
    return lanes


class Receiver:
    def __init__(self, descramble=True):
        self.descramble = descramble
        self.errors = [False] * LANES
        self.deskew_fail = False
        self.deskew_reports = []
        self.msa = []
        self.frames = []
        self.lines = []

    def run(self, words, start_cycle=0):
        """Process dp_symbols words from `start_cycle` on, as after a link reset released there."""
        lanes = split_lanes(words[start_cycle:])
        origin = start_cycle * SLOTS
        decoded = []
        for lane in lanes:
            scrambler = Scrambler()
            out = []
            for symbol in lane:
                byte, control, error = decode(symbol)
                if control:
                    scrambler.advance()
                    if byte == SR:
                        scrambler.reset()
                    out.append((byte, True, error))
                else:
                    plain = scrambler.advance(byte)
                    out.append((plain if self.descramble else byte, False, error))
            decoded.append(out)
        for lane in range(LANES):
            if any(entry[2] for entry in decoded[lane]):
                self.errors[lane] = True
        groups = self._align(decoded)
        # DESKEW_FAIL is set by the first group that fails after a reset or an alignment
        for group in groups:
            if group.get("reported"):
                self.deskew_reports.append(origin + min(position for position in group["positions"]
                                                        if position is not None))
        self._parse(decoded, groups, origin)
        return self

    def _align(self, decoded):
        marks = []
        for lane in range(LANES):
            marks.append([position for position, (byte, control, _) in enumerate(decoded[lane])
                          if control and byte in (BS, SR)])
        pointers = [0] * LANES
        groups = []
        hunting_reported = False
        while True:
            heads = [marks[lane][pointers[lane]] if pointers[lane] < len(marks[lane]) else None
                     for lane in range(LANES)]
            present = [head for head in heads if head is not None]
            if not present:
                break
            first = min(present)
            found = []
            for lane in range(LANES):
                head = heads[lane]
                found.append(head if head is not None and head - first <= FAIL_WINDOW else None)
            if all(position is not None for position in found):
                kinds = {decoded[lane][found[lane]][0] for lane in range(LANES)}
                spread = max(found) - min(found)
                good = len(kinds) == 1 and spread <= ALIGN_WINDOW
                groups.append({"positions": found, "good": good, "reported": not good and not hunting_reported})
                hunting_reported = not good
                if not good:
                    self.deskew_fail = True
                for lane in range(LANES):
                    pointers[lane] += 1
            else:
                self.deskew_fail = True
                groups.append({"positions": found, "good": False, "reported": not hunting_reported})
                hunting_reported = True
                for lane in range(LANES):
                    if found[lane] is not None:
                        pointers[lane] += 1
        return groups

    def _parse(self, decoded, groups, origin):
        history = []
        frame = None
        for index, group in enumerate(groups):
            if not group["good"]:
                history.append(None)
                continue
            positions = group["positions"]
            following = groups[index + 1] if index + 1 < len(groups) else None
            if following is not None:
                stops = [stop - position for stop, position in zip(following["positions"], positions)
                         if stop is not None]
                length = min(stops) if stops else None
            else:
                length = None
            limit = min(len(decoded[lane]) - positions[lane] for lane in range(LANES))
            if length is None or length > limit:
                length = limit

            def column(offset):
                return [decoded[lane][positions[lane] + offset] for lane in range(LANES)]

            def ignored(offset):
                byte, control, _ = column(offset)[0]
                return control and byte not in KNOWN_CONTROL

            def data_columns(offset, count):
                """Offsets of the next `count` symbols from `offset` on that are not ignored K codes."""
                found = []
                while len(found) < count and offset < length:
                    if not ignored(offset):
                        found.append(offset)
                    offset += 1
                return found

            if length < 4:
                continue
            header = data_columns(1, 3)
            if len(header) < 3:
                continue
            vertical_blank = column(header[0])[0][0] & 1
            previous = history[-1] if history else None
            history.append(vertical_blank)
            offset = header[2] + 1
            active_start = None
            while offset < length:
                byte, control, _ = column(offset)[0]
                if control and byte == SS:
                    second = column(offset + 1)[0] if offset + 1 < length else (0, False, False)
                    if second[1] and second[0] == SS:
                        places = data_columns(offset + 2, 10)
                        if len(places) == 10:
                            end = column(places[9])[0]
                            if end[1] and end[0] == SE:
                                values = [column(place) for place in places[:9]]
                                self.msa.append(self._msa(values, origin + positions[0] + offset))
                            offset = places[9] + 1
                        else:
                            offset += 12
                        continue
                    offset += 1
                    while offset < length and not (column(offset)[0][1] and column(offset)[0][0] == SE):
                        offset += 1
                    offset += 1
                    continue
                if control and byte == BE:
                    active_start = offset + 1
                    break
                offset += 1
            if active_start is None:
                continue

            data = [[] for _ in range(LANES)]
            arrivals = []
            in_fill = False
            for offset in range(active_start, length):
                cells = column(offset)
                byte, control, _ = cells[0]
                if in_fill:
                    if control and byte == FE:
                        in_fill = False
                    continue
                if control:
                    if byte == FS:
                        in_fill = True
                    continue
                for lane in range(LANES):
                    data[lane].append(cells[lane][0])
                arrivals.append(origin + max(positions) + offset)

            first_of_frame = vertical_blank == 0 and previous == 1
            if first_of_frame:
                frame = {"lines": []}
                self.frames.append(frame)
            line = {"lanes": data, "arrivals": arrivals}
            if frame is not None:
                frame["lines"].append(line)
            self.lines.append(line)

    @staticmethod
    def _msa(values, position):
        def lane(index):
            return [cells[index][0] for cells in values]

        lane0, lane1, lane2, lane3 = lane(0), lane(1), lane(2), lane(3)
        return {
            "position": position,
            "mvid": (lane0[0] << 16) | (lane0[1] << 8) | lane0[2],
            "htotal": (lane0[3] << 8) | lane0[4], "vtotal": (lane0[5] << 8) | lane0[6],
            "hsp": lane0[7] >> 7, "hsw": ((lane0[7] & 0x7F) << 8) | lane0[8],
            "hstart": (lane1[3] << 8) | lane1[4], "vstart": (lane1[5] << 8) | lane1[6],
            "vsp": lane1[7] >> 7, "vsw": ((lane1[7] & 0x7F) << 8) | lane1[8],
            "hwidth": (lane2[3] << 8) | lane2[4], "vheight": (lane2[5] << 8) | lane2[6],
            "nvid": (lane3[3] << 16) | (lane3[4] << 8) | lane3[5],
            "misc0": lane3[6], "misc1": lane3[7],
        }


def completions(line, packing, width):
    """Symbol time at which each pixel of a line is complete on its lane, for the first `width` pixels."""
    bits = BITS_PER_PIXEL[packing]
    times = []
    for position in range(width):
        lane_index = position // LANES
        last_byte = ((lane_index + 1) * bits - 1) // 8
        if last_byte >= len(line["arrivals"]):
            break
        times.append(line["arrivals"][last_byte])
    return times
