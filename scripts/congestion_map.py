#!/usr/bin/env python3
"""Overflow of a global route by place and direction, and a small picture of it over the macros."""
import argparse
import re
import struct
import zlib
from collections import defaultdict


def read_report(path):
    """Gcell edges over capacity from the router's congestion report: (box, direction, overflow, layer)."""
    items = []
    text = open(path).read()
    for block in text.split("violation type:")[1:]:
        direction = "H" if block.strip().startswith("Horizontal") else "V"
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", block)
        if usage and box:
            overflow = int(usage.group(2)) - int(usage.group(1))
            items.append((tuple(float(v) for v in box.groups()[:4]), direction, max(overflow, 0), box.group(5)))
    return items


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for x, y, orient in re.findall(r"- \S+ sky130_sram_\S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text):
        macros.append((int(x) / units, int(y) / units, orient))
    return die, macros


def macro_boxes(macros, width, height):
    boxes = []
    for x, y, orient in macros:
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((x, y, x + w, y + h))
    return boxes


def region(x, y, boxes, spine):
    if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
        return "over macros"
    if spine[0] <= y <= spine[1]:
        return "spine"
    if y < min(b[1] for b in boxes) or y > max(b[3] for b in boxes):
        return "strips"
    near_mouth = min(abs(y - spine[0]), abs(y - spine[1])) < 40.0
    return "channel mouths" if near_mouth else "channels"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    items = read_report(args.report)
    die, macros = read_def(args.def_file)
    boxes = macro_boxes(macros, 683.1, 416.54)
    south_top = max(b[3] for b in boxes if b[1] < die[3] / 2)
    north_bottom = min(b[1] for b in boxes if b[1] > die[3] / 2)
    spine = (south_top, north_bottom)

    totals = defaultdict(int)
    for box, direction, overflow, layer in items:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        totals[(region(x, y, boxes, spine), direction)] += overflow
    total = sum(totals.values())
    print(f"overflow {total} tracks on {sum(1 for i in items if i[2] > 0)} gcell edges")
    for place in ("spine", "channels", "channel mouths", "over macros", "strips"):
        h, v = totals[(place, "H")], totals[(place, "V")]
        print(f"  {place:15s} horizontal {h:6d}  vertical {v:6d}")

    if not args.png:
        return
    scale = args.width / die[2]
    height = int(die[3] * scale) + 1
    heat = [[0] * args.width for _ in range(height)]
    for box, direction, overflow, layer in items:
        for px in range(int(box[0] * scale), min(args.width, int(box[2] * scale) + 1)):
            for py in range(int(box[1] * scale), min(height, int(box[3] * scale) + 1)):
                heat[py][px] += overflow
    pixels = []
    for py in range(height - 1, -1, -1):
        row = []
        y = py / scale
        for px in range(args.width):
            x = px / scale
            value = heat[py][px]
            if value > 0:
                level = min(1.0, value / 6.0)
                row.append((255, int(200 * (1 - level)), 0))
            elif any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                row.append((70, 70, 90))
            else:
                row.append((225, 225, 225))
        pixels.append(row)
    write_png(args.png, pixels, args.width, height)


if __name__ == "__main__":
    main()
