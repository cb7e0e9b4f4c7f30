"""Pixel queue in front of the engines, cycle by cycle."""

from collections import Counter

from dp_receiver import completions
from dp_source import SLOTS


def simulate(lines, packing, width, engines=7, depth=48):
    """Returns peak occupancy and the lines that overflow, with the cycle of each overflow.

    In each cycle the engines first take up to `engines` queued pixels, then the pixels completed in that
    cycle join the queue. When they do not fit, they and the rest of their line are dropped.
    """
    arrivals = []
    for number, line in enumerate(lines):
        for symbol in completions(line, packing, width):
            arrivals.append((symbol // SLOTS, number))
    per_cycle = {}
    for (cycle, number), count in sorted(Counter(arrivals).items()):
        per_cycle.setdefault(cycle, []).append((number, count))
    cycles = sorted(per_cycle)
    if not cycles:
        return 0, {}
    occupancy = 0
    peak = 0
    overflowed = {}
    for cycle in range(cycles[0], cycles[-1] + 2):
        occupancy -= min(occupancy, engines)
        for number, count in per_cycle.get(cycle, []):
            if number in overflowed:
                continue
            if occupancy + count > depth:
                overflowed[number] = cycle
                continue
            occupancy += count
        peak = max(peak, occupancy)
    return peak, overflowed


def busy_cycles(lines, packing, width, engines=7):
    """Link cycles in which the engines take at least one pixel, for lines that do not overflow."""
    per_cycle = Counter()
    for line in lines:
        for symbol in completions(line, packing, width):
            per_cycle[symbol // SLOTS] += 1
    occupancy = 0
    busy = 0
    cycle = min(per_cycle)
    while per_cycle and (cycle <= max(per_cycle) or occupancy):
        taken = min(occupancy, engines)
        busy += 1 if taken else 0
        occupancy += per_cycle.get(cycle, 0) - taken
        cycle += 1
    return busy
