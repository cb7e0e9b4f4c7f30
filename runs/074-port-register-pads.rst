074: clock delay cells for the early port registers
===================================================

Run 073 stopped on sign-off's port register check: two ``pix_clk`` registers of the read scheduler
reached 0.687 ns before the mean of that clock's port registers, against 0.5 ns. The routed repair
stage now gives such registers a delay cell on their clock pins (``flow/routed_eco.tcl``, section
early port registers). Each trial below went from ``9_repair.odb`` of run 073, which the rebuild
reproduced byte for byte, through ``make route`` and then ``make eco-route`` at 8 threads.

Trials
------

1. The first version took every register that ``get_fanin`` and ``get_fanout`` reach from the ports,
   with the functional mode's case analysis lifted as the stage has it. That took in the clock gates and,
   through the reset bypass and scan enable, whole domains: 183 delay cells, 3,147 changed cells and
   4,978 nets routed again. It was stopped and not judged.
2. With ``scan_en`` and ``test_mode`` held low for the trace and clock gates left out, four registers
   were padded: the two of run 073, ``u_read_sched.v[4]`` and the chain end
   ``u_line_buffer.gen_bank[2].u_bank.raddr_q[2]``. The routed checks passed, and sign-off's clock,
   slack and electrical groups passed on the base. But the cells went in before the stage's hold
   repair, which then took another course: 36 hold buffers stood elsewhere, and the second revision's
   repair added 102 cells (83 of them setup buffers) to the patch's 102, so 204 in all against the
   limit of 150.
3. With the cells after the repairs, the chain end failed hold at the fast corner (-0.145 ns), since
   the hold repair no longer saw it.
4. The kept version also leaves the scan ports out, as sign-off does (its count of 434 port
   registers and its worst register, ``mode[0]`` at 3.538 ns where the chain end read 3.505 ns, show
   that it does). It pads ``mode[0]`` and ``mode[1]`` alone (commit 219afc3)::

       routed eco: u_read_sched.mode[0]$_DFFE_PP1P_ 0.659 ns ahead of the pix_clk port register mean,
                   sky130_fd_sc_hd__clkdlybuf4s50_2 on its clock
       routed eco: u_read_sched.mode[1]$_DFFE_PP0P_ 0.659 ns ahead of the pix_clk port register mean,
                   sky130_fd_sc_hd__clkdlybuf4s50_2 on its clock

Result
------

The routed base now differs from run 071's only by the two cells and the fill around them. With the
cells in, the two registers keep 1.6 ns of setup at the slow corner and 0.19 ns of hold at the fast
one.

===========================================  ==============  ==============
figure                                       run 073         kept version
===========================================  ==============  ==============
port registers of pix_clk, worst from mean   0.687 ns        within 0.35 ns
setup, worst (ss, flow's extraction)         +0.253 ns       +0.253 ns
hold, worst (ff)                             +0.054 ns       +0.054 ns
link_clk insertion / skew, late              4.737 / 0.502   4.735 / 0.499
second revision: cells added by patch and    102 and 22      102 and 21
repair (run 071)
===========================================  ==============  ==============

Sign-off's clock, slack and electrical groups on the base (``--only clocks,slack,electrical``) and
its frozen, electrical, slack and clock groups on the second revision::

    PASS  electrical   19 of 19 items passed, 409 s
    PASS  slack        48 of 48 items passed, 410 s
    PASS  clocks       22 of 22 items passed, 826 s
    PASS  frozen       7 of 7 items passed, 271 s
            note: clock_tree: frozen.except allows 2 changes
            note: placement: frozen.except allows 102 changes
    PASS  electrical   19 of 19 items passed, 415 s
    PASS  slack        48 of 48 items passed, 416 s
    PASS  clocks       22 of 22 items passed, 839 s

The whole sign-off of both revisions on this commit is run 075.
