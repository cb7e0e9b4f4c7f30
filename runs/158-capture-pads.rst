158 to 177: setup and slew of release 1.3's base, mended on the routed database
================================================================================

Run 158 built release 1.3's base again from a clean build folder at commit 7d00b45 (8 threads). It came
out as run 148 to the last figure: 9,612 gcell edges over the reserve after the global route's repair,
setup -0.146 ns at 15 endpoints and 103 pins over the slew limit on the sign-off engine's wires, and
57.4% of the placeable core. The runs below read its paths and nets, tried placement changes at global
route, and then changed the routed repair stage.

Where the setup goes
--------------------

Every path that missed runs from the matrix registers of ``u_engine_regs`` to an engine's colour
products. The layout tool's account of the worst::

    end                                  start                  slack   skew    logic   wire   best wire  detour
    gen_engine[1].u_engine.product[0][0]  u_engine_regs.matrix  -145.8  -403.6  5137.0  1056.8  88.2      2.917
    gen_engine[5].u_engine.product[0][0]  u_engine_regs.matrix   -93.8  -301.7  5421.1  1120.9  53.4      3.220
    gen_engine[6].u_engine.product[2][2]  u_engine_regs.matrix   -36.4  -241.5  5249.7  1027.3  128.4     1.968

(ps and um.) The matrix registers' clock arrives at 3.836 ns late-derated and the products' at 3.351
ns early-derated. The two leave the trunk apart, so the 5% derate of both branches stands against the
path with only 0.081 ns of common path given back. The products' own paths into stage 3 have about 4 ns
to spare, and their data inputs 0.77 ns of hold.

Where the slew goes
-------------------

The 103 pins lie on 61 nets, all driven by repeaters of the placement's repairs. Most are stages of
about 900 um between their pins, routed through the crowded spine at 1.4 to 2.0 mm::

    net7957   span  839 um  wire 2035 um  1 load   inv_12
    net34193  span  903 um  wire 2021 um  2 loads  clkinv_8
    net6458   span  954 um  wire 1664 um  3 loads  inv_12

They carry read data from the macros to the transmitter, write data to the macros, the frequency
word's inputs and the steering's result bus. Most have 1 to 7 ns of setup to spare. The routed stage's
round that mends limits by repair_design resized or added 195 cells, cleared 12 of the 103 pins and took setup
to -1.271 ns: the read data registers stand up to 2.5 mm from their macros, and the data leaves a
macro 0.4 ns after the falling edge, so the buffers that the repair added to those nets took a
half-cycle path from bank 6 to -1.271 ns.

Placement trials at global route
--------------------------------

Each trial changed one thing and was judged at the global route (4 threads).

.. list-table::
   :header-rows: 1
   :widths: 7 43 14 12 12 12

   * - run
     - change
     - utilization
     - overflow after repair
     - setup
     - slew pins
   * - 158
     - none (run 148's flow)
     - 57.4%
     - 9,612
     - -0.445 ns
     - 146
   * - 159
     - placement in its routability mode
     - the same placement, to the bit
     -
     -
     -
   * - 160
     - area price of speed at half its default
     - 57.5%
     - 8,394
     - -1.212 ns
     -
   * - 161
     - placement density 0.58 in place of 0.62
     - 57.8%
     - 10,459
     - -1.149 ns
     -
   * - 162
     - spare slack given to area, in every stage
     - 57.0%
     - 11,545
     - -4.729 ns
     -
   * - 163
     - the same, in placement only
     - 57.0%
     - 15,655
     - -12.471 ns
     - 1,077
   * - 164
     - placement's repair buffers not kept (0 and below 0.2 of overflow)
     - 59.9% and 60.0%
     -
     -
     -
   * - 165
     - wires of at most 500 um in the placement repair
     - 57.5%
     - 4,585
     - -1.962 ns
     - 390
   * - 166
     - every bank's write, address and read registers beside their macro pins (960)
     - 57.4%
     - 11,249 (3,401 before the repair)
     - -1.481 ns
     - 142
   * - 167
     - read data registers alone beside their macros (360)
     - 57.2%
     - 9,144
     - -0.851 ns
     - 76

A power recovery pass after the placement's timing repair changed no cell. The same limit of 500 um in
the global route's repair buffered the clock nets too and read -47.6 ns. Run 167 went on to the routed
repair, which read -0.784 ns where run 158 read -0.378 ns, and was stopped. In every trial the worst
paths were the engines' products, with wires up to 13 times their span in the crowded engine area, so
none of them was kept. The utilization of the placeable core stays at 57.4%, above the band of 55 to
57%, and stays listed.

Late capture clocks and split slow nets
---------------------------------------

The routed repair stage now does two things on the sign-off engine's wires, after the port register
pads and the arms' delay cells:

* Each register that misses setup gets a clock buffer on its clock pin, timed in place. The smallest
  that covers the miss stays, and none that would bring the clock after the latest sink of its
  clock, or take more than the register's own slack or its functional inputs' hold. A register whose
  scan input would then miss hold gets a delay cell in front of it.
* While pins miss the slew limit, each round gives each such net one buffer halfway between its
  driver and its slow loads, which take its output, and the captures that this leaves late get their
  pads again.

.. list-table::
   :header-rows: 1
   :widths: 7 45 16 16 16

   * - run
     - routed repair stage
     - setup
     - slew pins
     - link_clk skew
   * - 158
     - run 148's
     - -0.146 ns
     - 103
     - 0.573 ns
   * - 168
     - pads by the table's delays, none where a scan input would miss hold (12 pads)
     - -0.132 ns
     - 103
     -
   * - 169
     - pads by the table's delays, then the layout tool's hold repair
     - -0.330 ns
     - 103
     -
   * - 170
     - pads by the table's delays with scan delay cells, split slow nets
     - +0.010 ns
     - 1
     - 0.601 ns, over
   * - 171
     - pads timed in place
     - +0.009 ns
     - 1 (``din0[16]`` of bank 7)
     -
   * - 172
     - slow loads alone move to the new buffer (commit 966e5b5)
     - +0.008 ns
     - 0
     - 0.570 ns

The hold repair of run 169 resized and rerouted 363 nets, and the products' stage 3 then missed by
0.330 ns. The pads of run 170 took 0.19 to 0.21 ns for a clock buffer whose table delay is 0.12 ns,
and the latest link_clk sink moved from 4.200 to 4.227 ns, 0.001 ns over the skew limit. Each pad is
now timed in place before it stays. In run 171 one net kept its slew: its buffer drove the macro pin
``din0[16]`` at one end and a scan input 600 um the other way, so the new buffer halfway to both
still saw 1.26 mm of wire. Only the slow loads now move to the new buffer.

Run 172 padded 15 product registers, each with a clock buffer that added 0.19 to 0.21 ns, and split 61
nets in the first round and 7 in the second, after which no pin missed a limit on the sign-off engine's
wires. A third round repaired setup, read -0.154 ns and was taken back. The route checks pass with
setup +0.008 ns and hold +0.082 ns in the functional mode, pix_clk +0.570 ns and hclk +0.567 ns, and
link_clk at 4.197 ns of insertion and 0.570 ns of skew. Setup is met by 8 ps, so the base has no margin.

Sign-off of the base
--------------------

``make signoff-base`` on run 172's base (run 173) passed every own check but the listed utilization:
floorplan and spares, the link_clk tree (4.197 / 0.570 ns), the scan shift through 32 chains of
16,186 flops, the proof that the routed netlist equals the RTL, port traces 12 of 12, pin order (the
table regenerated, since the pins sit a few um from run 142's), the repair runs and their bad cases,
and both crossing simulations. The sign-off command passed 26 groups, DRC (3 of 3) and LVS (10 of 10)
among them, and failed four on its pending list::

    FAIL  rtl          7 of 8 items passed
            fail pending/registers: nothing fails under the pending row dpb:rtl:registers: remove the row
    FAIL  electrical   19 of 25 items passed
            fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
    FAIL  slack        48 of 49 items passed
            fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
    FAIL  record       10 of 18 items passed
            fail cell_area_um2: 1.3261e+06, recorded as 1.2592e+06 (within 2.52e+04)
    SIGNOFF FAIL dpb (not signed off): 26 passed; failed: rtl, slack, electrical, record

Those rows are gone, and the record is renewed with ``--record`` from the whole runs below.

The second and third revisions
------------------------------

The second revision patched onto run 172's base (run 174) met setup by 0.008 ns and hold by 0.082 ns.
The ECO patch no longer touches ``rebuffer48720`` on this base, so that name left the frozen check's
except list, which then passed 7 of 7. ``make eco-loop`` read the packer loop at 3.680 ns over 19 cells
on the base and 1.287 ns over 22 after the ECO.

The third revision's RTL check had failed on run 148's base (run 157) with 383 registers differing. The
check pairs registers by name first. The three spare flops that hold the LOCKN filter's count kept
their spare names, so the RTL's ``u_training.lockn_high_count`` had no partner, and the matching by
behaviour, which on the base pairs the 1,692 registers whose names synthesis changes, then gave up. The
metal patch now renames each count flop's output net after its register, and the check passes 7 of 7
with no wire changed. On run 172's base the filter also put 12 pins over the slew limit, up to 2.10 ns:
the second count flop stood in another module than its gates, and one state gate 428 um from the
synchronizer shared the far copy with loads 2.2 mm away. The flops after the first are now taken
nearest the flops before them, loads up to 500 um take the near copy, and the far copy has a fifth
buf_8. Run 175 has 19 spare gates and 3 flops wired, 36 nets rerouted, no pin over a limit (worst 0.57
ns on the filter's nets), setup +0.007 ns and hold +0.082 ns.

Whole runs and the record
-------------------------

The base's whole run with ``--record`` (run 176) ran beside a partial run of the third revision and
CI, and the kernel's memory killer stopped the sign-off command after ten groups. The partial run and
CI were stopped, and the runs after it went one at a time beside one CI run.

The second revision's whole run with ``--record`` (run 177, commit 49fa65d) ended::

    PASS  frozen       7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 3537 s
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS dpb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

with 103 cells added (3 flops), 21 removed, setup +0.009 ns and hold +0.082 ns.

The base's record and a whole run of the third revision were left to ``make signoff`` from a clean
checkout, in the record of runs 178 to 185.
