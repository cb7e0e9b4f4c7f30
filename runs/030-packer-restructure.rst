030: packer rebuilt so that the split-at-any-pixel ECO fits
=============================================================

Run 025 showed that the ECO as first written adds 594 cells to the packer against a limit of 150.
Most of them were the per-pixel slot offset of the assembly stage (about 440 cells), which a split
inside a group of four needs because each group's lanes then fall into two slot quads of the right
half. The rest of the problem lay outside the packer. The base packer gave every pixel its lane's
parity as bank bit 0, a constant that synthesis folded into the queue, so an odd left width would have
changed logic in the frozen queue.

We rebuilt the base packer so that it already carries that logic, driven by the configuration. The lane
of the split pixel, ``split_lane`` = WL mod 4 in split mode and 0 in normal mode, comes from the
active-width copy alone, with no enable that synthesis could fold. The assembly stage takes each
pixel's half, slot quad and lane within the quad from it (``pixel_right``, ``pixel_slot``,
``pixel_lane``), the left half's last pixel is marked on lane ``split_lane`` - 1, and the bank is
registered whole in ``pixel_bank``, parity included. The loop is as it was. The ECO patch
(``eco/split_any.patch``) now holds only the enable bit ``PACKER_CTRL[4]`` with its link copy and
read-back, the left group count (ceil instead of floor of WL / 4, which also moves the left half's
last group) and the straddle term that counts the last left group in the right half too.

At every width the base supports, ``split_lane`` is 0 and the base behaves as before. The port
traces of the rebuilt base match those of the reference commit over all twelve bench runs::

    +test=workload: identical over 7719 pix_clk, 4824 hclk, 10420 link_clk
    +test=split: identical over 2157 pix_clk, 1348 hclk, 2913 link_clk
    +test=ahb: identical over 5428 pix_clk, 3392 hclk, 7327 link_clk
    12 passed, 0 failed

The new packer testbench (``tests/packer_split``) drives the packer alone over 60 widths (1 to 40,
14 fixed ones up to 4096 and 6 drawn at random), all four packings and random byte counts, with three
lines per setting from a link reset, and checks every pixel's bank, row and last flag against the
slot rules of the specification. The base passes at the widths it supports and in normal mode, the
patched copy passes at every width with SPLIT_ANY set, and the base with SPLIT_ANY set fails::

    make packer-split        PACKER PASS: 881244 pixels in 936 lines
    make packer-split-eco    PACKER PASS: 1091088 pixels in 1440 lines
    make packer-split-bad    mismatch: width 1 split 1 packing 0 x 0: bank 11 row 511 last 1, expected 0 0 1
                             PACKER FAIL: 2574 mismatches over 1091088 pixels in 1440 lines

Seeds 2 to 4 pass on both copies too. The bench also passes on the packer of commit 69fee3b, before
the restructure, and with SPLIT_ANY set on that packer with the trial patch of run 025.

Both copies of commit 14d77e1 were synthesized whole by ``make eco-trial``, seven engines, slow corner,
and timed unplaced against the full period, as in run 025. The column before the restructure is the
netlist of commit 69fee3b with the same timing script. The packer alone was also synthesized with
constraints for its two clocks only, as the cleaner count of what the ECO adds.

===========================================  ============  ============  ============
                                             before        base          ECO
===========================================  ============  ============  ============
packer cells, whole top (``u_packer``)       4,895         5,535         5,445
packer cells, packer alone                   4,528         5,144         5,164
packer flops                                 1,184         1,196         1,198
loop slack, unplaced                         4.287 ns      4.363 ns      4.413 ns
``left_remaining`` to ``slot_right``         4.943 ns      4.825 ns      4.794 ns
assembly stage slack, unplaced               2.633 ns      2.068 ns      2.129 ns
queue cells behind stored bank bit 0         14            149           132
whole top cells                              90,257        92,715        90,203
===========================================  ============  ============  ============

The restructure costs the base about 620 cells (616 alone, 640 in the whole top) and 12 flops in the
packer, the low bank bit of each pixel. The ECO then adds 20 cells
and two flops to the packer synthesized alone. In the whole top its packer came out 90 cells smaller
than the base's, and the top 2,512 cells smaller, so those figures show how far synthesis moves
between runs and not the ECO. The loop's worst path still runs from ``phase`` through the group count
to a step select (15 cells in the base, 13 in the ECO). The assembly stage's worst path now runs from
``unpack_position`` through the left-end compare, the straddle and the right group select to
``pixel_bank``, 18 cells, and keeps 2.07 ns.

In the base netlist the queue's stored bank bit 0 now depends on the twelve packer registers of that
bit and on ``write_column``, the same inputs as in the ECO netlist and as bits 1 to 3. Its cone
differs by 17 cells between the two netlists, about what bits 1 to 3 differ by (11 to 17 cells), which
the patch does not touch either. The ECO therefore needs no change in the queue.

The sign-off function checks pass on the rebuilt base (``make function``): all bench runs, coverage,
and mutants with 26 of 30 and 16 of 20 caught, the same survivors that the testbench notes explain.
``make xcheck`` and ``make test-engines`` pass too.

Not checked: the placed and routed base, where the assembly stage will lose slack to wires, and the
ECO as a script on the routed database. The full testbench still has no run with SPLIT_ANY set, and
the ``ahb`` case expects bit 4 to read 0. The patched copy's traces match the reference over the
other eleven runs, and ``ahb`` differs as in run 025::

    +test=ahb: traces differ (5428 pix_clk, 3392 hclk, 7327 link_clk; bench: BENCH PASS / BENCH FAIL ahb: 2 errors)
      hclk cycle 65:
        reference 1325000 00000003 1 0 0
        candidate 1325000 00000013 1 0 0

Equivalence, scan and sign-off were not run. ``make lint`` fails, as it did before this change, on
timescale and latch warnings from the cell stand-ins in ``tests/models``; the packer itself lints
clean.
