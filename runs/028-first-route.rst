028: detailed route, repair after routing and the link_clk arms
================================================================

The database of run 024 went through detailed routing on met1 to met4 without trouble. The router started from
some 7,000 markers after its first pass and ended with none, in 80 to 190 s on 8 threads, and it cured the
antenna faults that the global route stage had left (that stage puts in diodes and repeaters with a ratio margin
of 30%, 137 repeaters and 191 diodes in the last run)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO LPN-0001] detailed_route: wall 144.92 s, cpu 813.61 s, peak 2935 MB

It closed as well from global routes with 1,155 gcell edges over the reserve, so the reserve overflow of run 024
did not decide anything here.

Timing on extracted wires fell short by more than the estimates had said, and four things were changed.

* The flow's own repair round after routing padded hold with the same 0.1 ns margin as before routing. It put in
  1,321 buffers at ends that already met hold, and their detours cost setup on the SRAM read paths and the
  frequency word (pix_clk at -1.19 ns). Hold is now repaired after routing only where it misses, and the repair
  is the layout tool's own, which routes and extracts again after each round and takes back a round that loses.
* ``hresetn`` reaches every hclk register through a chain of buffers built up by the repairs, and the
  ``config_load`` synchronizers, which sample it under a bound of one destination period, were at the end of it
  (-0.26 ns, and -0.55 ns in the sign-off of run 027). They now get a branch of their own from the pin, which the
  repair after routing buffers: their slack went to +1.46 ns.
* The repair after routing gave the first stage of a Gray bit's synchronizer a second load (run 027). The nets
  out of synchronizer first stages are now left alone by that repair.
* Each link_clk arm was driven by one buffer over 1,460 um with up to 20 loads. Its edge reached 0.78 ns at the
  slow corner, over the 0.75 ns limit at 11 clock pins (run 027), and the delay cells of the levelling, which sit
  on the arms, took far more delay from that edge than the estimates had said. A repeater halfway along each arm
  now drives its far half. It adds a stage to the far taps, but both halves switch with sharp edges, and the skew
  fell from 0.529 to 0.363 ns.

The clock tree report now takes a sink's arrival as sign-off takes a register's latency, midway between its early
and late arrival under the 5% derates, and prints the latest late arrival beside it. Run 023's figures were the
late ones.

=========================================  ===================  ===================
                                           first route          last run
=========================================  ===================  ===================
global route, edges over the reserve       449                  292
router DRC markers                         0                    0
worst setup, slow corner, func             -0.256 ns (hresetn)  +0.037 ns
link_clk / pix_clk / hclk setup            -0.016 / +0.283 /    +0.037 / +0.630 /
                                           +1.651 ns            +1.681 ns
total negative slack                       -0.32 ns             0
worst hold, fast corner                    +0.068 ns            +0.088 ns
shift mode, worst setup / hold             +13.710 / +0.068 ns  +13.555 / +0.088 ns
link_clk insertion, midway (late)          4.317 (4.526) ns     4.435 (4.657) ns
link_clk skew                              0.529 ns             0.363 ns
SRAM write clock pins                      3.975 to 4.121 ns    4.094 to 4.429 ns
cells (taps and fill left out)             122,400              129,468
utilization, placeable core                57.9%                59.5%
=========================================  ===================  ===================

``make route`` now passes its checks on this layout (12 minutes from the placed design).

The result is fragile. Three later changes were each tried on top of it and none was kept. A tenth of each slew
limit kept in hand by the repair on global routes (sign-off read one data pin at 0.759 ns against 0.75) left
-0.166 ns on a lane decoder path. Repairing antennas ahead of the timing repair on global routes, together with
a fix to the chain stitching's guard against ending a chain on a synchronizer's first stage (its pattern never
matched the database's escaped names), moved the stitched chains and through them the whole placement: the
global route then had 1,274 edges over the reserve, setup missed by 0.44 ns and the late insertion reached 4.82 ns.
Small changes upstream move the placement and, through it, every figure here by as much as the margins. The utilization has
grown to 59.5% from the 56% that the outline is sized for, by the clock tree, the repairs on global and
extracted routes, and the antenna cells, and the late insertion stays above 4.5 ns. The SRAM pins' timing rests
on the typical-only view and is an *estimate*. DRC, LVS and the other sign-off checks have not been run on this
layout.
