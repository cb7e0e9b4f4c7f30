099: the second revision on the spare base
==========================================

``make eco-route`` patched SPLIT_ANY onto the routed base of run 098, the first base with spare cells.
It needed three changes to the ECO's stages and configuration, all from what the base's new netlist
does to them.

The cone matching first stopped at once::

    eco cones: the second revision lacks 108 base registers, such as spare_0_sdfrtp_1_0

The spare flops have no register in the RTL, so the matching now leaves names that begin with
``spare_`` out of the base's registers. The patch then went in: 84 cells added, 2 of them flops, 79
dead base gates reused and 22 removed. Its repair left one input at 2.41 ns of slew::

    remap56565/B                            0.75    2.41   -1.66 (VIOLATED)

``remap56565`` is a base gate that synthesis named and repair restructured. The patch reuses it for a
new gate and places it in the packer region, but the repair only frees the packer's own cells, which it
knew by their ``u_packer.`` names, so the gate and its net were held. A reused gate now joins the
packer's group, and the repair frees the cells of the group as well. After the fix the worst slew pin
of the second revision is the base's own (0.71 ns, met), and the route checks pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run 086)
     - run 099
   * - cells added by the patch and its repair, by sign-off's count
     - 122
     - 106 (84 and 22), and 2 antenna diodes
   * - setup, functional, routed (sign-off)
     - +0.163 ns
     - +0.146 ns
   * - hold
     - +0.048 ns
     - +0.086 ns
   * - packer loop after the ECO
     - 2.250 ns, 18 cells
     - 2.443 ns, 12 cells

The frozen check needs the base cells that the patch may move or remove. In release 1.1 those were
the packer's own cells and two repair buffers. On the new base, repair had restructured more of the
packer's old cones, and the patch reuses or removes 30 cells whose names do not start with
``u_packer.`` (``remap*`` and ``rebuffer*``). The second revision's configuration now names them, and
``signoff run signoff/dpb.toml -D variant=eco --only frozen`` passed on this build::

    PASS  frozen       7 of 7 items passed, 155 s
            note: placement: frozen.except allows 114 changes

The list is tied to the base's netlist, so a rebuilt base with other repair names would fail the check
until the list is renewed from the patch's log. The second revision does not draw on the spares
(Sweetflag-DPB implementation plan, What each region can take). Its whole sign-off ran in run 101.
