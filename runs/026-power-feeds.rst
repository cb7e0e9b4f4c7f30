026: supply feed points
=======================

The block's supply pins are the ends of its met5 straps on the west and east edges of the die, where the chip's
core ring joins them. Each net has 13 straps across the die: nine in the spine, 3.2 um wide on a 60 um pitch, and
the pairs laid on the macros' ring bars, 1.74 um wide, two for each macro row. ``scripts/feed_points.py`` reads
them from the final DEF and places each feed point on the strap's centre line, half its width in from the die
edge. The die of run 025 is 2928.82 x 2069.92 um.

=====  ===========  ==========================================================================================
net    x (um)       y (um)
=====  ===========  ==========================================================================================
VDD    1.60 and     789.15, 849.15, 909.15, 969.15, 1029.15, 1089.15, 1149.15, 1209.15, 1269.15 (spine straps)
       2927.22
VDD    0.87 and     47.83, 719.67, 1345.03, 2016.87 (macro row straps)
       2927.95
VSS    1.60 and     795.55, 855.55, 915.55, 975.55, 1035.55, 1095.55, 1155.55, 1215.55, 1275.55 (spine straps)
       2927.22
VSS    0.87 and     44.43, 723.07, 1341.63, 2020.27 (macro row straps)
       2927.95
=====  ===========  ==========================================================================================

All are on met5, 26 points for each net. In the sign-off configuration's form (``[power] sources``) they read::

    sources.VDD = [["met5", 0.87, 47.83], ["met5", 0.87, 719.67], ["met5", 0.87, 1345.03], ["met5", 0.87, 2016.87],
                   ["met5", 1.60, 789.15], ["met5", 1.60, 849.15], ["met5", 1.60, 909.15], ["met5", 1.60, 969.15],
                   ["met5", 1.60, 1029.15], ["met5", 1.60, 1089.15], ["met5", 1.60, 1149.15], ["met5", 1.60, 1209.15],
                   ["met5", 1.60, 1269.15], ["met5", 2927.22, 789.15], ["met5", 2927.22, 849.15], ["met5", 2927.22, 909.15],
                   ["met5", 2927.22, 969.15], ["met5", 2927.22, 1029.15], ["met5", 2927.22, 1089.15], ["met5", 2927.22, 1149.15],
                   ["met5", 2927.22, 1209.15], ["met5", 2927.22, 1269.15], ["met5", 2927.95, 47.83], ["met5", 2927.95, 719.67],
                   ["met5", 2927.95, 1345.03], ["met5", 2927.95, 2016.87]]
    sources.VSS = [["met5", 0.87, 44.43], ["met5", 0.87, 723.07], ["met5", 0.87, 1341.63], ["met5", 0.87, 2020.27],
                   ["met5", 1.60, 795.55], ["met5", 1.60, 855.55], ["met5", 1.60, 915.55], ["met5", 1.60, 975.55],
                   ["met5", 1.60, 1035.55], ["met5", 1.60, 1095.55], ["met5", 1.60, 1155.55], ["met5", 1.60, 1215.55],
                   ["met5", 1.60, 1275.55], ["met5", 2927.22, 795.55], ["met5", 2927.22, 855.55], ["met5", 2927.22, 915.55],
                   ["met5", 2927.22, 975.55], ["met5", 2927.22, 1035.55], ["met5", 2927.22, 1095.55], ["met5", 2927.22, 1155.55],
                   ["met5", 2927.22, 1215.55], ["met5", 2927.22, 1275.55], ["met5", 2927.95, 44.43], ["met5", 2927.95, 723.07],
                   ["met5", 2927.95, 1341.63], ["met5", 2927.95, 2020.27]]

The points move with the outline, so they must be read again from the DEF whenever the floorplan changes. The
static drop from these points has not been run yet.
