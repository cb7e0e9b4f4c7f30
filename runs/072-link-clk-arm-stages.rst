072: where the link_clk tree loses 0.7 ns after the tree stage
===============================================================

On the routed 1.45:1 base (run 071) ``link_clk`` reads 4.737 ns of insertion and 0.502 ns of skew at the
late derate on the flow's extraction, but 4.033 and 0.317 ns at the tree stage on placement
parasitics. We traced the difference net by net on that base, changed the arms' repeaters and the wire
values that the tree stage builds on, and judged both changes at global route. Neither left the margin
at which we route a tree, so nothing was routed.

The figures come from ``runs/072-clock-nets.tcl``, which walks the tree from the pin and writes for
every net its wire capacitance and the late arrival and slew at its driver and at its latest load. It
ran on ``6_cts.odb`` with placement estimates and the platform's layer values, as the tree stage
builds, on ``final.odb`` with ``final.slow.spef``, and on ``7_groute.odb`` with global-route
estimates. ``runs/072-routed-wires.py`` reads each named net's routed wire by layer from ``final.def``
and its coupling from ``final.slow.spef``. The Manhattan length below is the half perimeter of the
routed net's bounding box.

Where the time goes
-------------------

Stage by stage along the latest sink, ``gen_engine[6].u_engine.product[1][0][16]``, late-derated at the
slow corner:

===============================================  =============  ============  ==========
stage                                            tree stage     routed        difference
===============================================  =============  ============  ==========
pin ``link_clk``                                 0.065 ns       0.058 ns      -0.007 ns
``link_clk_trunk_0``, climb of the west channel  0.381 ns       0.414 ns      +0.033 ns
``link_clk_trunk_1``, along the spine            0.619 ns       0.726 ns      +0.107 ns
``link_clk_arm_east``                            0.673 ns       0.892 ns      +0.219 ns
``link_clk_arm_east_far``                        0.563 ns       0.709 ns      +0.146 ns
clock gate copy of ``gen_engine[6]``             0.485 ns       0.568 ns      +0.083 ns
three tree levels below the gate                 1.182 ns       1.370 ns      +0.188 ns
arrival                                          3.967 ns       4.737 ns      +0.770 ns
===============================================  =============  ============  ==========

Two thirds of the difference lies in the four trunk and arm stages, and most of the rest in the tree
below the gate, whose nets carry up to 40% more than estimated. The gate itself is slower mainly because
its input edge is slower (0.37 against 0.29 ns). The far loads of both arms arrive 0.43 to 0.54 ns after the
estimate, the near loads 0.36 to 0.38 ns.

The trunk and arm nets, estimate (tree stage) against routed and extracted:

=========================  ======  =======  =======================  =========  =============  ========  ==============
net                        est.    routed   routed wire by layer     Manhattan  est. / routed  coupling  load slew
                           pF      pF       (um)                     (um)       fF/um          share     est. / routed
=========================  ======  =======  =======================  =========  =============  ========  ==============
``link_clk_trunk_0``       0.131   0.174    met4 980, met3 29        984        0.133 / 0.173  45%       0.233 / 0.298
``link_clk_trunk_1``       0.275   0.363    met3 1,419, met4 76      1,445      0.191 / 0.243  47%       0.454 / 0.602
``link_clk_arm_west``      0.212   0.278    met3 933, met1 125,      1,055      0.201 / 0.224  42%       0.418 / 0.536
                                            met2 120, met4 62
``link_clk_arm_east``      0.194   0.307    met3 996, met4 65,       1,000      0.194 / 0.287  58%       0.353 / 0.528
                                            met2 8
``link_clk_arm_west_far``  0.162   0.183    met3 788, met1 34,       822        0.197 / 0.214  38%       0.308 / 0.345
                                            met2 28
``link_clk_arm_east_far``  0.148   0.197    met3 693, met2 46,       750        0.197 / 0.248  42%       0.288 / 0.368
                                            met1 40
=========================  ======  =======  =======================  =========  =============  ========  ==============

The router kept the trunk and arms at minimum width (0.30 um on met3 and met4), with no rule of their
own, and within 3 to 7% of their Manhattan length, except the west arm, which took 245 um of met1 and
met2 near its loads. Length does not explain the gap. The extraction gives 0.17 fF/um on met4 and 0.21
to 0.29 fF/um on met3, where the estimate prices the trunks by their layers at 0.13 and 0.19 to 0.20
fF/um, and 38 to 58% of the extracted figure is coupling, nearly all of it to the spine's signal wires,
which the estimate does not see. The net ahead of the east far repeater also runs 260 um past it, to the gate copy of
``gen_engine[3]`` at the fifth channel, which the levelling had moved ahead of its arm. That stretch
makes it the heaviest arm net.

=====================================  ====  ==========  ===========  =========================  =========
nets below the taps                    nets  est. pF     routed pF    routed wire, fF/um         max slew
                                                                                                 est. / routed
=====================================  ====  ==========  ===========  =========================  =========
tap and gate outputs                   47    1.57        2.07         10,758 um, 0.193           0.30 / 0.37
inner levels                           215   11.09       15.04        72,208 um, 0.208           0.30 / 0.39
leaf nets                              782   22.10       25.35        131,365 um, 0.193          0.35 / 0.32
=====================================  ====  ==========  ===========  =========================  =========

A clkbuf_16 stage is set by the capacitance that it drives and by its input edge. The library's tables
give about 1.9 ns for each pF on a stage that drives another, once its slower edge into the next stage
is counted. With 0.26 fF/um on met3 and 0.17 fF/um on met4 they
reproduce the four routed stages, 2.74 ns, within 0.03 ns.

Changes
-------

A. Arm repeaters at the last channel but one (commit a71e6ad). The far repeater of each arm stood a
quarter of the spine from the middle, so the sections of the second and sixth channels (3,657
registers) sat behind both arm stages, while the seventh channel holds 94. The near arms ran to those
channels anyway, since the levelling had hung late gate copies there on the near net. The far
repeater now stands at the mouth of the last channel but one and drives the outermost channel alone.
The tree stage reads 0.19 ns less (3.843 against 4.033 ns).

B. A with the tree built and levelled on the slow corner's extraction rules (commit aa16cd6), which
give the trunk and arms 91% of their routed wire capacitance where the layer values give 75%
(placement estimate of the base's tree, 1.365 and 1.122 pF against 1.502 pF routed). The repairs after
the tree go back to the layer values, as every later stage uses them.

C. The rules of B on the base's arms, to separate the two effects (not committed).

The base's global route reads 5.019 ns and 0.495 ns on global-route estimates, 0.282 ns above its
routed insertion and 0.007 ns below its routed skew, and the routed figures below are taken that far
from the global-route ones. Every run went from ``5_placed.odb`` of the base through ``make
build/flow/7_groute.odb`` with ``LAYOUT_THREADS=4``. A ran with the statements of commit a71e6ad
before its comment was reworded. B was built again from commit aa16cd6 and repeated its global route
to the last digit. ``make clock-report`` and ``make clock-report-bad`` pass on B's tree.

=================================================  ==============  ==============  ==============  ==============
link_clk at the late derate                        base (071)      A               B               C
=================================================  ==============  ==============  ==============  ==============
levelling target, tree stage                       3.941 ns        3.777 ns        4.055 ns        4.357 ns
                                                                                   (rules)         (rules)
gate copies moved ahead of their arm               3               2               1               3
tree stage, layer values: insertion / skew         4.033 / 0.317   3.843 / 0.292   3.986 / 0.554   4.196 / 0.361
global route: insertion / skew                     5.019 / 0.495   4.790 / 0.567   4.742 / 0.511   5.116 / 0.484
routed, or taken from the global route             4.737 / 0.502   4.51 / 0.57     4.46 / 0.52     4.83 / 0.49
worst clock slew at global route (trunk_1 load)    0.747 ns        0.760 ns        0.704 ns        0.746 ns
setup before / after the repair at global route    -3.956 /        -1.103 /        -1.003 /        -2.847 /
                                                   +0.001 ns       -0.481 ns       -0.349 ns       -2.925 ns
link_clk setup after that repair                   \-              -0.126 ns       -0.041 ns       -0.477 ns
hold at the fast corner, global route              +0.038 ns       +0.038 ns       +0.103 ns       +0.101 ns
gcell edges over the reserve, before / after       491 / 2,818     506 / 674       285 / 961       252 / 254
repair
=================================================  ==============  ==============  ==============  ==============

A took 0.23 ns off the global-route insertion but spread the sinks wider. The near west arm now carries
the 25 loads of the second to fourth channels over 995 um, its subtrees were levelled on an estimate
of 0.22 pF where global route reads 0.39 pF, and ``link_clk_tap_1_0`` and ``_1_1`` (2,185 registers)
became the latest. B levelled on wires priced near their routed figures, which brought the skew back
to the base's, and kept most of A's gain: 4.742 ns at global route, about 4.46 ns routed, under the
limit by 0.04 ns only. The latest subtrees at global route are spread over the near arms of both sides and the sixth
channel, from 4.30 to 4.74 ns, so no single arm sets the level any more. C shows that the rules alone
do not shorten the tree. They raise the levelling target to what the wires will give (4.357 ns), and
the tree reads 5.116 ns at global route, later than the base. The gain of B is A's, and the rules
keep A from spreading the sinks.

Global route
------------

The worst setup after the repair at global route, -0.349 ns in B and -0.481 ns in A, is ``hresetn`` into
``u_parser.u_config_load.u_alive_sync.stage[0]``, the bounded crossing that the base's repair met
only with 6,439 buffers and 2,818 edges over the reserve (run 070). Before the repair B reads -1.003
ns against the base's -3.956 ns, with a third of the overflow after it. The path counts from the mean
hclk arrival, which is 0.2 ns later in B (4.491 against 4.291 ns in A) and 0.37 ns later in C
(4.662 ns), where the repair took its buffering back and ended at -2.925 ns. The rules price the hclk
tree too, which the tree builder builds whole, and the two runs on them are the two with the later
mean, but we did not trace the hclk tree further. On ``link_clk`` B leaves -0.041 ns on the engines'
products (``gen_engine[3].u_engine.product[0][1][23]``), where the base met setup.

::

    clock tree report: insertion 4.742 ns over 4.5, listed in signoff/pending as link_clk_insertion
    skew_ns           0.511  (limit 0.600)
    global route: 285 gcell edges over the reserve
    global route: 961 gcell edges over the reserve after repair
    global route: slow       setup -0.349 hold 0.349 ns
    global route: fast       setup 3.841 hold 0.103 ns

We route a new tree only when its global route gives about 4.3 ns and 0.5 ns, no clock slew near
0.75 ns and no loss of setup or routability. B gives about 4.46 ns and 0.52 ns, 0.70 ns of slew on the
``link_clk_trunk_1`` load and a setup miss that the base did not end with, so it was not routed. Its routed figures are a projection from one base's calibration, not a measurement.

What is left
------------

The arms' wires carry about half their capacitance as coupling to the spine's signal wires, and no
change here touched that. A spacing rule on the trunk and arms alone would cut it. The extraction rules
forecast 6 to 9% less capacitance for three times the spacing on the base's arms, close to the 10%
that run 054 measured, but the global-route estimate prices by layer alone and would not show it, so it
can only be judged routed. The tree below a tap or gate copy takes 1.4 to 2.4 ns at global route, as
much as the trunk and arms, and that is where the rest of the insertion lies.

Not run: detailed routing, extraction and the routed checks of A, B and C, the sign-off command, the
scan shift and equivalence. The tree-stage report that ``make clock-report`` gives on B's tree (3.986
ns, 0.554 ns) uses the layer values, while the levelling now aims on the rules, so its skew no longer
shows what the levelling reached. The pix_clk and hclk trees change with B too. Their global-route
setup is +1.261 and +1.649 ns.
