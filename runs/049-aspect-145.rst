049: 1.45:1 with split strap pairs
==================================

Runs 047 and 048 showed that the demand across the spine belongs to the netlist and grows as the spine
gets lower. Run 049 (commit 913d43b) keeps the split strap pairs of run 047 and sets the outline to
1.45:1, the widest at which the plan's count gives the spine about the base's tracks for each net. The
engine slabs and the east column of run 048 are gone, and the channels again take the width that the
macros leave::

    floorplan: core 2924.68 x 2015.52 um, channels 60.7 um, spine 589.3 um, die 2944.92 x 2037.28 um
    outline: die 2944.92 x 2037.28 um, 1.446:1, 5999627 um2
    utilization: 1164952 um2 of cells over 2080232 um2 placeable, 56.0%
    3060 passed, 0 failed

This is the first outline that passes the floorplan check: 56.0% of the placeable core, 1.446:1 and
6.000 mm2. The macro rows snapped inward onto the router's 6.9 um grid and left a spine of 586.5 um.
Placement ended at +0.217 ns, as the base's did (+0.216 ns), with 2,228 buffers from the first repair
against 1,728. The engines again lie in bands along the spine, about 1.1 mm long and 100 um tall, and
1,801 nets cross the cut at x = 1,600 um.

The global route overflows 2.6 times as many edges as the base's, in one block from the mouth of
channel 3 to x = 1,650 um, where the engines begin, and a smaller one at the east end of the queue::

    global route: 1382 gcell edges over the reserve
    global route: 1803 gcell edges over the reserve after repair
    overflow 1742 tracks on 1362 gcell edges
      spine           horizontal   1697  vertical     25
      over macros     horizontal     13  vertical      0

.. image:: 049-congestion.png

.. image:: 049-placed.png

With the reserve, the router's rounds on the tracks still ended with 365 edges short of tracks before it
took upper layers off their tracks (GRT-9013), and the first route, with no reserve, gave the same
warning. The base's routes stayed on the tracks.

Timing at global route is far from the base's. The repair on the built tree already ended at -0.68 ns
(+0.33 ns in the base), and on the global routes three groups of paths miss:

* ``hresetn`` into the synchronizer of ``u_packer``'s ``config_load``, -2.36 ns against its max delay,
  through a chain of 26 buffers that repair built along the reset net, and -0.76 ns into
  ``u_parser``'s.
* The decode of ``gen_lane[0]`` and ``gen_lane[3]``, -1.19 ns, with the launching flop's clock 0.48 ns
  later than the capturing flop's inside one lane.
* Recovery of ``link_rst_n`` at ``u_steer`` and the packer's state registers, -0.30 to -0.63 ns.

=======================================  ================  ==================
global route, functional mode            run 043 (base)    run 049
=======================================  ================  ==================
die                                      2938 x 2078 um    2945 x 2037 um
aspect, die area                         1.414, 6.106 mm2  1.446, 6.000 mm2
spine                                    628 um            586 um
utilization, placed                      53.5%             56.0%
nets at the busiest cut                  1,664             1,801
setup after the tree repair              +0.33 ns          -0.68 ns
edges short of tracks, on the tracks     0                 365
edges over the reserve, after repair     697               1,803
setup / total / hold at global route     -0.13 / -0.14 /   -2.36 / -76.80 /
                                         +0.11 ns          +0.09 ns
pix_clk / hclk setup at global route     not reported      +1.16 / +1.55 ns
=======================================  ================  ==================

The run was not taken to detailed routing.
