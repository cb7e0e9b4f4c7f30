079: make signoff with the RTL check item listed
================================================

Run 075 built and signed off both revisions, and its second revision ended SIGNOFF FAIL on one item
of the sign-off command's RTL check. That item was listed in ``signoff/pending`` as a fault of the
command after the run, so the run's recorded verdict was FAIL and not OPEN. This run repeats ``make
signoff SIGNOFF_FLAGS=--record`` with the listing in place, on a clean checkout of commit 234b1a2 in
an empty build folder, at the default thread counts (synthesis 4, layout 8). Against commit 219afc3
of run 075 it adds ``make equiv-eco`` to the second revision's own checks and changes only documents
and the pending list. It took 2 h 3 min and ``make`` ended with exit code 0.

Both routed DEFs came out byte for byte equal to those of run 075, and ``runs/signoff.csv`` was
written again with the same content, so every figure of run 075 stands for this run too.

Base
----

::

    utilization: 1166980 um2 of cells over 2120593 um2 placeable, 55.0%
    route checks: PASS
    clock tree report: PASS link_clk insertion 4.735 ns, skew 0.499 ns at the late derate over 11790 sinks,
                       1 listed in signoff/pending
    SCAN PASS: 32 chains, 555 shift cycles
    equivalence synth: exit 0 after 38 s
    equivalence routed: exit 0 after 5 s
    TRACES PASS
    pin order: PASS 713 signal pins, 2 supply nets

    PASS  clocks       22 of 22 items passed, 1017 s
    PASS  rtl          7 of 7 items passed, 1459 s
    PASS  lvs          10 of 10 items passed, 1847 s
    PASS  drc          3 of 3 items passed, 3149 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dpb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Second revision
---------------

::

    eco patch: 102 cells added, 2 of them flops, 70 dead base gates reused
    eco repair: 21 cells added and 58 resized
    route checks: PASS
    SCAN PASS: 32 chains, 555 shift cycles
    TRACES PASS
    pin order: PASS 713 signal pins, 2 supply nets, the same in build/eco/flow/final.def
    PACKER PASS: 1091088 pixels in 1440 lines
    7 engines, eco_burst: pass, QUEUE PEAK 36
    equivalence eco: exit 0 after 35 s

    PASS  frozen       7 of 7 items passed, 672 s
    OPEN  rtl          5 of 6 items passed, 2665 s
            fail registers: 380 of 13559 registers' next states differ from the RTL:
                 gen_engine[0].u_engine.rounded[0][0], ... and 375 more [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2360 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN dpb-eco (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels,
    faults, record

The RTL check failed exactly as in runs 075 and 077: its ``points.txt`` is the same file, with 1,692
registers unpaired on each side and the 380 ``rounded`` registers behind them. With the item listed
the verdict is SIGNOFF OPEN. A copy of the check's folder, taken every 15 seconds while it ran, shows
two passes of proof rounds on its first reading of the RTL (conflict limits of 100, 3,000 and 5,000,
then 100 and 3,000) before the optimised second read began, 34 minutes after the first. Run 080
tried longer time-outs on that check.

Figures
-------

=====================================  =========================  =========================
figure                                 base                       second revision
=====================================  =========================  =========================
verdict                                SIGNOFF PASS               SIGNOFF OPEN, RTL check
                                                                  (listed as a tool fault)
setup, worst (ss) / shift (ss)         +0.253 / +13.744 ns        +0.253 / +13.744 ns
hold, worst (ff)                       +0.054 ns                  +0.054 ns
coverage, lines / branches             99.48 / 98.62%             99.59 / 99.13%
mutants, all / control                 28 of 30 / 20 of 20        28 of 30 / 20 of 20
cells added / removed / resized        \-                         123 / 18 / 52
cells moved, nets routed again         \-                         84, 1,718
power, IR drop                         275.7 mW, 0.198%           275.7 mW, 0.202%
router violations, DRC, LVS            0, pass, pass              0, pass, pass
=====================================  =========================  =========================

The hand-off views of both revisions were written. Not run here: ``signoff run --release``, which
allows nothing open and so cannot pass on the second revision while the item stands (run 077), and
``make eco-loop``, whose packer loop figures come from the same routed databases as in run 075.
