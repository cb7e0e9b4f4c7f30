034: outline at 1.5:1 on the present floorplan
==============================================

Run 024 moved the outline from 1.5:1 to 1.42:1 together with three other changes (two met4 strap pairs per
column, channels capped at 15% up to their mouths, 10% reserve on met3 and met4), and never went back to 1.5:1
with all of them in place. We took that step once, in a build folder of its own, with only the aspect ratio
changed (``aspect_ratio 1.5`` in ``flow/settings.tcl``). The floorplan still sizes the placeable core for 56% of
the measured cell area and keeps the two macro rows, the strips, the channels and the spine. Both builds run
the flow of the first placement of run 032 (first stages held, chains by location) with the clock tree of run
028, and were taken to global route::

    floorplan: core 2989.08 x 1993.76 um, channels 69.9 um, spine 567.6 um, die 3009.32 x 2015.52 um
    global route: 1058 gcell edges over the reserve
    global route: 4066 gcell edges over the reserve after repair

The congestion map puts almost all of it in the spine, horizontally, across the middle of the die under the
fourth macro column, where the pixel queue and the engines meet the buses to the banks::

    overflow 4177 tracks on 3090 gcell edges
      spine           horizontal   3943  vertical     84
      channel mouths  horizontal      7  vertical     26
      over macros     horizontal    110  vertical      4

.. image:: 034-congestion-aspect.png

This is what run 024 found. At a fixed area the wider die takes its height out of the spine (568 um in place
of 622 um), and the spine is the only place where wires can run west to east below met4. The wider channels
(70 um in place of 58 um) gain nothing, since their density cap keeps them nearly empty. Timing follows the
congestion: the repair on global routes ends 1.2 ns further from closing, with five times the total negative
slack.

===============================  ===============  ===============
                                 1.42:1 (kept)    1.5:1
===============================  ===============  ===============
die                              2929 x 2070 um   3009 x 2016 um
spine / channels                 622 / 58.4 um    568 / 69.9 um
utilization, placeable core      54.5%            54.9%
placed setup, link / pix / hclk  +0.380 / +1.999  +0.351 / +1.792
                                 / +2.072 ns      / +2.213 ns
edges over the reserve           394              1058
after the repair                 555              4066
overflow, spine horizontal       478 tracks       3943 tracks
setup on global routes           -0.17 ns         -1.34 ns
total negative slack there       -1.28 ns         -62.18 ns
===============================  ===============  ===============

The 1.5:1 outline neither routes globally without overflow nor keeps the placed timing, so the floorplan
stays at 1.42:1 and the pending row stays with these figures. Neither build was taken past global route, and
the 1.42:1 figures are also not zero overflow: detailed routing has closed on such routes before (run 028).
