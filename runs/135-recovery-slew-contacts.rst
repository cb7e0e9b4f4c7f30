135 to 142: recovery, slew and merged contacts on release 1.3's base
======================================================================

``make signoff`` from a clean checkout of 04d5467 failed on the base at items that the pending list
did not cover::

    dpb:electrical:slew/func/ss_100C_1v60: 28 pins over; worst load_slew217893/A 1.097 ns (at most 0.75)
    dpb:record:timed_endpoints: 79575, recorded as 76926 (within 1.54e+03)
    dpb:slack:recovery/func/ss_100C_1v60: -0.39323 ns (at least 0),
        u_link_reset.stage[1]$_DFF_PN0_/Q to u_steer.bank_write[11]$_DFF_PP0_/RESET_B

Run 135 rebuilt that commit with ``make route`` and gave the same layout as run 134, with the same
28 pins over the slew limit on the sign-off engine's wires. The later runs start from its
placement, which none of the changes touch. Layout runs use 8 threads, trials 4. Runs 138 and 139
gave identical figures at 4 and 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 7 10 37 26 20

   * - run
     - commit
     - change
     - routed, on the sign-off engine's wires
     - link_clk, late derate
   * - 135
     - 04d5467
     - as left
     - setup -0.567 ns, 28 limit violations
     - 4.484 / 0.399 ns
   * - 136
     - trial
     - the reset trunks' nets held
     - setup +0.257 ns, recovery +3.32 ns at the far write stage, 31 limit violations on one reset net
     - not measured
   * - 137
     - trial
     - run 135's routed repair, then a round that mends only limits
     - 23 limit violations, setup -1.109 ns, so the state was not kept
     - as run 135
   * - 139
     - cf69436
     - held trunk nets, reset groups within 300 um, an inner and an outer arm per side
     - setup -0.076 ns (sign-off), no limit violation, DRC 4 merged contacts
     - 4.219 / 0.414 ns
   * - 140
     - 0362191
     - the contact layer blocked over hidden li1 ports in every routing stage
     - setup -0.194 ns (sign-off), no limit violation, DRC 1 merged contact
     - 4.196 / 0.406 ns
   * - 142
     - 0835c81
     - the routed repair routes again any net left on a hidden port
     - setup -0.194 ns (sign-off), no limit violation, DRC clean
     - 4.196 / 0.406 ns

Recovery
--------

The clock tree stage builds the link reset's trunk from ``buf_16`` cells, one at each channel, with
a branch tree at each channel. Its cells were held, but its nets were not, and the
repair that follows the tree put up to four small buffers on the nets between them. On run 135's
tree the path to ``u_steer.bank_write[11]`` ran through 24 buffers, 15 of them from the repair, and
took 7.4 ns after the synchronizer on placement estimates::

    link_reset_trunk_1/X   buf_16   6.213
    load_slew76512/X       buf_6    6.462
    load_slew76527/X       buf_6    6.708
    load_slew76513/X       buf_6    6.946
    load_slew46612/X       buf_6    7.226
    link_reset_trunk_2/X   buf_16   7.556

The trunk's and branches' nets are now held as well (``flow/clock_tree.tcl``). In run 136 the path
kept 3.32 ns of recovery slack on the routed wires, and sign-off passes recovery in runs 139 and
140. A held leaf net gets no repair buffer, and one leaf group of 33 packer reset pins, held together
by its count alone, spread over 1.3 mm and read 0.82 ns of slew (``link_reset_branch_2_0_net``, run
136). The branch trees now also split a group whose pins spread over more than 300 um. The worst
reset pin then reads 0.43 ns.

Slew
----

Four of the five nets over the limit in run 135 were short engine nets (80 to 200 um) behind
``xnor2_1``, ``o22ai_1`` and ``sdfxtp_1`` drivers, left so by the routed repair, with 11 of the 28
pins. The routed stage
judged its repair round by the number of limit violations and the setup slack, and its one round
repaired setup and hold too. It changed 524 cells, and its 1,311 rerouted nets took the limit
violations from 28 to 581 and setup to -6.829 ns, so the state before it was kept. A round now
mends only limits while any are missed. On run 135's database that round changed 5 cells and
rerouted 10 nets, which took the limit violations from 28 to 23 (run 137), but it lost 0.5 ns of
setup and was not kept either. On the later bases the routed repair leaves no data net over the limit, so the round
is not needed there.

The fifth net was the link_clk east arm, one ``clkbuf_16`` that drove 17 loads, the taps and gate
copies of both channels east of the middle and the far repeater, over 1,612 um of wire (1,027 um of
half-perimeter). Sign-off read 0.76 to 0.78 ns at its far loads. Each side's arm is now two buffers
at the middle channel, an inner one for the channel next to the middle and an outer one for the
repeater's channel and the repeater, so no sink gains a stage.

.. list-table:: link_clk arm nets, worst slew on the sign-off engine's wires
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - arm
     - run 135 loads
     - run 135 slew, ns
     - run 139 loads
     - run 139 slew, ns
   * - west (inner)
     - 13
     - 0.503
     - 10
     - 0.296
   * - west outer
     - \-
     - \-
     - 3
     - 0.427
   * - east (inner)
     - 17
     - 0.783
     - 8
     - 0.310
   * - east outer
     - \-
     - \-
     - 9
     - 0.533

The latest link_clk sink moved from 4.484 ns to 4.219 ns (run 139) and 4.196 ns (run 140).

Merged contacts
---------------

The sign-off command on run 139 passed slew, capacitance and recovery, but its DRC found four
contacts of 0.295 um against the 0.17 um of ct.1_b, at the set pins of four ``sdfstp_1`` flops
(``u_ahb_regs.gen_link_event[1].u_request_sync.stage[1]``, ``u_ahb_regs.link_request_seen[3]`` and
``lfsr[15]`` of link lanes 2 and 3)::

    fail rule/ct.1_b: 8 of 'ct.1_b : maximum length of mcon : 0.17um' at (363.29, 1053.91) ...

The kit's LEF gives ``SET_B`` an li1 port under its met1 port and leaves out the contact between the
two, which the cell's layout has. The router contacted the li1 port from above and its contact
merged with the cell's. Two came from the detailed route and two from the routed repair (found in
the DEFs of each stage). The ECO and metal routes already blocked the contact layer over such ports
(run 083); the detailed route, the routed repair and the routed stage now do too, over 379 ports.
Run 140 routed again from the same global routes, and its detailed route contacted none of them. The
routed repair still left one (``link_reset_branch_0_0_0_3_net`` at ``gen_lane[3].u_link_lane.lfsr[15]``),
since its rounds route with calls of their own, and sign-off's DRC found that one. The stage now looks
for contacts from li1 on the hidden ports after its last route, and routes those nets again with the
ports blocked. In run 142 it rerouted that one net.

Run 142's sign-off
------------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 450 s
   OPEN  slack        47 of 48 items passed, 482 s
           fail setup/func/ss_100C_1v60: -0.19394 ns (at least 0), gen_engine[4].u_engine.offset_value[0][9]$_DFF_P_/Q
           to gen_engine[4].u_engine.product[2][0][19]$_DFF_P_/D; 87 of 36067 endpoints miss, by 5.692 ns in all
   PASS  drc          3 of 3 items passed, 2539 s
   OPEN  record       11 of 16 items passed, 0 s
   SIGNOFF OPEN dpb (not signed off): 28 passed; open: slack, record; not applicable: frozen, rebuilt, levels, faults

``make signoff-base`` ran every own check of the base ahead of the command and all passed. Setup
came out 0.12 ns worse than run 139's on the new routes, at 87 engine product endpoints, and
``pll_freq_word[21]`` misses its output budget by 0.051 ns. Both stay listed under the setup row of
``signoff/pending``. The record's timed endpoints grew with release 1.3's mends (79,575 against
release 1.2's 76,926) and are listed with the other record rows, since ``runs/signoff.csv`` holds the
last signed-off base. The pending row for the link reset port's buffer had nothing left under it and
was taken out, as were the record rows for cells, area and wire length.

CI from clean clones with an empty HOME passed on 0362191 (run 141) and 0835c81 (run 143), both
lanes. Not run: the second and third revisions on this base (the second revision's frozen except list
still names run 121's repair cells), their hand-off views, and ``make signoff`` as a whole.
