132 to 134: release 1.3's base with the split start, PERF and MSA mends
=======================================================================

Release 1.3's RTL took three more mends: split mode at 3840 pixels begins a frame between line
boundaries once the left writer comes within a line of its first row, the PERF counts cross to hclk
in a sent pair that a link reset leaves alone, and the steering and the registers take Mvid, Nvid and
the MSA values from copies that no later packet rewrites while they are taken. They add about 300
link-domain flops (93,092 synthesized cells). These runs are CI runs from clean clones, whose layout
lane builds the base to GDS with 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 7 10 37 23 23

   * - run
     - commit
     - change
     - setup, routed on the sign-off engine's wires
     - link_clk, late derate
   * - 132
     - ee8c9da
     - the mended RTL on run 129's flow
     - -0.679 ns, TNS -59.7 ns, 28 limit violations
     - 4.562 / 0.426 ns, over the limit
   * - 133
     - trial
     - run 129's netlist with a placement region per engine
     - stopped on the global routes
     - not routed
   * - 134
     - ee52d4b
     - the arms' delay cells never end an arm after the latest one
     - -0.567 ns routed (state kept before a repair round that read -6.829 ns), 28 limit violations
     - 4.484 / 0.399 ns

In run 132 the function lane passed (the sign-off command's lock, design, bench, coverage and mutant
groups, the nineteen repair runs on the three revisions and the MSA crossing's delay simulation), and
the layout lane stopped at the routed clock report. Its latest sink, ``u_queue.entry[2281]``, came to
4.562 ns. On the sign-off engine's wires the east arm's sinks had ended by 4.484 ns, and the routed
stage chose the west arm's delay cell for 0.256 ns, between 0.202 and 0.309 ns that would keep its
sinks inside the east arm's window. The nearest cell, ``clkdlybuf4s15_2`` at 0.32 ns, lay past that
window, so the west arm ended after the east one. The arms now take only cells that keep them inside
the latest arm's window, and the west arm keeps its ``clkbuf_2``.

Run 133 gave each engine a region 200 um wide across the spine, west to east, so that an engine's
multiplier stays together. The engines kept to their columns, but the registers that feed them and
the write steering after them moved apart: recovery read -0.825 ns on placement estimates, and the
global routes came out 14,646 gcell edges short of tracks. It was stopped there.

Run 132's limit violations, on the sign-off engine's wires::

    load_slew217893/A                  0.75  1.10   an engine 1 net
    remap56929/Y                       0.75  0.94   an engine 6 net
    link_clk_arm_east_far/A            0.75  0.78   the east arm's near net, 17 loads
    gen_engine[*]...u_cell_pad0/A      0.75  0.76 to 0.78

The east arm's near net carried 0.674 ns in run 127 and 0.78 ns here with the same loads, so its wire
leaves no margin. Not run on these bases: the sign-off command, the second revision and the hand-off
views.
