073: first make signoff on the 1.45:1 base, stopped by two early port registers
================================================================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` as one command on a clean checkout of commit 4d6f107,
in an empty build folder. Synthesis and the flow rebuilt the layout of run 071: the base checks read
the same figures to the last digit::

    utilization: 1166980 um2 of cells over 2120593 um2 placeable, 55.0%
    route check: pass  setup slack 0.253 ns on all path groups in func
    route check: pass  hold slack 0.054 ns on all path groups in func
    clock tree report: PASS link_clk insertion 4.737 ns, skew 0.502 ns at the late derate over 11790 sinks,
                       1 listed in signoff/pending
    SCAN PASS: 32 chains, 555 shift cycles
    equivalence synth: exit 0 after 37 s
    equivalence routed: exit 0 after 5 s

The port traces of the routed netlist were identical to the RTL's in all twelve bench runs, the
four-state check and the pin order passed, and the hand-off views were written. The whole sign-off
of the base then failed one item of 22 in its clock group, and ``make`` stopped before the second
revision::

    FAIL  clocks       21 of 22 items passed, 919 s
            fail port_skew/func/ss_100C_1v60/pix_clk: 0.68729 ns (at most 0.5),
                 u_read_sched.mode[0]$_DFFE_PP1P_/CLK at 3.538, mean 4.225; 2 of 434 port registers over
    PASS  lvs          10 of 10 items passed, 1651 s
    PASS  drc          3 of 3 items passed, 2751 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL dpb (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt,
    levels, faults, record

Every other group passed, DRC and LVS included, and the die-area goal now passes at 5,999,627 um2.
The run took 63 minutes to this point. The runs of 070 and 071 had judged the layout with the slack
and electrical groups only, so the port register check had not been run on this outline before.

Cause
-----

Sign-off holds every register on a functional port path to within 0.5 ns of its clock's mean arrival
over those registers (the 3% or 500 ps of a design with macros). ``u_read_sched.mode[0]`` and
``mode[1]`` select the output format, so they sit on paths to the lane word ports, but their clock
comes from leaves under ``pix_clk_tap_2``, which serves the read scheduler and the line buffer's read
addresses and arrives about 0.7 ns before the taps of the lane encoders, where most port registers
are. The tree builder levels each clock's sinks within its skew bound, and ``pix_clk`` has no skew
limit of its own in the specification, so nothing in the flow looked at these two registers apart.

Fix
---

The routed repair stage now traces the registers on functional port paths as sign-off does, with
``scan_en`` and ``test_mode`` held low and the scan ports left out, and gives each register that
hangs more than 0.35 ns ahead of its clock's port register mean a delay cell of its own on its clock
pin (commit 219afc3). The cells go in after the stage's repairs, so that those take the same course
as before. Run 074 gives the trials and the check of the result.
