145 to 157: release 1.3's base with the early start and the stable configuration words
=========================================================================================

The base was laid out again with the two RTL mends of runs 144 and 150: the early frame start in
every mode, and the configuration copies taken from a stable word that hclk holds until the copy
has come back. Synthesis gave 93,662 cells against 93,092 (run 142). The second and third revisions
were then made again on the new base. Layout runs use 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 7 10 35 30 18

   * - run
     - commit
     - change
     - result
     - link_clk, late derate
   * - 151
     - trial
     - run 142's RTL with each matrix row's own copy of the offset values
     - 546 more flops, 2.4% more cell area, 8,198 gcell edges over the reserve; the link_clk east
       arm spread from 3.54 to 4.66 ns on the routed wires; stopped
     - 4.661 ns, over the limit
   * - 145
     - trial
     - run 144's RTL, the frequency word's registers beside their pins
     - the routed stage's hold repair took the wires off 19,887 nets; stopped
     - \-
   * - 146
     - 9f17f29
     - run 150's RTL, the frequency word's registers beside their pins
     - setup -0.145 ns on link_clk, +0.412 ns on pix_clk; 106 pins over the slew limit
     - 4.199 / 0.569 ns
   * - 147
     - 547588d
     - run 146 without the move
     - 15,775 gcell edges over the reserve, -31.6 ns on the global routes; the routed stage read
       -28.3 ns and 2,604 limit violations; stopped
     - \-
   * - 148
     - fe52c07
     - run 146, the routed stage's hold repair on the sign-off engine's wires
     - setup -0.145 ns (15 endpoints), pix_clk +0.349 ns, hold +0.081 ns; 103 pins over the slew
       limit
     - 4.200 / 0.573 ns

The frequency word
------------------

On run 142's base ``pll_freq_word[21]`` missed its 6.0 ns output budget by 0.051 ns at sign-off.
Its register stood with the rest of the clock steering beside the parser, 2.7 mm from its pin, and
the way to the pin ran through twelve buffers and took 5.1 ns::

    u_clock_steer.pll_freq_word[21]/Q   x 235 um   5.297
    rebuffer3920/Y                      x 2339 um  9.932
    pll_freq_word[21] (out)             x 2944 um  10.426   slack -0.154 (layout tool's wires)

Global placement now moves each register that drives an east or west output, straight or through
buffers and inverters, beside its pin when it stands more than 500 um away. That moves the 32
frequency word registers, whose inputs have a whole pix_clk cycle to cross. pix_clk met setup with
0.412 ns in run 146 and 0.349 ns in run 148.

The hold repair on estimates
----------------------------

In run 145 the routed repair ended with setup met on the layout tool's extraction. The routed
stage's hold margin repair then ran with no parasitics, so the tool estimated them from the
placement, found setup missed by 2.241 ns after its hold buffers, repaired setup on those
estimates and took the wires off 19,887 nets. Run 147 met the same and its global routes ran out of
tracks (GRT-0232). The stage now extracts both corners from its DEF before that repair (commit
7913083). On run 148 it found 148 ends under the hold margin on those wires and put in 703 buffers,
and the stage's first state on the sign-off engine's wires came out within 1 ps of setup of run
146's, with 103 limit violations against 106.

Placement and the global routes
-------------------------------

Run 142's global routes had 1,975 gcell edges over the reserve. The same flow with the two RTL
mends gave 15,775 (run 147), and with the frequency word's registers moved 9,612 (runs 146 and
148), so small changes to the netlist move this figure by thousands of edges. Run 148 keeps the
move, since it is the better of the two. The row copies of the offset values (run 151), which would
have taken the fan-out trees out of the engines' product paths, added 2.4% of cell area, put the
utilization past its band and spread the link_clk east arm past the insertion limit, and were
dropped.

Slew and setup
--------------

On run 148's wires 103 pins at the slow corner miss the 0.75 ns slew limit, all on long nets of
the crowded spine whose wires run up to twice their span::

    net7957   rebuffer7957/Y  inv_12  1 load   841 um span   2034 um wire   1.50 ns
    net34843  rebuffer34875/Y inv_12  2 loads  916 um span   1946 um wire   1.52 ns

The routed stage's limit round changed 194 cells and rerouted 284 nets, which cleared 10 of them
and took setup to -1.393 ns, so the stage kept the state before it. Setup misses by 0.145 ns at 15
of 36,769 endpoints (TNS -0.907 ns), the engines' product registers from their matrix and offset
copies, against 0.194 ns at 87 on run 142. Both are listed in ``signoff/pending``, and so is the
utilization of the placeable core, 57.4% against the band of 55 to 57%.

The second and third revisions
------------------------------

The second revision's patch first stopped on the new SPLIT_ANY flop's reset pin, whose net the clock
tree stage holds untouched (ODB-0372); the patches now lift a net's hold around each connection
(cee1d79). On run 148's base the patch added 75 cells and the repair 20 more, within the 150 allowed.
Its routed netlist then held two combinational loops through ``u_packer._07052_`` and
``u_packer._07614_``: the patch reused the dead gate ``_07614_`` for a new gate, and a move of an
old net's loads, listed before that gate died, put the reused gate's input back on the new cone's
output. The equivalence check passed, since it does not look for glitches, but the ringwrap trace
run stopped in the simulator at 35.7 us with processes waking each other without end. A move now
leaves out the pins of reused gates (b2e21d3), and the netlist has no loop. The frozen check's
except list names the 22 base cells outside ``u_packer.*`` that the patch and its repair reuse,
move or remove, and ``--only frozen`` passes 7 of 7.

The scan shift check then found chain 31 not starting at ``scan_in[31]``. The new stable word bit's
net is written as bit 17 of the escaped bus ``\u_packer.u_config_load.stable``, and the chain reader
took no bit select after an escaped name (7efa5db). With that read, 32 chains of 16,189 flops shift
in 729 cycles.

The third revision wired 18 spare gates and 3 spare flops and rerouted 34 nets, and only metal and
via layers differ from the base.

Sign-off of the base
--------------------

Run 154 (``make signoff-base`` at a0a692c) ran every own check first, and all passed but the
utilization, which is listed. The sign-off command then passed 26 groups::

    OPEN  electrical   13 of 19 items passed
    OPEN  slack        47 of 48 items passed
            fail setup/func/ss_100C_1v60: -0.14505 ns, u_engine_regs.matrix[3]$_DFFE_PP_/Q to
            gen_engine[1].u_engine.product[0][0][24]$_DFF_P_/D; 15 of 36769 endpoints miss
    PASS  drc          3 of 3 items passed, 2998 s
    FAIL  record       9 of 16 items passed
    SIGNOFF FAIL dpb (not signed off): 26 passed; failed: record; open: slack, electrical

The record's seven items (cell area, wire length, timed endpoints, exceptions, excepted endpoints,
the max-delay total and setup) differ from release 1.2's signed-off figures in runs/signoff.csv and
are now listed with run 154's figures. Hold is +0.081 ns at the fast corner, IR drop 0.176% on VDD
and 0.208% on VSS, and power 282.2 mW.

Sign-off of the second and third revisions
------------------------------------------

The second revision was patched again after the bracket fix of 966c204 (the earlier patch's new flop
``u_packer.u_config_load.stable[17]`` read as a bus bit in the DEF, and the sign-off command's
extraction found its six nets open). A whole sign-off run of it beside the third revision's ran the
machine out of memory and was stopped, so run 156 ran its groups in two runs of the command::

    PASS  frozen       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   13 of 19 items passed     102 pins over at the slow corner
    OPEN  slack        47 of 48 items passed     -0.14506 ns, 18 of 36775 endpoints
    PASS  goals        3 of 3 items passed       cells_added 95 (at most 150)
    FAIL  record       7 of 15 items passed
    SIGNOFF FAIL dpb-eco (not signed off): 24 passed; failed: record; open: slack, electrical;
        not run: rtl, drc, lvs
    PASS  rtl          7 of 7 items passed       (second run, rtl, drc and lvs)
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed

Run 157, the third revision's whole run, ended::

    FAIL  rtl          5 of 6 items passed
            fail registers: 383 of 14386 registers' next states differ from the RTL
            note: 1695 registers of the RTL have no partner: u_read_sched.step_out[9], ...
    PASS  drc          3 of 3 items passed
    OPEN  electrical   13 of 19 items passed     115 pins over, worst u_training._268_/C1 2.25 ns
    SIGNOFF FAIL dpb-metal (not signed off): 26 passed; failed: rtl, record; open: slack, electrical

The third revision's 12 extra slew misses lie on the LOCKN filter's rewired nets, which spare gates
drive over long routes. Its RTL check leaves registers of both sides without a partner, although the
base and the second revision pass it and ``make equiv-metal`` proves the same netlist equal to the
same RTL; the cause was not found in this round. Both are listed, as are the synthesized cell
counts of the two patched revisions in the record group.

CI from a clean clone with an empty HOME on 5ceb8b6 (run 155) passed both lanes, the layout lane
with the base's route checks, the scan shift and the equivalence proof of the routed netlist, and
the third revision's route checks.

Not run: ``make signoff`` from a clean checkout, the packer loop's routed timing, the release bars.
