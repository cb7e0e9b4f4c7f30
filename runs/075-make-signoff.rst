075: make signoff of both revisions from a clean checkout
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a clean checkout of commit 219afc3, in
an empty build folder at the default thread counts (synthesis 4, layout 8). It took 1 h 59 min. The
base is the 1.45:1 layout of run 071 with the two clock delay cells of run 074, and the second
revision is the ECO stage on it. The base's sign-off passed every group. The second revision's
passed every group but one item of the RTL check, so ``make`` ended with an error there.

Base
----

::

    utilization: 1166980 um2 of cells over 2120593 um2 placeable, 55.0%
    global route: 491 gcell edges over the reserve
    global route: 2818 gcell edges over the reserve after repair
    route checks: PASS
    clock tree report: PASS link_clk insertion 4.735 ns, skew 0.499 ns at the late derate over 11790 sinks,
                       1 listed in signoff/pending
    SCAN PASS: 32 chains, 555 shift cycles
    equivalence synth: exit 0 after 37 s
    equivalence routed: exit 0 after 5 s
    TRACES PASS
    pin order: PASS 713 signal pins, 2 supply nets

    PASS  clocks       22 of 22 items passed, 1046 s
    PASS  rtl          7 of 7 items passed, 1407 s
    PASS  lvs          10 of 10 items passed, 1671 s
    PASS  drc          3 of 3 items passed, 2765 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dpb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Second revision
---------------

::

    eco patch: 102 cells added, 2 of them flops, 70 dead base gates reused
    eco patch: 18 dead base gates removed
    eco repair: 11 new buffers outside the packer region, 115 fill cells taken out beside them
    eco repair: 21 cells added and 58 resized
    route checks: PASS
    SCAN PASS: 32 chains, 555 shift cycles
    TRACES PASS
    pin order: PASS 713 signal pins, 2 supply nets, the same in build/eco/flow/final.def
    PACKER PASS: 1091088 pixels in 1440 lines
    7 engines, eco_burst: pass, QUEUE PEAK 36

    PASS  frozen       7 of 7 items passed, 641 s
            note: clock_tree: frozen.except allows 2 changes
            note: placement: frozen.except allows 102 changes
    FAIL  rtl          5 of 6 items passed, 2703 s
            fail registers: 380 of 13559 registers' next states differ from the RTL:
                 gen_engine[0].u_engine.rounded[0][0], ... and 375 more
    PASS  drc          3 of 3 items passed, 2828 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL dpb-eco (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels,
    faults, record

The RTL check's notes say that 1,692 registers of the RTL and 1,692 of the routed netlist found no
partner. All but 54 are the engines' ``product`` registers, which the netlist names as the RTL
declares them (``gen_engine[0].u_engine.product[0][0][0]``) and the check's RTL names in two
dimensions (``product[0][76]``); the rest are read scheduler registers. The 380 ``rounded``
registers are computed from ``product``, so with their inputs unpaired they read as differing. The
base's check on the same engines paired all 15,249 registers and left 1,472 points to its random
runs. On this revision the check read the RTL twice: as on the base, and 34 minutes later a second
time through an optimised read (``read_slang-optimised``) that the base's run never made, and the
unpaired names are those of the second read. The patch touches only the packer and the register
file, and these checks passed on the same revision: the command's ``equiv`` (routed netlist against
the resynthesized patched RTL, 6 of 6), its ``rtl`` items for outputs, clocks, resets and macro
inputs, and the port traces of the routed netlist against the patched RTL in all twelve bench runs.
We take this to be a fault of the command and list it in ``signoff/pending`` with a reason starting
with ``tool:``. The smallest own check that closes the chain is ``make equiv-eco``, which proves the
second revision's synthesized netlist equal to the patched RTL (commit f29d75e)::

    equivalence eco: exit 0 after 46 s

It uses the recipe and job file of ``make equiv-bad``, whose bad case fails, but has no bad case of
its own. ``make signoff`` now runs it with the second revision's checks (commit 55fc5d8), which this
run did not.

Figures
-------

=====================================  =========================  =========================
figure                                 base                       second revision
=====================================  =========================  =========================
verdict                                SIGNOFF PASS               SIGNOFF FAIL, RTL check
                                                                  (listed as a tool fault)
setup, worst (ss) / shift (ss)         +0.253 / +13.744 ns        +0.253 / +13.744 ns
hold, worst (ff)                       +0.054 ns                  +0.054 ns
packer loop, routed (ss)               2.995 ns, 17 cells         2.433 ns, 19 cells
bench runs, throughput                 12 of 12, 632.21 Mpix/s    12 of 12, 632.21 Mpix/s
coverage, lines / branches             99.48 / 98.62%             99.59 / 99.13%
mutants, all / control                 28 of 30 / 20 of 20        28 of 30 / 20 of 20
cells added / removed / resized        \-                         123 / 18 / 52
cells moved, nets routed again         \-                         84, 1,718
power, IR drop VDD / VSS               275.7 mW, 0.161 / 0.198%   275.7 mW, 0.161 / 0.202%
router violations, DRC, LVS            0, pass, pass              0, pass, pass
die, utilization                       2945 x 2037 um, 55.0%      the same
link_clk insertion / skew, late        4.735 / 0.499 ns (open)    the base's tree
=====================================  =========================  =========================

The packer loop figures come from ``flow/loop_timing_routed.tcl`` on the two routed databases of
this run (what ``make eco-loop`` runs). The port traces and the scan shift of the second revision
are ``make traces-routed-eco`` and ``make eco-scan-sim``, both run by ``make signoff``.

The hand-off views of both revisions were written (``make handoff`` and ``make handoff-eco``), and
``runs/signoff.csv`` was renewed from this run. Not run here: ``signoff run --release`` (run 077).
