012: the packer loop's margin for the ECO
=========================================

The plan keeps 3.0 ns of slack on the packer's state loop (``phase``, ``position``, ``slot_left``,
``slot_right``, ``left_remaining``), because the ECO adds a compare and an offset to it. Placed, the
loop had 1.02 to 1.69 ns at six engines and 1.34 ns at seven (runs 008 to 011)::

    Startpoint: u_packer.phase[2]$_DFF_PP0_
    Endpoint: u_packer.position[8]$_DFF_PP0_
    ...  21 cells  ...
    6.62   data arrival time
    1.69   slack (MET)

The RTL forms the four position and slot steps ahead and lets the group count choose one, but synthesis
under the full period had no reason to keep that shape: it built the step as an adder behind the group
count. Under ideal clocks the loop then met the period with room to spare, so repair left its cells at
the smallest sizes.

We gave both steps the loop's own aim, the period less the 3.0 ns margin and the uncertainty (5.98 ns):
a ``set_max_delay`` in the synthesis script and the same in placement and repair
(``flow/packer_loop.tcl``). The placed timing report still times the loop against the full period.

============================  ========  ========  ========
                              run 010   run 013   run 014
============================  ========  ========  ========
synthesis aim                 no        yes       yes
placement and repair aim      no        no        yes
loop slack, unplaced netlist  2.59 ns   4.29 ns   4.29 ns
loop slack, placed            1.34 ns   2.39 ns   3.60 ns
link_clk worst slack          +0.266    +0.265    +0.241
============================  ========  ========  ========

The loop is now 18 cells deep, where the plan has four levels; its margin comes from sizing, not from
its depth. Run 014 has the loop at 3.60 ns with the packer fenced; the ECO's own trial synthesis has not
been timed against it.
