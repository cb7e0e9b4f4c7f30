#!/usr/bin/env python3
"""Routed cells by unit, the link_clk trunk and arms and the spare modules: INPUT=DEF OUTPUT=PNG picture_cells.py"""
import os
import re
import struct
import zlib

import numpy

WIDTH = 1000  # pixels across
FINE = 4  # cells are drawn at four times the size and averaged down, so that sparse places look dim
LEFS = (os.environ.get("FLOW_HOME", "") + "/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
        "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef")
BACKGROUND, MACRO, OTHER, CLOCK, SPARE = (16, 16, 24), (70, 80, 100), (95, 95, 95), (255, 40, 40), (255, 0, 255)
SPARE_CELL = re.compile(r"spare_(\d+)_")
# instance name prefixes of each unit; cells of none (repair buffers, clock tree, diodes) are OTHER
UNITS = ((("gen_lane", "u_deskew", "u_training", "u_link"), (230, 160, 40)),  # receive: orange
         (("u_parser",), (240, 230, 80)),  # yellow
         (("u_packer",), (150, 220, 60)),  # lime
         (("u_queue",), (40, 190, 120)),  # green
         (("gen_engine",), (60, 150, 240)),  # blue
         (("u_steer",), (170, 110, 240)),  # violet
         (("u_line_buffer",), (240, 120, 200)),  # bank-local logic: pink
         (("u_read_sched", "u_lane_map", "gen_vbo", "u_lvds", "u_vbo"), (60, 220, 230)),  # transmitter: cyan
         (("u_clock_steer",), (255, 255, 255)),  # white
         (("u_ahb_regs", "u_engine_regs", "u_perf_monitor"), (170, 120, 70)))  # registers: brown
SKIPPED = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)")
CLOCK_CELL = re.compile(r"link_clk_(trunk|arm)_")  # with _parallel copies, if any
CLOCK_NET = re.compile(r"^    - link_clk_(?:trunk|arm)_\S*_net .*?;$", re.M | re.S)


def read_sizes():
    """Width and height of each LEF macro in DEF units (nm)"""
    sizes = {}
    for lef in LEFS:
        for name, w, h in re.findall(r"^MACRO (\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef).read(), re.M | re.S):
            sizes[name] = (float(w) * 1000, float(h) * 1000)
    return sizes


def wires(net):
    """Segments (x, y, w, h) of a net's routed wires; vias and patches are left out"""
    for segment in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
        points, last = [], (0, 0)
        for x, y in re.findall(r"\( (\S+) (\S+)", segment.split("RECT")[0]):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(last)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield min(x0, x1), min(y0, y1), abs(x1 - x0), abs(y1 - y0)


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), image.reshape(height, -1)]).tobytes()
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    sizes = read_sizes()
    text = open(os.environ["INPUT"]).read()
    die_w, die_h = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    height = round(die_h * WIDTH / die_w)
    scale = WIDTH * FINE / die_w

    def box(x, y, w, h):
        """Pixel slices of a rectangle in DEF units, at least one pixel each way"""
        top, left = round((die_h - y - h) * scale), round(x * scale)
        return slice(top, max(top + 1, round((die_h - y) * scale))), slice(left, max(left + 1, round((x + w) * scale)))

    fine = numpy.full((height * FINE, WIDTH * FINE, 3), BACKGROUND, numpy.uint8)
    clock_cells = []
    spares = {}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)",
                                                 components):
        if SKIPPED.match(master):
            continue
        w, h = sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]
        x, y = int(x), int(y)
        if CLOCK_CELL.match(name):
            clock_cells.append((x + w / 2, y + h / 2))
        elif SPARE_CELL.match(name):
            spares.setdefault(SPARE_CELL.match(name).group(1), []).append((x + w / 2, y + h / 2))
        elif not master.startswith("sky130_fd_sc_hd__"):
            fine[box(x, y, w, h)] = MACRO
        else:
            fine[box(x, y, w, h)] = next((colour for prefixes, colour in UNITS if name.startswith(prefixes)), OTHER)
    image = fine.reshape(height, FINE, WIDTH, FINE, 3).mean(axis=(1, 3)).astype(numpy.uint8)

    # clock wires three pixels wide with a black edge, and a white-edged square on each clock cell
    scale /= FINE
    segments = [segment for net in CLOCK_NET.findall(text) for segment in wires(net)]
    for half, colour in ((2, (0, 0, 0)), (1, CLOCK)):
        for x, y, w, h in segments:
            image[box(x - half / scale, y - half / scale, w + (2 * half + 1) / scale, h + (2 * half + 1) / scale)] = colour
    for half, colour in ((5, (255, 255, 255)), (3, CLOCK)):
        for x, y in clock_cells:
            image[box(x - half / scale, y - half / scale, (2 * half + 1) / scale, (2 * half + 1) / scale)] = colour
    # a black-edged magenta square on each spare module
    for half, colour in ((5, (0, 0, 0)), (3, SPARE)):
        for cells in spares.values():
            x = sum(point[0] for point in cells) / len(cells)
            y = sum(point[1] for point in cells) / len(cells)
            image[box(x - half / scale, y - half / scale, (2 * half + 1) / scale, (2 * half + 1) / scale)] = colour
    write_png(os.environ["OUTPUT"], image)
    print(f"{len(clock_cells)} clock cells, {len(segments)} clock wire segments, {len(spares)} spare modules")


if __name__ == "__main__":
    main()
