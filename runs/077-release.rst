077: the release bars on both revisions
=======================================

After run 075 we ran ``signoff run signoff/dpb.toml --release`` on the same checkout and build
folder (commit 219afc3 with the ``runs/signoff.csv`` that run 075 wrote), first for the base and then
with ``-D variant=eco`` for the second revision. A release run takes every check, compares the main
figures with ``runs/signoff.csv`` and allows nothing open.

Base
----

The base passed every group, the comparison with the recorded figures included. It took 54 minutes::

    PASS  mutants      2 of 2 items passed, 702 s
    PASS  clocks       22 of 22 items passed, 1322 s
    PASS  rtl          7 of 7 items passed, 1611 s
    PASS  lvs          10 of 10 items passed, 1886 s
    PASS  drc          3 of 3 items passed, 3208 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check at the release bars caught 28 of 30 and 20 of 20 in control logic. Two more drawn
mutants were proved equivalent and replaced, and the two survivors (8 and 29) are those of run 065,
which the testbench notes explain. The project's own rows in ``signoff/pending`` (the link_clk insertion and the
packer loop's depth) are not the command's checks, so they do not enter its verdict.

Second revision
---------------

The second revision passed 30 groups, the comparison with the recorded figures among them, and
failed the same item of the RTL check as in run 075, with the same figures. It took 51 minutes::

    PASS  frozen       7 of 7 items passed, 758 s
    FAIL  rtl          5 of 6 items passed, 2919 s
            fail registers: 380 of 13559 registers' next states differ from the RTL:
                 gen_engine[0].u_engine.rounded[0][0], ... and 375 more
    PASS  drc          3 of 3 items passed, 3045 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dpb-eco (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels,
    faults

The checkout of this run is commit 219afc3, whose ``signoff/pending`` does not yet list the item as
a fault of the command, and a release allows nothing open in any case. The check's second,
optimised reading of the RTL and its 1,692 unpaired registers repeat exactly, so the failure is not
a matter of chance. The stand-ins are those of run 075.
