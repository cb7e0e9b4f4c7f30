089 to 091: make signoff and release of the final flow
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit e7abd50 with an empty
``build/``. This is the flow of release 1.1 with the ECO routing's contact block (commit a5dfe6b) and
the routed repair stage's shared reroute (commit 6b8faba). It rebuilt both revisions from the RTL to
GDS, ran the own checks and the hand-off views of each, and then every check of the sign-off command
on each revision in turn. It took 81 minutes and exited 0.

Both revisions passed::

    SIGNOFF PASS dpb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dpb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

This is the first run of the whole target in which both revisions pass, so the design is signed off
by the project's rule.

Layouts
-------

The base's routed DEF is byte for byte that of runs 082, 083 and 087, and the second revision's is
byte for byte that of run 086. The hand-off views (abstract LEF, Liberty at both corners, netlists,
SDC of both modes) are identical to those of runs 083 and 086; the GDS and SPEF differ only in their
date stamps. ``runs/signoff.csv`` came out unchanged, so every figure of the README stands as
recorded in runs 083 and 086.

Base
----

Own checks::

    clock tree report: PASS link_clk insertion 4.001 ns, skew 0.461 ns at the late derate over 11790 sinks
    route checks: PASS
    SCAN PASS: 32 chains, 555 shift cycles
    TRACES PASS
    XCHECK PASS: 2197 samples, no unknown output
    pin order: PASS 713 signal pins, 2 supply nets

Sign-off, last groups::

    PASS  slack        48 of 48 items passed, 420 s
    PASS  clocks       22 of 22 items passed, 653 s
    PASS  rtl          7 of 7 items passed, 1022 s
    PASS  lvs          10 of 10 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1766 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... setup_slack_ns=0.18914 hold_slack_ns=0.047815 power_mw=273.77 ...

Second revision
---------------

``make eco-route`` patched the same 102 cells into the base, removed the same 17 dead gates and
added the same 19 repair cells as in run 086. Own checks::

    eco patch: 102 cells added, 2 of them flops, 70 dead base gates reused
    eco repair: 19 cells added and 39 resized
    route checks: PASS (setup +0.162 ns, hold +0.048 ns in func)
    SCAN PASS: 32 chains, 556 shift cycles
    TRACES PASS
    pin order: PASS 713 signal pins, 2 supply nets, the same in build/eco/flow/final.def
    PACKER PASS: 1091088 pixels in 1440 lines

Sign-off, last groups::

    PASS  frozen       7 of 7 items passed, 441 s
    PASS  rtl          7 of 7 items passed, 1122 s
    PASS  lvs          10 of 10 items passed, 1165 s
    PASS  drc          3 of 3 items passed, 1998 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.16252 hold_slack_ns=0.047792 power_mw=273.81 ...

The DRC markers of run 083 (ct.1_b on ``u_packer.held_out_ctrl[2]``) are gone, as in run 086.

Against runs 083 and 086
------------------------

=======================================  =====================  ===================
figure                                   runs 083 / 086         run 089
=======================================  =====================  ===================
base verdict                             SIGNOFF PASS (083)     SIGNOFF PASS
second revision verdict                  FAIL on DRC (083),     SIGNOFF PASS
                                         PASS rebuilt (086)
base setup / hold                        +0.189 / +0.048 ns     +0.189 / +0.048 ns
second revision setup / hold             +0.163 / +0.048 ns     +0.163 / +0.048 ns
link_clk insertion and skew, late        4.001 / 0.461 ns       4.001 / 0.461 ns
=======================================  =====================  ===================

Release bars (runs 090 and 091)
-------------------------------

``signoff run --release`` then ran on each revision in the same checkout and build folder, one after
the other. The base passed every group in 31 minutes, the comparison with the recorded figures
included::

    PASS  drc          3 of 3 items passed, 1871 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The second revision, run as ``make signoff`` runs it (``-D variant=eco``), passed every group in 30
minutes, the frozen check and the comparison with its recorded figures included::

    PASS  frozen       7 of 7 items passed, 472 s
    PASS  rtl          7 of 7 items passed, 1148 s
    PASS  lvs          10 of 10 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1810 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpb-eco: 31 passed; not applicable: rebuilt, levels, faults

A first attempt named ``signoff/dpb-eco.toml`` as the configuration and stopped at once, since that
file is the second revision's part of ``signoff/dpb.toml`` and not a configuration of its own. The
mutant check caught 28 of 30 and 20 of 20 in control logic on both revisions, with survivors 8 and 29
as before, which the testbench notes explain.

Repeat (run 093)
----------------

``make signoff SIGNOFF_FLAGS=--record`` ran again from a clean checkout of commit cb0f687, which
differs from e7abd50 only in documents and run records, on a newly installed build host with the same
tool versions. It took 93 minutes and exited 0 with the same two verdicts::

    SIGNOFF PASS dpb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dpb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check printed the same lines as above, the ECO stages patched, removed and added the same
cells, and ``runs/signoff.csv`` came out unchanged (setup +0.189 and +0.163 ns, hold +0.048 ns on
both). The earlier build was gone, so the DEFs could not be compared byte for byte. Their MD5 sums
are kept here for the next comparison::

    5a146d8d502d2df810322f2b3b557e16  build/flow/final.def
    15c725c1c13e9a0046f46c4b731c5d96  build/eco/flow/final.def

The release runs were not repeated.

Not checked here
----------------

The RTL check of both revisions rests 1,457 (base) and 1,464 (second revision) compare points of
about 46,800 on 20,000 random cycles, as the sign-off command reports, and is not a full proof.
The SRAMs are black boxes in DRC and LVS, and density was not checked. The packer loop was not timed
again (``make eco-loop`` is not part of the target); with identical layouts its figures of run 083
stand.
