051: synchronizer first stages beside their second stages
=========================================================

The routed layout of run 050 had one slew miss: ``u_ahb_regs.u_aligned_sync`` stood with its first stage
969 um from its second, on the first stage's output net, which placement holds untouched so that no
buffer comes between the two stages. Run 051 (commit 43ac962) moves every first stage beside its second
stage right after global placement, before the chains are stitched. It starts from the floorplan and
scan databases of run 050, so the outline is the same::

    global placement: 59 synchronizer first stages moved beside their second stages
    utilization: 1173434 um2 of cells over 2120593 um2 placeable, 55.3%

Placed, no pair is more than 88 um apart (``u_link_reset``), against 969 and 209 um in run 050, and the
units stand where they stood. The cut count barely moves (1,607 nets at x = 1,500 um against 1,612).
The repair on the built tree ended at +0.43 ns. The global route did not follow::

    global route: 673 gcell edges over the reserve
    global route: 1729 gcell edges over the reserve after repair
    overflow 1570 tracks on 1357 gcell edges
      spine           horizontal   1425  vertical     64
      channel mouths  horizontal      3  vertical     42

.. image:: 051-congestion.png

=======================================  ==============  ==============
global route                             run 050         run 051
=======================================  ==============  ==============
nets at the busiest cut, placed          1,612           1,607
setup after the tree repair              +0.40 ns        +0.43 ns
edges over the reserve                   176             673
after the repair on the global routes    173             1,729
setup / total / hold                     -0.26 / -0.39   -0.64 / -11.52
                                         / +0.11 ns      / +0.05 ns
=======================================  ==============  ==============

The misses are those of run 049 again, smaller: ``hresetn`` into ``u_parser``'s ``config_load``
synchronizer (-0.64 ns against its max delay), recovery of ``link_rst_n`` at ``u_steer`` (-0.41 ns) and
the engines' product registers (-0.26 ns). The repair on the global routes chased them with buffers
and resizing and more than doubled the overflow.

The same floorplan with 59 flops moved a few tens of microns routed with four times the overflow of run
050. At 1.45:1 the spine sits close enough to its limit that the router's result swings with small
changes in placement, as it did between runs 049 and 050. The pair move itself is kept, since it removes
the slew miss by construction. The run was not taken to detailed routing.
