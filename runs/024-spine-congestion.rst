024: global route of the clock tree database
=============================================

A global route of the clock tree database of run 023 overflowed 18,484 tracks (met3 11,948, met1 3,721), against
4,187 before the tree (run 020). The congestion map (``scripts/congestion_map.py`` over the router's report) put
80% of it horizontally in the spine, in two places: around the mouth of channel 2, where the pixel queue sits at
85 to 97% cell density, and across the engines' west end. Inside those places the overflow lay in upright
stripes 61 um apart, which is the pitch of the met4 straps::

    overflow 12514 tracks on 6814 gcell edges
      spine           horizontal   9955  vertical    399
      channels        horizontal      0  vertical    957
      channel mouths  horizontal     11  vertical    985

.. image:: 024-congestion-before.png

Over the macros met1 to met3 are obstructed, so every west-east wire must cross the die inside the spine, on met1
and met3. The buses from the write steering to the twelve banks and from the banks to the lane logic cross the
middle of the die with several hundred nets, and each met4 strap's stack of vias down to the rails blocks met3
tracks along the strap. Three changes followed from that, each judged at global route on a new placement:

* The outline went from 1.5:1 to 1.42:1 (a die of 1.415:1, inside the floorplan check's 1.4 to 1.6; at 1.40
  the die came out at 1.39:1). The same placeable area then gives a spine of 622 um in place of 568 um and
  channels of 58 um in place of 70 um.
* The met4 straps went from eight per macro column to two: the pair in each channel and one pair between
  channels. A rail then runs at most 122 um to a strap, which drops well under a millivolt at this block's
  current density, so the grid's drop still comes from the met5 straps.
* The channels' density cap during global placement went from 25% to 15%. With 25% the placer filled the
  channels with engine logic, whose wires ran out through the channel mouths, and the mouths overflowed
  vertically.

The global route now reserves 10% of met3 and met4, which carry no cell pins, in place of the stock 20% kept
on every layer, and met1 and met2 keep 20%. With that the same database overflows 226 tracks. Raising met1 and
met2 to the 0.6 and 0.45 of the closing notes instead moved the demand onto met3 and overflowed 71,318.

==============================  =========  ===========  ===========  ===========  ===========
                                run 023    aspect 1.40  + 4 straps   + 2 straps,  + channels
                                                                     1.42         at 15%
==============================  =========  ===========  ===========  ===========  ===========
spine                           568 um     636 um       636 um       622 um       622 um
overflow, 20% on every layer    18,484     5,917        2,625        5,009        1,642
in the spine (horizontal)       9,955      2,725        986          644          934
in channels and mouths          1,942      942          929          3,528        47
overflow, 10% on met3 and met4                                                    226
link_clk insertion              4.04 ns    3.88 ns      3.92 ns      3.91 ns      3.91 ns
==============================  =========  ===========  ===========  ===========  ===========

Other changes were tried on top of the last column and not kept. A placement density of 0.70 overflowed 5,211
tracks, global placement without its routability mode 11,992 (it then spread the cells evenly at 70%, and the
queue and engines overflowed), its routability target at 0.9 gave 1,732, a channel cap of 20% 907 (with 10% on
met3 and met4), padding the queue's cells 2,185, one strap pair per column 230, and an outline of 1.41:1 with
25 um strips 548. Routing the clock's leaf nets on met2 too, and routing without regard to timing, each gained
under 30 tracks. The router's own rounds stop after 26 extra iterations whatever limit is given.

What is left lies on the channel strap columns where they cross the queue and the engines' west end, and the
router reports every such edge with free tracks left. The nets on these edges are the engines' and the queue's
own (243 and 133 of the listed ones), not the long buses.

The count also moves a lot with small changes upstream. When the chain stitching started to remove the dead
scan output cones (which changed nothing near the spine), the same settings gave 1,155 edges over the reserve
instead of 207, now mostly vertical at the north mouths of channels 1, 2 and 4, where the placer had packed cells
in front of the channel. The channel's density cap now reaches 30 um into the spine in front of each mouth,
which brought that placement to 536 tracks, with 22 left in the mouths.

Detailed routing closed in every case we tried. On the database with 1,155 edges over the reserve it ended with
no violation after 110 s, as it did on the one with 207. The global route stage therefore first routes with no
reserve on any layer and stops if a gcell edge is then short of tracks, and reports the overflow against the
reserve of the route that detailed routing follows. That overflow is not zero, so the aim of no overflow at
global route is not met.

.. image:: 024-congestion-after.png
