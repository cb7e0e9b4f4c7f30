016: congestion in the macro channels
=====================================

A trial global route of the placed design (run 016, met1 to met4 with the stock adjustment of 0.2)
left 33,549 tracks of overflow. The router found 17% of the die asking for more than detailed routing
can fill, up to 407% next to the spine-facing edge of the south macro in column 3, and doubted that
the die would close (``tools/logs/016-route-probe.txt``)::

    met2   628984   335273   53.30%   0 / 10 / 10030
    met4   421942   207383   49.15%   0 /  5 /  9358

Sorted by place, 31% of the overflow was vertical in the channels and 16% in the channel mouths, 12%
at the macros' spine-facing edges and 11% over the macros, against 30% horizontal in the spine. The
channels were only 42% full of cells against 60% in the spine, so the cells were not the cause: each
channel carries the long-edge pins of two macros (din0 or dout1, about 70 nets each) up to the
spine, and the cells that the placer put there added their own wires to the same vertical tracks.

Lowering the placement density (run 017) only moved cells from the spine into the channels. A
partial placement blockage over each channel, seen by global placement alone and removed before
legalizing (the taps under it would count as misplaced), keeps the channels for the banks' own
registers and the pins' wires:

==================  =========  ========  ========  ========
                    run 016    run 018   run 019   run 020
==================  =========  ========  ========  ========
channel density     none       30%       20%       25%
overflow            33,549     7,369     4,423     4,187
in the channels     15,735     2,260     55        441
in the spine        10,122     4,278     3,681     3,180
link_clk slack      +0.237     -0.055    +0.203    +0.236
packer loop slack   3.676      3.408     3.525     3.583
==================  =========  ========  ========  ========

We kept 25% (run 020). The router now finds its tightest area at 124% of what detailed routing can
fill, and no longer doubts that the die closes. The spine is about 66% full and the channels about 20%,
a little above the plan's 63% for the spine, and about a third of the banks' registers stand in the
channels. The remaining overflow is horizontal on met1 and met3 in the spine. This is a global route
only, before the clock tree; detailed routing has not been tried.
