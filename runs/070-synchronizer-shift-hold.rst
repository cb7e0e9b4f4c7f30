070: synchronizer pairs, shift-mode hold and off-track slew
============================================================

The layout of run 050 routed clean and met functional timing, but the sign-off command failed it on
two counts. In shift mode the removal of ``link_rst_n`` at ``u_link_reset`` missed at every corner
(-0.560 ns at ss), and four pins missed the slew limit. Run 070 mends each at the stage where it
arises, on the outline of run 050, and takes the layout from global placement to the routed checks.

Causes
------

The flow repaired hold in the functional mode only. There the reset ports are false paths into the
reset synchronizers, and test mode, which hands ``link_rst_n`` straight to the flops, is held off. In
run 050 ``u_link_reset`` stood 0.25 ns of wire from the pin while its clock arrived 3.5 ns after the
port's at the slow corner, so nothing ever padded that path.

Three of the four slew pins lie on one net. ``u_ahb_regs.u_aligned_sync.stage[0]`` drives its second
stage 969 um away and, as the scan input, ``u_parser.msa_copy[165]``. That net is held from global
placement on, so that no repair puts a cell between the stages. Run 051 moved every first stage beside
its second, which lengthened the paths into the first stages instead. Those are bounded crossings, such
as ``hresetn`` into the configuration loads' ``alive_sync`` (-0.64 ns against -0.26 at global route),
and their repair raised the overflow from 176 to 673 edges, and to 1,729 after the repair on the global
routes. The first stage's place is set by its bounded input, so the second stage is the one to move.
Its output has a whole destination cycle and can be buffered.

The fourth pin, ``load_slew141822/A``, read 0.531 ns in the flow and 0.755 ns at sign-off. Its net
(``hresetn_sync_net``) and the next one run about 350 um of met4 from west to east, across the layer's
direction, where the router had left the spine's tracks. Compared net by net over the two SPEF files
of run 050, sign-off's extraction gives a median of 0.97 times the flow's capacitance and 1.12 times at
the 99th percentile, but 1.44 and 1.54 times on these two nets, whose wires lie off their tracks for
the longest distance of any net. Nearly all of the difference is coupling::

    flow      *D_NET hresetn_sync_net 0.114194   ground 0.095   coupling 0.019 (87)
    sign-off  *D_NET hresetn_sync_net 0.16482    ground 0.075   coupling 0.090 (134)

The flow's extraction gave the same figure with a wider coupling reach (``-cc_model`` 4 and 10) and
with no coupling threshold, so the flow cannot read these nets as sign-off does.

Fixes
-----

* Global placement (commit 0dc3391): after placement each synchronizer second stage, found as the one
  register on the held first stage's output, moves beside its first stage. Detailed placement makes
  it legal.
* Clock tree, global route, routed repair and routed ECO (commit 1b909e4): the functional and the
  shift constraints are read as two modes, each at the slow and fast corner, so every repair of
  setup, hold and limits sees both. The ECO on the routed design also pads the ends under 30 ps of
  hold.
* Routed ECO (commit e62da2c): nets with more than 50 um of wire across their layer's direction are
  repaired to 35% under each slew and capacitance limit, with every other net held for that call.
* Routed timing (commit 24b442d): the hold figure over all groups takes the slower corner too, so the
  route checks see a removal that misses most at ss, as this one did.

::

    global placement: 59 synchronizer second stages moved beside their first stages
    utilization: 1166980 um2 of cells over 2120593 um2 placeable, 55.0%
    clock tree: slow       setup 0.372 hold 0.322 ns
    clock tree: fast       setup 4.313 hold 0.028 ns
    clock tree: shift_slow setup 15.515 hold 0.322 ns
    global route: 491 gcell edges over the reserve
    global route: 2818 gcell edges over the reserve after repair
    routed eco: 28 nets with over 50 um of wire off their tracks
    [INFO RSZ-0038] Inserted 17 buffers in 13 nets.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    routed eco: 112 new or resized cells, 181 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The hold repair after the tree started from ``u_link_reset.stage[0]/RESET_B`` at -0.173 ns in shift
mode, and ended at +0.028 ns. The ends left under the 0.1 ns margin are synchronizer pairs, whose
first-stage output is held and now only a few microns long, so only the clock skew inside the pair
separates them.

Results
-------

=====================================  =================  =================
functional mode unless named           run 050            run 070
=====================================  =================  =================
utilization, placed                    55.2%              55.0%
setup after the tree repair            +0.40 ns           +0.37 ns
edges over the reserve                 176                491
after the repair on the global routes  173                2,818
setup / total at global route          -0.26 / -0.39 ns   +0.00 / 0.00 ns
routed setup, link / pix / hclk (ss)   +0.077 / +0.753    +0.064 / +0.661
                                       / +1.858 ns        / +2.420 ns
routed hold, link / pix / hclk (ff)    +0.016 / +0.111    +0.107 / +0.076
                                       / +0.177 ns        / +0.146 ns
shift mode hold, both corners          -0.202 ns (ff)     +0.076 ns
worst slew in the flow's report        1.27 ns            0.69 ns
router violations, unrouted nets       0, 0               0, 0
link_clk insertion, latest / late      4.314 / 4.529 ns   4.393 / 4.612 ns
link_clk skew                          0.452 ns           0.430 ns
route checks (``make route``)          fail (shift hold)  pass
=====================================  =================  =================

The global route started far worse than in run 050. Its first timing had ``hresetn`` into
``u_parser``'s ``alive_sync`` at -3.96 ns, where the flop stands within 5 um of its place in run 050,
and the repair on the global routes took 6,439 buffers to meet setup, which raised the overflow to
2,818 edges. Detailed routing nonetheless closed with no violation in 5 minutes. As runs 049 to 052
showed, the route at this outline swings widely with small changes in the placement, and here the
moved second stages and about 50 more hold cells were enough.

The sign-off command's slack and electrical groups (``signoff run signoff/dpb.toml --only
slack,electrical``) pass on this layout, in both modes and at the ss, tt and ff corners::

    PASS  electrical   19 of 19 items passed, 703 s
    PASS  slack        48 of 48 items passed, 705 s
    figures: period_ns=9.259 setup_slack_ns=0.25331 hold_slack_ns=0.054466
    setup/func/ss_100C_1v60      0.25331 ns, gen_engine[6].u_engine.product[1][1][14]$_DFF_P_/Q to
                                 gen_engine[6].u_engine.rounded[1][14]$_DFF_P_/D
    hold/func/ff_n40C_1v95       0.054466 ns, u_steer.u_fill_left.gen_bit[3].u_sync.stage[0]$_DFF_PP0_/Q to
                                 u_steer.u_fill_left.gen_bit[3].u_sync.stage[1]$_DFF_PP0_/D
    removal/shift/ss_100C_1v60   1.0845 ns, link_rst_n to u_link_reset.stage[0]$_DFF_PN0_/RESET_B
    removal/shift/ff_n40C_1v95   0.37519 ns, link_rst_n to u_link_reset.stage[0]$_DFF_PN0_/RESET_B
    slew/func/ss_100C_1v60       0 pins over; worst u_line_buffer.gen_bank[3].u_bank.u_macro/addr0[6] 0.6079 ns

========================================  ===================  ===================
sign-off, slack and electrical groups     run 050              run 070
========================================  ===================  ===================
setup, functional (ss)                    +0.047 ns            +0.253 ns
hold, functional (ff)                     +0.004 ns            +0.054 ns
removal of link_rst_n, shift (ss / ff)    -0.560 / -0.196 ns   +1.085 / +0.375 ns
pins over the slew limit                  4                    0
result                                    fail                 pass
========================================  ===================  ===================

The narrowest hold end at sign-off is the synchronizer pair that the flow also reads as its narrowest,
54 ps against the flow's 76 ps. Its first-stage output can take no hold cell, so its margin depends on
the skew inside the pair that the tree leaves.

The layout up to the repair after routing was built from commit 1b909e4, and the routed ECO, fill and
routed timing from commit 24b442d, with ``LAYOUT_THREADS=4``. ``make check-floorplan`` passes (3,060
rules), ``make scan-sim`` passes (32 chains, 15,249 flops, and the broken copy fails) and ``make
equiv-routed`` passes (the routed netlist against the synthesized one, register by register with
scan_en at 0, and that one against the RTL). Not run on this layout: the other groups of the sign-off
command and the hand-off views. Since commit 32d4a98 the stages from the clock tree on count the shift
constraints among their inputs, so the next ``make route`` builds this layout again from the clock
tree. The off-track repair rests on the two SPEF
files of run 050. It leaves every net with more than 50 um off its tracks under 0.44 ns in the flow,
but nets with less than that are repaired to the usual 10% margin only.
