052: hresetn over the middle channel
====================================

In runs 049 to 051 the worst path at global route ran from ``hresetn`` into a ``config_load``
synchronizer at the west end of the spine: -2.36 ns into the packer's in run 049 and -0.26 and -0.64 ns
into the parser's in runs 050 and 051, through a chain of about 26 repair buffers. The pins are handed
out over the AHB channels in name order, which put ``hresetn`` over channel 5, about 2.2 mm from the
parser. Run 052 (commit dc4e9a2) keeps the outline of run 050 and the synchronizer pairs of run 051 and
places ``hresetn`` over the middle channel (channel 3), about 1.3 mm from either end of the spine.

That path is now met with room to spare, at +1.53 ns at global route, and setup there is the best of
any run so far, the base included. The rest came out worse than in run 050::

    utilization: 1165188 um2 of cells over 2120593 um2 placeable, 54.9%
    FAIL utilization: 54.9% over the placeable core, not within 55 to 57%
    global route: 452 gcell edges over the reserve
    global route: 1741 gcell edges over the reserve after repair
    overflow 1716 tracks on 1459 gcell edges
      spine           horizontal   1639  vertical     49

.. image:: 052-congestion.png

The placement needed fewer repair buffers, so the same outline holds 0.3 points less, and the placed
design falls just under the band. The rows snapped outward give the placeable band about 40,000 um2
that the floorplan's sizing does not count, which leaves 050's 55.2% little room.

Although the repair on the global routes took the overflow to 1,741 edges, detailed routing closed
with no violation, as it did for the base at 697 (runs 024 and 043). The routed design misses setup
on link_clk by 0.40 ns, in the products of ``gen_engine[2]`` and one lane's decode, where run 050 met it.

===========================================  =================  =================
functional mode unless named                 run 050            run 052
===========================================  =================  =================
utilization, placed                          55.2%              54.9%
setup / total at global route                -0.26 / -0.39 ns   -0.07 / -0.07 ns
hresetn into u_parser's synchronizer, GR     -0.26 ns           +1.53 ns
edges over the reserve, after repair         173                1,741
routed setup, link / pix / hclk (ss)         +0.077 / +0.753    -0.404 / +0.234
                                             / +1.858 ns        / +0.771 ns
routed total negative slack                  0.000              -2.844 ns
routed hold, all groups (ff)                 +0.016 ns          +0.085 ns
shift mode hold                              -0.202 ns          +0.085 ns
slew misses in the routed report             1 (1.27 ns)        1 (1.10 ns)
router violations, unrouted nets             0, 0               0, 0
link_clk insertion, latest / latest late     4.314 / 4.529 ns   4.446 / 4.669 ns
link_clk skew                                0.452 ns           0.396 ns
===========================================  =================  =================

Run 052 fails the floorplan check and routed setup, so the layout of run 050 is kept, and the flow goes
back to that of commit bc6186a. The ``hresetn`` pin and the synchronizer pairs are sound on their own
evidence, but each moved the placement to a worse route at this outline. They should come back together
with a sizing that counts the outward rows, so that the band holds whichever way the repairs go. The
sign-off command was not run on this layout.
