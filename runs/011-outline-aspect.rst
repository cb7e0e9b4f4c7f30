011: outline at 1.5:1 and 56% together
======================================

With the growth measured in run 008, sizing the spine alone for 56% gave a spine of 614 um (663 um at
seven engines), and the outline fell to 1.40:1 (1.36:1 at seven engines, run 010), short of the 1.5:1
that the specification asks for.

The floorplan now solves both at once. With the core height H, the aspect ratio a, the routing strip s
and the area that the cells need at 56% plus the macros with their halos (N), the placeable core gives
``a * H * (H - 2 s) = N``. The width a * H is shared by the six macro columns and seven channels, so
the channels take up the width that the macros leave, and never go below 50 um:

=====================  ============  =============  =============
                       run 009       run 011        run 014
=====================  ============  =============  =============
NUM_ENGINES            6             6              7
core (um)              2849 x 2043   2954 x 1972    2989 x 1994
aspect                 1.39          1.49           1.49
channels               50.0 um       64.9 um        69.9 um
spine                  614 um        546 um         568 um
die                    5.92 mm2      5.93 mm2       6.07 mm2
utilization            55.5%         55.8%          55.1%
=====================  ============  =============  =============

The spine is back at the plan's 0.53 to 0.57 mm, and the wider channels give the bank-local logic
more room. The met4 straps follow the column pitch (eight per column), so each channel still has a
pair in its middle. Routing of the channels and their mouths has not been checked yet.
