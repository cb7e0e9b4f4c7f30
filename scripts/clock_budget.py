#!/usr/bin/env python3
"""link_clk insertion budget, stage by stage, from the slow corner's Liberty tables: clock_budget.py LIBERTY"""
import bisect
import math
import re
import sys

LATE_DERATE = 1.05
DRIVER = "buf_4"

# Wire per micron as routed and extracted at the slow corner, coupling included (run 072), and the platform's
# resistance. Nets below the taps are given by their capacitance, as the tree builder makes them.
WIRE = {"met3": (0.25e-3, 0.1567), "met4": (0.17e-3, 0.1567), "tree": (0.20e-3, 0.1567)}

# Each stage: name, cell and output pin, wire length and layer, and its pin loads as (cell, pin, count). The port
# is driven as the constraints drive it.
TRUNK = (
    ("pin link_clk", DRIVER, "X", 20, "met4", (("clkinv_16", "A", 1),)),
    ("trunk_0, west channel", "clkinv_16", "Y", 980, "met4", (("clkinv_16", "A", 1),)),
    ("trunk_1, spine to the middle", "clkinv_16", "Y", 1450, "met3", (("clkbuf_16", "A", 5), ("sdlclkp_4", "CLK", 1))),
    ("east outer arm", "clkbuf_16", "X", 960, "met3", (("clkbuf_16", "A", 3), ("sdlclkp_4", "CLK", 6))),
)
CHAINS = {
    "far": (
        ("far arm, outer channel", "clkbuf_16", "X", 500, "met3", (("clkbuf_16", "A", 2),)),
        ("tap of 1,100 registers", "clkbuf_16", "X", 750, "met4", (("clkbuf_16", "A", 6),)),
        ("tree level", "clkbuf_16", "X", 150, "tree", (("clkbuf_8", "A", 8),)),
        ("tree leaf", "clkbuf_8", "X", 120, "tree", (("sdfxtp_1", "CLK", 23),)),
    ),
    "gated": (
        ("clock gate copy", "sdlclkp_4", "GCLK", 230, "tree", (("clkbuf_16", "A", 1),)),
        ("tree level", "clkbuf_16", "X", 1150, "tree", (("clkbuf_16", "A", 5),)),
        ("tree level", "clkbuf_16", "X", 550, "tree", (("clkbuf_16", "A", 5),)),
        ("tree leaf", "clkbuf_8", "X", 150, "tree", (("sdfxtp_1", "CLK", 7),)),
    ),
}


def read_cells(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        start = text.index('cell ("sky130_fd_sc_hd__%s")' % name)
        cells[name] = text[start:text.find('\n    cell (', start + 10)]
    return cells


def pin_block(cell, pin):
    return cell[cell.index('pin ("%s")' % pin):]


def table(cell, pin, kind):
    body = re.search(kind + r'\s*\("[^"]*"\)\s*\{(.*?)\}', pin_block(cell, pin), re.S).group(1)
    axes = [[float(x) for x in re.search(index + r'\s*\("([^"]*)"\)', body).group(1).split(",")]
            for index in ("index_1", "index_2")]
    rows = re.search(r'values\s*\((.*?)\);', body, re.S).group(1)
    return axes, [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]


def lookup(data, slew, load):
    (first, second), values = data
    def place(axis, x):
        k = max(0, min(len(axis) - 2, bisect.bisect_right(axis, x) - 1))
        return k, (x - axis[k]) / (axis[k + 1] - axis[k])
    i, a = place(first, slew)
    j, b = place(second, load)
    return (values[i][j] * (1 - a) * (1 - b) + values[i + 1][j] * a * (1 - b)
            + values[i][j + 1] * (1 - a) * b + values[i + 1][j + 1] * a * b)


def capacitance(cell, pin):
    return float(re.search(r'\bcapacitance\s*:\s*([\d.]+)', pin_block(cell, pin)).group(1))


def walk(cells, stages, slew, edge, arrival):
    rows = []
    for name, cell, pin, length, layer, loads in stages:
        per_um, ohms_per_um = WIRE[layer]
        wire = length * per_um
        pins = sum(capacitance(cells[load], load_pin) * count for load, load_pin, count in loads)
        if pin == "Y":
            edge = "fall" if edge == "rise" else "rise"
        delay = lookup(table(cells[cell], pin, "cell_" + edge), slew, wire + pins)
        if cell == DRIVER:
            # the timer counts a port's driver from its delay into no load
            delay -= lookup(table(cells[cell], pin, "cell_" + edge), slew, 0.0)
        out_slew = lookup(table(cells[cell], pin, edge + "_transition"), slew, wire + pins)
        # distributed wire to its far load
        elmore = ohms_per_um * length * (wire / 2 + pins) * 1e-3
        slew = math.hypot(out_slew, math.log(9) * elmore)
        arrival += (delay + elmore) * LATE_DERATE
        rows.append((name, cell, length, layer, per_um * 1e3, wire + pins, (delay + elmore) * LATE_DERATE, slew, arrival))
    return rows, slew, edge, arrival


def main():
    names = {DRIVER, "sdfxtp_1"}
    for stage in TRUNK + sum(CHAINS.values(), ()):
        names |= {stage[1]} | {load[0] for load in stage[5]}
    cells = read_cells(sys.argv[1], names)
    trunk, slew, edge, arrival = walk(cells, TRUNK, 0.1, "rise", 0.0)
    print("%-30s %-10s %6s %-5s %6s %7s %7s %7s %7s" % ("stage", "cell", "um", "layer", "fF/um", "pF", "ns", "slew", "late"))
    for chain, stages in CHAINS.items():
        rows, _, _, end = walk(cells, stages, slew, edge, arrival)
        print("%s chain" % chain)
        for row in trunk + rows:
            print("%-30s %-10s %6d %-5s %6.2f %7.3f %7.3f %7.3f %7.3f" % row)


if __name__ == "__main__":
    main()
