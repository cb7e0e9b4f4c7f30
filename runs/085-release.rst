085 and 086: release 1.1 at the release bars
=============================================

Both runs use the checkout and build folder of run 083, moved to commit 7240900, which adds the
ECO's contact block (commit a5dfe6b), the figures that run 083 recorded in ``runs/signoff.csv`` and
the pending list without the RTL check's row. The base's flow is unchanged by those commits, so its
layout is run 083's.

Base (run 085)
--------------

``signoff run signoff/dpb.toml --release`` took 32 minutes and passed every group, the comparison
with the recorded figures included::

    PASS  mutants      2 of 2 items passed, 288 s
    PASS  clocks       22 of 22 items passed, 668 s
    PASS  rtl          7 of 7 items passed, 1068 s
    PASS  lvs          10 of 10 items passed, 1103 s
    PASS  drc          3 of 3 items passed, 1913 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check caught 28 of 30 and 20 of 20 in control logic, with survivors 8 and 29 as in release
1.0, which the testbench notes explain.

Second revision (run 086)
-------------------------

With the contact block in ``flow/eco_reroute.tcl``, ``make eco-route`` and the second revision's own
checks ran again in the same build folder, on run 083's base. Only the ECO's stages ran. The router
reached the pin of run 083's DRC markers on met1, and nothing else changed in timing::

    eco route: contacts blocked over 2 li1 ports
    eco route: contacts blocked over 3 li1 ports
    route checks: PASS
    SCAN PASS: 32 chains, 556 shift cycles
    12 runs, 12 identical, 0 differ, 0 not compared; 70221 pix_clk cycles, 43899 hclk cycles compared
    pin order: PASS 713 signal pins, 2 supply nets, the same in build/eco/flow/final.def
    PACKER PASS: 1091088 pixels in 1440 lines
    equivalence eco: exit 0 after 27 s

``make eco-loop`` gives the packer loop 2.782 ns in the base and 2.250 ns after the ECO, 16 and 18
cells deep, and the clock tree report reads 4.001 ns and 0.461 ns over the second revision's 11,791
sinks.

``signoff run signoff/dpb.toml -D variant=eco --release`` then took 31 minutes and passed every
group::

    PASS  frozen       7 of 7 items passed, 441 s
    PASS  rtl          7 of 7 items passed, 1116 s
    PASS  lvs          10 of 10 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 1890 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpb-eco: 31 passed; not applicable: rebuilt, levels, faults

The sign-off counts 122 cells added, 17 removed, 37 resized and 85 moved, setup +0.163 ns and hold
+0.048 ns, the same as in run 083, so the recorded figures held. The RTL check paired every register
as in run 083. The mutant check caught 28 of 30 and 20 of 20, the same survivors as the base.

Not run: a single ``make signoff`` from a clean checkout of commit 7240900. Its base would be run
083's byte for byte, and its second revision that of run 086, but no one run has built both.
