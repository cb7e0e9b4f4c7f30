050: macro rows snapped outward at 1.45:1
=========================================

Run 049 lost 2.8 um of its spine where the macro rows snapped inward onto the router's 6.9 um grid, and
overflowed most where the engines begin. Run 050 (commit bc6186a) snaps the rows outward instead, into
the strips, which gives the spine 600.3 um and leaves strips of 24.4 and 24.6 um. Nothing else changed
from run 049::

    macros: bank  0 at 70.84 35.30 R270
    macros: bank 10 at 1980.76 1318.70 MXR90
    outline: die 2944.92 x 2037.28 um, 1.446:1, 5999627 um2
    utilization: 1170342 um2 of cells over 2120593 um2 placeable, 55.2%
    3060 passed, 0 failed

The outward rows put part of the strips into the placeable band, so the same cells count as 55.2%
rather than 56%. The engines spread over the spine's height again, as in the base, and only 1,612 nets
cross the busiest cut (x = 1,600 um), against 1,801 in run 049 and 1,664 in the base. The repair on the
built tree ended at +0.40 ns.

The global route leaves a quarter of the base's overflow, spread thinly over the spine::

    global route: 176 gcell edges over the reserve
    global route: 173 gcell edges over the reserve after repair
    overflow 165 tracks on 148 gcell edges
      spine           horizontal    132  vertical     15
      channel mouths  horizontal      1  vertical     15
      over macros     horizontal      2  vertical      0

.. image:: 050-congestion.png

.. image:: 050-placed.png

Unlike the base's, its routes needed the router to take upper layers off their tracks (GRT-9013). With
the reserve, the rounds on the tracks ended with 120 edges short of tracks before that, and the first
route with no reserve gave the same warning. The worst path at global route is ``hresetn`` into
``u_parser``'s ``config_load`` synchronizer (-0.26 ns against its max delay), and link_clk's is one
lane's decode (-0.14 ns). Since the overflow was below the base's and setup within 0.13 ns of it, the
layout went on through detailed routing and the routed repair (``make route``).

==========================================  ================  ==================
functional mode unless named                run 043 (base)    run 050
==========================================  ================  ==================
die                                         2938 x 2078 um    2945 x 2037 um
aspect, die area                            1.414, 6.106 mm2  1.446, 6.000 mm2
utilization, placed                         53.5%             55.2%
setup after the tree repair                 +0.33 ns          +0.40 ns
edges over the reserve, after repair        697               173
setup / total / hold at global route        -0.13 / -0.14 /   -0.26 / -0.39 /
                                            +0.11 ns          +0.11 ns
routed setup, link / pix / hclk (ss)        +0.055 / +0.348   +0.077 / +0.753
                                            / +1.128 ns       / +1.858 ns
routed total negative slack                 0.000             0.000
routed hold, link / pix / hclk (ff)         +0.106 ns (all)   +0.016 / +0.111
                                                              / +0.177 ns
shift mode setup / hold                     +13.44 / +0.106   +14.099 / -0.202
router violations, unrouted nets            0, 0              0, 0
link_clk insertion, latest / latest late    4.473 / 4.697 ns  4.314 / 4.529 ns
link_clk skew                               0.571 ns          0.452 ns
==========================================  ================  ==================

The routed checks fail on one figure. In shift mode the removal check of ``link_rst_n`` at
``u_link_reset.stage[0]`` misses by 0.202 ns (0.757 ns in all, with ``stage[1]``). The synchronizer
stands in channel 1, 0.25 ns of wire from the pin at the southwest corner, while its clock arrives at
1.58 ns at the fast corner. The flow repairs hold in the functional mode only, where this check does not
arise, and in the base the synchronizer stood 0.76 ns from the pin.

The reports also show one slew miss, which the routed checks do not judge: ``u_ahb_regs.u_aligned_sync``
has its first stage 969 um from its second, on a held net that no repair may buffer, and the second
stage's input reads 1.27 ns against 0.75 ns. Run 051 places every first stage beside its second stage.

The routed cells take 59.5% of the placeable core (1,262,671 um2 with the tree, the repairs and the
diodes, against 58.3% for the base counted the same way on its final layout).

The sign-off command's slack and electrical groups (``--only slack,electrical``) confirm both misses and
find two more slew pins. Functional setup passes at +0.047 ns and hold at +0.004 ns (ff), and the
removal of ``link_rst_n`` at ``u_link_reset`` fails in shift mode at every corner::

    fail slew/func/ss_100C_1v60: 4 pins over; worst u_ahb_regs.u_aligned_sync.stage[1]$_DFF_PN0_/D 1.114 ns (at most 0.75), u_parser.msa_copy[165]$_DFFE_PN0P_/SCD 0.981 ns (at most 0.75)
    fail removal/shift/ss_100C_1v60: -0.56028 ns (at least 0), link_rst_n to u_link_reset.stage[0]$_DFF_PN0_/RESET_B; 2 of 3209 endpoints miss, by 0.7192 ns in all
    fail removal/shift/ff_n40C_1v95: -0.19642 ns (at least 0), link_rst_n to u_link_reset.stage[0]$_DFF_PN0_/RESET_B; 2 of 3209 endpoints miss, by 0.2579 ns in all

The four slew pins are the held synchronizer net (its driver and its load), the scan input of
``u_parser.msa_copy[165]`` (0.981 ns) and ``load_slew141822/A`` (0.755 ns). The other groups of the
sign-off command were not run. This layout was built with ``LAYOUT_THREADS=4``, as were runs 047 to 052,
and the repository's default of 8 threads, with which the base was built, was not tried on it.
