115: the sign-off command on release 1.3's base
===============================================

``signoff run signoff/dpb.toml`` ran once on the build of run 114 (commit 8bb12ca, with the pending
rows of that commit), in 43 minutes. It ended::

    SIGNOFF FAIL dpb (not signed off): 26 passed; failed: crossings, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The groups that passed include bench, coverage, mutants, the gate-level runs, equivalence, the RTL
check, placement, macros, grid, antenna, routing, power, IR, the clock checks, the constraints, LVS and
DRC. The failures::

    fail unlisted/func: 14 crossings with no [[crossing]] entry: u_link_reset.stage[1] (link_clk) to u_parser.u_config_load.write_count[2] (hclk), ...
    fail slew/func/ss_100C_1v60: 1 pins over; worst gen_engine[4].u_engine.u_clock_gate.u_cell_section0_pad1/A 0.7535 ns (at most 0.75)
    fail recovery/func/ss_100C_1v60: -0.32631 ns (at least 0), u_link_reset.stage[1]$_DFF_PN0_/Q to u_steer.request[70]$_DFF_PP0_/RESET_B
    fail setup/func/ss_100C_1v60: -0.3767 ns (at least 0), u_engine_regs.matrix[15]$_DFFE_PP_/Q to gen_engine[0].u_engine.product[0][1][19]$_DFF_P_/D; 61 of 35053 endpoints miss, by 8.606 ns in all

The crossings are those of release 1.3's mends: each destination's synchronized reset now clears its
``config_load`` write count in hclk, and the link reset clears the pixel side's catch of it. Both got
entries in signoff/dpb.toml (commit 92b0cb3), and ``signoff run --only crossings`` then passed 17 of 17
items on the same build. The recovery miss and the clock pin's slew are new rows in signoff/pending,
beside setup. The record group compares with runs/signoff.csv, which holds release 1.2's signed-off
base, and six of its figures moved with the new layout (cell area 1.3265e+06 um2 against 1.2592e+06,
wire length 7.9989e+06 um against 7.5525e+06, setup -0.3767 ns against +0.14756). Those rows are listed
too, since the record is renewed only for a signed-off layout.

The sign-off setup figure, -0.3767 ns, agrees with the flow's -0.378 ns on the same wires, and hold
reads +0.0907 ns.

116: the third revision
-----------------------

``signoff run signoff/dpb.toml -D variant=metal`` then ran on the third revision of run 114's base, with
the crossing entries and pending rows of commit e79377c, in 47 minutes::

    SIGNOFF OPEN dpb-metal (not signed off): 28 passed; open: slack, electrical, record; not applicable: rebuilt, levels, faults

Crossings (17 of 17) and the frozen base layers (6 of 6) pass. Slack, electrical and record are open on
the base's own rows (setup -0.377 ns, the link reset's recovery, the one clock pin's slew). Nothing
fails that signoff/pending does not list. The second revision has no layout on release 1.3, so it was
not run.
