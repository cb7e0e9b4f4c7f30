055: the two clocks' trunks on separate lines
=============================================

In run 054 the link_clk east arm and the pix_clk east arm left the middle channel along the same line,
both under the spaced rule, and the router put 472 um of the link_clk arm on met1. For this run the
link_clk trunk and arms run 20 um south of the spine's middle and those of pix_clk 20 um north
(``clock_line_offset``). The early taps aim 0.1 ns ahead of the level instead of 0.2 ns, and SRAM clock
pins no longer hang on early taps. A pin whose nearest free leaf is far gets a clkbuf_16 of its own in
place of a clkbuf_4 (commit 7679ccf, ``make route`` at 4 threads from the base placement).

::

    clock tree: link_clk taps end by 3.761 ns, 1 gate copies moved ahead of their arm
    global route: 244 gcell edges over the reserve
    insertion_ns      4.438  (limit 4.500)
    skew_ns           0.568  (limit 0.600)
    route checks: PASS

=======================================================  ==================  ==================
sign-off's extraction, slow corner unless named          run 054             run 055
=======================================================  ==================  ==================
link_clk insertion / skew, late, global route            4.494 / 0.793 ns    4.557 / 0.712 ns
link_clk insertion / skew, late, routed                  4.406 / 0.811 ns    4.438 / 0.568 ns
link_clk insertion / skew, midway, routed                4.197 / 0.772 ns    4.226 / 0.541 ns
link_clk east arm: wire, on met1, resistance             1,703 um, 472 um,   1,629 um, 104 um,
                                                         2.2 kohm            1.2 kohm
setup, link_clk / pix_clk / hclk                         +0.152 / +0.401 /   +0.255 / +0.020 /
                                                         +0.625 ns           +1.227 ns
setup, all groups / hold, fast corner                    -0.095 / +0.100 ns  +0.020 / +0.036 ns
setup, fast corner / hold, slow corner                   3.742 / 0.412 ns    3.835 / 0.198 ns
gcell edges over the reserve, before / after repair      765 / 553           244 / 241
router violations                                        0                   0
worst slew                                               1.13 ns (data pin)  0.78 ns (link_clk)
=======================================================  ==================  ==================

With the lines apart the arm kept to met3 and the global route found a third of the overflow, and setup
on the link copy's paths rose: the worst ``link_clk`` path is again from the copy
(``u_engine_regs.matrix[15]`` to ``gen_engine[5].u_engine.product[0][1][21]``), at +0.255 ns against
+0.170 ns on the base with the same extraction. The pix_clk minimum of +0.020 ns is the output
``pll_freq_word[22]``, which the flow reads about 0.2 ns below sign-off (run 053). Hold of +0.036 ns is
on a scan input of ``gen_vbo[2].u_vbo_lane``.

Two things were left to mend, and run 056 tried both before it built this layout again as the final one.
The gate copy that the levelling moved ahead of its arm was
``gen_engine[3]``'s copy for section 4, which now hangs on ``link_clk_trunk_1``'s net at the mouth of
channel 4. That stretched the trunk from 1,450 to 1,980 um and its load from 0.30 to 0.43 pF, which
delays every sink. And the east arm still reaches the last channel, for 17 registers behind
``link_clk_tap_6`` and two gate copies of 57 and 61, and its far load
(``gen_engine[2].u_engine.u_clock_gate.u_cell_section6_pad0/A``) read 0.78 ns of slew against 0.75 ns.

We also tried levelling the subtrees again on the routed wires of this layout, in the stage after the
repair on the routed database, with one more delay cell at each subtree that ended short of the latest.
The new cells hang on the arms, whose far ends then saw 1.19 ns edges, and insertion and skew rose to
4.730 and 0.712 ns. That stage was dropped. Sign-off ran on this layout as built again in run 056.
