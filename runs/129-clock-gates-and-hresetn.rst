129 to 131: gate copies per group, the hresetn trunk, and two setup ideas that did not hold
===========================================================================================

Run 127 left the current flow's base with eight pins over the slew limit on the sign-off engine's
wires, setup at -0.359 ns and, on those wires, hresetn's recovery 0.107 ns short. These runs start
from run 127's placement (release 1.3's RTL before the split start, PERF and MSA mends), so that only
the change under test moves the result. Layout runs use 6 or 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 7 10 41 23 19

   * - run
     - commit
     - change
     - setup, global routes / routed on the sign-off engine's wires
     - link_clk, late derate
   * - 127
     - ed7ff47
     - as left
     - -0.520 / -0.359 ns, TNS -2.60 ns, 8 limit violations
     - 4.332 / 0.331 ns
   * - 129
     - 0a2fb03
     - a gate copy per 300 registers, no subtree moved past a far repeater, hresetn trunk
     - -0.497 / -0.206 ns, TNS -1.13 ns, no limit violation
     - 4.411 / 0.325 ns
   * - 130
     - trial
     - synthesis at high effort, on top of run 129's flow
     - -7.625 ns, stopped
     - not routed
   * - 131
     - trial
     - run 129 with the global route stage's setup margin at 0.1 ns
     - -0.099 / -0.245 ns, TNS -0.37 ns
     - 4.572 / 0.419 ns, over the limit

The slew on the pix_clk east arm
--------------------------------

The eight pins were the loads of one net, the pix_clk east arm's near net, which read 0.90 ns of slew
over 1,821 um of wire. Its loads showed why: beside the taps of channels 4 and 5 and the far repeater
it carried the V-by-One lanes' clock gate at the east edge, 1,450 um from the arm's driver::

    pix_clk_arm_east      clkbuf_16  5 loads, 1821 um, slew 0.901 ns
      u_vbo_clock_gate.u_cell  sdlclkp_4 at x 2911 um   (channel 6, the far repeater's)
    pix_clk_arm_east_far  clkbuf_16  2 loads,  498 um, slew 0.253 ns

That gate drives 768 registers alone, so its tree was a level deeper than the engines' copies (53 to
232 registers each), and it ended late enough that the levelling moved it up onto the net ahead of its
arm, which for a far repeater is the near arm. A gate copy now serves at most 300 registers, so the
V-by-One gate gets three, and nothing hangs past a far repeater on the near net. On run 127's
placement no pix_clk subtree moves any more, the latest ends 0.26 ns after the taps, and pix_clk setup
went from +0.618 to +1.213 ns. The one pixel queue net over the limit in run 127 met it here.

hresetn's recovery
------------------

Sign-off's wires put hresetn's release to the farthest register file 0.107 ns short: the placement
repair had buffered the pin's net as one chain of 33 buffers (8.3 ns). hresetn now gets a trunk like
the link reset's, in the spine's north half, from its pin's buffer down the nearest channel and then
west and east, with a branch tree at each channel (935 loads in four branches). hclk setup went from
+1.060 to +1.421 ns, and recovery holds.

Synthesis at high effort (run 130)
----------------------------------

The synthesis tool's notes give its high effort 4% or more where a layout misses its clock. The
netlist came out 4,081 cells smaller (90,724), and the tree stage read +0.502 ns of setup on placement
estimates. The global routes read -7.625 ns: the engines' product[0][1] paths, with cells sized for
short wires (an o21ai_1 driving 44 fF at 1.37 ns of slew), went round the spine's crowded middle and
the stage's repair ended at -3.0 ns. The run was stopped there and the effort left at medium.

A smaller setup margin on the global routes (run 131)
-----------------------------------------------------

The global route stage repairs setup to 0.3 ns in hand, set when the routed wires lost 0.33 ns on the
tree stage's estimate (run 040). Since the arms and the routed eco stage, the routed state gains on
the global routes instead (run 127: -0.520 then -0.359 ns; run 129: -0.497 then -0.206 ns), and with
the margin the miss counts as over 4% of the period, so the repair leaves out its closing steps. At
0.1 ns the global routes read -0.099 ns, but those steps move the clock tree: the routed base came to
-0.245 ns with link_clk insertion at 4.572 ns, over the 4.5 ns limit, its latest sink an engine
register (``gen_engine[1].u_engine.stage_row[3]``). The margin stays at 0.3 ns.

What is left
------------

On run 129's routed base five endpoints miss setup on the sign-off engine's wires, all in the engines'
colour products. The worst starts and ends 51 um apart, in engine 3, and its wire runs 1,973 um
through 2.7 ns of buffers, since the placer mixes the seven engines over the same 1.2 mm of spine
(each engine's middle 80% of cells spans 680 to 1,140 um). A placement region per engine is the next
step, and it needs room at the channel mouths for the clock and reset cells.
