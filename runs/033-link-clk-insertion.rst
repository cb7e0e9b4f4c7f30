033: where the link_clk tree spends its insertion delay
=======================================================

The specification allows link_clk 4.5 ns of insertion delay at the slow corner. On the first routed layout of
run 032 our clock report read 4.373 ns midway between early and late arrival, as sign-off takes a register's
latency, and 4.592 ns at the latest late arrival (4.435 and 4.657 ns in run 028). We read the slow-corner path
to the latest sink stage by stage (``report_checks -format full_clock_expanded`` on the routed parasitics)::

    Fanout   Cap    Slew   Delay    Time   Description
         1  0.167  0.274   0.404   0.466 ^ link_clk_trunk_0/X (sky130_fd_sc_hd__clkbuf_16)
         2  0.351  0.539   0.664   1.154 ^ link_clk_trunk_1/X (sky130_fd_sc_hd__clkbuf_16)
         9  0.231  0.367   0.659   1.890 ^ link_clk_arm_east/X (sky130_fd_sc_hd__clkbuf_16)
        11  0.229  0.360   0.603   2.556 ^ link_clk_arm_east_far/X (sky130_fd_sc_hd__clkbuf_16)
         1  0.005  0.068   0.321   2.896 ^ gen_engine[4].u_engine.u_clock_gate.u_cell_pad0/X (sky130_fd_sc_hd__clkbuf_2)
         1  0.011  0.097   0.332   3.228 ^ gen_engine[4].u_engine.u_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         4  0.141  0.235   0.389   3.618 ^ clkbuf_0_gen_engine_4__u_engine__00001_/X (sky130_fd_sc_hd__clkbuf_16)
         4  0.119  0.324   0.523   4.145 ^ clkbuf_2_1__f_gen_engine_4__u_engine__00001_/X (sky130_fd_sc_hd__clkbuf_8)
         5  0.056  0.170   0.441   4.590 ^ clkbuf_leaf_4_gen_engine_4__u_engine__00001_/X (sky130_fd_sc_hd__clkbuf_8)

=================================================  ==========  =====
part of the path                                   delay       share
=================================================  ==========  =====
pin, corner buffer, spine run, arm, far arm        2.556 ns    56%
levelling delay cell and engine clock gate         0.653 ns    14%
three levels of the tree builder                   1.364 ns    30%
=================================================  ==========  =====

Each trunk stage is a clkbuf_16, the strongest clock buffer of the library, driving 0.17 to 0.35 pF. The wires
between the stages add 0.18 ns in all, so the trunk is limited by its capacitance and not by its resistance.
met3 and met4 have the same sheet resistance in sky130, met5 carries power only, and a wider wire would add
capacitance. A lower-resistance layer therefore gains nothing here. Taking a trunk stage out does not work
either: without ``link_clk_trunk_1`` the corner buffer would drive about 0.5 pF, and its edge would pass the
0.75 ns slew limit. The SRAM clock pins end 0.02 to 0.29 ns before the latest register and do not set the figure.

What is left is the depth of the trees below the taps. The latest tap sets the level to which every other
subtree is padded, and the tree builder picks each tap's depth from its registers' number and spread. On the
first placement of run 032 it gave the three taps with 1,700 to 2,350 registers three levels (1.25 to 1.28 ns at
the clock tree stage) and the taps with about 1,000 or fewer two (0.80 to 1.10 ns). We tried cutting each section
into groups of at most 1,100 or 600 registers, each with a tap of its own. The trees below the taps came out 0.3
to 0.4 ns shorter, but every extra tap and its wire loads the arm, and the arms' stages grew by almost as much:

====================================  ==========  ==========  ==========  ==========
first placement of run 032,           as built    1,100,      1,100,      600,
clock tree stage                                  taps at     taps on     taps on
                                                  groups      the arm     the arm
====================================  ==========  ==========  ==========  ==========
taps end by (late)                    4.036 ns    4.179 ns    3.972 ns    4.000 ns
insertion, midway                     3.905 ns    4.054 ns    3.869 ns    3.912 ns
insertion, latest late                4.100 ns    4.257 ns    4.063 ns    4.107 ns
skew                                  0.310 ns    0.329 ns    0.360 ns    0.315 ns
setup after the repair on the tree    +0.17 ns    +0.02 ns    +0.07 ns    +0.03 ns
====================================  ==========  ==========  ==========  ==========

On the final placement of run 032 the builder went one level further: the section of channel 1, with 1,705
registers, got four levels and 1.46 to 1.48 ns, and every other subtree was padded up to it::

    "link_clk_tap_1_net" 1705 sinks, path depth 4 - 4, latency 1458.2 - 1484.1 ps
    clock tree: link_clk taps end by 4.231 ns, 0 gate copies moved ahead of their arm

Routed, that tree read 4.613 ns midway, over the limit. A section is therefore now cut into groups of at most
1,100 registers, with their taps on the arm (``tap_sinks`` in ``flow/route_settings.tcl``). The cut sections get
two or three levels, and the taps end 0.15 ns earlier on the same placement:

====================================  ==============  ==============
final placement of run 032            one tap         at most 1,100
                                      a section       sinks a tap
====================================  ==============  ==============
taps end by (late), clock tree stage  4.231 ns        4.077 ns
insertion, midway, clock tree stage   4.102 ns        3.962 ns
latest late, clock tree stage         4.307 ns        4.160 ns
skew, clock tree stage                0.360 ns        0.369 ns
setup after the repair on the tree    +0.15 ns        +0.06 ns
insertion, midway, routed             4.613 ns        4.402 ns
latest late, routed                   4.843 ns        4.622 ns
skew, routed                          0.395 ns        0.355 ns
====================================  ==============  ==============

The delay cells of the levelling also add more than their table says (a clkbuf_2 listed at 0.12 ns adds 0.17 to
0.30 ns behind an arm's slow edge), which leaves the latest subtree up to 0.07 ns past the latest tap. The
latest late arrival stays 0.12 ns over 4.5 ns, and the trunk has no stage to give. The pending row keeps the
late figure. Setup after the repair on the tree fell from +0.15 to +0.06 ns with the cut, and setup after
routing came out worse too (run 032), which one placement cannot lay on the tree alone. The trunk figures rest
on the slow corner only, and the SRAM arrivals on the macro's typical view with its 10% derate, so they are
estimates.
