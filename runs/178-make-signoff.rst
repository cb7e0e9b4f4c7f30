178 to 185: make signoff of release 1.3 from a clean checkout
==============================================================

Runs 178 and 179, CI from a clean clone of commit 49fa65d and the base's partial sign-off run with
``--record``, were cut off by a stop of the machine and left no result.

Run 180: the first make signoff
-------------------------------

``make -j3 signoff LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit f7d66a2 stopped
at once::

    make: *** No rule to make target 'build/flow/final.v', needed by 'traces-routed'.  Stop.

The final stage writes the routed netlist beside its database and DEF, but its rule named only those
two, so in an empty build folder no rule made it; every earlier build folder had it from a finished
layout. Commit 3d6bba6 names it among the stage's outputs, and the run began again in a new clone of
that commit.

The layout came out as run 172 to the last figure: the routed stage put clock pads on the same 15
engine product registers, split 61 and then 7 slow nets, took back its third round of setup repair
(-0.154 ns against +0.008 ns) and kept the state before it. The route checks passed (setup 0.008 ns
and hold 0.082 ns on link_clk, 0 router violations), link_clk had 4.197 ns of insertion and 0.570 ns
of skew, and the own checks of the base passed, the utilization (57.4%) as its listed miss. The
sign-off command's run on the base with ``--record`` ended::

    PASS  crossings    20 of 20 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 432 s
    PASS  electrical   19 of 19 items passed, 849 s
    PASS  slack        48 of 48 items passed, 864 s
    PASS  rtl          7 of 7 items passed, 1657 s
    PASS  lvs          10 of 10 items passed, 2292 s
    PASS  drc          3 of 3 items passed, 3624 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Meanwhile, with three jobs at a time, the third revision's mask comparison ran before that revision's
timing had made its report folder, and stopped the make::

    layers that differ: 67/44, 68/20, 68/44, 69/20, 69/44, 70/20, 70/44, 71/20
    make: *** [flow/metal.mk:42: metal-masks] Error 1

The comparison itself had passed (only metal and via layers differ); ``tee`` could not write its
report. Commit 27a43d7 makes the folder first. ``make eco-loop`` on run 180's two routed revisions
read the packer loop at 3.680 ns over 19 cells on the base and 1.287 ns over 22 after the ECO (hold
0.257 ns on both), as on runs 172 and 174.

Run 181: CI from a clean clone of commit 3d6bba6 (``.ci/run`` with an empty HOME) ended with both
lanes at exit 0 in 56 minutes beside run 180.

Run 182: make signoff
---------------------

``make -j3 signoff LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 27a43d7, with
an empty HOME, ran from 20:44 to 00:26 (3 hours 42 minutes), and make reported no error. Its routed
databases, DEFs, netlists, abstracts and Liberty views are those of run 180 byte for byte (the GDS and
parasitics differ only in their dates), and its second and third revisions' DEFs equal run 180's.

Own checks, all passed: on the base the floorplan and spares (the utilization, 57.4%, as its listed
miss), the link_clk tree (4.197 ns of insertion, 0.570 ns of skew over 12,241 sinks), the scan shift
through 32 chains (727 cycles), the routed equivalence, the port traces (12 of 12 identical), the pin
order, the repair runs and their four bad cases, both crossing simulations and their bad cases; on the
second revision the scan shift (729 cycles), equivalence, port traces, pin order, packer testbench
and extra bench runs; on the third the metal patch (19 spare gates and 3 flops wired, 3 loads moved,
36 nets routed again, 292,372 cells as in the base), the masks (only 67/44 to 71/20, mcon to met4,
differ), scan shift, equivalence, port traces, pin order, its new runs' failure on the base's RTL and
its hand-made mutants (6 caught, 4 equivalent); and the hand-off views of all three.

The sign-off command, one revision after the other::

    SIGNOFF PASS dpb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dpb-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dpb-metal: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - second revision
     - third revision
   * - setup, functional and shift (ss)
     - +0.0086, +13.493 ns
     - +0.0087, +13.476 ns
     - +0.0086, +13.493 ns
   * - hold (ff)
     - +0.0816 ns
     - +0.0817 ns
     - +0.0817 ns
   * - slew at ss, worst pin
     - 0.634 ns
     - 0.642 ns
     - 0.634 ns
   * - coverage, lines and branches
     - 99.5%, 98.3%
     - 99.6%, 98.7%
     - 99.5%, 98.3%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - synthesized cells
     - 93,650
     - 96,373
     - 95,197
   * - frozen
     - \-
     - 7 of 7
     - 6 of 6
   * - crossings
     - 20 of 20
     - 21 of 21
     - 20 of 20
   * - power, IR drop (VSS)
     - 282.2 mW, 0.208%
     - 282.3 mW, 0.208%
     - 282.3 mW, 0.208%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0

The third revision's mutant 19, bit 1 of the LOCKN filter's count inverted, survives its twelve
sign-off runs, as in run 157; no better test has been written for it. The record in
``runs/signoff.csv`` took the base's and the third revision's figures from this run; the second
revision's came out as in run 177.

Run 185: the release bars
-------------------------

``signoff run signoff/dpb.toml --release`` on run 182's base, in its folder, ended::

    PASS  drc          3 of 3 items passed, 3953 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record group compared the base's figures with those that run 182 wrote. The second and third
revisions' release bars were not run.

Run 183: CI from a clean clone of commit 27a43d7 (``.ci/run`` with an empty HOME) ended with both
lanes at exit 0 in 61 minutes beside run 182. The commits after 27a43d7 change only the record, the
runs table and the documents, which CI does not read. Run 184, CI from a clean clone of commit
e724b68 with those commits, ended with both lanes at exit 0 in 75 minutes beside run 185.
