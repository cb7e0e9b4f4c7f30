042: a configuration copy in every pixel engine
===============================================

On the routed layout the worst link_clk setup paths ran from the single link copy of the colour
matrix in ``engine_regs`` through each engine's multiplier into its product registers. They missed by
0.289 ns before the flow's setup margin at the clock tree and global route, and by 0.002 ns with it.
About 0.49 ns of that was clock skew. The central copy's flops got link_clk at 4.45 ns and engine 5's
product registers at 3.96 ns, and the coefficient wires crossed the spine to all seven engines::

    u_engine_regs.matrix[15]$_DFFE_PP_/CLK           4.45 ns
    ... 27 cells ...
    gen_engine[5].u_engine.product[0][1][17]/D       arrival 12.86, required 12.57, slack -0.29

We moved the link copy of the matrix, the offsets and the dither depth into ``pixel_engine``.
``engine_regs`` keeps the held hclk registers, the read-back and its ``config_load``, and hands the
held values and the load pulse to the engines. Each engine loads its own copy on that pulse, on the
free-running link_clk, in the same cycle as the central copy did, and like it without a reset. The
crossing bound in the constraints now names ``*u_engine?matrix*`` and the like in place of the
``u_engine_regs`` copies. The sign-off configuration names only the held registers and the toggle, so
it did not change.

Synthesis, placement and ``make route`` ran from the commit before the change and from the change
itself, with the same flow. The run before the change gave the -0.002 ns again, from
``u_engine_regs.matrix[16]`` to ``gen_engine[5].u_engine.product[0][1][18]``. Placement times with ideal clocks, so it shows the shorter wires but not the skew.

=========================================  ========================  ========================
                                           before (ac03c87)          after (9ec56be)
=========================================  ========================  ========================
cells, synthesis                           92,715                    88,611
registers, synthesis                       15,249                    16,449
synthesis estimate at link_clk             met by 0.01 ns            missed by 1.47 ns
cells placed (taps and fill left out)      115,892                   116,902
cell area placed, utilization              1,159,756 um2, 53.0%      1,240,701 um2, 56.5%
link_clk worst slack, placed               +0.217 ns                 +0.377 ns
worst engine product path, placed          +0.217 ns                 +0.41 ns
pix_clk / hclk worst slack, placed         +2.138 / +2.378 ns        +1.717 / +1.928 ns
hold, placed                               +0.270 ns                 +0.268 ns
packer loop, placed                        3.553 ns                  3.644 ns
crossings left unnamed                     0                         0
=========================================  ========================  ========================

Before the change the worst product path started at ``u_engine_regs.matrix[99]`` and took 2.27 ns
through the buffer tree of the coefficient (an ``inv_12`` with 31 loads on the way) before it
reached ``gen_engine[0]``. Now the worst product path starts at the engine's own ``offset_value``,
and the worst from a copy (``gen_engine[4].u_engine.matrix[0]``) keeps 0.41 ns as well. The worst
link_clk path is now the queue's output into ``gen_engine[5].u_engine.offset_value`` at +0.377 ns.

The 1,200 new flops are six more copies of 200 bits. Synthesis now builds the seven engines alike
(5,883 cells each against 6,142 to 6,581 before, when the coefficient logic was spread over the
border), so the cell count fell by 4,104 even with them. Its estimate now misses link_clk on the
queue's ``read_row`` to ``occupancy`` path, which is unchanged RTL and keeps +0.39 ns placed.
Placed, the cell area grew by 81,000 um2 (7%), against 2,800 um2 in synthesis, although the repair
put in fewer buffers (2,984 against 7,851). We have not yet found where the rest comes from.

The port traces match the reference over all twelve bench runs. The sign-off function checks pass
(``make function``), with 26 of 30 and 16 of 20 mutants caught, as in run 030, and no survivor in
the engines or ``engine_regs``. A mutant that holds the engines' load high is caught by the resets
run. ``make lint``, ``make test-engines``, ``make xcheck``, ``make xcheck-bad``,
``make check-floorplan`` (16,449 scan flops in 32 chains of 422 to 541) and ``make early`` pass.

Routed, the change does not pay. The same flow that closed the base to -0.002 ns leaves link_clk at
-0.975 ns, with 368 product registers failing and 236 paths from the engine copies among them. Skew
is no longer the problem. The worst product path now starts at an engine's ``offset_value`` (launch
4.60 ns, capture 4.15 ns with 0.36 ns given back as common path), and the multiplier alone takes
8.5 ns where placement estimated 7.4 ns. The link lane decoder is worse too (``gen_lane[1]``, -0.97 ns),
so the whole layout lost slack, not only the engines. The worst slack after global route was already
-1.40 ns against -0.62 ns before, and the repairs after the clock tree, the global route and the detailed route did not
get it back, while they put in fewer cells than before (120,522 routed against 128,374). Shift mode
now misses hold by 0.323 ns at the removal check of ``u_pix_reset.stage``.

==========================================  ========================  ========================
routed, slow corner (hold at the fast one)  before (ac03c87)          after (9ec56be)
==========================================  ========================  ========================
link_clk setup                              -0.002 ns                 -0.975 ns
worst engine product path                   -0.002 ns                 -0.81 ns
pix_clk / hclk setup                        +0.623 / +0.070 ns        +0.190 / +1.168 ns
total negative slack, func                  -0.002 ns                 -95.598 ns
hold, func / shift                          +0.066 / +0.066 ns        +0.098 / -0.323 ns
link_clk insertion, midway / skew           4.386 / 0.406 ns          4.456 / 0.327 ns
gcell edges over the reserve                472                       467
router DRC violations                       0                         0
==========================================  ========================  ========================

We have not found why the routed design lost so much more than the placed one gained. The next step
is to compare the two layouts stage by stage from the clock tree on, where the base kept +0.35 ns and
the change +0.08 ns.

The crossing check of the sign-off command needs the routed DEF, so it ran on this layout
(``--only crossings``). Every crossing has its entry, and the qualified entry of the held registers
now covers 1,559 crossings, the 1,400 engine copy bits among them. Its one failure is the pending row
of the Gray bit synchronizer, which passes on this layout. We left the row in, because it failed on
the base layouts of runs 027 and 029 and this layout is not kept.

Not checked: equivalence, scan simulation and the rest of sign-off on the new layout.
