#!/usr/bin/env python3
"""Port traces of a gate netlist against those of its RTL over the bench runs, cycle by cycle per clock."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = ["tb/dpb_tb.sv", "tests/traces/trace_tb.sv"]

# Compared clocks and the ports of their trace lines. The link_clk line holds scan_out alone, which the
# RTL ties to zero and the netlist takes from the last flop of each chain, so it is not compared.
DOMAINS = {
    "P": ("pix_clk", ["tx_lane_words", "pll_freq_word"]),
    "H": ("hclk", ["ahb_rdata", "ahb_readyout", "ahb_resp", "irq"]),
}
LANE_DIGITS = 10
UNKNOWN = re.compile(r"[xXzZ]")


class Trace:
    def __init__(self, text):
        self.samples = {key: [] for key in DOMAINS}
        self.resets = []
        self.verdict = None
        for line in text.splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] in DOMAINS:
                self.samples[fields[0]].append((int(fields[1]), fields[2:]))
            elif fields[0] == "R":
                self.resets.append((int(fields[1]), fields[2]))
            elif fields[0] == "BENCH":
                self.verdict = " ".join(fields[1:2])

    def release(self):
        # first time at which every reset has been asserted and all are released
        asserted = set()
        for moment, levels in self.resets:
            asserted.update(index for index, level in enumerate(levels) if level != "1")
            if len(asserted) == len(levels) and levels == "1" * len(levels):
                return moment
        return None


def simulate(command, sources, plusargs, period, path):
    arguments = shlex.split(command) + sources + [os.path.join(ROOT, name) for name in BENCH]
    arguments += plusargs.split() + ["+period_ns=%g" % period]
    started = time.time()
    with open(path + ".log", "w") as log:
        result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=log, text=True)
    with open(path + ".trace", "w") as handle:
        handle.write(result.stdout)
    return result.returncode, Trace(result.stdout), time.time() - started


def describe(key, cycle, moment, reference, candidate):
    clock, ports = DOMAINS[key]
    lines = ["  %s cycle %d (%.1f ns):" % (clock, cycle, moment / 1000.0)]
    for port, left, right in zip(ports, reference, candidate):
        if left == right and not UNKNOWN.search(left):
            continue
        if port == "tx_lane_words":
            count = len(left) // LANE_DIGITS
            for lane in range(count):
                low = len(left) - (lane + 1) * LANE_DIGITS
                left_word, right_word = left[low:low + LANE_DIGITS], right[low:low + LANE_DIGITS]
                if left_word != right_word or UNKNOWN.search(left_word + right_word):
                    lines.append("    %s lane %d: rtl %s, netlist %s" % (port, lane, left_word, right_word))
        else:
            lines.append("    %s: rtl %s, netlist %s" % (port, left, right))
    return "\n".join(lines)


def compare(reference, candidate, start):
    counts = {}
    differences = []
    for key in DOMAINS:
        left = [sample for sample in reference.samples[key] if sample[0] > start]
        right = [sample for sample in candidate.samples[key] if sample[0] > start]
        counts[key] = min(len(left), len(right))
        for cycle, ((left_time, left_values), (right_time, right_values)) in enumerate(zip(left, right)):
            if left_time != right_time:
                differences.append("  %s cycle %d: sampled at %d ps in the rtl, %d ps in the netlist"
                                   % (DOMAINS[key][0], cycle, left_time, right_time))
                counts[key] = cycle
                break
            if left_values != right_values or UNKNOWN.search(" ".join(left_values + right_values)):
                differences.append(describe(key, cycle, left_time, left_values, right_values))
                counts[key] = cycle
                break
        else:
            if len(left) != len(right):
                differences.append("  %s: %d cycles in the rtl, %d in the netlist"
                                   % (DOMAINS[key][0], len(left), len(right)))
        if not left:
            differences.append("  %s: no cycle after reset" % DOMAINS[key][0])
    return counts, differences


def swap_cell(netlist, instance, cell, output):
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)(\S+)(\s+\\?%s\s)" % re.escape(instance), re.MULTILINE)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("instance %s found %d times in %s" % (instance, len(found), netlist))
    with open(output, "w") as handle:
        handle.write(pattern.sub(lambda match: match.group(1) + cell + match.group(3), text))
    print("gate %s: %s replaced by %s" % (instance, found[0][1], cell))
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder holding rtl/ of the reference")
    parser.add_argument("--design", required=True, help="design.json with the file list and the runs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl-command", required=True, help="simulator command and models for the RTL")
    parser.add_argument("--netlist-command", required=True, help="simulator command and models for the netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", nargs="+", help="case names; the default is every run of --design")
    parser.add_argument("--swap-cell", nargs=2, metavar=("INSTANCE", "CELL"),
                        help="simulate a copy of the netlist with this instance's cell replaced")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    sources = [os.path.join(arguments.rtl, path) for path in design["files"]]
    period = design["clocks"][0]["period_ns"]
    runs = ["+test=" + name for name in arguments.runs] if arguments.runs else design["bench"]["plusargs"]

    for path in sources + [arguments.netlist]:
        if not os.path.isfile(path):
            sys.exit("missing %s" % path)
    for side in ("rtl", "netlist"):
        os.makedirs(os.path.join(arguments.out, side), exist_ok=True)
    netlist = arguments.netlist
    if arguments.swap_cell:
        netlist = swap_cell(netlist, *arguments.swap_cell, os.path.join(arguments.out, "netlist.v"))

    rows = []
    totals = {key: 0 for key in DOMAINS}
    seconds = 0.0
    for plusargs in runs:
        name = plusargs.replace("+", "").replace("=", "_").replace(" ", "_")
        reference_status, reference, reference_seconds = simulate(
            arguments.rtl_command, sources, plusargs, period, os.path.join(arguments.out, "rtl", name))
        candidate_status, candidate, candidate_seconds = simulate(
            arguments.netlist_command, [netlist], plusargs, period, os.path.join(arguments.out, "netlist", name))
        seconds += reference_seconds + candidate_seconds
        verdicts = "%s / %s" % (reference.verdict or "none", candidate.verdict or "none")

        problems = []
        for side, status, trace in (("rtl", reference_status, reference), ("netlist", candidate_status, candidate)):
            if status != 0:
                problems.append("  %s simulation exit %d, see %s/%s/%s.log" % (side, status, arguments.out, side, name))
            elif trace.verdict is None:
                problems.append("  %s simulation ended without a bench verdict" % side)
        start = reference.release()
        if start is None:
            problems.append("  resets never released in the rtl trace")
        elif candidate.release() != start:
            problems.append("  resets released at %s ps in the rtl, %s ps in the netlist" % (start, candidate.release()))
        if problems:
            rows.append((plusargs, None, verdicts, "could not compare"))
            print("%s: could not compare (%.0f s)\n%s" % (plusargs, reference_seconds + candidate_seconds,
                                                        "\n".join(problems)))
            continue

        counts, differences = compare(reference, candidate, start)
        for key in DOMAINS:
            totals[key] += counts[key]
        result = "differ" if differences else "identical"
        rows.append((plusargs, counts, verdicts, result))
        print("%s: %s from %.1f ns over %s (bench %s, %.0f s)" % (
            plusargs, result, start / 1000.0,
            ", ".join("%d %s" % (counts[key], DOMAINS[key][0]) for key in DOMAINS),
            verdicts, reference_seconds + candidate_seconds))
        if differences:
            print("\n".join(differences))

    print()
    print("%-22s %9s %7s  %-19s %s" % ("run", "pix_clk", "hclk", "bench rtl / netlist", "result"))
    for plusargs, counts, verdicts, result in rows:
        cycles = ["%d" % counts[key] for key in DOMAINS] if counts else ["-", "-"]
        print("%-22s %9s %7s  %-19s %s" % (plusargs, cycles[0], cycles[1], verdicts, result))
    identical = sum(1 for row in rows if row[3] == "identical")
    print("%d runs, %d identical, %d differ, %d not compared; %s compared; %.0f s of simulation" % (
        len(rows), identical, sum(1 for row in rows if row[3] == "differ"),
        sum(1 for row in rows if row[3] == "could not compare"),
        ", ".join("%d %s cycles" % (totals[key], DOMAINS[key][0]) for key in DOMAINS), seconds))
    print("TRACES %s" % ("PASS" if identical == len(rows) and rows else "FAIL"))
    return 0 if identical == len(rows) and rows else 1


if __name__ == "__main__":
    sys.exit(main())
