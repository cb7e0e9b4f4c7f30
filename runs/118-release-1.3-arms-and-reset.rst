118 to 125: release 1.3's base with its frame start mends, link_clk arms and a link reset trunk
===============================================================================================

Run 114 left release 1.3's base with 0.747 ns of link_clk skew, -0.378 ns of setup, the link reset's
recovery 0.326 ns short and one clock pin over the slew limit, and the second revision stopped in its
cone matching. These runs mend the cone matching, find where the skew comes from, give the link reset
a structure of its own, and lay out the RTL with the two frame start mends once, with the second and
third revisions on that base. Layout runs use 8 threads (6 and 4 for the revisions beside a sign-off).

.. list-table::
   :header-rows: 1
   :widths: 7 10 45 19 19

   * - run
     - commit
     - change
     - setup, sign-off engine's wires
     - link_clk, late derate
   * - 114
     - 8bb12ca
     - as left by the last session's runs
     - -0.378 ns, TNS -9.07 ns, 1 limit violation
     - 4.439 / 0.747 ns
   * - 118
     - 2f3fd5f
     - second revision on run 114's base, cone matching confirmed on a second seed
     - base's
     - base's
   * - 119
     - trial
     - run 114's RTL, a link reset trunk and one delay cell on the early arm
     - -0.527 ns, 20 limit violations
     - 4.258 / 0.447 ns
   * - 120
     - 21de4eb
     - release 1.3's RTL with the frame start mends, the same trunk
     - -1.235 ns on the global routes
     - not routed
   * - 121
     - 684fa14
     - a middle arm, each reset branch as a tree, delay cells chosen again routed
     - -0.353 ns, TNS -2.42 ns, no limit violation
     - 4.253 / 0.408 ns
   * - 127
     - ed7ff47
     - input port buffers held through the placement repair
     - -0.359 ns, TNS -2.60 ns, 8 limit violations
     - 4.332 / 0.331 ns

Where the skew came from
------------------------

On run 114's routed base the clock report put its earliest and latest sinks in one engine, and the
arrival of every subtree root shows why. The roots' inputs lie within 0.3 ns of each other, but the
trees below them do not grow alike: every subtree on the east arm (the channels where the engines and
the write steering stand) ended 0.25 to 0.45 ns later than the west arm's::

    west arm   3.69 to 3.99 ns   taps of channels 0 to 3, gate copies of sections 0 to 3
    east arm   3.96 to 4.44 ns   taps of channels 4 to 6, gate copies of sections 4 to 6

Engine 0's kept gate copy (channel 4) drove its registers at 4.33 to 4.44 ns and its section 3 copy
at 3.69 to 3.74 ns, which is also the skew on the worst setup paths. The tree stage levels the subtrees
on placement estimates, where both arms end within 0.08 ns.

The global route stage now measures each arm's window of sink arrivals and gives the earlier arms one
delay cell at their input (``flow/clock_arms.tcl``), and the routed stage chooses again on the sign-off
engine's wires. In run 119 this alone took the routed skew to 0.447 ns and the insertion to 4.258 ns.
Its west arm, which then carried the middle channel too, left 20 clock pins at 0.76 to 0.80 ns of
slew. The middle channel now has an arm of its own. In run 121 the global routes chose clkbuf_2 for the
west arm and clkdlybuf4s15_2 for the middle one, and the routed wires kept both::

    routed eco: link_clk west arm, 6682 sinks from 3.870 to 4.091 ns, 0.12 ns of it in its delay cell
    routed eco: link_clk middle arm, 2280 sinks from 3.994 to 4.237 ns, 0.32 ns of it in its delay cell
    routed eco: link_clk east arm, 3007 sinks from 3.845 to 4.253 ns, 0.00 ns of it in its delay cell

A first version of the routed choice counted an antenna diode on the west arm's net as a sink (1.65
ns) and asked for 1.14 ns of delay there. Only registers and SRAM clock pins count now.

The link reset
--------------

The placement repair buffered the link reset's 979 pins as one tree from the synchronizer at the
southwest corner, 33 buffers in series to the engines' write requests. The clock tree stage now builds
a trunk like a clock's, up the west channel and along the spine with a branch at every channel. In run
120 the repair still chained one branch's pins through 20 buffers, and recovery missed by 1.13 ns on
the global routes at the packer. Each branch now feeds a tree that halves its pins along the longer
side of their box down to groups of 48. On run 121's base recovery holds, and the asynchronous group
reads the same worst slack as link_clk.

Run 121
-------

Global routing asked for 2,133 edges over the reserve before repair (2,282 in run 114) and read
-0.319 ns. Routed (``make route``)::

    route check: pass  setup slack -0.353 ns on link_clk in func, listed in signoff/pending
    route check: pass  setup slack 1.296 ns on pix_clk in func
    route check: pass  hold slack 0.077 ns on all path groups in func
    insertion_ns      4.253  (limit 4.500)
    skew_ns           0.408  (limit 0.600)

About 30 endpoints still miss, all of them engines' colour products::

    -0.353  gen_engine[*].u_engine.offset_value[*][*]/Q -> gen_engine[*].u_engine.product[1][0][25]/D
    -0.306  gen_engine[*].u_engine.offset_value[*][*]/Q -> gen_engine[*].u_engine.product[1][0][24]/D
    -0.083  gen_engine[*].u_engine.product[*][*][*]/Q  -> gen_engine[*].u_engine.rounded[1][15]/D

The stage's first repair round on the sign-off engine's wires resized 157 cells, and the 334 nets
routed again took setup to -2.948 ns with 86 limit violations, so the stage kept the state before it.
Run 122 tried that round with sizing alone. The round had added no buffer for setup, so it would have
repeated run 121, and it was stopped.

Second and third revisions
--------------------------

The cone matching now takes a base net for a second revision net only when a second seed's patterns
agree as well, and judges the patched base on a third seed. On run 114's base (run 118) all 37
registers behind the patch agreed in 29 s, and a patch with one rewired pin left out failed as it
must. That layout added 239 cells by the sign-off command's count, 164 of them from the patch's repair,
which also worked on the base's own misses. The repair now sizes before it buffers (136 cells on the
same patch). On run 121's base the second revision adds 77 cells and removes 16 (run 124)::

    eco cones: 66 gates and 2 registers to add, 22 nets take new drivers, 14 register pins rewired
    eco repair: 9 cells added and 16 resized

Its frozen except list named release 1.2's cells, so it was renewed from run 124's comparison, and
``--only frozen`` then passed 7 of 7. The third revision's metal patch wires 15 spare gates and 3
spare flops on run 121's base (run 125). Both route with their route checks passing, at the base's
setup. Their routed port traces (12 of 12 identical each), equivalence with their RTL, scan shift through
all 32 chains and pin order pass, and the third revision's masks differ from the base's in metal and via
layers alone.

The sign-off command on run 121's base
--------------------------------------

``signoff run signoff/dpb.toml`` on run 121's base (run 123, the pending rows of run 121) ended::

    SIGNOFF FAIL dpb (not signed off): 27 passed; failed: electrical, record; open: slack; not applicable: frozen, rebuilt, levels, faults
    fail port_buffers: 1 ports meet logic with no buffer or pad between: link_rst_n
    fail setup/func/ss_100C_1v60: -0.35332 ns (at least 0), gen_engine[4].u_engine.offset_value[0][3]$_DFF_P_/Q to gen_engine[4].u_engine.product[1][0][25]$_DFF_P_/D; 27 of 35177 endpoints miss, by 2.425 ns in all
    fail synth_cells: 94793, recorded as 92703 (within 1.85e+03)

Crossings passed 18 of 18 with the frame start mends' entries, and the clock, slew, recovery, DRC and LVS
groups passed. The record group compares with release 1.2's runs/signoff.csv, and the synthesized cell
count, up by 2,090 with release 1.3's mends, was not yet listed. It is now, with the other record rows
at run 123's figures.

The unbuffered port came from the placement: global placement had put a buffer on ``link_rst_n``, and
the placement stage's timing repair took it out, so the pin met the synchronizer's test select
directly. Run 126 held every input port's buffer for good from the placement stage on. That held the
buffers of ``hresetn`` and ``link_rst_n`` at their first size, and the resets of the register copies
missed recovery by 1.59 ns on the global routes, so it was stopped there. From commit ed7ff47 the
buffers are held through the placement stage's repairs only (run 127).

The own checks of run 121 were first run with the layout stages marked as done, and the scan shift and
the routed equivalence then read netlists of the day before: the equivalence check could not pair the
new RTL's registers and ended undecided. Run again on run 121's netlists, the scan shift passed through
all 32 chains (563 shift cycles) and the routed netlist was proved equal to the synthesized one. The
routed port traces (12 of 12 identical), pin order and floorplan rules (55.9% utilization) had read run
121's files.

Run 127
-------

The flow of commit ed7ff47 from placement on (run 127, a build of its own) keeps ``link_rst_n``'s
buffer. Its global routes read -0.520 ns, and routed::

    routed eco: state 1 on the sign-off engine's wires, 8 limit violations, setup -0.359 ns, total -2.596 ns
    routed eco: state 2 on the sign-off engine's wires, 36 limit violations, setup -1.856 ns, total -67.910 ns
    insertion_ns      4.332  (limit 4.500)
    skew_ns           0.331  (limit 0.600)

The eight pins over the slew limit are the ``pix_clk`` east arm's far loads and the transmitter's clock
gate (0.84 to 0.90 ns), one net of the pixel queue (0.93 ns) and an antenna diode, against 0.75 ns.
Run 121 had none there, so the placement moves them from run to run. The route checks pass with setup
listed.

Not done
--------

Setup stays listed in signoff/pending, with the port buffer and the record group. Run 127's slew pins are
not listed. The sign-off command did not run on run 127, nor on the second and third revisions, and their
hand-off views, the third revision's mutants and base-bad case did not run. No ``make signoff`` from a
clean checkout ran on these commits.
