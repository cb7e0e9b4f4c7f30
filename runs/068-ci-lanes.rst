068: CI in two lanes
====================

CI ran every check one after the other and took 34 minutes from a clean clone, against its aim of
30 (commit f3c2ccf). ``make test`` now runs two lanes side by side. The
function lane (the sign-off command's lock, design, bench, coverage and mutant checks, the five- and
seven-engine runs and the four-state reset check with its bad case) reads only the sources. The
layout lane synthesizes and places, then starts the early sign-off on the placed DEF and the
equivalence checker's bad case on the synthesized netlist in the background, and goes on with the
clock trees, routing, the routed checks, the scan shift and the routed equivalence proof. A
background job is called with ``make -o`` on its input, so that it never remakes what the other
lane is making. The content stamps now write to a temporary name of their own shell, so two makes
that check one stamp at the same moment cannot mix their files. Layout keeps its 8 threads,
synthesis 4 and the bad-case proof 2.

From a clean clone of commit 43ef5ff, with ``HOME`` unset, ``.ci/run`` passed::

    clock tree report: PASS link_clk insertion 4.777 ns, skew 0.610 ns at the late derate over 11790
    sinks, 2 listed in signoff/pending
    route checks: PASS
    SCAN PASS: 32 chains, 555 shift cycles
    equivalence routed: exit 0 after 7 s
    equivalence bad: exit 1 after 196 s
    PASS  mutants      2 of 2 items passed, 323 s
    test: layout lane exit 0, function lane exit 0
    real    21m54.613s

==============================  ===============  ===============
CI from a clean clone           before           two lanes
==============================  ===============  ===============
wall time                       34 min 13 s      21 min 55 s
CPU time (user)                 not kept         106 min 47 s
final DEF                       same             same as the routed base, byte for byte
==============================  ===============  ===============

The two-lane run shared the machine with a whole sign-off run of the second revision (run 067), so
it would be somewhat faster alone. CI of commit a6ae1cc, with the second revision's stages, trace
rules and documents merged, passed again in 26 min 20 s beside another layout run, and again built
the base's DEF byte for byte. A first two-lane trial (commit 36f70ef) passed in 35 min 32 s
while seven other layout and simulation jobs ran beside it. The mutant check took 323 s here and
1,170 s in that trial.

Not in CI: the second revision's stages (``make eco-route`` and its checks), the trace comparisons
and the hand-off views, which ``make signoff`` runs.
