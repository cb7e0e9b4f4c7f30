041: setup margin before routing
================================

Run 040 took the rebuilt packer's netlist (commit 63db299, 92,715 cells) through the unchanged flow.
Placement was fine (link_clk +0.217 ns, packer loop 3.553 ns, 53.0% of the placeable core, the packer
region 41.5% full), but the routed link_clk setup slack came out at -0.289 ns, although the repair on
the built tree had left +0.04 ns and global route -0.07 ns. The failing paths all run from the link
copy of the colour matrix in ``u_engine_regs`` through an engine's multiplier::

    u_engine_regs.matrix[15]$_DFFE_PP_/CLK        4.45   clock network delay (propagated)
    ... 27 cells ...
    gen_engine[5].u_engine.product[0][1][17]/D    12.86  data arrival time
                                                  12.57  data required time (capture clock 3.96)
                                                  -0.29  slack (VIOLATED)

Two causes show. The repairs before routing aimed at zero slack, so routing and the extracted wires
took back all they had won. And the central copy's flops get their clock 0.49 ns after engine 5's
product registers, across the spine.

For run 041 the repairs on the built tree and on the global routes keep 0.3 ns in hand
(``setup_margin`` in ``flow/route_settings.tcl``), about the loss seen between those stages and the
routed design. The clock skew is left to an RTL change that gives each engine its own copy (run 042).

=====================================  =============  =============
routed, functional mode                run 040        run 041
=====================================  =============  =============
setup after the tree repair            +0.04 ns       +0.35 ns
setup at global route                  -0.07 ns       -0.62 ns
link_clk setup, routed                 -0.289 ns      -0.002 ns
pix_clk / hclk setup, routed           0.420 / 0.886  0.623 / 0.070
hold, routed (ff)                      +0.065 ns      +0.066 ns
gcell edges over the reserve           258            472
gcell edges short of tracks            0              0
router violations, unrouted nets       0, 0           0, 0
=====================================  =============  =============

The margin cost 6,546 buffers and 27,522 resized cells at global route, where the worst path moved to
``hresetn`` into ``u_ahb_regs`` (recovery, -0.33 ns before routing), which the repair after routing then
met. One link_clk endpoint still misses by 2 ps. The sign-off command was not run on either layout.
