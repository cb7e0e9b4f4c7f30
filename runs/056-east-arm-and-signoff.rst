056: a shorter east arm, the repeated slew repair, and sign-off of the layout of run 055
========================================================================================

Run 055 left one pin over the slew limit, the far load of the ``link_clk`` east arm at 0.78 ns. The arm
reaches the last channel for 17 registers behind ``link_clk_tap_6`` and for two gate copies of 57 and 61
registers. We tried ending it at the fifth channel: a section with fewer than 64 free registers joined the
nearest section's tap, and an engine's registers in a section with fewer than 64 joined its nearest gate
copy (``tap_minimum``, ``gate_copy_minimum``, commit d0fefc9). That commit also kept late gate copies off
the trunk, since in run 055 the copy moved ahead of its arm had stretched ``link_clk_trunk_1`` to 1,980 um.

=======================================================  ==================  ==================  ==================
link_clk, late derate                                    run 055             merged, copies      merged, copies
                                                                             held on the arms    onto the trunk
=======================================================  ==================  ==================  ==================
clock tree stage: taps end by / latest subtree           3.761 / 3.851 ns    3.696 / 4.012 ns    3.696 / 3.817 ns
insertion / skew, global route                           4.557 / 0.712 ns    4.846 / 1.019 ns    4.679 / 0.697 ns
gcell edges over the reserve, after repair               241                 213                 410
insertion / skew, routed                                 4.438 / 0.568 ns    not routed          4.383 / 0.571 ns
=======================================================  ==================  ==================  ==================

Held on their arms, the late gate copies ended 0.3 ns after the taps and set every subtree's level, and
the global route read 4.85 ns, so that trial stopped there. With the copies moved ahead of their arm again
(commit 202e604) the tree came out at 4.383 ns and 0.571 ns routed, but two copies now hung on the trunk
at the mouths of channels 4 and 5, and the global route found 410 gcell edges over the reserve. After
detailed routing 116 pins stood at or over their limits. Each of the three rounds of the repair after
routing mended them and lost 0.64 ns of setup on the wires of its new repeaters, and all three were taken
back::

    [INFO RCX-0910] Routed: setup slack -0.039, total -0.073, hold slack 0.045, pins at or over limits 116.
    [INFO RCX-0912] Round 1 undone: ... setup slack -0.678, total -2.017, hold slack 0.045, pins at or over limits 8

The repair on the routed database then put in 167 buffers, and their wires went round the crowded spine:
``net75831`` runs 2,211 um, 743 um of it on met1, between two buffers 172 um apart. Thirty pins ended
over the limit, the worst at 2.57 ns. Repeating that repair with its route (commit 03543ef) left 44, 28
and 16 pins over the limit after three passes, with setup at -0.907 ns, so it was taken back as well
(commit d6fad80). The merge was taken back (commit 36f9aaa), and the base of the final layout is the
tree of run 055.

The final layout was built again from the placement with ``make route`` at 4 threads from commit 36f9aaa,
whose flow files equal those of run 055 (commit 7679ccf).

It repeated run 055 exactly (taps end by 3.761 ns, 241 gcell edges over the reserve, the same routed
figures), and the route checks pass. The sign-off command's slack and electrical groups ran on it
(``signoff run signoff/dpb.toml --only slack,electrical --out build/signoff/clock``)::

    FAIL  electrical   17 of 19 items passed, 638 s
            fail slew/func/ss_100C_1v60: 16 pins over; worst gen_engine[2].u_engine.u_clock_gate.u_cell_section6_pad0/A 0.7815 ns (at most 0.75)
    PASS  slack        48 of 48 items passed, 640 s
    figures: period_ns=9.259 setup_slack_ns=0.15617 hold_slack_ns=0.041904

=======================================================  ==================  ==================  ==================
routed, functional mode                                  base, 046 and 053   run 056, flow       run 056, sign-off
=======================================================  ==================  ==================  ==================
link_clk insertion / skew, late (limit 4.5 / 0.6 ns)     4.777 / 0.610 ns    4.438 / 0.568 ns    n/a
link_clk latest / spread midway, registers               4.552 / 0.583 ns    4.226 / 0.541 ns    4.225 / 0.540 ns
worst setup from the link copy, slow corner              +0.173 ns           +0.255 ns           +0.258 ns
setup, slow corner, all groups                           +0.173 ns           +0.020 ns           +0.156 ns
``pll_freq_word[22]``, slow corner                       n/a                 +0.020 ns           +0.205 ns
hold, fast corner                                        +0.104 ns           +0.036 ns           +0.042 ns
setup, fast corner / hold, slow corner                   3.868 / 0.430 ns    3.835 / 0.198 ns    3.835 / 0.198 ns
slew at the slow corner                                  passes              0.78 ns, 1 shown    16 pins, 0.7815 ns
router violations                                        0                   0                   n/a
=======================================================  ==================  ==================  ==================

The flow and sign-off agree within 6 ps on every path but the outputs timed to a reference register
(run 053): the worst setup at sign-off is ``hresetn`` to ``u_parser.u_config_load.u_alive_sync.stage[0]``
(+0.156 ns, +0.15 ns in the flow), and the flow's +0.020 ns is ``pll_freq_word[22]``, which sign-off
reads at +0.205 ns. Sign-off's midway spread of ``pix_clk`` fell from 0.604 to 0.294 ns, so the largest
spread that its ``clock_skew_ns`` would report is now ``link_clk``'s 0.540 ns (the clocks group did not
run here). The link copy's clock now arrives at 3.87 to 4.16 ns late against 3.93 to 4.44 ns at
the engines' multiplier registers, where the base had 4.19 to 4.52 against 4.20 to 4.78 ns. Its worst
path still starts at the copy, but has 0.085 ns more slack. Hold at the fast corner fell from +0.104 to
+0.042 ns, on the scan input path ``scan_in[28]`` to ``gen_vbo[2].u_vbo_lane.symbol_byte[10]`` (SCD).

A last trial kept every tap and merged only the gate copies of fewer than 64 registers
(``gate_copy_minimum`` 64), which takes the two worst pins off the arm's far end. Routed, it read 4.520 ns
of insertion and 0.732 ns of skew late-derated, ``link_clk_tap_6/A`` 0.98 ns of slew and setup +0.119 ns on
``link_clk``, so it was not kept either, and the sign-off figures above stand for the committed flow.

The electrical group fails on the far loads of the ``link_clk`` east arm, the gate copies and taps of
channels 5 and 6 (0.75 to 0.78 ns): the one-stage arm reaches a little too far for its load at the slow
corner. The base passed there. Both clock limits are met without the margin that was aimed at (4.3 and
0.5 ns). Not run on this layout: the other groups of the sign-off command, equivalence, the scan shift,
``make check-floorplan`` and the hand-off views.
