"""8b/10b coding and the DisplayPort scrambler, as used on both the link and the V-by-One lanes."""

# 5b/6b codes as abcdei, for running disparity negative and positive
SIX_BIT = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"), 3: ("110001", "110001"),
    4: ("110101", "001010"), 5: ("101001", "101001"), 6: ("011001", "011001"), 7: ("111000", "000111"),
    8: ("111001", "000110"), 9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"), 15: ("010111", "101000"),
    16: ("011011", "100100"), 17: ("100011", "100011"), 18: ("010011", "010011"), 19: ("110010", "110010"),
    20: ("001011", "001011"), 21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"), 27: ("110110", "001001"),
    28: ("001110", "001110"), 29: ("101110", "010001"), 30: ("011110", "100001"), 31: ("101011", "010100"),
}
SIX_BIT_K28 = ("001111", "110000")

# 3b/4b codes as fghj
FOUR_BIT_DATA = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010", "1010"), 6: ("0110", "0110"), 7: ("1110", "0001"),
}
FOUR_BIT_ALTERNATE = ("0111", "1000")
FOUR_BIT_CONTROL = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("0101", "1010"), 6: ("1001", "0110"), 7: ("0111", "1000"),
}

CONTROL_BYTES = {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE}

K28_0 = 0x1C
K28_2 = 0x5C
K28_5 = 0xBC
K23_7 = 0xF7
K27_7 = 0xFB
K29_7 = 0xFD
K30_7 = 0xFE

NEGATIVE = -1
POSITIVE = 1


def _bits_to_code(text):
    # text is written a first; symbol bit 0 is code bit a
    value = 0
    for position, character in enumerate(text):
        if character == "1":
            value |= 1 << position
    return value


def _disparity(text):
    return 2 * text.count("1") - len(text)


_ENCODED = {}


def encode(byte, control, disparity):
    """Return (10-bit symbol, running disparity after it)."""
    key = (byte, control, disparity)
    if key not in _ENCODED:
        _ENCODED[key] = _encode(byte, control, disparity)
    return _ENCODED[key]


def _encode(byte, control, disparity):
    low = byte & 0x1F
    high = byte >> 5
    column = 0 if disparity == NEGATIVE else 1
    if control:
        if byte not in CONTROL_BYTES:
            raise ValueError("not a control code: 0x%02X" % byte)
        six = SIX_BIT_K28[column] if low == 28 else SIX_BIT[low][column]
    else:
        six = SIX_BIT[low][column]
    if _disparity(six) != 0:
        disparity = -disparity
    column = 0 if disparity == NEGATIVE else 1
    if control:
        four = FOUR_BIT_CONTROL[high][column] if low == 28 else FOUR_BIT_ALTERNATE[column]
    elif high == 7:
        alternate = (disparity == NEGATIVE and low in (17, 18, 20)) or \
                    (disparity == POSITIVE and low in (11, 13, 14))
        four = FOUR_BIT_ALTERNATE[column] if alternate else FOUR_BIT_DATA[7][column]
    else:
        four = FOUR_BIT_DATA[high][column]
    if _disparity(four) != 0:
        disparity = -disparity
    return _bits_to_code(six + four), disparity


def _build_decode_table():
    table = {}
    for control in (False, True):
        for byte in range(256):
            if control and byte not in CONTROL_BYTES:
                continue
            for disparity in (NEGATIVE, POSITIVE):
                symbol, _ = encode(byte, control, disparity)
                previous = table.get(symbol)
                if previous is not None and previous != (byte, control):
                    raise AssertionError("8b/10b table clash at 0x%03X" % symbol)
                table[symbol] = (byte, control)
    return table


DECODE_TABLE = _build_decode_table()


def decode(symbol):
    """Return (byte, control, error). A code group outside the table reads as data 0x00."""
    entry = DECODE_TABLE.get(symbol)
    if entry is None:
        return 0x00, False, True
    return entry[0], entry[1], False


def invalid_symbols():
    return [symbol for symbol in range(1024) if symbol not in DECODE_TABLE]


class Encoder:
    def __init__(self):
        self.disparity = NEGATIVE

    def __call__(self, byte, control=False):
        symbol, self.disparity = encode(byte, control, self.disparity)
        return symbol


class Scrambler:
    """The 16-bit LFSR of DisplayPort, X^16 + X^5 + X^4 + X^3 + 1, in the byte rule of the specification."""

    SEED = 0xFFFF

    def __init__(self):
        self.state = self.SEED

    def reset(self):
        self.state = self.SEED

    def advance(self, byte=0):
        mask, self.state = _STEP[self.state]
        return byte ^ mask


def _step(state):
    mask = 0
    for bit in range(8):
        top = (state >> 15) & 1
        mask |= top << bit
        state = (state << 1) & 0xFFFF
        if top:
            state ^= 0x0039
    return mask, state


_STEP = [_step(state) for state in range(1 << 16)]
