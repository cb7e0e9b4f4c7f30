066: port traces of both revisions' routed netlists
===================================================

This is the specification's done-condition for the ECO: the second revision's routed netlist gives
the same port traces as its RTL. ``make traces-routed-eco`` at commit 6bb3fac simulated the routed
netlist that the ECO stage wrote (``build/eco/flow/final.v``, the layout of run 057 after its last
slew repair) and the patched RTL (``build/eco/rtl``) over the twelve runs of ``eco/design.json``,
which include the splits at odd pixels and review case S2. Every run is identical::

    +test=eco_burst             7720    4825  PASS / PASS         identical
    +test=eco_split             8171    5107  PASS / PASS         identical
    +test=eco_ahb               5410    3381  PASS / PASS         identical
    12 runs, 12 identical, 0 differ, 0 not compared; 70221 pix_clk cycles, 43899 hclk cycles
    compared; 233 s of simulation
    TRACES PASS

The base's routed netlist was compared again with the base RTL after the mutant checks of run 065
changed three cases (lvds, resets, symbols), and stayed identical in all twelve runs (65,564
pix_clk and 40,988 hclk cycles, 59 s of simulation).

The same build passed the second revision's own checks outside the sign-off command::

    SCAN PASS: 32 chains, 556 shift cycles          (make eco-scan-sim, 15,251 scan flops)
    SCAN FAIL: 1 of 32 chains broken                (make eco-scan-sim-bad, the rule passes)
    6 engines, eco_burst: pass, QUEUE PEAK 36       (make test-eco)
    7 engines, eco_burst: pass, QUEUE PEAK 36
    eco_width2: pass / eco_width3: pass / eco_width1364: pass
    PACKER PASS: 1091088 pixels in 1440 lines       (make packer-split-eco)

Not run here: the comparison of the changed-gate case on the second revision's netlist (the rule
``traces-routed-bad`` uses the base's), and any start state other than the one described in the
trace notes.
