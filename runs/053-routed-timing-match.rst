053: the flow's routed timing against sign-off's on the routed base
===================================================================

On the routed base of run 045 the flow read setup at +0.060 ns, and sign-off read +0.173 ns on the same
DEF (run 046). Earlier layouts had routed between -0.34 and +0.06 ns in the flow, so its margins were set
on figures that sign-off did not share. We timed the base again with each of sign-off's inputs in turn.
With sign-off's own parasitics (``parasitics/ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef`` of run 046)
read into the flow's two-corner session, the worst setup path came out at +0.1705 ns, and with the flow's
parasitics in a one-corner session like sign-off's it stayed at +0.060 ns. The whole difference is in the
extraction.

The flow extracted in the layout tool, whose own engine found 1,682.5 pF of wire capacitance at the slow
corner where sign-off's found 1,589.4 pF. Switches for coupling threshold, merge resistance, context and
the engine's older versions moved the worst path by at most 25 ps. Sign-off extracts in OpenROAD from
the DEF, with the calibre rules of the kit and with each cut layer given the kit's resistance per cut
(mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), which the technology LEF lacks. The flow's
extraction now does the same, one OpenROAD session a corner. On the base it writes parasitics that equal
sign-off's line for line below the header, at both corners.

The port budgets pick their reference register by the clock arrivals at the moment the constraints are
read. The flow read its constraints before its parasitics, so the register was picked on a tree without
wires (``u_lane_map.de`` for ``pix_clk``) and an output port such as ``pll_freq_word[20]`` read +0.35 ns,
against +1.136 ns at sign-off. The parasitics are now read before the constraints as well. The flow's
session holds both corners and picks ``u_line_buffer.gen_bank[1].u_bank.raddr_q[6]``, nearest the mean at
both, where sign-off picks ``u_line_buffer.gen_bank[8].u_bank.raddr_q[3]`` at the slow corner alone. A
one-corner session of the flow picks sign-off's register too.

=============================================  =============  ================  ================
routed base of run 045, functional mode        sign-off 046   flow, run 045     flow, now
=============================================  =============  ================  ================
setup, slow corner (worst of all groups)       +0.1730 ns     +0.0598 ns        +0.1705 ns
hold, fast corner                              +0.1036 ns     +0.1070 ns        +0.1035 ns
setup, fast corner                             +3.8679 ns     +3.8893 ns        +3.8683 ns
hold, slow corner                              +0.4299 ns     +0.4637 ns        +0.4296 ns
link_clk / pix_clk / hclk setup, slow corner   n/a            +0.060 / +0.349   +0.170 / +0.531
                                                              / +1.129 ns       / +1.162 ns
``pll_freq_word[20]``, slow corner             +1.136 ns      +0.349 ns         +0.93 ns
wire capacitance, slow corner                  1,589.4 pF     1,682.5 pF        1,589.4 pF
=============================================  =============  ================  ================

The worst path is the same in all three, from ``u_engine_regs.out_offset[12]`` to
``gen_engine[2].u_engine.output_sum[1][14]``::

    sign-off   4.3245 ^ u_engine_regs.out_offset[12]$_DFFE_PP_/CLK   12.7488 arrival   0.1730 slack
    flow, 045  4.2798 ^ u_engine_regs.out_offset[12]$_DFFE_PP_/CLK   12.7859 arrival   0.0598 slack
    flow, now  4.3242 ^ u_engine_regs.out_offset[12]$_DFFE_PP_/CLK   12.7496 arrival   0.1705 slack

What is left: the core paths agree within 3 ps, but outputs timed to a reference register still read
about 0.2 ns below sign-off's (``pll_freq_word[20]``: +0.93 against +1.136 ns). The register and the
parasitics are the same, so the difference lies in how the two timers take the reference register's
arrival, and it was not traced further. The flow is the pessimistic one there. The flow still times both
corners in one session, where sign-off takes one corner a session, so the reference register is picked
over both corners at once, as above. The repairs after routing still price wires with the layout tool's
extraction, which reads about 6% more capacitance, so they keep a little more in hand than they need.

The sign-off report's ``clock_skew_ns`` (0.604 ns) is not a ``link_clk`` figure. Its timing check
takes every register's latency midway between early and late arrival, leaves macros out, and reports the
largest spread over all clocks, modes and corners. On run 046 that is ``pix_clk`` at the slow corner
(``u_pix_reset.stage[0]`` at 3.791 ns to ``u_line_buffer.gen_bank[5].u_bank.rdata[4]`` at 4.395 ns).
``link_clk``'s own spread there is 0.583 ns over 11,778 registers. Our clock tree report read 0.572 ns
midway on the flow's old parasitics and reads 0.581 ns on sign-off's, registers alone. At the late
derate, as the specification takes it, the same tree reads 4.777 ns of insertion and 0.610 ns of skew on
sign-off's parasitics, SRAM clock pins included (4.698 and 0.601 ns on the old ones).
