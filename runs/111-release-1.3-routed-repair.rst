111 to 114: release 1.3's base after routing
============================================

These runs start from release 1.3's base as run 109 left it (commit debd7a9) and change only the stages
from global routing on, on 8 layout threads. Run 111 repeats run 109 up to the repair after routing and
gives the same figures, so the stages before it are unchanged in the later runs. The base is still not
closed, but the repair on the sign-off engine's wires no longer takes it backwards, and the third
revision's metal patch routes on it again.

.. list-table::
   :header-rows: 1
   :widths: 7 10 43 20 20

   * - run
     - commit
     - change
     - setup after routing
     - note
   * - 109
     - 3abe2cc
     - as left by release 1.3's first layout
     - -4.275 ns, TNS -267 ns
     - link_clk 4.505 / 0.802 ns
   * - 111
     - debd7a9
     - the same, and trials from its routed database (below)
     - -0.766 ns after the repair
     - identical to run 109 up to there
   * - 112
     - uncommitted
     - the clock subtrees levelled again on the global routes
     - -0.803 ns, TNS -150 ns
     - not kept
   * - 113
     - 7c9e091
     - the routed repair with more kinds of round
     - -0.596 ns, TNS -40 ns
     - the sign-off engine's wires read -0.378 ns
   * - 114
     - 8bb12ca
     - the repair on the sign-off engine's wires keeps its best state, without the blanket margin repairs
     - -0.378 ns, TNS -9.05 ns
     - link_clk 4.439 / 0.747 ns, route checks PASS with the misses listed

Where the time goes
-------------------

The router's own list of failing paths on run 111's repaired base splits each path's time. The worst
engine paths lose most of it to clock skew between the subtrees of one engine, and the link lanes'
decoders to wires that go round::

    register                              start_register                        slack    skew    wire    detour
    gen_engine[0].u_engine.rounded[0]     gen_engine[0].u_engine.product[0][2]  -595.4   -873.6  1525.2  1.202
    gen_lane[2].u_link_lane.decoded_error gen_lane[2].u_link_lane.port_symbols  -579.2   -136.5  2006.0  3.269
    gen_engine[0].u_engine.product[0][1]  u_engine_regs.matrix                  -534.1   -684.8  1182.3  3.082

All seven engines stand between x = 1460 and 2700 um, each spread over about 1 mm, so each engine's
clock gate has copies in four to six channel sections. The tree stage levels those copies within
0.08 ns on placement estimates. On the global routes, one engine's copies ended 0.7 ns apart (engine 0:
3.887 ns at section 3, 4.599 ns at its own gate), because the arms and the copies' nets go round the
spine's fourth column, where global routing asks for up to 155% of the horizontal tracks.

Trials that did not help
------------------------

- The router's own tree repair on the routed base, with a skew bound of 0.35 ns, took the link_clk
  skew from 0.875 to 0.827 ns and setup to -0.580 ns, and on the global routes it changed nothing
  (0.713 to 0.707 ns, with or without timing).
- Giving the clock nets a length bound, so that they route first, left global routing as it was
  (-0.548 ns).
- Run 112 took the levelling cells out at global routing and chose them again on the global routes.
  The link_clk subtrees then ended between 4.063 and 4.312 ns, against 3.88 to 4.60 ns, but each round
  routed the design again, and setup after the routed repair was -0.803 ns with TNS -150 ns, against
  -0.596 and -40 ns. The change was not kept.

Routed repair
-------------

The router's repair after routing now also tries faster layers and rounds of few cells and keeps any
round that gains (tools/README.rst names its settings). It ended at -0.596 ns where three plain rounds
ended at -0.766 ns (run 113). The sign-off engine reads that database at -0.378 ns.

The next stage then repaired every net to 10% under its slew limit, and nets with long wire off their
tracks to 35%, on the layout tool's wires. Those repairs grew the link reset's tree from 33 to 45
buffers in series, and on the sign-off engine's wires setup went to -1.954 ns at the start of the loop
and -1.11 ns at its end. Without them the loop started at -0.378 ns with one limit violation. Its first
repair expected -0.019 ns, but its 490 rerouted nets, some twelve times their span, gave -2.358 ns
and 58 limit violations. The stage now judges each state on the sign-off engine's wires and keeps the
last one that is no worse, here its first::

    routed eco: state 1 on the sign-off engine's wires, 1 limit violations, setup -0.378 ns, total -9.075 ns
    routed eco: repair round 1, 202 new or resized cells
    routed eco: state 2 on the sign-off engine's wires, 58 limit violations, setup -2.358 ns, total -142.667 ns
    routed eco: state 2 is worse than state 1, which the stage keeps

Run 114's base (``make route``, clock report)::

    route check: pass  setup slack -0.378 ns on link_clk in func, listed in signoff/pending
    route check: pass  setup slack -0.045 ns on pix_clk in func, listed in signoff/pending
    route check: pass  hold slack 0.091 ns on all path groups in func
    insertion_ns      4.439  (limit 4.500)
    skew_ns           0.747  (limit 0.600)

The link_clk insertion now meets its limit, and its row left signoff/pending. Setup and skew stay
there with these figures.

Second and third revisions
--------------------------

The third revision's metal patch ran on run 114's base. Every load of the filtered LOCKN stands
within 400 um of the patch, so the patch now leaves out the far copy and its three repeaters, which
would drive nothing::

    metal patch: 15 spare gates and 3 spare flops wired, 3 loads moved, 30 nets routed again, 298835 cells as in the base

Its route checks, port traces (12 of 12 identical), equivalence, scan shift, pin order, mask
comparison, base-bad case and mutants pass.

The second revision did not get as far as the layout. The matching of its changed cones stops::

    eco cones: 36 of 37 registers behind the patch agree on a second seed
    eco cones: 1 registers differ on a second seed, such as u_packer.left_last_group[9]

The register matched the second revision on the first seed's 4,096 patterns and not on the second's.
A third seed in the choice of copied cones and in their pin matching did not mend it (the register then
copies its cone, and still differs), and 16,384 patterns had not finished after 30 minutes in 18 GB
and were stopped. Neither change was kept.

Not run
-------

``make signoff`` from a clean checkout was not run on this base, nor the second revision's layout and
sign-off. The sign-off command's run on the base is run 115.
