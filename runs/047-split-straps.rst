047: 1.5:1 at 56% with split strap pairs
==========================================

The base's global route (run 043) put most of its spine overflow on the columns of the met4 strap pairs,
where the via stacks of both straps block met3 at every rail and a gcell edge keeps 16 tracks against 20
between them. Run 047 (commit 8779ea9) moved the two straps of each pair 10.4 um apart, so that each
column blocks every second rail only, and set the outline to 1.5:1 at 56% with the growth share measured
in run 043 (16.7%). The height is rounded down to whole rows to stay within the die-area goal::

    floorplan: core 2976.20 x 1982.88 um, channels 68.1 um, spine 556.7 um, die 2996.44 x 2004.64 um
    utilization: 1201768 um2 of cells over 2078156 um2 placeable, 57.8%
    global route: 10699 gcell edges over the reserve
    global route: 10448 gcell edges over the reserve after repair

The overflow no longer lines up on the strap columns, but it is thirteen times the base's. The
congestion map (the route after the repair) puts it horizontally in the spine, in a block from the mouth
of channel 3 to the middle of the fourth macro column and a smaller one around the queue::

    overflow 20390 tracks on 8500 gcell edges
      spine           horizontal  19802  vertical    401
      channel mouths  horizontal      0  vertical    149
      over macros     horizontal      0  vertical     38

.. image:: 047-congestion.png

.. image:: 047-placed.png

The demand rose with the lower spine. Counted on the placed design, 1,847 nets cross the north-south cut
at x = 1,600 um, against 1,664 at the base's busiest cut. Each engine lies in a band about 1.2 mm long
and 140 um tall (``gen_engine[5]`` from x = 1,485 to 2,660 um and y = 743 to 881 um), so a cut through
the engines crosses the pipelines of all seven, about 790 nets against about 500 in the base. The repair
in placement added 2,548 buffers against 1,728, and the cells came to 57.8% of the placeable core,
over the band of 55 to 57%.

With the reserve, the router's rounds on the tracks ended with 2,990 gcell edges short of tracks before
it took upper layers off their tracks (GRT-9013). The first route, with no reserve, gave the same
warning. The stage's check of that first route found no report file and printed 0 edges short of
tracks, so its gate does not catch this case. The base's routes stayed on the tracks.

============================================  ================  ==================
global route, functional mode (ss, ff)        run 043 (base)    run 047
============================================  ================  ==================
die                                           2938 x 2078 um    2996 x 2005 um
aspect, die area                              1.414, 6.106 mm2  1.495, 6.007 mm2
spine                                         628 um            552 um
utilization, placed                           53.5%             57.8%
nets at the busiest cut                       1,664             1,847
setup after the tree repair                   +0.33 ns          -0.00 ns
edges short of tracks, on the tracks          0                 2,990
edges over the reserve, after repair          697               10,448
setup / total / hold at global route          -0.13 / -0.14 /   -0.95 / -126.40 /
                                              +0.11 ns          +0.08 ns
============================================  ================  ==================

The repair on the global routes named ``link_rst_n`` into a reset pin of ``u_deskew`` as its worst path
(-0.571 ns, LPN-0116); the path of the final -0.95 ns and the per-clock slacks were not reported at this
stage. The run was not taken to detailed routing.
