023: clock trees
================

We first let the tree builder build all three clocks from their pins, with only a skew bound of 0.3 ns. It
reported a balanced link_clk tree, but the timer saw something else::

    [INFO CTS-0901]  Latency 5126.3 - 5466.8 ps, skew 340.6 ps, largest slew at a register 163.5 ps
    [WARNING CTS-0927] link_clk reaches a clock gate or divider 3408.7 ps before its last register.
       1.98         network latency gen_engine[1].u_engine.stage_row[30]$_DFF_P_/CLK
               5.76 network latency u_line_buffer.gen_bank[11].u_bank.u_macro/clk0

The tree was 15 levels deep from the southwest corner, the registers behind the seven engine clock gates were
left far ahead of the rest, and the SRAM clock pins hung on a tree of their own (clk1 at 1.76 ns against
registers up to 5.0 ns). Each engine's 539 gated registers are spread over the whole width of the die, so one
tree behind one gate also had to cross it.

The link_clk tree is now laid out by the script and only its leaves are left to the tree builder. A buffer at
the corner drives the clock up the west channel to the middle of the spine, and a second one along the spine to
the middle channel. There it splits into a west and an east arm. Each arm carries, at the mouth of every channel,
a tap for the free registers of that section and a copy of each engine's clock gate for the engine's registers in
that section. The tree builder then builds a tree below each tap and each gate copy. It balances each of these
subtrees well (8 to 60 ps) but not one against another, so the script measures the latest sink of every subtree at
the slow corner and puts delay cells ahead of the early ones until all end within 0.08 ns of the latest tap. Two
small gate copies whose subtrees still ended later than every tap were moved one stage up, ahead of their arm.
Each SRAM clock pin is connected to the nearest free leaf of its own clock, or to a buffer of its own off that
leaf's driver when no leaf is within 60 um. pix_clk is built the same way from the east edge, and hclk, which has
no gate, is left to the tree builder.

Setup is then repaired at the slow corner and hold at the fast corner with a margin of 0.1 ns, after the
constraints are read again so that the port budgets follow the tree.

=================================  ==============  ==============
                                   tree builder    run 023
=================================  ==============  ==============
link_clk insertion, slow corner    5.77 ns         4.04 ns
link_clk skew over all sinks       3.78 ns         0.31 ns
SRAM write clock pins              separate tree   3.79 to 4.00 ns
link_clk worst setup slack         not repaired    +0.062 ns
pix_clk / hclk worst setup slack   not repaired    +2.352 / +2.726 ns
worst hold slack, fast corner      not repaired    +0.101 ns
cells (taps left out)              116,161         117,977
utilization, placeable core        54.5%           56.3%
=================================  ==============  ==============

The report is ``make clock-report``; ``make clock-report-bad`` cuts bank 5's write clock pin and sees it fail.
The figures are at the slow corner on placement estimates with the SRAM's typical view, so the SRAM pins'
arrivals are *estimates*, and the tree has not been routed yet. A trial global route of this database overflowed
18,484 tracks, against 4,187 before the tree (run 020): the next run record is about that. The engine gate copies
change the netlist's clock gating, and equivalence of the copies has not been checked.
