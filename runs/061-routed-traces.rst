061: port traces of the routed base against its RTL
===================================================

The specification's done-condition for the functional ECO is that the second revision's port traces
match its RTL. We first hold the routed base to the same condition. ``make traces-routed`` at commit
5bffc38 simulated the routed netlist of run 045 (``build/flow/final.v``, 134,491 cells without fill
or taps, 15,249 flops and 12 SRAMs) and the RTL frozen at 62863dc over the twelve runs of
``design.json``, and compared the two traces of every run, clock by clock, from 236 ns, when all
three resets have been released. Every run is identical::

    +test=workload: identical from 236.0 ns over 7701 pix_clk, 4813 hclk (bench PASS / PASS, 8 s)
    +test=resets: identical from 236.0 ns over 4781 pix_clk, 2988 hclk (bench PASS / PASS, 7 s)
    12 runs, 12 identical, 0 differ, 0 not compared; 63666 pix_clk cycles, 39790 hclk cycles
    compared; 87 s of simulation
    TRACES PASS

The rule took 89 s of wall time on 4 threads. Each run's pair of simulations took 5 to 9 s, and a
netlist simulation of the workload run 0.46 GB. The netlist passes the bench in every run as well. The netlist written from ``final.def``
(``BASE_NETLIST=build/scan/routed.v``, with fill and tap cells) gave the same result in 126 s,
which is the path that ``traces-routed-eco`` takes when the second revision leaves only a DEF.

A first pass with every variable starting unknown failed four runs, on unknown bits in lines that
the testbench does not check. After a link reset, and after the deliberate underflow of the
overflow run, the reader fetches line buffer words that were never written, so the lanes carry the
SRAM model's unknown contents on both sides. The netlist spreads them further, because the running
disparity of a lane stays unknown until the next line start. The simulator now starts every
variable at zero, which fills the SRAM model's words alike on both sides. The netlist's flops are
the PDK's and still start unknown, so a netlist output that depends on an unreset flop after reset
is still caught.

===========  =====================================  =====================  ===========
run          pix_clk samples with unknown bits,     first pass             with words
             RTL / netlist (first pass)                                    at zero
===========  =====================================  =====================  ===========
resets       62 / 108                               differ                 identical
overflow     148 / 464                              differ                 identical
ringwrap     2 / 290                                differ                 identical
symbols      81 / 203                               differ                 identical
===========  =====================================  =====================  ===========

One gate changed
----------------

``make traces-routed-bad`` makes the NAND ``gen_vbo[0].u_vbo_lane._0616_`` of the lane 0 8b/10b
encoder a NOR of the same drive strength. Eleven runs differ, each from the first ALN word on lane
0, and the rule passes because the comparison fails::

    gate gen_vbo[0].u_vbo_lane._0616_: sky130_fd_sc_hd__nand2_1 replaced by sky130_fd_sc_hd__nor2_1
    +test=workload: differ from 236.0 ns over 84 pix_clk, 4813 hclk (bench PASS / FAIL, 8 s)
      pix_clk cycle 84 (1291.0 ns):
        tx_lane_words lane 0: rtl aaaaaaa97c, netlist aaaaaa297c
    +test=training: differ from 236.0 ns over 614 pix_clk, 510 hclk (bench PASS / FAIL, 7 s)
      pix_clk cycle 614 (7916.0 ns):
        tx_lane_words lane 0: rtl aaaaaaa97c, netlist aaaaaa297c
      hclk cycle 510 (10445.0 ns):
        ahb_rdata: rtl 00000007, netlist 00000000
    12 runs, 1 identical, 11 differ, 0 not compared; 10399 pix_clk cycles, 38440 hclk cycles
    compared; 92 s of simulation
    TRACES FAIL

The lvds run alone is identical, since its lanes come from the LVDS map and not from the V-by-One
encoders. This gate is also caught by the bench itself in the same eleven runs, so the case shows
that the comparison rejects a netlist, not that it sees more than the bench.

Run 062: trial of the second revision
-------------------------------------

The routed netlist of the second revision and its run list (``eco/design.json``) do not exist yet,
and ``make traces-routed-eco`` stops at once on the missing run list. The rule was tried on a
netlist synthesized from ``rtl/`` with ``eco/split_any.patch`` at 85b3945 (the synthesis of the ECO
trial, 90,203 cells and 15,251 registers, not laid out), over the base runs::

    make traces-routed-eco ECO_DESIGN=design.json ECO_NETLIST=build/eco-trial/eco/synth/dpb_top.v

    +test=ahb: identical from 236.0 ns over 5410 pix_clk, 3381 hclk (bench FAIL / FAIL, 5 s)
    12 runs, 12 identical, 0 differ, 0 not compared; 63666 pix_clk cycles, 39790 hclk cycles
    compared; 81 s of simulation
    TRACES PASS

The ahb run fails the bench on both sides, as it should: it writes ones to PACKER_CTRL and the
base case expects bit 4 (SPLIT_ANY) to read zero (``got 00000013, expected 00000003``). As a check
that the comparison sees the ECO at all, the base RTL against the same netlist was run by hand over
the ahb and split runs. The ahb run differs at hclk cycle 54 (1325 ns), ``ahb_rdata`` 00000003
against 00000013, and the split run is identical.

What was not checked
--------------------

* The routed netlist of the second revision, against its own run list. Once both exist,
  ``make traces-routed-eco`` runs the comparison, or ``make traces-routed-eco
  ECO_NETLIST=build/traces/eco-routed.v`` where the layout leaves only a DEF.
* No base run sets SPLIT_ANY beyond the register test, so the trial of run 062 does not exercise a
  split at any pixel. That waits for the second revision's runs.
* Cell delays, and start states other than flops unknown and variables at zero. The gate-level
  simulation of sign-off covers random and all-ones starts.
* ``scan_out``, and so every link_clk cycle, for the reasons that Port traces gives under What is
  left out.
