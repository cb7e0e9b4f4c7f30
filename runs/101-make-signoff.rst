101: make signoff of release 1.2
================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 69c65f3 with an empty
``build/``. It rebuilt the three revisions from the RTL to GDS, ran the project's own checks and the
hand-off views of each, and then every check of the sign-off command on the base, the second revision
and the third revision in turn. It took 145 minutes and exited 0. The base's routed DEF is
byte for byte that of run 098, and the second and third revisions' layouts are those of runs 099 and
100, so those runs' figures stand.

Base
----

Every own check passed::

    clock tree report: PASS link_clk insertion 4.234 ns, skew 0.454 ns at the late derate over 11869 sinks
    route checks: PASS
    utilization: 1171601 um2 of cells over 2120593 um2 placeable, 55.2%
    spares: 54 modules, 1026 cells
    spares: register to nearest module, median 134 um, 99% 268 um, farthest 338 um
    SCAN PASS: 32 chains, 559 shift cycles
    equivalence synth: exit 0 after 30 s
    equivalence routed: exit 0 after 4 s
    12 runs, 12 identical, 0 differ, 0 not compared
    XCHECK PASS: 2197 samples, no unknown output
    pin order: PASS 713 signal pins, 2 supply nets

The pin order in the integration notes still holds, so the pins stand where release 1.0 put them. The
sign-off command passed all 29 groups that apply::

    PASS  slack        48 of 48 items passed, 411 s
    PASS  electrical   19 of 19 items passed, 405 s
    PASS  rtl          7 of 7 items passed, 1187 s
    PASS  lvs          10 of 10 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 2233 s
    figures: ... power_mw=277.49 period_ns=9.259 setup_slack_ns=0.14756 hold_slack_ns=0.086239 ...
    SIGNOFF PASS dpb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The spare cells needed no entry in the configuration: structure, equivalence, the RTL check, LVS and
the fanout limits all passed with them in place.

Second revision
---------------

``make eco-route`` patched SPLIT_ANY onto the base as in run 099: 84 cells from the patch and 22 from
its repair, 79 dead base gates reused and 22 removed, the two new flops on chains 8 and 30. Its own
checks passed::

    route checks: PASS
    SCAN PASS: 32 chains, 559 shift cycles
    12 runs, 12 identical (against the patched RTL)
    6 engines, eco_burst: pass, QUEUE PEAK 36
    7 engines, eco_burst: pass, QUEUE PEAK 36
    pin order: PASS 713 signal pins, 2 supply nets, the same in build/eco/flow/final.def
    PACKER PASS: 1091088 pixels in 1440 lines

The sign-off command passed all 30 groups that apply, the frozen check with the base's renamed gates of
the packer's old cones listed (run 099)::

    PASS  frozen       7 of 7 items passed, 524 s
            note: placement: frozen.except allows 114 changes
    PASS  rtl          7 of 7 items passed, 1251 s
    PASS  lvs          10 of 10 items passed, 1369 s
    SIGNOFF PASS dpb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

It counts 106 cells added, 22 removed and 39 resized, with setup at +0.146 ns and hold at +0.086 ns.

The routed DEFs' MD5 sums, for the next comparison: base 81058de06392b6e3ba5816839f509385, second
revision 307476d490bf8a16f20f996480889e8e, third revision 792611bf4576e6bdaf62a52278b4a489.

Release 1.1 against release 1.2
-------------------------------

Sign-off figures of run 089 (release 1.1) and run 101 (release 1.2), with the project's own figures of
the routed base:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - base 1.1
     - base 1.2
     - second 1.1
     - second 1.2
   * - setup slack, functional (ss)
     - +0.189 ns
     - +0.148 ns
     - +0.163 ns
     - +0.146 ns
   * - hold slack (ff)
     - +0.048 ns
     - +0.086 ns
     - +0.048 ns
     - +0.086 ns
   * - ``link_clk`` insertion / skew
     - 4.001 / 0.461 ns
     - 4.234 / 0.454 ns
     - the base's
     - the base's
   * - packer loop
     - 2.782 ns, 16 cells
     - 3.687 ns, 18 cells
     - 2.250 ns, 18 cells
     - 2.443 ns, 12 cells
   * - cells added by the ECO
     - \-
     - \-
     - 122
     - 106
   * - utilization of the placeable core
     - 55.0%
     - 55.2%
     - the base's
     - the base's
   * - power / IR drop (VDD, VSS)
     - 273.8 mW / 0.169%, 0.186%
     - 277.5 mW / 0.182%, 0.166%
     - 273.8 mW
     - 277.5 mW
   * - scan shift cycles
     - 555
     - 559
     - 556
     - 559
   * - sign-off groups passed
     - 29
     - 29
     - 30
     - 30

Third revision
--------------

``make metal-route`` wired the LOCKN filter from spares on the base as in run 100, and every own check
passed::

    metal patch: 18 spare gates and 3 spare flops wired, 3 loads moved, 34 nets routed again, 308969 cells as in the base
    route checks: PASS
    cells: 308969 in the base, 308969 in the change, the same in the same places
    layers that differ: 67/44, 68/20, 68/44, 69/20, 69/44, 70/20, 70/44, 71/20
    SCAN PASS: 32 chains, 559 shift cycles
    +test=metal_lockn           4304    2690  PASS / PASS         identical
    12 runs, 12 identical, 0 differ, 0 not compared
    pin order: PASS 713 signal pins, 2 supply nets, the same in build/metal/flow/final.def
    equivalence metal: exit 0 after 29 s
    base, metal_lockn: fails as it must
    limit_six: caught by metal_lockn  (and the five other changing mutants)
    wrapping: survives, as an equivalent must  (and the three other equivalents)

The changed layers are mcon, met1, via, met2, via2, met3, via3 and met4. li1 shows new wiring shapes,
the enclosures of new mcon vias, but every one lies inside a cell's own li1, so its mask does not
change.

The sign-off command passed all 30 groups that apply. The frozen check found the base layers, ports,
pins, pin order, outline and clock tree unchanged, and the equivalence check proved the routed netlist,
whose count registers are spare flops of other names, equal to a synthesis of the patched RTL::

    PASS  equiv        6 of 6 items passed, 348 s
    PASS  frozen       6 of 6 items passed, 606 s
    PASS  rtl          7 of 7 items passed, 1356 s
    PASS  lvs          10 of 10 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 2347 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 860, with no bound
    SIGNOFF PASS dpb-metal: 30 passed; not applicable: rebuilt, levels, faults, record

No cell was added, removed, resized or moved. The patch took the wires off 34 nets, and the router
moved 826 neighbouring nets as it routed them again, which is why sign-off counts 860 nets rerouted;
all of them stay on met1 to met4. Setup is +0.147 ns and hold +0.086 ns, the base's worst paths, and the
mutant check's one survivor in the filter is the equivalent that the testbench notes explain (bit 1 of
the count inverted).

The ``runs/signoff.csv`` that ``--record`` wrote holds the three revisions' figures.

Release bars
------------

``signoff run signoff/dpb.toml --release`` on the same build of the base (run 103) passed in 36
minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same with ``-D variant=metal`` on the third revision (run 104) passed in 36 minutes::

    PASS  frozen       6 of 6 items passed, 514 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpb-metal: 31 passed; not applicable: rebuilt, levels, faults

The second revision's release bars were not run.
