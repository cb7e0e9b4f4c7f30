083: make signoff of release 1.1
================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit abe8908, the first with
the inverter trunk of run 082, with an empty ``build/``. It rebuilt both revisions from the RTL to
GDS, ran the project's own checks and the hand-off views of each, and then every check of the sign-off
command on the base and on the second revision in turn. It took 83 minutes and exited 2, on the second revision's sign-off. The base's
routed DEF is byte for byte the one of run 082, so the figures of that run's kept tree stand.

Base
----

Every own check passed::

    clock tree report: PASS link_clk insertion 4.001 ns, skew 0.461 ns at the late derate over 11790 sinks
    route checks: PASS
    utilization: 1166980 um2 of cells over 2120593 um2 placeable, 55.0%
    SCAN PASS: 32 chains, 555 shift cycles
    equivalence synth: exit 0 after 22 s
    equivalence routed: exit 0 after 3 s
    12 runs, 12 identical, 0 differ, 0 not compared; 65564 pix_clk cycles, 40988 hclk cycles compared
    XCHECK PASS: 2197 samples, no unknown output
    pin order: PASS 713 signal pins, 2 supply nets

The pin order check compares the table in the integration notes with the new base's DEF, so the
pins stand where release 1.0 put them. The sign-off command passed all 29 groups that apply::

    PASS  slack        48 of 48 items passed, 362 s
    PASS  clocks       22 of 22 items passed, 629 s
    PASS  rtl          7 of 7 items passed, 1048 s
    PASS  lvs          10 of 10 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1857 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dpb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Second revision
---------------

``make eco-route`` patched the second revision onto the new base: 102 cells from the patch and 19
from its repair, 17 dead base gates removed, the two new flops on scan chains 7 and 30. Its own
checks passed: route checks (setup +0.162 ns, hold +0.048 ns), the scan shift in 556 cycles, the port
traces over its twelve runs (70,221 pixel clocks, all identical), the pin order equal to the base's,
the packer testbench, the burst runs at six and seven engines (queue peak 36) and ``make
equiv-eco``. The sign-off command passed 29 groups and failed DRC::

    PASS  frozen       7 of 7 items passed, 452 s
    PASS  rtl          7 of 7 items passed, 1134 s
    PASS  lvs          10 of 10 items passed, 1138 s
    FAIL  drc          3 of 4 items passed, 1931 s
            fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (818.91, 1130.08) in dpb_top, (818.91, 1129.90) in dpb_top
    SIGNOFF FAIL dpb-eco (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record

The RTL check, which failed on the second revision of release 1.0 in every run (075, 077, 079, 080)
and was listed as a fault of the command, passed here. It proved 13,787 of the 15,251 registers'
next states equal to the RTL and took 1,464 of the 46,848 compare points over 20,000 random cycles,
and it never went on to its optimised second reading of the RTL. Its pending row is removed.

The DRC markers lie on ``u_packer.held_out_ctrl[2]``, whose ``SET_B`` reset net the patch extended
to the new ``held_split_any`` flop. Routing that net again, the router dropped a contact
(``L1M1_PR`` at 818.845, 1129.990) onto an li1 port of the pin that lies under the pin's own met1
port. The kit's LEF lists no contact in that port, but the cell's layout has one there, and the two
overlapped into one contact longer than 0.17 um. The base has the same cell with that net routed on
met1, so its DRC passed. The ECO's routing now blocks the contact layer over such ports of the cells
on the nets that it routes (commit a5dfe6b), and run 086 rebuilt and signed off the second revision
with it.


Release 1.0 against 1.1
-----------------------

===========================================  ===================  ===================
figure, base                                 release 1.0 (079)    release 1.1 (083)
===========================================  ===================  ===================
link_clk insertion, late-derated             4.735 ns, open       4.001 ns
link_clk skew, late-derated                  0.499 ns             0.461 ns
link_clk insertion and skew, midway          4.510 / 0.475 ns     3.810 / 0.439 ns
setup slack, functional / shift (ss)         +0.253 / +13.744 ns  +0.189 / +13.115 ns
hold slack (ff)                              +0.054 ns            +0.048 ns
packer loop slack, base / after the ECO      2.995 / 2.433 ns     2.782 / 2.250 ns
cell area                                    1,254,237 um2        1,232,805 um2
wire length                                  7.470 m              7.298 m
power (typical, workload)                    275.7 mW             273.8 mW
static IR drop, VDD / VSS                    0.161 / 0.198%       0.169 / 0.186%
===========================================  ===================  ===================

``runs/signoff.csv`` now holds the base's new figures, which the release runs compare with.
