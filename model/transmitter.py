"""Expected lane words of the V-by-One and LVDS transmitter."""

from line_code import Encoder, Scrambler, K28_5, encode, NEGATIVE

TX_LANES = 8

MODE_LVDS = 0
MODE_VBO = 1
MODE_SPLIT = 2

D10_2 = 0x4A
CDR_WORD = 0xAAAAAAAAAA


def mode_of(register):
    return MODE_VBO if register == 3 else register


def pixels_per_cycle(mode):
    return 2 if mode_of(mode) == MODE_LVDS else 8


def half_widths(width):
    left = (width + 1) // 2
    return left, width - left


def active_cycles(mode, width):
    mode = mode_of(mode)
    if mode == MODE_LVDS:
        return (width + 1) // 2
    if mode == MODE_VBO:
        return (width + 7) // 8
    left, _ = half_widths(width)
    return (left + 3) // 4


def lane_pixel(mode, width, cycle, lane):
    """Position in the line that lane `lane` shows in active cycle `cycle`, or None for a blank pixel."""
    mode = mode_of(mode)
    if mode == MODE_LVDS:
        if lane > 1:
            return None
        position = 2 * cycle + lane
        return position if position < width else None
    if mode == MODE_VBO:
        position = 8 * cycle + lane
        return position if position < width else None
    left, right = half_widths(width)
    if lane < 4:
        position = 4 * cycle + lane
        return position if position < left else None
    position = 4 * cycle + lane - 4
    return left + position if position < right else None


class VboLane:
    def __init__(self):
        self.encoder = Encoder()
        self.scrambler = Scrambler()

    def data(self, byte):
        return self.encoder(self.scrambler.advance(byte))

    def line_start(self, control):
        self.encoder.disparity = NEGATIVE
        symbols = [self.encoder(K28_5, True)]
        self.scrambler.reset()
        symbols += [self.data(0), self.data(0), self.data(control)]
        return symbols

    def word(self, symbols):
        value = 0
        for index, symbol in enumerate(symbols):
            value |= symbol << (10 * index)
        return value


def vbo_active_bytes(rgb):
    red, green, blue = rgb
    last = ((red & 3) << 6) | ((green & 3) << 4) | ((blue & 3) << 2) | 1
    return [red >> 2, green >> 2, blue >> 2, last]


def lvds_word(rgb, depth_bits, hsync, vsync, enable):
    bits = [0] * 35
    if rgb is None:
        red = green = blue = 0
    else:
        shift = 10 - depth_bits
        red, green, blue = (value >> shift for value in rgb)

    def bit(value, index):
        return (value >> index) & 1

    layout = [
        [("r", 0), ("r", 1), ("r", 2), ("r", 3), ("r", 4), ("r", 5), ("g", 0)],
        [("g", 1), ("g", 2), ("g", 3), ("g", 4), ("g", 5), ("b", 0), ("b", 1)],
        [("b", 2), ("b", 3), ("b", 4), ("b", 5), ("hs", 0), ("vs", 0), ("de", 0)],
        [("r", 6), ("r", 7), ("g", 6), ("g", 7), ("b", 6), ("b", 7), None],
        [("r", 8), ("r", 9), ("g", 8), ("g", 9), ("b", 8), ("b", 9), None],
    ]
    source = {"r": red, "g": green, "b": blue, "hs": hsync, "vs": vsync, "de": enable}
    for channel, entries in enumerate(layout):
        for index, entry in enumerate(entries):
            if entry is not None:
                bits[7 * channel + index] = bit(source[entry[0]], entry[1])
    return sum(value << index for index, value in enumerate(bits))


def pack_lanes(lane_words):
    return sum(word << (40 * lane) for lane, word in enumerate(lane_words))


def output_line(timing, line, pixels):
    """Words of one output line. `pixels` is the line's (R, G, B) list, or None outside the active lines.

    timing holds mode, width, depth, htotal, hsync, hstart, vsync, vsync_start and is shared by every line
    of a frame.
    """
    mode = mode_of(timing["mode"])
    width = timing["width"]
    count = active_cycles(mode, width)
    vsync = 1 if timing["vsync_start"] <= line < timing["vsync_start"] + timing["vsync"] else 0
    words = []
    if mode == MODE_LVDS:
        depth_bits = {0: 6, 1: 8}.get(timing["depth"], 10)
        for cycle in range(timing["htotal"]):
            hsync = 1 if cycle < timing["hsync"] else 0
            active = pixels is not None and timing["hstart"] <= cycle < timing["hstart"] + count
            lanes = []
            for lane in range(TX_LANES):
                if lane > 1:
                    lanes.append(0)
                elif not active:
                    lanes.append(lvds_word(None, depth_bits, hsync, vsync, 0))
                else:
                    position = lane_pixel(mode, width, cycle - timing["hstart"], lane)
                    rgb = pixels[position] if position is not None else (0, 0, 0)
                    lanes.append(lvds_word(rgb, depth_bits, hsync, vsync, 1))
            words.append(pack_lanes(lanes))
        return words

    lanes = [VboLane() for _ in range(TX_LANES)]
    columns = [[] for _ in range(TX_LANES)]
    for cycle in range(timing["htotal"]):
        hsync = 1 if cycle < timing["hsync"] else 0
        control = (vsync << 2) | (hsync << 1)
        active = pixels is not None and timing["hstart"] <= cycle < timing["hstart"] + count
        for lane in range(TX_LANES):
            if cycle == 0:
                symbols = lanes[lane].line_start(control)
            elif active:
                position = lane_pixel(mode, width, cycle - timing["hstart"], lane)
                rgb = pixels[position] if position is not None else (0, 0, 0)
                symbols = [lanes[lane].data(byte) for byte in vbo_active_bytes(rgb)]
            else:
                symbols = [lanes[lane].data(byte) for byte in (0, 0, 0, control)]
            columns[lane].append(lanes[lane].word(symbols))
    for cycle in range(timing["htotal"]):
        words.append(pack_lanes([columns[lane][cycle] for lane in range(TX_LANES)]))
    return words


def aln_words():
    """The two ALN training words, for each starting disparity."""
    result = []
    for start in (NEGATIVE, -NEGATIVE):
        symbol, disparity = encode(K28_5, True, start)
        symbols = [symbol]
        for _ in range(3):
            symbol, disparity = encode(D10_2, False, disparity)
            symbols.append(symbol)
        result.append(sum(value << (10 * index) for index, value in enumerate(symbols)))
    return result


def nominal_frequency(mvid, nvid, mode):
    return (540 * (1 << 20) * mvid) // (nvid * pixels_per_cycle(mode))
