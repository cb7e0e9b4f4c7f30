043: the routed base for sign-off
=================================

Run 043 is the first layout with all of the last fixes in one flow: the rebuilt packer (run 030), the
setup margin before routing (run 041), the synchronizer first stages held from global placement on
(run 032), the slew margin after routing and the taps of at most 1,100 registers (run 033). It was
built from commit ce57a34, and a clean clone of the same commit repeated it exactly in CI (tree stage
+0.33 ns, global route -0.13 ns, 800 and 697 gcell edges over the reserve).

==============================================  ======================
routed, flow's own extraction                   run 043 (ce57a34)
==============================================  ======================
setup, link / pix / hclk (ss)                   +0.055 / +0.348 / +1.128 ns
hold, all groups (ff)                           +0.106 ns
setup and hold in shift mode                    +13.44 ns, +0.106 ns
gcell edges short of tracks / over the reserve  0 / 697
router violations, unrouted nets                0, 0
link_clk insertion midway / latest late / skew  4.473 / 4.697 / 0.571 ns
placed: link_clk slack, packer loop             +0.216 ns, 3.525 ns
utilization of the placeable core               53.5%
==============================================  ======================

The sign-off command's slack and electrical groups (``--only slack,electrical``) read setup at
+0.170 ns and hold at +0.104 ns, and found five pins over the 0.75 ns slew limit at the slow corner::

    pix_clk_arm_east/A                      0.750000    0.841257   -0.091257 (VIOLATED)
    pix_clk_arm_west/A                      0.750000    0.841236   -0.091236 (VIOLATED)
    pix_clk_trunk_0/X                       0.750000    0.774754   -0.024754 (VIOLATED)
    load_slew278742/A                       0.750000    0.766627   -0.016627 (VIOLATED)
    load_slew278741/X                       0.750000    0.765655   -0.015655 (VIOLATED)

The hresetn branch to the configuration loads' synchronizers, which run 032 had left unbuffered, was
buffered this time, since the repair after routing kept its round. The pix_clk trunk runs 1.4 mm from
the east edge to the arms in one clkbuf_16 stage, and its far end is slow.

Run 044 put a second trunk stage halfway in the clock tree script. That changed the tree stage's
starting point enough to move the repairs elsewhere: the tree stage ended at -0.25 ns (``hresetn`` into
a configuration load's synchronizer) and global route at -1.99 ns (``link_rst_n`` into a reset pin
of ``u_steer``). We stopped it there and went back to the layout of run 043, and mended the five pins
on its routed database instead (run 045).
