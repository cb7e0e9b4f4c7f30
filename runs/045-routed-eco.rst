045: the last slew misses mended on the routed database
========================================================

The layout of run 043 met setup and hold at sign-off but left five pins over the slew limit. Any
change before routing moves the repairs, as run 044 showed, so the fix is a stage of its own on the
routed database (``flow/routed_eco.tcl``, between the repair after routing and fill):

* a clkbuf_16 repeater halfway along the pix_clk trunk, ahead of the two arm buffers. It delays every
  pix_clk sink alike, so the skew stays and the port budgets, which count from the mean arrival, move
  with it;
* a repair of slew and capacitance to 10% under each limit on the extracted wires, since sign-off's
  extraction reads routed slews a few percent above the flow's;
* legal places for the new and resized cells only, with every other cell locked, and the wires of
  every net whose pins changed or moved taken off and routed again.

::

    routed eco: pix_clk trunk repeater ahead of 2 loads
    [INFO RSZ-0034] Found 37 slew violations.
    [INFO RSZ-0039] Resized 36 instances.
    [INFO RSZ-0038] Inserted 39 buffers in 37 nets.
    routed eco: 70 new or resized cells, 106 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The router repaired 14 antenna violations on the rerouted nets with 12 jumpers and 3 diodes.

=========================================  ===========================  ===========================
routed, flow's own extraction              run 043                      run 045
=========================================  ===========================  ===========================
setup, link / pix / hclk (ss)              +0.055 / +0.348 / +1.128 ns  +0.060 / +0.349 / +1.129 ns
hold, all groups (ff)                      +0.106 ns                    +0.107 ns
link_clk insertion midway / late / skew    4.473 / 4.697 / 0.571 ns     4.474 / 4.698 / 0.572 ns
router violations, unrouted nets           0, 0                         0, 0
=========================================  ===========================  ===========================

On this layout ``make route``, ``make scan-sim`` (32 chains, and the broken copy fails),
``make check-floorplan`` (3,059 rules), ``make equiv-routed`` (the routed netlist against the
synthesized one, register by register, and that one against the RTL) and ``make handoff`` pass. The
whole sign-off of this layout is run 046.
