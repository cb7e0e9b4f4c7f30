032: synchronizer first stages kept clean from placement on, and a slew margin after routing
============================================================================================

Sign-off failed one Gray bit of the fill-level synchronizer in runs 027 and 029::

    fail  synchroniser/u_steer.u_fill_left.gray: ...gen_bit[3].u_sync.stage[0]: stage 1 of 2 must
          feed one flip-flop of its own clock and nothing else

We followed the first stages' output nets through the stages of the last build. The chain stitching starts
from a netlist that is already buffered, because timing-driven global placement keeps the buffers that it puts
in (``GPL-0100 Timing-driven iteration at 208, virtual: false``). After global placement three first stages
drove a buffer, and after stitching one of them also drove a scan output::

    u_ahb_regs.gen_training_sync[0].u_sync.stage[0] -> rebuffer3919/A
    u_steer.u_fill_left.gen_bit[2].u_sync.stage[0]  -> rebuffer8358/A, gen_bit[1].u_sync.stage[1]/SCD
    u_steer.u_fill_left.gen_bit[3].u_sync.stage[0]  -> rebuffer8359/A, scan_out[25]

The stitching's guard against a chain that ends on a first stage never fired. It matched the pattern
``*.stage\[0\]*`` against the name as the database holds it, which keeps the backslashes of the escaped
brackets (``gen_bit\[3\].u_sync.stage\[0\]``). The scan output of chain 25 was the second load that sign-off saw,
through the port buffer that detailed placement added. The repair after routing held these nets untouched, but
only from that stage on, long after the buffers and the chain were in place. The uncommitted change of run 029
took the 8 buffers off again after routing and swapped the chain's last two flops there. Sign-off's crossing
check passed with it, but the routed layout then no longer followed from the placed one.

The fix is made where each fault starts:

* Global placement marks the output net of every synchronizer first stage dont_touch before it runs, so no
  repair from there to the routed repair buffers it (``flow/global_place.tcl``).
* The stitching compares names without the backslashes. It lifts the hold for the moment that it joins a first
  stage's output to the chain, and puts each first stage straight ahead of its own second stage, or ahead of
  the nearest flop of its chain where the second stage is in another chain. The first stage then drives its
  second stage's D and SCD and nothing else, and no chain ends on it (``flow/scan_stitch.tcl``).
* The routed repair no longer mends these nets. It stops with an error if one of them has a load other than a
  flop or has lost its hold (``flow/routed_repair.tcl``).

The second point came from the first try, which kept the chain order by location. That left one first stage
(``u_training.u_lockn_sync.stage[0]``) shifting into a flop 1,306 um away in the same row, and with its net held
the repair could no longer buffer it. The flow read 1.75 ns of slew on that net against the 0.75 ns limit. With
the first stage ahead of its second stage the longest first-stage net is the 279 um between
``gen_bit[3].u_sync.stage[0]`` and its own second stage, as global placement put them.

The slew pin of run 029 is the input of an inverter at the far end of 848 um of wire from an inv_12. The flow's
extraction read it at 0.730 ns and sign-off's at 0.7595 ns, 4% higher. The repair after routing now keeps 5% of
each slew limit in hand (``-slew_margin 5`` for its repair of limits). On the last build's routed database it
took the flow's worst routed slew to 0.712 ns, and setup after the repair still ended at +0.056 ns.

Routed runs
-----------

Every change above moved the placement, and with it the setup slack after routing, by more than the margins.
We routed three placements in turn, each with ``make route``:

=================================  ================  ================  ================
                                   first stages      and each first    and taps of at
                                   held, chains by   stage ahead of    most 1,100 sinks
                                   location          its second        (run 033)
=================================  ================  ================  ================
placed setup, link_clk             +0.380 ns         +0.183 ns         +0.183 ns
edges over the reserve, repaired   555               1,110             388
setup before the routed repair     -0.489 ns         -0.249 ns         -0.335 ns
setup after the routed repair      -0.263 ns         -0.087 ns         -0.335 ns
failing endpoints after routing    98                1                 18
link_clk insertion, midway         4.373 ns          4.613 ns          4.402 ns
latest late arrival                4.592 ns          4.843 ns          4.622 ns
worst slew, flow's extraction      1.75 ns           0.70 ns           2.80 ns
=================================  ================  ================  ================

The worst slews are the held lockn first stage in the first run and the hresetn branch in the last.

The misses that remain are all setup paths into the engines' products, from the matrix registers of
``u_engine_regs`` and from inside the engines, and into the lane decoders' registers, the same kind of paths
that met by 0.012 ns on the layout of run 029. Three ways of closing them were tried on the first two placements
and not kept. A setup margin of 0.3 ns in the repair on the tree ended at -0.202 ns after routing, and the same
margin in the repair on global routes at -0.306 ns, with 1,672 edges over the reserve and the clock insertion up
to 4.637 ns midway. Up to eight rounds of the routed repair, or letting it keep every small gain, stalled within
0.015 ns of three rounds.

On the last placement the routed repair took back each of its rounds, since each cost more total slack than it
gained. That also left the branch of ``hresetn`` to the configuration loads' synchronizers without the
buffers that the repair used to give it, and the flow reads 2.80 ns of slew at
``u_parser.u_config_load.u_alive_sync.stage[0]/D``. The branch was made on the assumption that the repair would
buffer it. It now needs buffers of its own, which this run did not get to.

Sign-off
--------

``signoff run signoff/dpb.toml --only crossings`` on the second routed layout passed every synchronizer, and
only failed the pending row, which was then removed::

    FAIL  crossings    16 of 17 items passed, 158 s
            fail pending/synchroniser/u_steer.u_fill_left.gray: nothing fails under the pending row ...

``--only logic,timing --out build/signoff/lt`` on the last layout (commit 1a6b871) took 23 minutes. Size,
structure, equivalence, the RTL match, parasitics, corners, clocks, constraints, exceptions and the SDC passed,
and so did the crossings::

    PASS  crossings    16 of 16 items passed, 185 s
    FAIL  electrical   13 of 19 items passed, 683 s
            fail slew/func/ss_100C_1v60: 18 pins over; worst u_parser.u_config_load.u_alive_sync.stage[0]$_DFF_PP0_/D
                 3.06 ns (at most 0.75)
    OPEN  slack        47 of 48 items passed, 691 s
            fail setup/func/ss_100C_1v60: -0.1533 ns (at least 0), u_engine_regs.matrix[101]$_DFFE_PP_/Q to
                 gen_engine[5].u_engine.product[2][1][20]$_DFF_P_/D; 6 of 34729 endpoints miss, by 0.542 ns in all
    SIGNOFF FAIL dpb (not signed off): 11 passed; failed: electrical; open: slack; not applicable: frozen; ...

The slow corner's slew misses were on the pending list already, under the rows of run 029; those at the
typical and fast corners were not, and are listed now with their figures, as is the setup miss.

===================================  ====================  ====================
                                     run 029 (14c805a)     run 032 (1a6b871)
===================================  ====================  ====================
Gray bit synchronizer (crossings)    fails                 passes
buffered first-stage nets, placed    3                     0
chains ending on a first stage       1                     0
slew, slow corner                    1 pin, 0.759 ns       18 pins, worst 3.06 ns
setup, slow corner, functional       passes                -0.153 ns, 6 endpoints
link_clk insertion, midway / late    4.435 / 4.657 ns      4.402 / 4.622 ns
cells (taps and fill left out)       129,468 (run 028)     125,327
utilization, placeable core          59.5% (run 028)       59.6%
===================================  ====================  ====================

``make scan-sim`` passes on the final placement (32 chains, 555 shift cycles), and the floorplan check passes on
it. Not run on this layout: the layout, decks and function groups of the sign-off command (DRC, LVS, antennas,
power, IR drop, gate-level simulation), and the equivalence proof of ``make equiv``. The margin trials were
taken to the routed repair only, without sign-off. The SRAM paths rest on the macro's typical view and are
estimates.
