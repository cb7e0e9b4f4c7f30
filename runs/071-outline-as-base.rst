071: the 1.45:1 outline becomes the base, and the ECO stage on it
=================================================================

The flow now builds the outline of run 070 (commit cf38caf): die 2944.9 x 2037.3 um, the macro rows
snapped outward, strap pairs split, synchronizer second stages moved beside their first stages,
hold repaired in both modes and off-track nets repaired to a 35% slew margin. The layout of 387ffa6
(1.41:1) stays in history as the fallback. We rebuilt the layout from the floorplan in a fresh folder
with the default 8 threads (commit cf38caf) and compared it with run 070, whose placement ran at 4
threads::

    global route: 491 gcell edges over the reserve
    global route: 2818 gcell edges over the reserve after repair
    a1f13d36f5bce096d59c29c5881835f1  fresh/build/flow/final.def
    a1f13d36f5bce096d59c29c5881835f1  dpb-outline/flow/final.def

The routed DEF is the same byte for byte, so the thread count does not change this layout.

Base checks
-----------

On that layout ``make route check-floorplan clock-report-routed`` passes, with every route check
in both modes::

    outline: die 2944.92 x 2037.28 um, 1.446:1, 5999627 um2
    utilization: 1166980 um2 of cells over 2120593 um2 placeable, 55.0%
    route check: pass  setup slack 0.253 ns on all path groups in func
    route check: pass  hold slack 0.054 ns on all path groups in func
    route check: pass  hold slack 0.054 ns on all path groups in shift
    clock tree report: PASS link_clk insertion 4.737 ns, skew 0.502 ns at the late derate over 11790 sinks,
                       1 listed in signoff/pending

The link_clk figures are taken on the flow's extraction, which now matches sign-off's (run 053).
Run 070's record gave 4.612 ns and 0.430 ns late, measured with the flow's extraction as it was
before run 053, so the figures of the two records are not comparable. Skew now
meets the specification's 0.6 ns. Insertion misses 4.5 ns by 0.24 ns and stays listed, with the
three trees that were tried. The tree stage itself reads 4.033 ns and 0.317 ns on placement
parasitics, so about 0.7 ns appears between the tree stage and the routed wires.

The pending rows of the outline's utilization, aspect and die area, of the die-area goal and of
link_clk skew were removed (commit fc75397), and the pin order in the integration notes was
written again from this DEF.

The ECO stage on the new base
-----------------------------

``make eco-route`` failed twice on this base before it passed.

1. The patch stage could not find the end of scan chain 8. The new flop takes the chain place of the
   nearest packer scan flop, and the stage walks the chain to its port through buffers and inverters.
   On this base the shift-mode hold repair has put delay cells into the chains
   (``gen_engine[5].u_engine.stage_row[5]`` drives ``hold71008``, a ``clkdlybuf4s50_1``), which the
   walk did not pass. It now passes them (commit 7bb64f5).
2. The routed timing then read -0.096 ns on hclk, from ``ahb_addr[2]`` to ``u_engine_regs.rdata[6]``.
   The patch reads base address decode nets, such as ``_04103_``, whose driver stands at x = 1211 um,
   380 um east of the packer region. The repair buffered that net at both ends, and the buffer for
   the base's own load ``remap58964``, 10 um from the driver, was then added to the packer region and
   legalized 430 um away at its edge. Its ``buf_1`` drove the way back with 2.0 ns of slew. A second
   try, which kept outside only the buffers whose loads are all outside the packer, still left
   ``net45206`` at 2.99 ns of slew, because the buffer that serves the packer had also been placed by
   the repair beside the driver. New cells now join the region only where the repair placed them
   inside it. The others stay beside their drivers, on the fill cells taken out within 10 um of them,
   and no base cell moves (commit 7bb64f5).

With both fixes::

    eco patch: 102 cells added, 2 of them flops, 70 dead base gates reused
    eco patch: 18 dead base gates removed
    eco repair: 11 new buffers outside the packer region, 115 fill cells taken out beside them
    eco repair: 22 cells added and 58 resized
    route checks: PASS

The patch removes three base repair buffers between packer gates (``rebuffer13355``,
``rebuffer36291``, ``rebuffer73986``), which the second revision's frozen table now names in place
of the old base's ``rebuffer71528`` (commit ee440a9). The sign-off command's frozen, slack and
electrical checks pass on the second revision (``--only frozen,slack,electrical``)::

    PASS  frozen       7 of 7 items passed, 309 s
            note: placement: frozen.except allows 104 changes
    PASS  electrical   19 of 19 items passed, 657 s
    PASS  slack        48 of 48 items passed, 659 s
    figures: period_ns=9.259 setup_slack_ns=0.25331 hold_slack_ns=0.054536

=====================================  ======================  ======================  ======================
routed, flow's extraction              base                    ECO, first repair       ECO, kept
=====================================  ======================  ======================  ======================
setup link / pix / hclk (ss)           +0.253 / +0.821         +0.253 / +0.820         +0.253 / +0.821
                                       / +2.565 ns             / -0.096 ns             / +2.137 ns
hold, all groups (ff)                  +0.054 ns               +0.055 ns               +0.055 ns
router violations                      0                       0                       0
cells moved over 12 rows by the ECO    \-                      11                      3
=====================================  ======================  ======================  ======================

Not checked here: the rest of the sign-off command's groups on either revision, the scan shift, the
port traces and the hand-off views. The next run is one ``make signoff`` from a clean checkout.
