"""Pixel packing on the link lanes, colour conversion and ordered dither."""

LANES = 4

PACKING_RGB24 = 0
PACKING_RGB30 = 1
PACKING_YCC422_8 = 2
PACKING_YCC422_10 = 3

BITS_PER_PIXEL = {PACKING_RGB24: 24, PACKING_RGB30: 30, PACKING_YCC422_8: 16, PACKING_YCC422_10: 20}
COMPONENT_BITS = {PACKING_RGB24: 8, PACKING_RGB30: 10, PACKING_YCC422_8: 8, PACKING_YCC422_10: 10}

DITHER = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]

DEPTH_BITS = {0: 6, 1: 8, 2: 10, 3: 10}

IDENTITY = [[0x1000, 0, 0], [0, 0x1000, 0], [0, 0, 0x1000]]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wire_components(pixels, packing):
    """Components in wire order for each pixel of a line, from (c0, c1, c2) in the source's own precision.

    At 4:2:2 the source gives each pixel (Cr, Y, Cb) and the wire carries Cb of even pixels and Cr of odd ones.
    """
    result = []
    for position, (c0, c1, c2) in enumerate(pixels):
        if packing in (PACKING_RGB24, PACKING_RGB30):
            result.append((c0, c1, c2))
        elif position % 2 == 0:
            result.append((c2, c1))
        else:
            result.append((c0, c1))
    return result


def lane_bytes(pixels, packing):
    """Bytes of each lane for one line, padded with zero bytes to equal length."""
    bits = COMPONENT_BITS[packing]
    components = wire_components(pixels, packing)
    strings = ["" for _ in range(LANES)]
    for position, values in enumerate(components):
        strings[position % LANES] += "".join(format(value, "0%db" % bits) for value in values)
    lanes = []
    for text in strings:
        text += "0" * (-len(text) % 8)
        lanes.append([int(text[index:index + 8], 2) for index in range(0, len(text), 8)])
    length = max(len(lane) for lane in lanes)
    return [lane + [0] * (length - len(lane)) for lane in lanes]


def unpack_line(lanes, packing, width):
    """Receiver view: (c0, c1, c2) of 10 bits for the first `width` pixels of a line."""
    bits = COMPONENT_BITS[packing]
    per_pixel = BITS_PER_PIXEL[packing]
    count = per_pixel // bits
    raw = []
    for lane, data in enumerate(lanes):
        text = "".join(format(byte, "08b") for byte in data)
        for index in range(len(text) // per_pixel):
            chunk = text[index * per_pixel:(index + 1) * per_pixel]
            values = tuple(int(chunk[part * bits:(part + 1) * bits], 2) for part in range(count))
            raw.append((index * LANES + lane, values))
    wire = dict(raw)
    total = max(wire) + 1 if wire else 0
    widen = 2 if bits == 8 else 0
    pixels = []
    for position in range(min(width, total)):
        if packing in (PACKING_RGB24, PACKING_RGB30):
            c0, c1, c2 = wire[position]
        else:
            even = position - position % 2
            cb = wire[even][0]
            cr = wire[even + 1][0] if even + 1 in wire else 0
            c0, c1, c2 = cr, wire[position][1], cb
        pixels.append((c0 << widen, c1 << widen, c2 << widen))
    return pixels


def convert(pixel, matrix, in_offsets, out_offsets):
    values = []
    adjusted = [pixel[column] + in_offsets[column] for column in range(3)]
    for row in range(3):
        total = sum(matrix[row][column] * adjusted[column] for column in range(3))
        rounded = (total + 2048) // 4096 + out_offsets[row]
        values.append(min(max(rounded, 0), 1023))
    return values


def dither(values, x, y, depth):
    threshold = DITHER[y % 4][x % 4]
    if depth == 0:
        return [(min(value + threshold, 1023) // 16) * 16 for value in values]
    if depth == 1:
        return [(min(value + threshold // 4, 1023) // 4) * 4 for value in values]
    return list(values)


def engine(pixels, y, settings):
    """Output (R, G, B) of 10 bits for every pixel of input line y."""
    matrix = settings["matrix"]
    in_offsets = settings["in_offsets"]
    out_offsets = settings["out_offsets"]
    depth = settings["depth"]
    return [tuple(dither(convert(pixel, matrix, in_offsets, out_offsets), x, y, depth))
            for x, pixel in enumerate(pixels)]
