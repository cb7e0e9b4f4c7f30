100: the third revision in metal alone
======================================

The third revision wires the LOCKN loss filter from spare cells on the routed base, with no cell added,
moved or resized (Sweetflag-DPB implementation plan, The metal-only change). The stage was developed on
the base of run 094 and finished on that of run 098. Each trial below is the patch, the incremental
route and the flow's extraction and timing at ss, 4 layout threads.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - base
     - patch
     - result
   * - 094
     - gates nearest the state flop over two modules; the whole repeater tree of LOCKN moved to the
       filtered net and the status synchronizer taken back to the synchronizer's output
     - the synchronizer's Q drove 0.53 pF at 4.02 ns of slew, 1.6 mm to the status register;
       ``pix_clk`` setup -0.185 ns
   * - 094
     - only the logic loads move, found through the repeaters; the far ones through one ``buf_8``
     - setup +0.285 ns, but an ``a21oi_1`` read 4.22 ns of slew on a net to the next module and the
       far net 1.31 ns
   * - 094
     - the filter in one module, base signals from the nearest tap of their trees, the far copy through
       two ``buf_8``
     - every new net within its limits but the far stage, 0.81 ns at ``u_training._267_/A1``
   * - 098
     - the same with three ``buf_8``; second sizes in the modules
     - 0.91 ns on a 1.1 mm stage at ``spare_42_buf_8_0/A``
   * - 098
     - four ``buf_8``
     - setup +0.145 ns, hold +0.086 ns, no new slew or load miss
   * - 098
     - (sign-off's frozen check)
     - ``base_layers: 3 changes``: the router's antenna cure had put a diode in for a filler cell

The first trial showed that the status synchronizer must keep the wire that repair built for it, so the
patch now moves only the logic loads and leaves the repeater tree on the input. The trials on run 094's
base also showed that a gate of the smallest size cannot drive a net to the next module, which the
plan's review found at the same time, and that a signal is best taken from the nearest net of its
repeater tree, where the base's own buffers drive it.

The last trial passed the route checks but not the frozen check::

    fail base_layers: 3 changes: FILLER_310_4227 (sky130_fd_sc_hd__fill_4 gone ...), ANTENNA_107
    (sky130_fd_sc_hd__diode_2 new ...), FILLER_ANT_1 (sky130_fd_sc_hd__fill_2 new ...)

The detailed router cures the antenna violations that it leaves, with metal bridges and, where those
are not enough, with a diode in the place of a filler. The patch's route now cures them by bridges
alone, and the stage checks after the route as well as before it that every cell is as in the base.
With that, sign-off's checks on the same build passed::

    PASS  antenna      1 of 1 items passed, 163 s
    PASS  frozen       6 of 6 items passed, 202 s

On the base of run 098 the patch wires 18 spare gates and 3 spare flops, moves 3 loads and routes 34
nets again. ``make metal-masks`` compared the GDS with the base's, each layer whole where the wiring
differs. On the base of run 094 li1 differed by 0.030 um2, a via's enclosure outside its pin. On that
of run 098 only mcon, met1, via, met2, via2, met3, via3 and met4 differ, and the cells are the same in
the same places. ``make metal-masks-bad`` compares the second revision's GDS with the base's and must
fail::

    cells: 308969 in the base, 308986 in the change, DIFFERENT

The whole sign-off of the third revision, its equivalence with the patched RTL, traces, scan shift and
hand-off views ran in run 101.
