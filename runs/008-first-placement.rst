008: first placement of the full design
=======================================

The first run through detailed placement (NUM_ENGINES=6) missed three targets at once::

    utilization: 1117474 um2 of cells over 1795302 um2 placeable, 62.2%
    wns_link_clk_ns -0.504
    packer_loop_slack_ns 1.019
    load_slew36057/A   0.75   2.62   -1.87 (VIOLATED)     (127 slew and load misses in all)

The outline had been sized for 10% of growth after synthesis, on top of the scan swap. Timing-driven
global placement alone added 17.9% of area in buffers and sizing, and repair added 3,017 buffers, so
the placed cells were 21% above the scan netlist. The slew and load misses were left by legalizing and
by the new SCD wires of the chains, after the only repair round. The worst link path ran from
``gen_engine[4].u_engine.offset_value`` through 31 cells to ``product[2][1][25]``, most of them a
full-adder row behind the offset.

We raised the planned growth to 22%, which gives a spine of 614 um in place of 545 um and a die of
2.87 x 2.06 mm (5.92 mm2). After legalizing, a second round of ``repair_design`` and one
``repair_timing -setup`` against ideal clocks are run before the final legalizing; together they take
20 seconds. The chains were split 24/6/2 between link_clk, pix_clk and hclk, in proportion to their
flops (11,127, 2,532 and 939).

============================  ==============  ==============
                              run 008         run 009
============================  ==============  ==============
core                          2849 x 1972 um  2849 x 2043 um
utilization, placeable core   62.2%           55.5%
link_clk worst slack          -0.504 ns       +0.263 ns
pix_clk worst slack           +0.157 ns       +2.043 ns
hclk worst slack              +1.598 ns       +2.755 ns
worst hold (ideal clocks)     +0.270 ns       +0.270 ns
slew and load misses          127             0
packer loop slack             1.019 ns        1.687 ns
scan chain length             313 to 507      422 to 470
============================  ==============  ==============

The packer loop still falls short of the 3.0 ns that the plan keeps for the ECO. Its worst path runs
from ``u_packer.phase[2]`` through 21 cells to ``u_packer.position[8]``: the phase sum and group count
take 4.1 ns, and the position step behind them is built as an adder after the group count rather than
as a choice between the four precomputed steps. That is for the RTL and synthesis, not for placement.

Timing here is at the slow corner with ideal clocks, 5% derates and the SRAM's typical view derated by
10%, so the SRAM figures are estimates. Hold, the clock tree, global routing and the fast corner are
not checked yet.
