094 to 098: spare cells in the base
===================================

Release 1.2 puts a pool of spare cells into the base (Sweetflag-DPB implementation plan, Spare cells).
The spare stage runs after global placement, so every run here starts from the global placement of
release 1.1, which is byte for byte the same, and rebuilds the stages from the spares on. Each run is a
full base to GDS with the route checks, on 8 layout threads.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 10 14 10 12

   * - run
     - change
     - setup, global route
     - setup, routed
     - link_clk insertion / skew
     - packer loop
     - spare cells
   * - 089
     - release 1.1, no spares
     - +0.088
     - +0.198
     - 4.001 / 0.461
     - 2.782
     - \-
   * - 094
     - 54 modules of 18 cells; the second flop of a module on the next clock among the 300 nearest
       registers
     - -1.130
     - -0.204
     - 4.394 / 0.562
     - not run
     - 972, 8,716 um2
   * - 095
     - both flops on the clock of the registers within 100 um, a second clock only where ten of its
       registers are there
     - -0.248
     - +0.011
     - 4.184 / 0.592
     - 2.647
     - 972
   * - 096
     - the packer loop's aim kept in the repairs after the tree and on the global routes
     - -0.555
     - -0.263
     - 4.094 / 0.498
     - 3.697
     - 972
   * - 097
     - the reviewed mix: second sizes, ``buf_4``, a diode, 19 cells a module
     - -0.329
     - -2.904
     - 4.142 / 0.569
     - not run
     - 1,026, 10,743 um2
   * - 098
     - each site moved to the emptiest module-sized box within 40 um of its grid point
     - +0.027
     - +0.146
     - 4.234 / 0.454
     - 3.687
     - 1,026

Setup is the worst functional slack at ss in ns, from the global-route stage and from the routed
timing on the flow's extraction. The clock figures are ``make clock-report-routed`` at the late derate,
and the packer loop is ``flow/loop_timing_routed.tcl`` on the extracted wires.

Run 094: spare flops far from their clock
-----------------------------------------

The first rule gave a module's second flop the next most common clock among the 300 nearest registers,
so that a region where two domains meet would have a flop of each. It put 29 flops on ``pix_clk`` and
14 on ``hclk``, many of them hundreds of microns from any register of that clock. The tree builder
reached out to them. With placement parasitics the mean arrivals after the tree rose from 3.226 to
3.464 ns on ``link_clk``, 3.370 to 3.919 on ``pix_clk`` and 3.228 to 3.399 on ``hclk``. The AHB port
budgets count from the ``hclk`` mean, so the bound on ``hresetn`` to the configuration loads'
synchronizers lost its margin::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_parser.u_config_load.u_alive_sync.stage[0]$_DFF_PP0_
                             11.000   15.489 v input external delay
                                      20.745   data arrival time
                             20.259   20.259   max_delay
                                      -1.130   slack (VIOLATED)

The routed base still missed it by 0.204 ns, and ``link_clk`` rose to 4.394 ns and 0.562 ns. The rule
now counts the registers within 100 um of a site: both flops take the clock of most of them, and the
second takes another clock only where ten or more of its registers are there too. In run 095 the mean
arrivals stayed within 0.05 ns of release 1.1's (3.267, 3.376 and 3.228 ns).

Runs 095 and 096: the packer loop
---------------------------------

Run 095 met setup by 0.011 ns, but the packer loop fell from 2.782 to 2.647 ns, which the release must
not do. Its report shows where the loop loses time::

    u_packer.phase[1]$_DFF_PP0_/CLK     clock network delay  3.84
    u_packer.slot_left[7]$_DFF_PP0_/CLK clock network delay  3.48
                                                             2.65   slack (MET)

Release 1.1's loop has the same 0.36 ns of skew between its registers. Placement aims the loop at
5.98 ns, the period less the plan's 3.0 ns margin and the uncertainty, but from the tree on the repairs
read only the functional constraints and no longer see the aim. Run 096 keeps the aim through the
repairs after the tree and on the global routes, and the loop came back to 3.697 ns, above the plan's
margin for the first time since release 1.0. The engines' product paths then missed by 0.263 ns on
0.36 ns of skew between ``u_engine_regs`` and engine 6, which the routed repair did not mend.

Runs 097 and 098: where the modules land
----------------------------------------

Run 097 took the module mix that the plan's review asked for (Sweetflag-DPB design review record,
Review of the spare-cell pool, P1 and P4). Global route read -0.329 ns on engine product paths, the
routed repair kept -0.30 ns, and the routed repair's third round then changed 4,159 cells and routed
9,523 nets again, after which the engines missed by 2.904 ns. Nothing in the change touched the engines'
logic or constraints. The modules stood on their grid points, and on the spine those points lie in the
engines' product logic, which the legalizer pushed aside for each module's 186 um2.

Run 098 moves each site, before the cells go in, to the emptiest module-sized box (40 by 20 um) within
40 um of its grid point, clear of the macros' halos, counting the cells of global placement in 10 um
bins. Global route then read +0.027 ns and the routed base +0.146 ns, with ``link_clk`` at 4.234 ns and
0.454 ns and the packer loop at 3.687 ns. The floorplan check passed every rule::

    utilization: 1171601 um2 of cells over 2120593 um2 placeable, 55.2%
    scan: 15357 flops in 32 chains of 426 to 495
    spares: 54 modules, 1026 cells
    spares: register to nearest module, median 134 um, 99% 268 um, farthest 338 um
    10576 passed, 0 listed, 0 failed

Global route left no gcell edge short of tracks and 3,652 edges over the reserve after its repair
(1,266 in release 1.1), and detailed routing closed with no violation. Its equivalence copy first failed
(``unmatched-registers``), because each spare flop drives the next scan input. The copy for the check
now leaves the spares out and joins each chain across them, and the routed netlist is then proved equal
to the synthesized one register by register.

Not run here: sign-off, the scan shift, the port traces and the hand-off views, which ``make signoff``
runs on the same flow (run 101). The global placement is shared, so these runs say nothing about how the
spares would steer a new placement.
