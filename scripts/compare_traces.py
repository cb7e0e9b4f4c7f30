#!/usr/bin/env python3
"""Port traces of two RTL revisions over every bench run, compared cycle by cycle per clock."""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "traces")
MODELS = ["tests/models/sky130_fd_sc_hd__sdlclkp_1.v", "tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
BENCH = ["tb/dpb_tb.sv", "tests/traces/trace_tb.sv"]
DOMAINS = {"P": "pix_clk", "H": "hclk", "L": "link_clk"}


def run(command, **options):
    return subprocess.run(command, check=True, **options)


def prepare_tree(name, revision, patch):
    # Only rtl/ and the file list come from the revision. The bench, its cases and the cell models are
    # taken from the working tree, so both revisions see the same stimulus.
    tree = os.path.join(BUILD, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    if revision == "work":
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(tree, "rtl"))
        shutil.copy(os.path.join(ROOT, "design.json"), tree)
    else:
        archive = subprocess.run(["git", "-C", ROOT, "archive", revision, "rtl", "design.json"],
                                 check=True, stdout=subprocess.PIPE).stdout
        run(["tar", "-x", "-C", tree], input=archive)
    if patch:
        with open(patch) as handle:
            run(["patch", "-s", "-p1", "-d", tree], stdin=handle)
    return tree


def build(tree):
    with open(os.path.join(tree, "design.json")) as handle:
        files = [os.path.join(tree, path) for path in json.load(handle)["files"]]
    files += [os.path.join(ROOT, path) for path in MODELS + BENCH]
    binary = os.path.join(tree, "obj", "trace_tb")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "trace_tb",
         "-Mdir", os.path.join(tree, "obj"), "-o", "trace_tb", "-j", "8"] + files,
        stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return binary


def trace(binary, tree, plusargs):
    name = plusargs.replace("+", "").replace("=", "_").replace(" ", "_")
    path = os.path.join(tree, name + ".trace")
    result = subprocess.run([binary] + plusargs.split() + ["+period_ns=9.259"], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = {key: [] for key in DOMAINS}
    verdict = "no verdict"
    with open(path, "w") as handle:
        for line in result.stdout.splitlines():
            if line[:2] in ("P ", "H ", "L "):
                lines[line[0]].append(line[2:])
                handle.write(line + "\n")
            elif line.startswith("BENCH"):
                verdict = line
    return lines, verdict


def first_difference(reference, candidate):
    for index, (left, right) in enumerate(zip(reference, candidate)):
        if left != right:
            return index, left, right
    if len(reference) != len(candidate):
        index = min(len(reference), len(candidate))
        return index, ("%d cycles" % len(reference)), ("%d cycles" % len(candidate))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="git revision of the reference RTL")
    parser.add_argument("candidate", nargs="?", default="work", help="git revision, or the working tree")
    parser.add_argument("--patch", help="applied to the candidate's rtl/ before it is built")
    parser.add_argument("--runs", nargs="+", help="case names; the default is the bench's plusargs list")
    arguments = parser.parse_args()

    if arguments.runs:
        runs = ["+test=" + name for name in arguments.runs]
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            runs = json.load(handle)["bench"]["plusargs"]

    trees = {}
    for name, revision, patch in (("reference", arguments.reference, None),
                                  ("candidate", arguments.candidate, arguments.patch)):
        tree = prepare_tree(name, revision, patch)
        print("building %s (%s%s)" % (name, revision, ", patched" if patch else ""))
        trees[name] = (tree, build(tree))

    differing = 0
    for plusargs in runs:
        reference, reference_verdict = trace(trees["reference"][1], trees["reference"][0], plusargs)
        candidate, candidate_verdict = trace(trees["candidate"][1], trees["candidate"][0], plusargs)
        found = []
        for key, clock in DOMAINS.items():
            difference = first_difference(reference[key], candidate[key])
            if difference:
                index, left, right = difference
                found.append("  %s cycle %d:\n    reference %s\n    candidate %s" % (clock, index, left, right))
        cycles = ", ".join("%d %s" % (len(reference[key]), clock) for key, clock in DOMAINS.items())
        if found:
            differing += 1
            print("%s: traces differ (%s; bench: %s / %s)" % (plusargs, cycles, reference_verdict,
                                                               candidate_verdict))
            print("\n".join(found))
        else:
            print("%s: identical over %s" % (plusargs, cycles))
    print("%d passed, %d failed" % (len(runs) - differing, differing))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
