029: sign-off after the routed repair
=====================================

The logic and timing groups of the sign-off command (``--only logic,timing``) ran on a layout rebuilt
from a clean copy of commit 14c805a, which holds the routed repair of run 028. ``make route`` passed
its own routed checks there first. Against run 027::

    FAIL  slack    pending/setup/func/ss_100C_1v60: nothing fails under the pending row
                   dpb:slack:setup/func/ss_100C_1v60: remove the row
    fail  slew/func/ss_100C_1v60: 1 pins over; worst rebuffer7648/A 0.7591 ns (at most 0.75)
    fail  synchroniser/u_steer.u_fill_left.gray: ...gen_bit[3].u_sync.stage[0]: stage 1 of 2 must
          feed one flip-flop of its own clock and nothing else

==========================  ==================  ==================
check                       run 027 (86180fc)   run 029 (14c805a)
==========================  ==================  ==================
setup, ss, functional       -0.547 ns, 3 paths  passes
slew, ss                    11 clock pins       1 data pin, 0.759 ns
Gray bit synchronizer       fails               fails
structure, equivalence      pass                pass
==========================  ==================  ==================

The branch of ``hresetn`` for the configuration loads' synchronizers and the repeaters on the
link_clk arms did what run 028 predicted. The Gray bit's first stage still has a second load: the
routed repair keeps off the synchronizers' output nets, so the load comes from an earlier step,
which is not found yet. The run was stopped before its clock, exception and constraint checks
ended; DRC, LVS, gate simulation, power and IR drop were not run on this layout.
