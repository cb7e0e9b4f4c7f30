027: first sign-off of the routed design
========================================

We ran the sign-off command twice on routed layouts of the seven-engine design. The whole run
(``signoff run signoff/dpb.toml``, 84 minutes) took the first routed layout, made from the flow as
it stood just before commit ad0e3ee. The logic, timing and layout groups (``--only
logic,timing,layout --record``, 24 minutes) then took a layout rebuilt from a clean copy of commit
86180fc, and wrote ``runs/signoff.csv``. Both end in SIGNOFF FAIL.

The whole run failed its netlist-reading checks before they began::

    ERROR rtl   yosys exited with 1: final.v:154485: ERROR: Cannot add cell
                `\gen_engine[0].u_engine.u_clock_gate.u_cell_pad0' because a signal with ...
    FAIL  parasitics  28 of 128977 loaded nets have no or partial parasitics: ...u_cell_pad0,
                      link_clk_arm_east, link_clk_arm_west, link_clk_tap_0 ...

The clock tree script named each new net after the cell that drives it, and a written netlist
cannot hold a cell and a net of one name. The nets now take a suffix (``clock_net`` in
``flow/clock_tree.tcl``). Its DRC (KLayout, the kit's deck), LVS, routing and antenna checks passed
on that layout, and they are the only DRC and LVS results so far::

    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)

On the layout of 86180fc every check passed but three::

    FAIL  crossings    synchroniser/u_steer.u_fill_left.gray: ...gen_bit[3].u_sync.stage[0]: stage 1
                       of 2 must feed one flip-flop of its own clock and nothing else
    FAIL  electrical   slew/func/ss_100C_1v60: 11 pins over; worst
                       gen_engine[1].u_engine.u_clock_gate.u_cell_section6_pad0/A 0.7763 ns (at most 0.75)
    FAIL  slack        setup/func/ss_100C_1v60: -0.54666 ns, hresetn to
                       u_packer.u_config_load.u_alive_sync.stage[0]/D; 3 of 34727 endpoints miss

The slack miss is the register reset taken as data by the configuration loads' synchronizers, a
crossing whose bound the flow did not repair (commit b1a688c, after this run, puts every path group
into the repair). The slew misses are the inputs of the clock gates' levelling buffers on the
link_clk arms, 3% over the limit. The crossing is one Gray bit whose first stage the repair after
routing gave a second load; the placed netlist passed the same check. Our own clock script reads
the routed link_clk tree at 4.526 ns of insertion delay (limit 4.5) and 0.555 ns of skew.

=============================  =================  ===================
figure                         placed (run 020)   routed (86180fc)
=============================  =================  ===================
setup slack, ss, functional    +0.236 ns          -0.547 ns (3 paths)
hold slack, ff                 +0.270 ns (ideal)  +0.088 ns
router violations                                 0
link_clk insertion / skew                         4.526 / 0.555 ns
power (typical, workload)                         271.8 mW
static IR drop                                    0.20%
die                            6.07 mm2           2929 x 2070 um
=============================  =================  ===================

Not run on the routed layout of 86180fc: DRC, LVS and gate-level simulation (the whole run's gate
simulation failed to read the netlist). The SRAM paths rest on its typical-only view and are
estimates, and so are its power and the IR drop, which use 5 mW per macro.
