057: the split-at-any-pixel ECO as stages on the routed base
============================================================

The second revision (``eco/split_any.patch``) now lands on the routed base of run 045 without a new
placement. ``make eco-route`` applies the patch to a copy of the RTL, synthesizes it with the base's
script and settings, finds the logic patch against the base's routed netlist, applies it to
``build/flow/final.odb`` in two stages and then runs the base's own finish, extraction, routed timing,
GDS and routed checks on ``build/eco/flow/final``. The figures below come from commit 54a0107 with
``LAYOUT_THREADS=4``, unless another commit is named.

The patch is found by simulating both netlists on 4,096 random patterns that share the values of
registers and ports of the same name. Of the second revision's registers, 35 changed in the packer
and two are new::

    left_last_group[0..11], split_start[0..10], slot_right[0..10], rdata[4]
    new: held_split_any (hclk), split_mode_any (link_clk)

Where a changed net has a base counterpart with SPLIT_ANY clear, it takes that net's loads (22 nets),
and the rest of each cone is copied from the new netlist (13 register pins rewired). The copy is
checked against the new netlist on a second set of patterns, and ``make eco-cones-bad`` shows that
check failing when one rewired pin is left out::

    eco cones: 37 of 37 registers behind the patch agree on a second seed
    eco cones: u_packer.split_start[9]$_DFF_P_/D left on u_packer._03233_ for the check
    eco cones: 1 registers differ on a second seed, such as u_packer.split_start[9]

The layout stages then report::

    eco patch: 102 cells added, 2 of them flops, 70 dead base gates reused
    eco patch: 16 dead base gates removed
    eco patch: u_packer.held_split_any$_DFFE_PN0P_ on hclk, ahead of u_packer.held_out_ctrl\[3\]$_DFFE_PN0P_
               in chain 31, clock net clknet_leaf_58_hclk
    eco patch: u_packer.split_mode_any$_DFFE_PP0P_ on link_clk, ahead of u_packer.position\[4\]$_DFF_PP0_
               in chain 6, clock net clknet_leaf_79_link_clk_tap_1_1_net
    eco patch: 332 nets routed again
    eco repair: routed before repair, packer loop 0.062 ns, link_clk -0.703 ns, worst -0.703 ns
    eco repair: 10 cells added and 23 resized
    eco repair: 98 nets routed again after repair

Chains 6 and 31 grow to 492 and 471 flops, and the stage writes the chain table that the scan shift
reads (``build/eco/flow/9_patch.chains``). On the layout of commit 92d2c7b, ``make eco-scan-sim``
shifted a pattern through all 32 chains of the routed netlist (``SCAN PASS: 32 chains, 556 shift
cycles``, 15,251 scan flops), and ``make eco-scan-sim-bad`` failed on the copy with two scan inputs
swapped. The shift passed again on the final layout. Of the 16 removed gates, 15 are the packer's and one is ``rebuffer71528``, a repair buffer
of the base on the old ``slot_right[0]`` cone. The router's first pass
after the patch left 610 violations and its second none, and after the repair 271 and then none. It
mended the antenna faults of both rounds with five jumpers.

=======================================  ========================  ========================
routed, flow's own extraction            base (run 045)            ECO
=======================================  ========================  ========================
setup, link / pix / hclk (ss)            +0.060 / +0.349 / +1.129  +0.060 / +0.346 / +1.110
hold, all groups (ff)                    +0.107 ns                 +0.107 ns
setup and hold in shift mode             +13.429 / +0.107 ns       +13.429 / +0.107 ns
packer loop setup (ss) / hold (ff)       2.600 / 0.268 ns          0.998 / 0.267 ns
router violations, unrouted nets         0, 0                      0, 0
cells added / reused / removed           \-                        112 / 70 / 16
=======================================  ========================  ========================

The loop figures come from ``make eco-loop``, on the extracted wires of both layouts. The worst
link_clk path is still the base's, into ``gen_engine[2].u_engine.output_sum[1][14]``, and no packer
path is among the five worst of link_clk. The recovery of the packer's hclk registers from hresetn
keeps +0.82 ns against +0.83 ns on the base.

The sign-off command's logic group (``signoff run signoff/dpb.toml -D variant=eco --only logic``)
ran on the layout of commit 92d2c7b, the same patch before the last slew repair, and passed every
check::

    PASS  structure    7 of 7 items passed, 93 s
    PASS  crossings    17 of 17 items passed
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  frozen       7 of 7 items passed, 452 s
    PASS  rtl          7 of 7 items passed, 1253 s
    figures: cells_added=107 cells_removed=16 cells_resized=21 cells_moved=76 nets_rerouted=684

The frozen check found the ports, pins, pin order, outline and clock tree unchanged, and took the
92 placement changes and the two new clock sinks under the named exceptions. The 76 moved cells include
the 70 reused gates, which are placed again. The crossing of SPLIT_ANY into the
link domain is its own qualified entry. The rtl check proved all but 1,459 of 46,848 points, which
rest on 20,000 random cycles. They lie in the engines and the link lanes, and none in the packer.

On the final layout the frozen check was run again (``--only frozen``) and passed, 7 of 7::

    figures: cells_added=112 cells_removed=16 cells_resized=21 cells_moved=76 nets_rerouted=717

The timing group (``--only timing``) on the layout of commit 92d2c7b passed parasitics, slack (48 of 48) and
corners, and failed electrical::

    FAIL  electrical   17 of 19 items passed, 1269 s
          fail slew/func/ss_100C_1v60: 3 pins over; worst u_packer._04759_/Y 0.8543 ns (at most 0.75)

The setup repair had downsized that base gate from o21ai_2 to o21ai_0. The repair stage now repairs
slew once more after the setup repair, with a 10% margin, which added five buffers (commit 54a0107).
The timing group was stopped there, before its clock, constraint and exception checks, to rebuild
the layout. On the final layout, ``--only slack,electrical`` ended with exit status 143 before it
gave a verdict, so neither check was judged there. The functional-mode reports that it had written at
ss, tt and ff show no pin over the slew or capacitance limit other than the SRAM address and mask
pins, which the configuration holds to the SDC's limit, and ``u_packer._04759_`` is no longer among
them.

The trials before this layout were not kept, and each left a fix in the stages:

* Copying every changed cone from the new netlist gave 164 new gates. A net that is one in only a few
  patterns also matched an unrelated net of the AHB write path, which made a -19.6 ns path into
  ``left_last_group``. Such rare nets are now copied rather than matched.
* Dead base gates taken for new ones brought the count to 100, but left where they stood, they
  stretched the carry chain over the 345 x 484 um packer region, and ``left_last_group`` missed by
  10.8 ns. Reused gates are now placed again with the new cells.
* A repair on global-route estimates found slew faults all over the base and inserted 175 buffers,
  so the repair moved to the extracted wires after a first detailed route.
* On the extracted wires the repair buffered a branch of the hresetn tree outside the packer, and the
  recovery of the packer's hclk registers fell to -0.66 ns. It also resized ``rebuffer71336``, a base
  repair buffer in the packer region, which the frozen check then failed as moved. The repair now
  holds every cell and net that is not the packer's own.

Not checked on the final layout: equivalence, the rtl check, crossings and structure, which ran on
the layout of commit 92d2c7b only, the sign-off command's slack and electrical verdicts, and the
timing group's clock, constraint and exception checks, which ran on neither layout.
Not checked at all: the bench, coverage and mutants of the second revision, the port traces against
its RTL, gate simulation, DRC and LVS, power and IR drop, the goals, and a whole sign-off run.

