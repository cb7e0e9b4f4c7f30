067: whole sign-off of the second revision
==========================================

The second revision is the routed base of run 045 with the ECO stages of run 057 on it. Its whole
sign-off run (``signoff run signoff/dpb.toml -D variant=eco --record``, configuration ``dpb-eco``)
ran on a copy of the tree at commit 14f6f8a, with the base's routed DEF as the start of the frozen
check and the ECO's DEF, GDS and synthesized netlist built by ``make eco-route`` from that commit.
It took 87 minutes.

Every check passed but one goal, which ``signoff/pending`` lists, so the verdict is OPEN::

    PASS  bench        17 of 17 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 685 s
    PASS  equiv        6 of 6 items passed, 726 s
    PASS  gatesim      24 of 24 items passed, 925 s
    PASS  electrical   19 of 19 items passed, 1134 s
    PASS  slack        48 of 48 items passed, 1141 s
    PASS  frozen       7 of 7 items passed, 1236 s
            note: clock_tree: frozen.except allows 2 changes
            note: placement: frozen.except allows 92 changes
    PASS  rtl          7 of 7 items passed, 2331 s
    PASS  lvs          10 of 10 items passed, 2838 s
    PASS  drc          3 of 3 items passed, 5203 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.1064e+06 (at most 6.01e+06) [open: ...]
    SIGNOFF OPEN dpb-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels,
    faults, record

The open goal is the base's outline, which the ECO may not change. The second revision's own goal,
at most 150 cells added, passed at 112.

=====================================  ========================  ========================
figure                                 base (run 046)            second revision (067)
=====================================  ========================  ========================
setup, worst (ss) / shift              +0.173 / +13.46 ns        +0.173 / +13.456 ns
hold, worst (ff)                       +0.104 ns                 +0.104 ns
bench runs, throughput                 12 of 12, 632.21 Mpix/s   12 of 12, 632.21 Mpix/s
coverage, lines / branches             99.5 / 98.6%              99.59 / 99.13%
mutants, all / control                 26 of 30 / 16 of 20       28 of 30 / 20 of 20
cells added / removed / resized        \-                        112 / 16 / 21
cells moved, nets routed again         \-                        76, 717
power, IR drop on VDD                  273.1 mW, 0.231%          273.2 mW, 0.231%
router violations, DRC, LVS            0, pass, pass             0, pass, pass
die                                    2938 x 2078 um            the same
=====================================  ========================  ========================

The mutant figures of the base are those of run 046, before the directed tests of run 065; the
second revision's bench has those tests and its own runs. ``synth_cells`` reads 90,191 here
against 92,703 for the base: the second revision's synthesized netlist is a fresh synthesis of the
patched RTL, which serves as the source of the patch and as the reference of the equivalence check.
The layout keeps the base's cells, with the 112 added.

A first whole run of the same configuration, on the layout of commit 92d2c7b, was stopped after 27
minutes, because a run of the timing group had found three slew pins over the limit on that layout
(run 057), which the repair stage then mended.

Not covered by this run: the port traces (run 066 compares them), the scan shift (``make
eco-scan-sim``, run 066) and the hand-off views of the second revision (``make handoff-eco``).
