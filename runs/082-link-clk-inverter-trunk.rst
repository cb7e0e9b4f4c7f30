082: link_clk trees with parallel drivers and with an inverter trunk
====================================================================

Release 1.0 reads 4.735 ns of ``link_clk`` insertion and 0.499 ns of skew at the late derate on its
routed base (run 075), against 4.5 and 0.6 ns. Its trunk and arm stages take 2.8 ns of the latest
path, and each is set by the capacitance that its ``clkbuf_16`` drives (run 072). We built two kinds
of tree that cut that term, judged each at global route and then routed it, since a run from the
tree stage to the extracted base takes about 15 minutes. Every build started from ``5_placed.odb``
of release 1.0, and the figures are ``make clock-report`` with global-route estimates and
``make clock-report-routed`` and the routed timing on the flow's extraction, which is sign-off's.

Trees
-----

P
    Each trunk and arm net driven by two ``clkbuf_16`` side by side, which halves the load term.
    The layout tool's repair refuses a net with two drivers unless it is held as it is, so those
    nets were held.
P+AB
    P with the arm repeaters at the mouth of the last channel but one and the tree built and levelled
    on the extraction rules (changes A and B of run 072).
I+AB
    The two trunk stages as ``clkinv_16``, which have no inner stage, with A and B.
I+A
    The inverter trunk with A, levelled on the layer values as before. Kept.

=====================================  ============  ============  ============  ============  ============
figure                                 release 1.0   P             P+AB          I+AB          I+A
=====================================  ============  ============  ============  ============  ============
global route: insertion / skew, ns     5.019 /       4.526 /       4.283 /       4.192 /       4.222 /
                                       0.495         0.655         0.431         0.366         0.557
gcell edges over the reserve,          491 / 2,818   591 / 1,447   1,788 /       1,146 /       338 / 1,266
before / after repair                                              4,345         1,142
routed: insertion / skew, ns           4.735 /       4.377 /       4.080 /       4.073 /       4.001 /
                                       0.499         0.555         0.398         0.377         0.461
routed setup, all groups, ns           +0.253        -0.864        -0.381        -0.227        +0.190
routed hold, all groups, ns            +0.054        +0.021        +0.034        +0.104        +0.048
=====================================  ============  ============  ============  ============  ============

The I+A column is after the flow changes below. The other routed columns are as the flow of release
1.0 left them.

Parallel drivers
----------------

P and P+AB missed setup on the engines' products, inside one engine. The timer's common-path
pessimism removal walks both clock paths from the root, and they part at the first pair, since the
late path takes one driver and the early path the other. The credit that release 1.0 gives such a
path is gone::

    release 1.0, gen_engine[6].u_engine.rounded[1][14]   0.41  13.67  clock reconvergence pessimism   slack  0.25
    P+AB, gen_engine[3].u_engine.product[1][1][25]       0.00  12.44  clock reconvergence pessimism   slack -0.38

Every ``link_clk`` path in P+AB's report reads 0.00 there. The pessimism is the timer's, and sign-off
uses the same timer, so we dropped the parallel drivers. The sign-off command's structure check, the
tree report and LVS were not run on them.

Inverter trunk
--------------

The two inverters take the trunk to the arms at 0.93 ns against 1.20 ns in release 1.0, and the arms
reach their far loads at 2.37 ns against 2.80 ns. Along the kept tree, routed, against the budget in
the plan's link_clk section:

==============================  ==========  ==========
point, late-derated             budget      routed
==============================  ==========  ==========
trunk_0 input (pin)             0.152 ns    0.169 ns
arm inputs                      0.925 ns    0.929 ns
east arm's far loads            1.701 ns    1.750 ns
far arm's loads, east           2.291 ns    2.366 ns
latest sink                     4.2 to      4.001 ns
                                4.3 ns
==============================  ==========  ==========

I+AB had the lower skew, but the extraction rules made the tree stage's repairs differ and its
global route left three times release 1.0's overflow before repair. I+A kept the overflow near
release 1.0's and its routed skew within the aim.

Flow changes
------------

Three misses came out of the routed repairs on the new trees and were mended in the flow:

- Slew after the routed ECO stage. One new buffer's net read 0.0854 pF of wire on the layout tool's
  extraction and 0.0975 pF on the sign-off engine's, so its load read 0.672 ns of slew in the stage
  and 0.763 ns after it. A second repair round on the layout tool's extraction changed nothing. The
  stage now extracts its result with the sign-off engine as ``flow/extract.tcl`` does and repairs on
  those parasitics until a round changes nothing (two rounds on I+A).
- Recovery of the link reset at ``u_steer.bank_write[5]``: -0.227 ns on I+AB and -0.107 ns on the
  first I+A. Its branch of the reset tree went from the west end up along the north side of the
  spine and down the east channel, 35 buffers and 8.5 ns, where release 1.0's took 6.2 ns. A branch
  for the twelve write stages made after routing was left unbuffered and missed by 4.77 ns. Made at
  the tree stage, ahead of the repairs, it met.
- ``hresetn`` to ``u_parser``'s synchronizer, a bound of 20.26 ns from the port: -0.061 ns with the
  write-stage branch. Its own branch moved to the tree stage missed by 0.548 ns, so it stays after
  routing, and the ECO stage's round now also repairs setup and hold where they miss, on the
  sign-off engine's parasitics. It then met.

Giving the routed repair more rounds, or any gain, left the recovery miss at -0.22 ns, so neither
was kept.

Checks on the kept tree
-----------------------

``make route`` passed every routed check in both modes (setup +0.190 ns, hold +0.048 ns). The
sign-off command's structure, crossings, electrical, slack, constrained, clocks and sdc groups passed
on the base (setup +0.189 ns, hold +0.048 ns)::

    PASS  electrical   19 of 19 items passed, 273 s
    PASS  slack        48 of 48 items passed, 274 s
    PASS  clocks       22 of 22 items passed, 546 s
    figures: period_ns=9.259 setup_slack_ns=0.18914 hold_slack_ns=0.047815 timed_endpoints=76710

``make eco-route`` then patched the second revision onto it: 102 cells added by the patch and 19 by
its repair, 17 removed, 39 resized, setup +0.162 ns and hold +0.048 ns, every routed check passing.
Of the base's cells it removes two repair buffers outside the packer region, ``rebuffer13355`` and
``rebuffer36291``, which ``signoff/dpb-eco.toml`` lists. The sign-off command's structure, frozen,
electrical, slack and clocks groups passed on it (setup +0.163 ns, hold +0.048 ns). Its goals group,
asked for alone, could not read the figures of the groups that were left out, as expected. The whole
sign-off of both revisions is run 083.

Not run here: the sign-off command's other groups, the scan shift, equivalence and traces, which run
083 covers on a clean checkout.
