#!/usr/bin/env python3
"""Reference model commands: python3 model/dpb_model.py occupancy | frequency MVID NVID MODE | lockn READS."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dp_source import Source, Wire, SR
from dp_receiver import Receiver
from pixel_path import lane_bytes, BITS_PER_PIXEL
from queue_model import simulate
from transmitter import nominal_frequency
from training import Handshake, DATA

TIMINGS = [
    ("3840x2160 60 Hz reduced blanking", 533.25, 3920),
    ("3840x2160 60 Hz CTA", 594.0, 4400),
]
FORMATS = [("24 bpp", 0), ("4:2:2 8 bpc", 2)]


def peak_occupancy(pixel_clock, htotal, packing, engines, depth, tu_size=64, width=3840):
    line_symbols = int(round(htotal * 540.0 / pixel_clock))
    ratio = pixel_clock * BITS_PER_PIXEL[packing] / (4 * 8 * 540.0)
    worst = 0
    overflow = False
    pixels = [(0, 0, 0)] * width
    for phase in range(SLOTS_TO_TRY):
        source = Source(seed=phase)
        source.idle(20 + phase)
        source.line_period(line_symbols, 1, start=SR)
        for _ in range(2):
            source.line_period(line_symbols, 0, active=lane_bytes(pixels, packing), ratio=ratio,
                               tu_size=tu_size)
        source.line_period(line_symbols, 1)
        receiver = Receiver().run(Wire(source, (0, 1, 2, 3)).cycles())
        peak, overflowed = simulate(receiver.lines, packing, width, engines, depth)
        worst = max(worst, peak)
        overflow = overflow or bool(overflowed)
    return worst, overflow


SLOTS_TO_TRY = 5


def occupancy(arguments):
    print("Peak pixel queue occupancy, %d engines, %d entries, transfer units of %d symbols"
          % (arguments.engines, arguments.depth, arguments.tu_size))
    print("%-34s %-12s %6s %9s" % ("timing", "format", "peak", "overflow"))
    for name, clock, htotal in TIMINGS:
        for format_name, packing in FORMATS:
            peak, overflow = peak_occupancy(clock, htotal, packing, arguments.engines, arguments.depth,
                                            arguments.tu_size)
            print("%-34s %-12s %6d %9s" % (name, format_name, peak, "yes" if overflow else "no"))


def frequency(arguments):
    word = nominal_frequency(arguments.mvid, arguments.nvid, arguments.mode)
    print("0x%08X (%.6f MHz)" % (word, word / float(1 << 20)))


def lockn(arguments):
    handshake = Handshake(arguments.aln_cycles, lockn_filter=arguments.filter, state=DATA)
    names = ["off", "CDR", "ALN", "data"]
    print("LOCKN high for %d reads from cycle 0 in data, filter %s"
          % (arguments.reads, "on" if arguments.filter else "off"))
    for cycle in range(arguments.reads + arguments.aln_cycles + 4):
        state = handshake.state
        lost = handshake.step(0, 1 if cycle < arguments.reads else 0)
        print("%4d %-4s%s" % (cycle, names[state], "  LOCK_LOST" if lost else ""))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    queue = commands.add_parser("occupancy")
    queue.add_argument("--engines", type=int, default=7)
    queue.add_argument("--depth", type=int, default=48)
    queue.add_argument("--tu-size", type=int, default=64)
    queue.set_defaults(run=occupancy)
    word = commands.add_parser("frequency")
    word.add_argument("mvid", type=lambda text: int(text, 0))
    word.add_argument("nvid", type=lambda text: int(text, 0))
    word.add_argument("mode", type=int, nargs="?", default=1)
    word.set_defaults(run=frequency)
    pulse = commands.add_parser("lockn")
    pulse.add_argument("reads", type=int)
    pulse.add_argument("--filter", action="store_true", help="the third revision's LOCKN loss filter")
    pulse.add_argument("--aln-cycles", type=int, default=4)
    pulse.set_defaults(run=lockn)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
