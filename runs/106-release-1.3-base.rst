106 to 109: release 1.3's base from the mended RTL
==================================================

These runs take the base through the layout from the RTL of release 1.3 (run 105), each from
synthesis or from the first stage its change touched, on 8 layout threads. None of them closed, so
release 1.3 has no signed-off layout, and the second and third revisions were not rebuilt on it.

.. list-table::
   :header-rows: 1
   :widths: 7 10 33 14 14 22

   * - run
     - commit
     - change
     - setup, global route
     - setup, routed
     - note
   * - 101
     - 69c65f3
     - release 1.2
     - +0.027 (run 098)
     - +0.148
     - link_clk 4.234 / 0.454 ns
   * - 106
     - 83fb151
     - the mended RTL, 91,274 cells from synthesis (92,703 in release 1.2)
     - \-
     - \-
     - stopped at the spare cells: no room near (2901.8, 541.52) um
   * - 107
     - 7d3b346
     - the outline held at release 1.2's
     - -1.122
     - -0.675 after the routed repair
     - stopped in the repair on the sign-off engine's wires, which resized 9,894 cells in its second
       round
   * - 108
     - d648315
     - the link reset synchronizer beside its pin
     - -0.548
     - -23.658, TNS -4,880 ns
     - the same repair resized 246, 9,787 and 16,782 cells in its three rounds
   * - 109
     - 3abe2cc
     - that repair on the cells of failing paths alone
     - -0.548
     - -4.275, TNS -267 ns
     - link_clk 4.505 / 0.802 ns routed, 3.491 / 0.372 ns at the tree stage; route checks pass with
       the misses listed

Outline
-------

The floorplan sizes the core from the netlist's cell area. The mended netlist gave a core 3.2 um
narrower than release 1.2's, and the channels 60.3 um wide. A spare module's box of 40 um then no
longer fit between the halos of the east channel (run 106). The outline is now held at release 1.2's,
2944.92 x 2037.28 um with channels of 60.72 um, so the chip also takes the block with the same
footprint and macros. The pins are still placed within their edges' regions by the netlist, so they
moved within those regions.

Link reset
----------

In run 107 the worst path after routing was the link reset's assertion, bounded to one link clock from
``link_rst_n`` to every register of the domain::

    Startpoint: link_rst_n (input port clocked by link_clk)
    Endpoint: u_steer.bank_write[5]$_DFF_PP0_ (recovery check against rising-edge clock link_clk)
       0.284    4.771 ^ _7651_/X (sky130_fd_sc_hd__mux2_8)
       0.199   10.304 ^ load_slew189664/X (sky130_fd_sc_hd__buf_12)
              -0.640   slack (VIOLATED)

The placer had put ``u_link_reset`` and its test-mode select at (1083, 821) um, where release 1.2 had
them at (506, 264) um, so 4.8 ns of the bound went on the way from the pin in the southwest corner. They
now stand beside the pin (run 108), and the reset no longer leads at global route.

Repair on the sign-off engine's wires
-------------------------------------

After detailed routing the routed repair stopped at -0.766 ns (TNS -48.9 ns), the engines' products and
the link lanes' 8b/10b decoders worst. The next stage extracts with the sign-off engine, repairs and
routes the changed nets again, up to three rounds. In run 108 its setup repair sized every cell
together and changed thousands of cells a round, and setup ended at -23.7 ns. In run 109 it changed
the cells of failing paths alone (246, 350 and 145 cells), but every reroute lost more than the repair
had won::

    round 1: -1.272 ns found, -0.114 ns after the repair
    round 2: -1.340 ns found, -0.696 ns after the repair
    round 3: -2.332 ns after the repair
    routed timing: -4.275 ns, gen_engine[2].u_engine.product[0][1][25]

Global routing asked for more tracks than there are in the spine's fourth column (up to 153%, 22% of
the die over), where the engines' product logic stands, and it dropped the non-default rule on the
link_clk arms and taps there. Rerouted nets take detours through it, which also cost the link_clk tree
1.0 ns of insertion and 0.4 ns of skew between the tree stage and the routed layout.

What was not tried
------------------

A placement that spreads the engines' column, a repair that takes back a round that loses after its
reroute, and keeping release 1.2's pins (a table of them was written and reached global route with
-0.745 ns, within the noise of these runs) were not run to the end. The third revision's metal patch
was started on run 109's base and stopped before wiring: every load of the filtered LOCKN now stands
within 400 um of the patch, so its far copy has no load, and the place of
the buffers between the two copies is undefined. CI's layout lane leaves the patch out until it is
redone. The second revision, the hand-off views and the sign-off command were not run on any of these
bases.
