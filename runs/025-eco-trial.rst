025: trial synthesis of the split-at-any-pixel ECO
==================================================

The ECO's RTL change is ``eco/split_any.patch``, applied to ``rtl/pixel_packer.sv``. It adds
``PACKER_CTRL[4]`` SPLIT_ANY, held on hclk (``held_split_any``, reset 0, read back) and copied to
link_clk with the other packer registers (``split_mode_any``, a name that the constraints' list of
crossing registers already matches). With the bit set in split mode, ``left_remaining`` starts at
ceil(WL / 4), so it counts every group that holds a left pixel. When WL mod 4 (``split_lane``) is not
zero, the last left group is also taken as a right group, so it advances both slot counts and the
right count starts at its row-aligned base with the pixels past the boundary in that group. The
compare of a pixel's position with WL is therefore split in two. The group part stays in the loop
as a decode of ``left_remaining``, and the lane part is a compare with ``split_lane`` after it.
In the assembly stage a right pixel takes slot (lane - split_lane) mod 4 of its group's quad. Its
lanes below ``split_lane`` belong to the quad before, and in the split group those lanes are left
pixels. The left half's last pixel moves to lane (WL - 1) mod 4 of group (HACTIVE - 1) div 8. With
the bit clear the packer behaves as before.

We took two copies of commit 7f879df, patched one, and synthesized both whole with the same script,
at the slow corner (ss_100C_1v60), with seven engines and with the loop aimed at 5.98 ns. Each
netlist was then timed against the full period with the functional constraints, that is the slow
corner, 5% derate, 0.278 ns of link_clk uncertainty, ideal clocks and no wire parasitics. This is
the unplaced-netlist figure of run 012, and the base gives the same 4.29 ns again. The ``eco-trial``
rule of ``tools/eco.mk`` repeats the whole run with ``eco/loop_timing.tcl``.

==========================================  ==============  ==============
                                            base            ECO
==========================================  ==============  ==============
loop slack, unplaced netlist                4.287 ns        4.461 ns
worst loop path                             phase to        phase to
                                            slot_left,      position,
                                            13 cells        14 cells
worst loop slack into ``slot_right``        4.459 ns        4.517 ns
``left_remaining`` to ``slot_right``        4.943 ns        4.840 ns
packer cells (``u_packer``)                 4,895           5,489
packer flops                                1,184           1,186
packer area, synthesis report               50,471 um2      53,058 um2
==========================================  ==============  ==============

Both worst paths run from the phase through the group count to a step select, and the ECO changes
neither. The only loop path that the new compare lengthens is ``left_remaining`` to ``slot_right``,
and it lost 0.10 ns. The loop's own spread between syntheses is about as large, since a second
ECO netlist that differs only outside the loop gave 4.533 ns against 4.461 ns. The three paths,
shortened::

    base  u_packer.phase[1]$_DFF_PP0_/Q  ...  13 cells  ...  u_packer.slot_left[4]$_DFF_PP0_/D
          4.39   data arrival time
          4.29   slack (MET)
    ECO   u_packer.phase[1]$_DFF_PP0_/Q  ...  14 cells  ...  u_packer.position[4]$_DFF_PP0_/D
          4.23   data arrival time
          4.46   slack (MET)
    ECO   u_packer.left_remaining[7]$_DFF_PP1_/Q  ...  12 cells  ...
          u_packer.slot_right[0]$_DFF_PP0_/D
          3.85   data arrival time
          4.84   slack

The 3.0 ns margin is therefore not what limits the ECO. On the routed base the compare will be
added without resizing the loop around it. That costs a gate or two on the ``left_remaining`` side,
which had 0.65 ns more slack than the loop's worst path before placement. The loop is then still
limited by the base's phase path, which keeps 3.58 to 3.70 ns placed (runs 014 to 020). This is an
estimate until the ECO is run on the database.

The cells are the problem. The specification allows the ECO at most 150 cells and the plan expects
about 80 gates, but synthesis adds 594 to the packer. Most of them sit outside the loop. When WL mod
4 is not zero, the four lanes of one input group fall into two slot quads of the right half, and
every third group spans two dozens of slots, that is two pairs of rows. Each of lanes 0 to 2
therefore needs its own row, bank and parity select. In a scratch run of the packer alone, with
constraints for its two clocks only, the growth splits as follows:

==============================================  ========  =========
packer alone                                    cells     added
==============================================  ========  =========
base                                            4,524
registers, configuration and the loop decode    4,693     169
the per-pixel slot offset                       5,133     440
the bank parity                                 5,163     30
==============================================  ========  =========

The bank parity is the second problem, and it lies outside the packer. The base packer gives every
pixel its lane's parity as bank bit 0, a constant. Synthesis folds it across the border, so in the
base netlist the queue's stored bank bit 0 depends on ``u_queue.write_column`` alone. When WL is
odd (``HACTIVE`` mod 4 is 1 or 2, as in the plan's 1366-pixel example), the right half's pixels need
the other parity. In the ECO netlist the same queue bits depend on 40 packer flops, and the queue's
area grows from 130,147 to 133,299 um2 (129,876 um2 in the copy without the parity logic). Such an
ECO changes logic in the queue, which the specification freezes. Before the base placement is
frozen, the base should carry bank bit 0 from the packer as a real signal, for example from a kept
register per pixel, and either hold the per-pixel offset logic behind the reserved bit or plan for
more than 150 cells.

Outside the packer, cell counts are not comparable between these syntheses. The whole design went
from 90,257 to 92,381 cells, but the copy without the parity logic gave 89,325, and modules that the
patch does not touch moved by several hundred cells. The flop count grew by exactly the two new
flops (15,237 to 15,239), and the whole top still meets the synthesis estimate of the link clock.

A scratch testbench (not kept) drove the patched packer alone over 20 widths from 9 to 4095 pixels
in all four packings, with random byte counts per cycle, and checked the bank, row and last flag of
600,144 pixels against the slots of the specification. None differed, over three seeds. The base
packer fails the same bench with SPLIT_ANY set (25,452 mismatches), and both pass it with the bit
clear at the widths that the base supports. The port traces of the patched RTL match the base over
eleven of the twelve bench runs. The ``ahb`` run differs as expected, because its case writes
``PACKER_CTRL`` = 0x13 and expects the reserved bit to read 0.

Not checked: the ECO on the routed database, with placement, parasitics, hold and the real added
delay. Also not checked are the full testbench with SPLIT_ANY set (no case sets it, and the ``ahb``
case needs an ECO version), the queue's occupancy for the ECO's split, the reader at odd half widths,
equivalence, scan and sign-off.
