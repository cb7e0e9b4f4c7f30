048: engine slabs and an east column
====================================

In run 047 each engine stretched along the spine, so a north-south cut crossed the pipelines of all seven.
Run 048 (commit 7535389) kept the outline and the split strap pairs of run 047 and added two changes:

* Each engine got an inclusive region of the spine's full height (``engine0`` to ``engine6``, 175 to 185
  um wide at 70% of the engine's cell area), side by side from x = 1,340 um, after the room that the
  queue needs east of the packer's fence. A cut would then cross the inside of one engine only.
* The channels kept the base's 59.8 um, which carried the macros' long-edge pins in run 043, and the
  width that 1.5:1 leaves over (57.4 um) became a column of full height at the east end, free of the
  channels' density cap, for the lane logic and the lane-word pins.

The engines did keep to their slabs, about 140 um wide each, but the placement came out far worse::

    floorplan: core 2975.28 x 1982.88 um, channels 59.8 um, east column 57.4 um, spine 556.7 um
    final |  14969 | 171127 |  13387 |  0 | 3340 | +2.7% | -4.717 | -1503.6 | 1100 | gen_engine\[2\].u_engine.product\[2\]\[1\]\[25\]$_DFF_P_/D
    utilization: 1338600 um2 of cells over 2076392 um2 placeable, 64.5%

The engines share their inputs. The queue's outputs and the colour matrix of ``u_engine_regs`` now had to
reach slabs spread over 1.24 mm, and the placer took ``u_engine_regs`` and ``u_steer`` to the east end
(x = 2,627 and 2,748 um), beyond the last slab. The paths into the engines' product registers, which
already bind in the base (run 041), then missed by up to 4.7 ns, and the repair added 13,387 buffers and
grew the cells by 167,000 um2. Those buffers raised the demand: 2,815 nets cross the cut at x = 2,300 um,
against 1,847 at the busiest cut of run 047. The spine could not hold the cells, and the legalizer put
the rest into channels 3 to 5.

A trial global route of the placed design (``make route-probe``, 20% reserve on every layer) shows the
spine and the channels both overflowing::

    overflow 159910 tracks on 20000 gcell edges
      spine           horizontal  22933  vertical  12949
      channels        horizontal     18  vertical  31027
      channel mouths  horizontal     10  vertical   6064

.. image:: 048-congestion.png

.. image:: 048-placed.png

===================================  ==============  ==============
placed design                        run 047         run 048
===================================  ==============  ==============
setup after placement repair         +0.347 ns       -4.717 ns
total negative slack there           0.0             -1,503.6 ns
buffers added by the repair          8,438           13,387
utilization, placed                  57.8%           64.5%
nets at the busiest cut              1,847           2,815
===================================  ==============  ==============

We stopped the run in the clock tree stage, so it has no global route of the flow. The east column on
its own was not judged, since the slabs decided the outcome. The probe's report keeps 20,000 edges, so
its totals are cut short. The probe's rule in the flow also failed once, because it writes into a
reports folder that it does not make.
