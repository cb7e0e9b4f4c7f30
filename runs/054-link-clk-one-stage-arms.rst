054: the link_clk trunk with spaced wires and one-stage arms
============================================================

On the routed base of run 045 the latest ``link_clk`` sink arrives at 4.777 ns late-derated on sign-off's
parasitics, against 4.5 ns, and the pin, trunk and arms take 2.65 ns of it in four clkbuf_16 stages. We
read each stage on the routed base with those parasitics (run 053):

======================  ==========  ===========================  =========  ===============
stage                   wire        layers                       load       delay, late
======================  ==========  ===========================  =========  ===============
``link_clk_trunk_0``    991 um      met4                         0.175 pF   0.409 ns
``link_clk_trunk_1``    1,508 um    met3                         0.344 pF   0.658 ns
``link_clk_arm_east``   1,018 um    met3, 90 um met1 and met2    0.290 pF   0.721 ns
``..._arm_east_far``    779 um      met3, 90 um met1 and met2    0.224 pF   0.626 ns
======================  ==========  ===========================  =========  ===============

At the slow corner a clkbuf_16 takes about 0.16 ns plus 1.0 ns per pF, and its edge grows by 1.5 ns per
pF. The wires in the spine carry 0.22 to 0.26 fF/um on met3 and 0.17 fF/um on met4, while 1.5 mm of
met3 at 0.16 ohm/um adds only 0.04 ns of wire delay. The stages are limited by the capacitance they
drive, and the buffer's own 0.16 ns and the slow edges between stages make four stages slower than
three: for the same 3.85 mm from the pin to the farthest tap, the library's tables give about 2.3 ns
for four stages and 2.0 ns for three. What bounds a stage is its edge, which must stay under the
0.75 ns limit.

So the trunk and arms got a non-default rule of twice the width and three times the spacing on met3
and met4 (``clock_trunk``), and each arm one stage where it had two (``trunk_reach``, 1,500 um). On a
routed trial with two-stage arms the rule took the wire capacitance of the trunk nets down by about 10%
(trunk_1 0.217 to 0.195 fF/um, trunk_0 0.169 to 0.148 fF/um), less than the spacing alone would give,
because the router drops the wide wire to met1 and met2 near each load. The link copy of the engine
configuration (``u_engine_regs.matrix``, ``in_offset``, ``out_offset``, ``depth``) got taps of its own
on each arm, levelled 0.2 ns ahead of the other subtrees (``early_patterns``, ``early_lead``).

The run went from the placement of the base (``5_placed.odb``) through ``make route`` at 4 threads
(commit 4375f57)::

    clock tree: link_clk taps end by 3.678 ns, 0 gate copies moved ahead of their arm
    global route: 765 gcell edges over the reserve
    insertion_ns      4.406  (limit 4.500)
    skew_ns           0.811  (limit 0.600)
    clock tree report: FAIL skew 0.811 ns over 0.6

=======================================================  ==================  ==================
link_clk, late derate (sign-off's extraction)            base, run 045       run 054
=======================================================  ==================  ==================
insertion / skew, clock tree stage (placement)           4.086 / 0.302 ns    3.794 / 0.516 ns
insertion / skew, global route                           4.991 / 0.656 ns    4.494 / 0.793 ns
insertion / skew, routed                                 4.777 / 0.610 ns    4.406 / 0.811 ns
insertion / skew midway, routed                          4.550 / 0.581 ns    4.197 / 0.772 ns
setup, slow corner: link_clk / all groups                +0.170 / +0.170 ns  +0.152 / -0.095 ns
hold, fast corner / setup, fast / hold, slow             +0.104 / 3.868 /    +0.100 / 3.742 /
                                                         0.430 ns            0.412 ns
gcell edges over the reserve, before / after repair      800 / 697 (043)     765 / 553
router violations                                        0                   0
=======================================================  ==================  ==================

The insertion fell by 0.37 ns, but the layout is not kept. The east arm came out at 1,703 um with 472 um
of it on met1, in short hops along its first 360 um from the middle channel, and 2.2 kohm in all. Its far
loads saw edges of 1.00 to 1.04 ns at the slow corner, against 0.54 ns estimated at the clock tree stage,
and the late east end spread the sinks over 0.81 ns. The pix_clk east arm runs along the same line from
the same middle channel with the same rule, and took 243 um of met1 as well. The next run puts the two
clocks on separate lines.

The early taps ended 0.2 to 0.4 ns ahead of the rest (``link_clk_tap_3_early`` at 3.60 ns), more than
their 0.2 ns lead. The SRAM clock pins of banks 3 to 5 hung on leaves of the early taps, through clkbuf_4
buffers that end a pin well after its leaf's registers, and the levelling, which aims at each subtree's
latest sink, then left those registers early. A trial of the same tree at three threads showed it on
``link_clk_tap_6``, whose 17 registers ended 0.47 ns ahead of the bank 11 clock pin at the clock tree
stage. The next run keeps SRAM pins off the early taps, drives a far pin with a clkbuf_16, and holds the
early taps 0.1 ns ahead.

Setup over all groups missed by 0.095 ns on ``hresetn`` to the configuration loads' synchronizers
(``u_parser``, ``u_engine_regs``, ``u_packer``), which the base met by 2.19 ns, and one data pin
(``load_slew74336/A``) read 1.13 ns of slew. The route checks did not run, since the clock report failed
ahead of them. Sign-off was not run on this layout.
