#!/usr/bin/env python3
"""Writes every bench case into tests/cases/<name>/ (python3 model/gen_cases.py --out tests/cases)."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_builder import (Case, Timeline, LINK_PERIOD, PIX_PERIOD, HCLK_PERIOD, PIX_RELEASE_NS, NEAR_BOUNDARY_NS,
                          RESET_ASSERT_ONLY, RESET_RELEASE_ONLY, RESET_STOP_CLOCK, RESET_SPOIL_INPUT,
                          line_symbols_for, data_ratio, tx_htotal_for, matrix_registers)
from dp_source import SR, BS, transfer_units
from pixel_path import BITS_PER_PIXEL
from queue_model import simulate, busy_cycles
from line_code import encode, NEGATIVE
from registers import REGISTERS, BY_NAME, STATUS_BITS, ID_VALUE, msa_registers
from transmitter import nominal_frequency, lvds_word

ALL_STATUS = 0x3FF
NOT_UNDERFLOW = ALL_STATUS & ~STATUS_BITS["UNDERFLOW"]

BT709 = [[1.5748, 1.0, 0.0], [-0.4681, 1.0, -0.1873], [0.0, 1.0, 1.8556]]
BT601 = [[1.402, 1.0, 0.0], [-0.714136, 1.0, -0.344136], [0.0, 1.0, 1.772]]


def ns_to_link(time_ns):
    return int(time_ns / LINK_PERIOD) + 1


def start_stream(case, margin_cycles=40):
    """Lead-in idle long enough for the configuration written so far, then the strict wait for it."""
    case.check_registers([name for name in case.settings if name != "STATUS"])
    operations = len(case.script.entries)
    config_ns = PIX_RELEASE_NS + 40 + operations * 3 * HCLK_PERIOD
    lead = ns_to_link(config_ns) + margin_cycles
    case.lead_in(lead)
    case.stream_start = lead
    case.script.wait_link(lead - 5, strict=True)
    return lead


def status_check(case, expect_set, expect_clear):
    case.script.read("STATUS", expect_set, expect_set | expect_clear)


def vbo_link_up(case, aln_words=64):
    case.configure({"ALN_CYCLES": aln_words})
    case.script.pins(htpdn=0, lockn=0)


def verify_timeline(case, expected_order, pix_releases=(PIX_RELEASE_NS,), quiet=False):
    """Checks that the rough timing gives the intended output frames with room on every side."""
    timeline = Timeline(case, pix_releases).run()
    end_ns = case.cycle_ns(len(case.words))
    shown = timeline.sequence(end_ns, getattr(case, "vtotals", None))
    order = [entry[0] for entry in shown]
    problems = []
    if order[:len(expected_order)] != list(expected_order):
        problems.append("output frames %s, intended %s" % (order, list(expected_order)))
    report = []
    masks = {expected["frame"]: expected["masked"] for expected in case.expected}
    for frame_index, begin, distance in shown[:len(expected_order)]:
        masked = masks.get(frame_index, ())
        present, overwrite = timeline.margins(frame_index, begin, masked)
        report.append("frame %d: begins %.0f ns, condition %.0f ns from a line boundary, read margin %.0f ns, "
                      "overwrite margin %.0f ns" % (frame_index, begin, distance, present, overwrite))
        if distance < NEAR_BOUNDARY_NS:
            # a line either way must work as well, or in split mode the begin between boundaries
            for other in timeline.alternatives[frame_index]:
                other_present, other_overwrite = timeline.margins(frame_index, other, masked)
                present = min(present, other_present)
                overwrite = min(overwrite, other_overwrite)
        if present < 300 or overwrite < 300:
            problems.append("frame %d buffer margins %.0f / %.0f ns" % (frame_index, present, overwrite))
    if not quiet:
        for line in report:
            print("  " + line)
    return problems, shown


def expect_msa(case, packet):
    for name, value in msa_registers(packet).items():
        case.script.read(name, value)


# cases

def workload():
    case = Case("workload", seed=101)
    case.mvid, case.nvid = int(round(533.25 / 540 * 32768)), 32768
    width = 3840
    line_symbols = line_symbols_for(3920, 533.25)
    case.video(width, 0, line_symbols, data_ratio(533.25, 0))
    case.skew = [3, 0, 6, 2]
    htotal = tx_htotal_for(line_symbols)
    case.configure({"TX_HTOTAL": htotal, "TX_HSYNC": 8, "TX_HSTART": 16, "TX_VTOTAL": 4, "TX_VSYNC": 1,
                    "TX_VSYNC_START": 3, "VACTIVE": 3, "START_ROWS": 90, "IRQ_EN": STATUS_BITS["FRAME_START"]})
    vbo_link_up(case)
    start_stream(case)
    lead = case.vertical_blank(2)
    frame0 = case.frame(3, 2)
    frame1 = case.frame(3, 2)
    frame2 = case.frame(1, 1)
    case.lead_in(200)
    case.build()

    script = case.script
    script.wait_link(case.record_cycle(lead[1], 0.5))
    expect_msa(case, case.msa_list[0][1])
    script.freq(nominal_frequency(case.mvid, case.nvid, 1))
    status_check(case, STATUS_BITS["MSA_NEW"], STATUS_BITS["FRAME_START"] | STATUS_BITS["QUEUE_OVERFLOW"]
                 | STATUS_BITS["SYMBOL_ERR"] | STATUS_BITS["DESKEW_FAIL"] | STATUS_BITS["LOCK_LOST"])
    script.irq(0)
    script.read("LINK_STATE", 0x7)

    script.wait_link(case.record_cycle(frame0[1], 0.5))
    status_check(case, STATUS_BITS["FRAME_START"], STATUS_BITS["QUEUE_OVERFLOW"])
    script.read("PERF_PIXELS", 0)
    script.read("PERF_BUSY", 0)
    script.irq(1)
    script.write("STATUS", STATUS_BITS["FRAME_START"] | STATUS_BITS["MSA_NEW"])
    script.irq(0)
    status_check(case, 0, STATUS_BITS["FRAME_START"] | STATUS_BITS["MSA_NEW"])

    script.wait_link(case.record_cycle(frame1[0], 0.6))
    script.read("PERF_PIXELS", 3 * width)
    script.read("PERF_BUSY", busy_cycles(case.received_frames[0]["lines"], 0, width))
    script.wait_frames(2)
    script.wait_link(case.record_cycle(frame2[0], 0.6))
    busy = busy_cycles(case.received_frames[1]["lines"], 0, width)
    case.notes.append("frame 1 keeps the engines busy for %d link cycles" % busy)
    script.read("PERF_PIXELS", 3 * width, capture=1)
    script.read("PERF_BUSY", busy, capture=2)
    script.figure(3 * width)
    status_check(case, STATUS_BITS["FRAME_START"] | STATUS_BITS["MSA_NEW"],
                 STATUS_BITS["QUEUE_OVERFLOW"] | STATUS_BITS["SYMBOL_ERR"] | STATUS_BITS["DESKEW_FAIL"]
                 | STATUS_BITS["UNDERFLOW"])
    script.end()

    case.expect_frame(0)
    case.expect_frame(1)
    case.watchdog_us = 200
    return case, [0, 1]



def clock_ratio(case, pixel_clock_mhz):
    case.nvid = 32768
    case.mvid = int(round(pixel_clock_mhz / 540.0 * case.nvid))


def steady_run(case, width, packing, htotal, pixel_clock, out_ctrl, output, extra=None, frames=2,
               active_lines=3, blank_lines=2, content=None, margin_cycles=40):
    """A plain run: configuration, link up, lead-in, frames, then the usual status checks."""
    clock_ratio(case, pixel_clock)
    line_symbols = line_symbols_for(htotal, pixel_clock)
    case.video(width, packing, line_symbols, data_ratio(pixel_clock, packing))
    values = {"PACKER_CTRL": packing, "HACTIVE": width, "OUT_CTRL": out_ctrl,
              "TX_HTOTAL": tx_htotal_for(line_symbols)}
    values.update(output)
    values.update(extra or {})
    case.configure(values)
    if out_ctrl & 3:
        vbo_link_up(case)
    start_stream(case, margin_cycles)
    lead = case.vertical_blank(2)
    records = []
    for _ in range(frames):
        records.append(case.frame(active_lines, blank_lines, content=content))
    case.lead_in(4)
    return lead, records


def standard_checks(case, lead, records, mode, middle=None):
    script = case.script
    script.wait_link(case.record_cycle(lead[1], 0.5))
    expect_msa(case, case.msa_list[0][1])
    script.freq(nominal_frequency(case.mvid, case.nvid, mode))
    status_check(case, STATUS_BITS["MSA_NEW"], STATUS_BITS["FRAME_START"] | STATUS_BITS["SYMBOL_ERR"]
                 | STATUS_BITS["DESKEW_FAIL"] | STATUS_BITS["QUEUE_OVERFLOW"] | STATUS_BITS["LOCK_LOST"])
    script.write("STATUS", ALL_STATUS)
    script.wait_link(case.record_cycle(records[0][1], 0.5))
    status_check(case, STATUS_BITS["FRAME_START"], STATUS_BITS["MSA_NEW"] | STATUS_BITS["SYMBOL_ERR"]
                 | STATUS_BITS["DESKEW_FAIL"] | STATUS_BITS["QUEUE_OVERFLOW"])
    if middle:
        middle()
    script.wait_frames(len(records))
    status_check(case, STATUS_BITS["FRAME_START"] | STATUS_BITS["MSA_NEW"],
                 STATUS_BITS["SYMBOL_ERR"] | STATUS_BITS["DESKEW_FAIL"] | STATUS_BITS["QUEUE_OVERFLOW"]
                 | STATUS_BITS["LOCK_LOST"] | STATUS_BITS["UNDERFLOW"])
    script.end()
    for index in range(len(records)):
        case.expect_frame(index, masked=getattr(case, "masked", {}).get(index, ()))


def bpp30():
    case = Case("bpp30", seed=202)
    case.skew = [5, 1, 0, 7]
    matrix = matrix_registers([[0.90, 0.10, 0.0], [0.05, 0.85, 0.10], [0.0, -0.10, 1.10]])
    extra = dict(matrix)
    extra.update({"IN_OFFSET_0": (-16) & 0xFFF, "IN_OFFSET_2": 8, "OUT_OFFSET_0": 4, "OUT_OFFSET_1": (-4) & 0xFFF})
    lead, records = steady_run(case, 1366, 1, 1500, 400.0, 0x9,
                               {"TX_HSYNC": 6, "TX_HSTART": 12, "TX_VTOTAL": 4, "TX_VSYNC": 1, "TX_VSYNC_START": 3,
                                "VACTIVE": 3, "START_ROWS": 30}, extra)
    case.build()
    standard_checks(case, lead, records, 1)
    return case, [0, 1]


def cta422():
    case = Case("cta422", seed=303)
    case.skew = [0, 4, 8, 2]
    extra = matrix_registers(BT709)
    extra.update({"IN_OFFSET_0": (-512) & 0xFFF, "IN_OFFSET_2": (-512) & 0xFFF,
                  "OUT_OFFSET_0": 3, "OUT_OFFSET_1": (-2) & 0xFFF, "OUT_OFFSET_2": 5})
    lead, records = steady_run(case, 3840, 2, 4400, 594.0, 0x5,
                               {"TX_HSYNC": 8, "TX_HSTART": 16, "TX_VTOTAL": 3, "TX_VSYNC": 1, "TX_VSYNC_START": 2,
                                "VACTIVE": 2, "START_ROWS": 90}, extra, active_lines=2)
    case.build()
    standard_checks(case, lead, records, 1)
    return case, [0, 1]


def ycc422_10():
    case = Case("ycc422_10", seed=404)
    case.skew = [1, 6, 3, 0]
    case.scramble = False
    extra = matrix_registers(BT601)
    extra.update({"LINK_CTRL": 0x1, "IN_OFFSET_0": (-512) & 0xFFF, "IN_OFFSET_2": (-512) & 0xFFF,
                  "OUT_OFFSET_1": 7})
    lead, records = steady_run(case, 958, 3, 1100, 300.0, 0x1,
                               {"TX_HSYNC": 4, "TX_HSTART": 20, "TX_VTOTAL": 5, "TX_VSYNC": 1, "TX_VSYNC_START": 4,
                                "VACTIVE": 4, "START_ROWS": 60}, extra, active_lines=4)
    case.build()
    standard_checks(case, lead, records, 1)
    return case, [0, 1]


def lvds():
    case = Case("lvds", seed=505)
    case.skew = [2, 0, 3, 1]

    # Before the first frame the lanes carry blanking, where only HS may be high. This covers the
    # switch from the V-by-One words of the reset values to LVDS.
    hsync_only = lvds_word(None, 6, 1, 0, 0)
    case.script.blank(400, hsync_only)
    lead, records = steady_run(case, 641, 0, 700, 155.6, 0x0,
                               {"TX_HSYNC": 10, "TX_HSTART": 20, "TX_VTOTAL": 5, "TX_VSYNC": 1, "TX_VSYNC_START": 4,
                                "VACTIVE": 4, "START_ROWS": 20}, active_lines=4, frames=3)
    case.script.pins(htpdn=0, lockn=0)
    case.build()
    script = case.script
    script.wait_link(case.record_cycle(lead[0], 0.5))
    script.read("LINK_STATE", 0x0, 0x6)

    def pixel_reset():
        # in the blank line that ends output frame 1, before input frame 2 starts
        script.wait_line(1, 4)
        script.idle(4)
        script.reset("pix", mode=RESET_ASSERT_ONLY)
        script.watch("zero", 8, 40)
        script.freq(0x05000000)
        script.blank(64, hsync_only)
        script.reset("pix", hold=0, mode=RESET_RELEASE_ONLY)
        script.read("ID", ID_VALUE)
        script.freq(0x05000000)
        script.wait_link(case.record_cycle(records[2][5], 0.5))
        script.freq(nominal_frequency(case.mvid, case.nvid, 0))

    case.masked = {1: (4,)}
    standard_checks(case, lead, records, 0, middle=pixel_reset)
    case.pix_releases = (PIX_RELEASE_NS,)
    return case, [0, 1, 2]


def trim_points(case, after_ns, limit=3):
    """Output line starts in split mode at which the trimmed word is known exactly.

    A point is taken when the smaller fill stays put from well before the line start to just after it
    and the writer is at least a row into a left half-line, so that the left fill is the larger one.
    """
    timeline = Timeline(case).run()
    shown = timeline.sequence(case.cycle_ns(len(case.words)))
    line_ns = case.settings["TX_HTOTAL"] * PIX_PERIOD
    vactive = case.settings["VACTIVE"]
    rows = 512
    points = []
    for number, (frame_index, begin, _) in enumerate(shown):
        following = shown[number + 1][1] if number + 1 < len(shown) else case.cycle_ns(len(case.words))
        lines = case.received_frames[frame_index]["lines"]
        step = 1
        while begin + step * line_ns < following - line_ns:
            line_start = begin + step * line_ns
            read = lines[min(step, vactive) - 1]
            step += 1
            if line_start < after_ns:
                continue
            fills = set()
            leading = True
            for moment in range(int(line_start) - 250, int(line_start) + 150, 25):
                left = (timeline.write_row(0, moment) - timeline.read_row(0, read)) % rows
                right = (timeline.write_row(1, moment) - timeline.read_row(1, read)) % rows
                fills.add(min(left, right))
                leading = leading and left > right
            if len(fills) == 1 and leading:
                points.append((int((line_start + 20 * PIX_PERIOD - 3.0) / PIX_PERIOD), fills.pop()))
    return points[:limit]


def split():
    case = Case("split", seed=606)
    case.skew = [4, 4, 0, 1]
    extra = matrix_registers([[0, 0, 1], [0, 1, 0], [1, 0, 0]])
    extra.update({"OUT_OFFSET_2": 12})
    # 471 pixels: a right half of 235 whose last group of three crosses a row
    lead, records = steady_run(case, 471, 0, 560, 400.0, 0x6,
                               {"TX_HSYNC": 3, "TX_HSTART": 10, "TX_VTOTAL": 5, "TX_VSYNC": 2, "TX_VSYNC_START": 1,
                                "VACTIVE": 4, "START_ROWS": 12}, extra, active_lines=4, margin_cycles=170)
    case.build()

    # trim from the first frame on, checked exactly where the right half has the smaller fill
    gain, target = 8, 32
    nominal = nominal_frequency(case.mvid, case.nvid, 1)
    enabled_ns = case.cycle_ns(case.record_cycle(records[0][1], 0.5)) + 20 * HCLK_PERIOD
    points = trim_points(case, enabled_ns + 1000)
    if not points:
        raise ValueError("split: no output line start with a known fill")
    case.notes.append("trim checked at pixel cycles %s, fills %s" % ([cycle for cycle, _ in points],
                                                                   [fill for _, fill in points]))

    def trim():
        case.script.write("STEER_CTRL", (target << 16) | (gain << 4) | 1)
        for cycle, fill in points:
            case.script.wait_pix(cycle)
            case.script.freq(min(max(nominal + ((fill - target) << gain), 0), 0xFFFFFFFF))

    standard_checks(case, lead, records, 1, middle=trim)
    return case, [0, 1]



def begin_checks(case, lead):
    script = case.script
    script.wait_link(case.record_cycle(lead[1], 0.5))
    expect_msa(case, case.msa_list[0][1])
    script.write("STATUS", ALL_STATUS)


UNDERFLOW_DELAY_SYMBOLS = 1000


def overflow():
    case = Case("overflow", seed=808)
    case.skew = [6, 2, 5, 0]
    width, packing = 960, 2
    clock_ratio(case, 300.0)
    line_symbols = line_symbols_for(1100, 300.0)
    ratio = data_ratio(300.0, packing)
    case.video(width, packing, line_symbols, ratio)
    case.configure({"PACKER_CTRL": packing, "HACTIVE": width, "OUT_CTRL": 0x5,
                    "TX_HTOTAL": tx_htotal_for(line_symbols), "TX_HSYNC": 5, "TX_HSTART": 14, "TX_VTOTAL": 4,
                    "TX_VSYNC": 1, "TX_VSYNC_START": 3, "VACTIVE": 3, "START_ROWS": 60,
                    "IRQ_EN": STATUS_BITS["QUEUE_OVERFLOW"]})
    vbo_link_up(case)
    start_stream(case)
    lead = case.vertical_blank(2)
    lane_length = width // 4 * 2
    dense = transfer_units(lane_length, 1.0, 64)
    head = transfer_units(lane_length - 70, ratio, 64)
    head[-1] = (head[-1][0], 64 - head[-1][0])
    tail = head + [(70, 0)]
    # a shorter dense tail fills the queue to about 40 entries without overflowing
    near_head = transfer_units(lane_length - 60, ratio, 64)
    near_head[-1] = (near_head[-1][0], 64 - near_head[-1][0])
    near = near_head + [(60, 0)]
    frame0 = case.frame(3, 2)
    frame1 = case.frame(3, 2, line_options={0: {"units": dense}, 2: {"units": tail}})
    frame2 = case.frame(3, 2, line_options={1: {"units": near}})
    # a longer blanking moves frame 3 so that its first output line boundary follows its start closely
    case.source.idle(UNDERFLOW_DELAY_SYMBOLS)
    frame3 = case.frame(3, 2)
    case.lead_in(4)
    case.build()

    peak, overflowed = simulate(case.received_frames[1]["lines"], packing, width)
    case.notes.append("frame 1 queue peak %d, overflow in lines %s" % (peak, sorted(overflowed)))
    clean_peak, clean = simulate(case.received_frames[0]["lines"], packing, width)
    case.notes.append("frame 0 queue peak %d" % clean_peak)
    near_peak, near_overflow = simulate(case.received_frames[2]["lines"], packing, width)
    case.notes.append("frame 2 queue peak %d" % near_peak)
    if 0 not in overflowed or clean or near_overflow or not 36 <= near_peak <= 44:
        raise ValueError("overflow case does not fill the queue where intended")

    script = case.script
    begin_checks(case, lead)
    script.wait_link(case.record_cycle(frame0[4], 0.5))
    status_check(case, 0, STATUS_BITS["QUEUE_OVERFLOW"])
    script.irq(0)
    script.wait_link(case.record_cycle(frame1[1], 0.5))
    status_check(case, STATUS_BITS["QUEUE_OVERFLOW"], 0)
    script.irq(1)
    script.write("STATUS", STATUS_BITS["QUEUE_OVERFLOW"])
    script.irq(0)
    script.wait_link(case.record_cycle(frame1[2], 0.02))
    status_check(case, 0, STATUS_BITS["QUEUE_OVERFLOW"])
    script.wait_link(case.record_cycle(frame1[4], 0.5))
    if 2 in overflowed:
        status_check(case, STATUS_BITS["QUEUE_OVERFLOW"], 0)
        script.irq(1)
    script.write("STATUS", ALL_STATUS)
    script.wait_link(case.record_cycle(frame2[4], 0.5))
    status_check(case, 0, STATUS_BITS["QUEUE_OVERFLOW"])
    script.irq(0)

    # with no start rows the reader overtakes the slower writer within the frame's first line
    script.write("START_ROWS", 0)
    script.wait_link(case.record_cycle(frame3[0], 0.3))
    script.write("STATUS", STATUS_BITS["UNDERFLOW"])
    script.wait_link(case.record_cycle(frame3[2], 0.5))
    status_check(case, STATUS_BITS["UNDERFLOW"], 0)
    script.wait_frames(3)
    script.end()
    case.expect_frame(0)
    case.expect_frame(1, masked=(0, 2))
    case.expect_frame(2)
    return case, [0, 1, 2]


def resets():
    case = Case("resets", seed=707)
    case.skew = [2, 7, 0, 4]
    width, packing = 496, 3
    clock_ratio(case, 400.0)
    line_symbols = line_symbols_for(580, 400.0)
    case.video(width, packing, line_symbols, data_ratio(400.0, packing))
    case.scramble = False
    values = {"LINK_CTRL": 0x1, "PACKER_CTRL": packing, "HACTIVE": width, "OUT_CTRL": 0x6,
              "TX_HTOTAL": tx_htotal_for(line_symbols), "TX_HSYNC": 4, "TX_HSTART": 8, "TX_VTOTAL": 4,
              "TX_VSYNC": 1, "TX_VSYNC_START": 3, "VACTIVE": 3, "START_ROWS": 12, "IN_OFFSET_1": 20,
              "OUT_OFFSET_0": (-8) & 0xFFF}
    values.update(matrix_registers([[0.75, 0.25, 0.0], [0.0, 1.0, 0.0], [0.125, 0.0, 0.875]]))
    case.configure(values)
    # LINK_CTRL again, so that the copy after the link reset cannot rest on an odd number of writes
    case.script.write("LINK_CTRL", 0x1)
    vbo_link_up(case, aln_words=32)
    start_stream(case)
    lead = case.vertical_blank(2)
    frames = [case.frame(3, 2) for _ in range(7)]
    case.lead_in(4)

    script = case.script
    link_reset = case.record_cycle(frames[1][2], 0.6)
    case.link_resets = [(link_reset, link_reset + 40)]
    case.build()
    begin_checks(case, lead)
    script.wait_frames(1)
    script.note(1)

    # link domain alone
    script.wait_link(link_reset)
    script.reset("link", mode=RESET_ASSERT_ONLY)
    script.idle(8)
    script.read("LINK_STATE", 0, 0x1)
    status_check(case, STATUS_BITS["FRAME_START"], 0)
    script.read("HACTIVE", width)
    script.reset("link", hold=0, mode=RESET_RELEASE_ONLY)
    script.read("ID", ID_VALUE)
    script.write("IRQ_EN", STATUS_BITS["LOCK_LOST"])
    script.read("IRQ_EN", STATUS_BITS["LOCK_LOST"])
    script.wait_link(case.record_cycle(frames[2][1], 0.5))
    script.read("LINK_STATE", 0x7)
    script.wait_frames(3)
    script.note(2)

    # pixel domain alone, with pix_clk stopped while the reset is held, so that only the reset itself
    # can have cleared the training state
    pix_reset = case.record_cycle(frames[3][4], 0.3)
    script.wait_link(pix_reset)
    script.reset("pix", mode=RESET_ASSERT_ONLY | RESET_STOP_CLOCK)
    script.idle(6)
    script.read("LINK_STATE", 0, 0x6)
    script.freq(0x05000000)
    script.reset("pix", hold=0, mode=RESET_RELEASE_ONLY)
    script.read("ID", ID_VALUE)
    script.freq(0x05000000)
    script.watch("aln", 32, 400, exact=True)
    script.wait_link(case.record_cycle(frames[4][4], 0.5))
    script.freq(nominal_frequency(case.mvid, case.nvid, 1))
    script.wait_frames(5)
    script.note(3)

    # register domain alone
    script.wait_link(case.record_cycle(frames[5][1], 0.5))
    script.reset("ahb", hold=3)
    script.write("IRQ_EN", STATUS_BITS["FRAME_START"])
    script.read("IRQ_EN", STATUS_BITS["FRAME_START"])
    script.read("HACTIVE", 3840)
    script.read("OUT_CTRL", 0x5)
    script.read("STATUS", 0, NOT_UNDERFLOW)
    script.read("MSA_MVID", 0)
    script.read("PERF_PIXELS", 0)
    script.read("PERF_BUSY", 0)
    script.irq(0)
    script.wait_link(case.record_cycle(frames[5][4], 0.5))
    script.read("MSA_MVID", case.mvid)
    status_check(case, STATUS_BITS["MSA_NEW"], 0)
    script.wait_frames(7)
    script.end()

    case.pix_releases = (PIX_RELEASE_NS, case.cycle_ns(pix_reset) + 16 * HCLK_PERIOD)
    case.expect_frame(0)
    case.expect_frame(1, masked=(1, 2))
    case.expect_frame(2)
    case.expect_frame(3, masked=(2, 3))
    for index in (4, 5, 6):
        case.expect_frame(index)
    case.watchdog_us = 150
    return case, [0, 1, 2, 3, 4, 5, 6]


def ringwrap():
    case = Case("ringwrap", seed=909)
    case.skew = [0, 2, 4, 6]
    width, packing = 1366, 0
    clock_ratio(case, 500.0)
    line_symbols = line_symbols_for(1500, 500.0)
    case.video(width, packing, line_symbols, data_ratio(500.0, packing))
    gain, target = 4, 32
    case.configure({"HACTIVE": width, "OUT_CTRL": 0x5, "TX_HTOTAL": tx_htotal_for(line_symbols), "TX_HSYNC": 6,
                    "TX_HSTART": 12, "TX_VTOTAL": 5, "TX_VSYNC": 1, "TX_VSYNC_START": 4, "VACTIVE": 4,
                    "START_ROWS": 24, "STEER_CTRL": (target << 16) | (gain << 4) | 1})
    vbo_link_up(case)
    start_stream(case)
    lead = case.vertical_blank(2)
    frames = [case.frame(4, 2) for _ in range(4)]
    case.lead_in(4)
    link_reset = case.record_cycle(frames[1][2], 0.5)
    case.link_resets = [(link_reset, link_reset + 20)]
    case.build()

    timeline = Timeline(case).run()
    shown = timeline.sequence(case.cycle_ns(len(case.words)))
    nominal = nominal_frequency(case.mvid, case.nvid, 1)
    low = nominal - (target << gain)
    high = nominal + ((260 - target) << gain)
    line_ns = case.settings["TX_HTOTAL"] * PIX_PERIOD

    def pix_cycle(time_ns):
        return int((time_ns - 3.0) / PIX_PERIOD)

    windows = []
    for frame_index, begin, _ in shown:
        if frame_index in (0, 2, 3):
            windows.append((frame_index, pix_cycle(begin + 0.5 * line_ns), pix_cycle(begin + 3.5 * line_ns)))

    script = case.script
    begin_checks(case, lead)
    for frame_index, first, last in windows:
        if frame_index == 2:
            script.wait_link(link_reset)
            script.reset("link", hold=6)
            script.read("ID", ID_VALUE)
        script.wait_pix(first)
        script.freq_monitor(low, high)
        script.wait_pix(last)
        script.freq_monitor_off()
        script.freq(low, high)

        # In the blank line after the active ones the reader rests on the frame's last row and the
        # write row is one past it, so the fill is exactly one row.
        script.wait_line(frame_index, 4)
        script.idle(10)
        script.freq(nominal + ((1 - target) << gain))
    script.wait_frames(4)
    status_check(case, STATUS_BITS["FRAME_START"], STATUS_BITS["QUEUE_OVERFLOW"] | STATUS_BITS["SYMBOL_ERR"])
    script.end()
    case.notes.append("frequency word bounds %08X to %08X in %d windows" % (low, high, len(windows)))
    case.expect_frame(0)
    case.expect_frame(1, masked=(1, 2, 3))
    case.expect_frame(2)
    case.expect_frame(3)
    return case, [0, 1, 2, 3]


def symbols():
    case = Case("symbols", seed=1010)
    case.skew = [3, 3, 8, 1]
    width, packing = 640, 0
    clock_ratio(case, 400.0)
    line_symbols = line_symbols_for(760, 400.0)
    case.video(width, packing, line_symbols, data_ratio(400.0, packing))
    case.configure({"HACTIVE": width, "OUT_CTRL": 0x5, "TX_HTOTAL": tx_htotal_for(line_symbols), "TX_HSYNC": 4,
                    "TX_HSTART": 10, "TX_VTOTAL": 5, "TX_VSYNC": 1, "TX_VSYNC_START": 3, "VACTIVE": 3,
                    "START_ROWS": 16})
    vbo_link_up(case)
    start_stream(case)
    lead = case.vertical_blank(2)
    lane_length = width // 4 * 3
    units = [(40, 1)] * 5 + [(40, 2), (40, 3)] + [(40, 20)] * 4 + [(lane_length - 440, 0)]
    strays = [0x3C, 0x7C, 0x9C, 0xDC, 0xFC]
    other = {"kind": "other", "length": 6}
    frame0 = case.frame(3, 3, line_options={2: {"units": units, "stray_control": strays}},
                        vblank_options={0: {"packets": [case.msa(), other]}})
    frame1 = case.frame(3, 3, vblank_options={2: {"start": SR}})
    # K28.4 in every slot of a line, as fill
    fourth_units = [(40, 1)] * 5 + [(lane_length - 200, 0)]
    frame2 = case.frame(3, 3, line_options={1: {"units": fourth_units, "stray_control": [0x9C] * 5}})
    frame3 = case.frame(3, 3)
    frame4 = case.frame(3, 4)
    frame5, marker_cut, msa_cut = frame_start_then_cut(case)
    frame6 = case.frame(3, 2)
    case.lead_in(4)

    dummy_start = frame0[0]["dummy"][0]
    case.faults.append(("error", 0, dummy_start + 2))
    fills = [span for span in frame0[1]["fill"] if span[1] - span[0] >= 3]
    case.faults.append(("error", 2, fills[0][0] + 1))
    stray = encode(0x3C, True, NEGATIVE)[0]
    for lane in range(4):
        case.faults.append(("replace", lane, frame0[1]["dummy"][0] + 3, stray))
    loss_start = frame1[1]["start"] + line_symbols // 2
    loss_end = frame1[4]["start"] - 30
    case.faults.append(("lose", 3, loss_start, loss_end))
    case.faults.append(("replace", 1, frame2[4]["start"], encode(0x00, False, NEGATIVE)[0]))
    case.faults.append(("replace", 2, frame4[3]["start"], encode(BS, True, NEGATIVE)[0]))
    case.faults.append(("replace", 0, frame4[5]["start"], encode(0x00, False, NEGATIVE)[0]))
    case.faults.append(("replace", 0, frame4[5]["start"] + 10, encode(BS, True, NEGATIVE)[0]))
    case.faults.append(("replace", 3, marker_cut, encode(0x00, False, NEGATIVE)[0]))
    case.faults.append(("replace", 2, msa_cut, encode(SR, True, NEGATIVE)[0]))
    reset_start = case.record_cycle(frame1[3], 0.3)
    reset_end = case.record_cycle(frame1[4], 0.3)
    case.link_resets = [(reset_start, reset_end + 2)]
    case.build()

    script = case.script
    begin_checks(case, lead)
    script.wait_link(case.record_cycle(frame1[0], 0.5))
    status_check(case, 0x5, 0xA | STATUS_BITS["DESKEW_FAIL"])
    script.write("STATUS", ALL_STATUS)
    script.read("LINK_STATE", 0x1, 0x1)

    script.wait_link(case.record_cycle(frame1[2], 0.5))
    script.read("LINK_STATE", 0x0, 0x1)
    status_check(case, 0x8 | STATUS_BITS["DESKEW_FAIL"], 0x7)
    script.write("STATUS", 0x8)
    script.idle(20)
    status_check(case, 0x8, 0x7)

    # a link reset while the lane is lost, released after it has come back: no error may remain, from the
    # lost lane or from the code errors that the bench drives on every lane while the domain is in reset
    script.wait_link(reset_start)
    script.reset("link", mode=RESET_ASSERT_ONLY | RESET_SPOIL_INPUT)
    script.write("STATUS", ALL_STATUS)
    script.wait_link(reset_end)
    script.reset("link", hold=0, mode=RESET_RELEASE_ONLY)
    script.read("LINK_STATE", 0x0, 0x1)
    script.idle(20)
    status_check(case, 0, STATUS_BITS["SYMBOL_ERR"])
    script.wait_link(case.record_cycle(frame2[0], 0.5))
    script.read("LINK_STATE", 0x1, 0x1)
    script.write("STATUS", ALL_STATUS)

    script.wait_link(case.record_cycle(frame2[5], 0.5))
    status_check(case, STATUS_BITS["DESKEW_FAIL"], STATUS_BITS["SYMBOL_ERR"])
    script.read("LINK_STATE", 0x1, 0x1)
    script.write("STATUS", ALL_STATUS)
    script.wait_frames(4)
    status_check(case, 0, STATUS_BITS["DESKEW_FAIL"] | STATUS_BITS["SYMBOL_ERR"])

    # SR on three lanes with BS on the fourth; then, once aligned again, a BS ten symbols late on lane 0
    script.wait_link(case.record_cycle(frame4[4], 0.02))
    status_check(case, STATUS_BITS["DESKEW_FAIL"], 0)
    script.write("STATUS", ALL_STATUS)
    script.wait_link(case.record_cycle(frame4[4], 0.5))
    script.read("LINK_STATE", 0x1, 0x1)
    script.wait_link(case.record_cycle(frame4[6], 0.02))
    status_check(case, STATUS_BITS["DESKEW_FAIL"], STATUS_BITS["SYMBOL_ERR"])
    script.wait_link(case.record_cycle(frame4[6], 0.5))
    script.read("LINK_STATE", 0x1, 0x1)
    script.write("STATUS", ALL_STATUS)

    # frame 5 starts although the blanking after its first line fails alignment; its MSA is cut
    script.wait_link(case.record_cycle(frame5[3], 0.5))
    status_check(case, STATUS_BITS["FRAME_START"] | STATUS_BITS["DESKEW_FAIL"], STATUS_BITS["MSA_NEW"])
    script.read("LINK_STATE", 0x1, 0x1)
    script.write("STATUS", ALL_STATUS)
    script.wait_link(case.record_cycle(frame5[6], 0.5))
    status_check(case, STATUS_BITS["DESKEW_FAIL"], STATUS_BITS["MSA_NEW"] | STATUS_BITS["FRAME_START"])
    script.read("MSA_MVID", case.mvid)
    script.read("LINK_STATE", 0x1, 0x1)
    script.write("STATUS", ALL_STATUS)
    script.wait_link(case.record_cycle(frame6[3], 0.5))
    status_check(case, STATUS_BITS["FRAME_START"] | STATUS_BITS["MSA_NEW"], STATUS_BITS["DESKEW_FAIL"])
    script.wait_frames(6)
    script.end()

    receiver = case.receivers[0]
    case.notes.append("model: symbol errors %s, deskew failure %s, %d frames"
                      % (receiver.errors, receiver.deskew_fail, len(receiver.frames)))
    case.expect_frame(0)
    case.expect_frame(1, masked=(1, 2))
    case.expect_frame(2)
    case.expect_frame(3)
    case.expect_frame(5)
    case.expect_frame(6)
    return case, [0, 1, 2, 3, 4, 5, 6]


def frame_start_then_cut(case):
    """A frame whose start is followed at once by a failed alignment, and whose MSA is cut before SE.

    The frame begins with a line of four pixels. The blanking after it is four symbols long with the
    vertical blanking flag set, and the next one is BS, VB-ID, Mvid, Maud and BE, with the BS missing
    on lane 3. That BE would start a frame, and it arrives in the cycle in which the alignment drops,
    within a few link cycles of the real frame start. The frame's MSA has lane 2's last byte replaced
    by SR, so the packet is cut in its last symbol and an SE on every lane follows the partial marker.
    Returns the records and the positions of the missing BS and of the stray SR.
    """
    skew = max(case.skew)
    bits = 10 if case.packing in (1, 3) else 8
    lane_length = case.width // 4 * BITS_PER_PIXEL[case.packing] // 8

    # the cut blanking's BS in output slot 2, so that its BE lands in slot 1 of the next cycle
    begin = case.source.position
    head_length = 200 + (2 - (begin + 200 + 4 + skew)) % 5
    records = [case.period(0, case.random_pixels(4, bits), units=[(3, 0)], length=head_length),
               case.period(1, None, length=4, min_dummy=0)]
    marker_cut = case.source.position
    units = transfer_units(lane_length, case.ratio, case.tu_size)
    records.append(case.period(0, case.random_pixels(case.width, bits), units=units, min_dummy=0,
                               length=5 + sum(data + fill for data, fill in units)))
    lines = [case.random_pixels(case.width, bits) for _ in range(2)]
    records += [case.period(0, pixels) for pixels in lines]

    # an SE of the MSA in output slot 4, after an SR on lane 2 alone in slot 3
    begin = case.source.position
    gap = 2 + (4 - (begin + 21 + 2 + skew)) % 5
    packets = [{"kind": "other", "length": gap}, case.msa(mvid=case.mvid + 0x100)]
    records.append(case.period(1, None, start=SR, packets=packets))
    msa_start = records[-1]["packets"][1][0]
    msa_cut = msa_start + 10
    records.append(case.period(1, None, start=SR))
    records.append(case.period(1, None))
    return records, marker_cut, msa_cut


def training():
    case = Case("training", seed=1111)
    case.skew = [1, 0, 2, 5]
    width, packing = 240, 0
    clock_ratio(case, 400.0)
    line_symbols = line_symbols_for(280, 400.0)
    case.video(width, packing, line_symbols, data_ratio(400.0, packing))
    aln = 200
    case.configure({"HACTIVE": width, "OUT_CTRL": 0x5, "TX_HTOTAL": tx_htotal_for(line_symbols), "TX_HSYNC": 4,
                    "TX_HSTART": 10, "TX_VTOTAL": 4, "TX_VSYNC": 1, "TX_VSYNC_START": 3, "VACTIVE": 3,
                    "START_ROWS": 10, "ALN_CYCLES": aln, "IRQ_EN": STATUS_BITS["LOCK_LOST"]})
    start_stream(case)
    content = [case.random_pixels(width, 8) for _ in range(3)]
    lead = case.vertical_blank(2)
    for _ in range(20):
        case.frame(3, 2, content=content)
    case.lead_in(4)
    case.build()

    script = case.script
    begin_checks(case, lead)
    script.watch("zero", 100, 1000)
    script.read("LINK_STATE", 0x18, 0x1E)
    script.pins(htpdn=0, lockn=1)
    script.watch("cdr", 100, 300)
    script.read("LINK_STATE", 0x12, 0x1E)
    script.pins(htpdn=0, lockn=0)
    script.watch("aln", aln, 600, exact=True)
    script.read("LINK_STATE", 0x06, 0x1E)
    script.wait_frames(1)

    # lock lost in data, then in ALN
    script.pins(htpdn=0, lockn=1)
    script.watch("cdr", 50, 300)
    status_check(case, STATUS_BITS["LOCK_LOST"], 0)
    script.irq(1)
    script.read("LINK_STATE", 0x12, 0x1E)
    script.write("STATUS", STATUS_BITS["LOCK_LOST"])
    script.irq(0)
    script.pins(htpdn=0, lockn=0)
    script.watch("aln", aln, 600, exact=True)
    script.wait_frames(2)
    script.pins(htpdn=0, lockn=1)
    script.watch("cdr", 20, 300)
    script.pins(htpdn=0, lockn=0)
    script.watch("aln", 50, 300)
    script.pins(htpdn=0, lockn=1)
    script.watch("cdr", 20, 300)
    status_check(case, STATUS_BITS["LOCK_LOST"], 0)
    script.write("STATUS", STATUS_BITS["LOCK_LOST"])
    script.pins(htpdn=0, lockn=0)
    script.watch("aln", aln, 600, exact=True)
    script.wait_frames(3)

    # panel unplugged while locked
    script.pins(htpdn=1, lockn=0)
    script.watch("zero", 50, 300)
    script.read("LINK_STATE", 0x08, 0x1E)
    status_check(case, 0, STATUS_BITS["LOCK_LOST"])
    script.irq(0)
    script.pins(htpdn=0, lockn=0)
    script.watch("aln", aln, 600, exact=True)
    script.wait_frames(4)
    script.end()
    for _ in range(4):
        case.expect_frame(0)
    case.watchdog_us = 300
    return case, [0]


def bus():
    case = Case("ahb", seed=1212)
    case.skew = [0, 5, 1, 3]
    script = case.script
    width, packing = 240, 0

    # reset values, then every writable bit
    for register in REGISTERS:
        if register.name == "LINK_STATE":
            script.read(register.name, 0x18, 0x1F)
        else:
            script.read(register.name, register.reset)
    for register in REGISTERS:
        if register.access == "rw":
            script.write(register.name, 0xFFFFFFFF)
            script.read(register.name, register.mask)
            script.write(register.name, 0x5A5A5A5A)
            script.read(register.name, 0x5A5A5A5A & register.mask)
    script.irq(0)
    for name in ("ID", "LINK_STATE", "MSA_MVID", "MSA_MISC", "PERF_PIXELS", "PERF_BUSY"):
        script.write(name, 0xFFFFFFFF)
        script.read(name, BY_NAME[name].reset, 0xFFFFFFE1 if name == "LINK_STATE" else 0xFFFFFFFF)
    script.write("STATUS", ALL_STATUS)
    script.read("STATUS", 0)
    for address in (0x018, 0x01C, 0x05C, 0x084, 0x0FC, 0x10C, 0x12C, 0x138, 0x800, 0xFFC):
        script.read(address, 0)
        script.write(address, 0xFFFFFFFF)
        script.read(address, 0)
    script.read("ID", ID_VALUE)

    # byte addresses and sizes are taken as word accesses
    script.write("HACTIVE", 0x1234, size=0, low_bits=2)
    script.read("HACTIVE", 0x1234, size=1, low_bits=1)
    script.write("TX_HSYNC", 0x321, size=1, low_bits=3)
    script.read("TX_HSYNC", 0x321, size=0, low_bits=2)

    # address phases that must not be taken
    for kind in ("unselected", "idle", "busy", "not_ready"):
        script.ghost("TX_HSYNC", 0x777, kind)
        script.read("TX_HSYNC", 0x321)

    # back to back, with and without wait states
    script.write("OUT_OFFSET_0", 0x123)
    script.write("OUT_OFFSET_0", 0x456)
    script.write("IRQ_EN", 0x3FF)
    script.write("OUT_OFFSET_1", 0x789)
    script.read("OUT_OFFSET_0", 0x456)
    script.read("IRQ_EN", 0x3FF)
    script.read("OUT_OFFSET_1", 0x789)
    script.irq(0)

    # configuration for the stream, every register written again
    clock_ratio(case, 400.0)
    line_symbols = line_symbols_for(280, 400.0)
    case.video(width, packing, line_symbols, data_ratio(400.0, packing))
    values = {name: register.reset for name, register in BY_NAME.items() if register.access == "rw"}
    values.update({"HACTIVE": width, "OUT_CTRL": 0x5, "TX_HTOTAL": tx_htotal_for(line_symbols), "TX_HSYNC": 2,
                   "TX_HSTART": 14, "TX_VTOTAL": 4, "TX_VSYNC": 1, "TX_VSYNC_START": 3, "VACTIVE": 3, "START_ROWS": 17,
                   "ALN_CYCLES": 8, "IRQ_EN": 0})
    case.configure(values, spaced=False)
    case.script.pins(htpdn=0, lockn=0)
    start_stream(case, margin_cycles=60)
    lead = case.vertical_blank(2)
    second_mvid = case.mvid + 0x200
    frames = []
    for index in range(11):
        vblank = {}
        if index == 2:
            vblank = {3: {"start": SR}}
        if index == 3:
            vblank = {0: {"packets": [case.msa(), case.msa(mvid=second_mvid)]}}
        if index == 4:
            vblank = {0: {"packets": [case.msa(mvid=1, nvid=32768)]}}
        if index == 6:
            vblank = {0: {"packets": [case.msa(mvid=0xFFFFFF, nvid=1)]}}
        frames.append(case.frame(3, 4, vblank_options=vblank))
    case.lead_in(4)
    link_reset = case.record_cycle(frames[2][4], 0.5)
    case.link_resets = [(link_reset, link_reset + 20)]
    case.build()

    settings_a = dict(case.settings)
    begin_checks(case, lead)
    script.wait_frames(1)

    # two offsets back to back and one register twice, in the input's vertical blanking
    script.wait_link(case.record_cycle(frames[0][4], 0.5))
    script.write("OUT_OFFSET_0", 20)
    script.write("OUT_OFFSET_1", (-30) & 0xFFF)
    script.write("OUT_OFFSET_2", 100)
    script.write("OUT_OFFSET_2", 40)
    case.settings.update({"OUT_OFFSET_0": 20, "OUT_OFFSET_1": (-30) & 0xFFF, "OUT_OFFSET_2": 40})
    settings_b = dict(case.settings)

    # a pixel reset between output frames with a write in its first cycle
    timeline = Timeline(case).run()
    shown = timeline.sequence(case.cycle_ns(len(case.words)), [4] * 5)
    line_ns = case.settings["TX_HTOTAL"] * PIX_PERIOD
    frame1_end = [begin for index, begin, _ in shown if index == 1][0] + 4 * line_ns
    frame2_start = timeline.info[2]["start"]
    pix_reset_ns = (frame1_end + frame2_start) / 2 - 60
    if frame2_start - frame1_end < 500:
        raise ValueError("no room for the pixel reset between frames")
    script.wait_frames(2)
    script.wait_link(ns_to_link(pix_reset_ns))
    script.reset("pix", hold=2)
    script.write("TX_HSYNC", 5)
    case.settings["TX_HSYNC"] = 5
    settings_c = dict(case.settings)
    script.read("TX_HSYNC", 5)

    # a link reset in vertical blanking with a write in its first cycle
    script.wait_link(link_reset)
    script.reset("link", hold=3)
    script.write("IN_OFFSET_1", 16)
    case.settings["IN_OFFSET_1"] = 16
    settings_d = dict(case.settings)

    # two MSA packets in one blanking: the newer one wins
    script.wait_link(case.record_cycle(frames[3][4], 0.5))
    script.read("MSA_MVID", second_mvid)
    script.freq(nominal_frequency(second_mvid, case.nvid, 1))

    # trim saturates at zero for a tiny nominal word, then follows the fill
    script.write("STEER_CTRL", (511 << 16) | (15 << 4) | 1)
    script.wait_link(case.record_cycle(frames[4][5], 0.5))
    small = nominal_frequency(1, 32768, 1)
    script.freq(0)
    script.write("STEER_CTRL", 1)
    script.wait_link(case.record_cycle(frames[4][6], 0.5))
    script.freq(small, small + 511)
    script.write("STEER_CTRL", 0x00200000)
    script.wait_link(case.record_cycle(frames[5][0], 0.5))
    script.freq(small)
    script.wait_frames(5)

    # output frames longer than the input's: a later input frame replaces a pending one
    script.write("TX_VTOTAL", 16)
    case.settings["TX_VTOTAL"] = 16
    settings_e = dict(case.settings)
    script.wait_link(case.record_cycle(frames[5][4], 0.5))
    script.freq(nominal_frequency(case.mvid, case.nvid, 1))

    # trim saturates at the top for a nominal word beyond 32 bits
    script.write("STEER_CTRL", 1)
    script.wait_link(case.record_cycle(frames[6][6], 0.5))
    script.freq(0xFFFFFFFF)
    script.wait_frames(7)
    script.end()

    case.expect_frame(0, settings=settings_a)
    case.expect_frame(1, settings=settings_b)
    case.expect_frame(2, settings=settings_c)
    case.expect_frame(3, settings=settings_d)
    case.expect_frame(4, settings=settings_d)
    case.expect_frame(5, settings=settings_e)
    case.expect_frame(7, settings=settings_e)
    case.pix_releases = (PIX_RELEASE_NS, pix_reset_ns + 4 * HCLK_PERIOD)
    case.vtotals = [4, 4, 4, 4, 4, 16, 16]
    case.watchdog_us = 200
    return case, [0, 1, 2, 3, 4, 5, 7]


def engines422():
    """4:2:2 at 8 bpc for five and seven engines, where pairs fall across engine groups (tests/engines)."""
    case = Case("engines422", seed=1313)
    case.skew = [3, 1, 4, 0]
    extra = matrix_registers(BT601)
    extra.update({"IN_OFFSET_0": (-512) & 0xFFF, "IN_OFFSET_2": (-512) & 0xFFF, "OUT_OFFSET_2": 9})
    lead, records = steady_run(case, 1284, 2, 1400, 500.0, 0x5,
                               {"TX_HSYNC": 5, "TX_HSTART": 12, "TX_VTOTAL": 4, "TX_VSYNC": 1,
                                "TX_VSYNC_START": 3, "VACTIVE": 3, "START_ROWS": 40}, extra)
    case.build()
    for engines in (5, 7):
        peak, overflowed = simulate(case.received_frames[0]["lines"], 2, 1284, engines=engines)
        case.notes.append("%d engines: queue peak %d, overflow %s" % (engines, peak, bool(overflowed)))
        if overflowed:
            raise ValueError("engines422 overflows with %d engines" % engines)
    standard_checks(case, lead, records, 1)
    return case, [0, 1]


CASES = [workload, bpp30, cta422, ycc422_10, lvds, split, resets, overflow, ringwrap, symbols, training, bus,
         engines422]


def main(cases=CASES):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    failures = 0
    for builder in cases:
        if arguments.only and builder.__name__ not in arguments.only:
            continue
        case, order = builder()
        print("%s:" % case.name)
        problems, _ = verify_timeline(case, order, getattr(case, "pix_releases", (PIX_RELEASE_NS,)))
        sizes = case.write(arguments.out)
        print("  %(symbols)d link cycles, %(words)d expected words, %(frames)d frames, %(script)d script entries"
              % sizes)
        for note in case.notes:
            print("  " + note)
        for problem in problems:
            print("  PROBLEM: " + problem)
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
