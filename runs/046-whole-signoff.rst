046: whole sign-off of the routed base
======================================

The sign-off command ran every check (``signoff run signoff/dpb.toml --record``) on the layout of run
045, built by ``make route`` from commit 387ffa6, with the pending list of that commit. It took 83
minutes, most of it in DRC, and ended::

    PASS  crossings    16 of 16 items passed, 499 s
    PASS  electrical   19 of 19 items passed, 1324 s
    PASS  slack        48 of 48 items passed, 1339 s
    PASS  ir           2 of 2 items passed, 1631 s
    PASS  clocks       22 of 22 items passed, 2032 s
    PASS  lvs          10 of 10 items passed, 2893 s
    PASS  drc          3 of 3 items passed, 4968 s
    SIGNOFF PASS dpb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group passed: lock, design, bench, size, coverage, mutants, gate simulation, equivalence, rtl,
structure, crossings, placement, macros, grid, routing, antenna, parasitics, electrical, slack,
corners, clocks, sdc, constrained, exceptions, power, IR drop, DRC, LVS and goals, in both modes and
at the ss, tt and ff corners. The groups that do not apply name no frozen base, rebuilt view, hardened
level or fault, and ``record`` wrote its figures to ``runs/signoff.csv`` (a file that the command
writes). Against run 029, the last sign-off of earlier layouts:

===================================  ===========================  ============================
check                                run 029 (14c805a)            run 046 (387ffa6)
===================================  ===========================  ============================
setup, functional, ss                passes                       +0.173 ns
hold, ff                             +0.088 ns (run 027)          +0.104 ns
slew at ss                           1 data pin, 0.759 ns         passes
Gray bit synchronizer                fails                        passes (750 crossings)
DRC, LVS, power, IR drop             not run                      pass; 273.1 mW, 0.231% VDD
synthesized cells                    90,245                       92,703
die                                  2929 x 2070 um               2938 x 2078 um, 6.11 mm2
===================================  ===========================  ============================

Some lines of the report that bound the result::

    setup/func/ss_100C_1v60   0.173 ns, u_engine_regs.out_offset[12]$_DFFE_PP_/Q to
                              gen_engine[2].u_engine.output_sum[1][14]$_DFF_P_/D
    hold/func/ff_n40C_1v95    0.10358 ns, gen_engine[4].u_engine.stage_bank[13]$_DFF_P_/Q to
                              gen_engine[3].u_engine.stage_last[4]$_DFF_P_/SCD
    drop/VDD                  0.23094 % (at most 3), 4.16 mV
    port_skew/func/ss_100C_1v60/link_clk   0.10861 ns (at most 0.5)
    coverage lines 99.483 %, branches 98.622 %; mutants 26 of 30 and 16 of 20 caught

The command notes that SRAM paths, power and IR drop rest on the macro's typical-only view, that
the SRAMs are black boxes to DRC and LVS, that DRC did not check density, and that the power comes
from a workload run without cell delays.

What the command does not judge stays open in ``signoff/pending`` under the project's own keys: the
link_clk insertion delay at the latest late arrival (4.698 ns against 4.5, run 045, while the midway
figure of 4.474 ns passes), the outline's 1.41:1 against about 1.5:1, and the packer loop's depth.
The report's own ``clock_skew_ns`` figure reads 0.604 ns. The command does not hold it to a limit
and its definition is not given in the report, so the project's clock tree report (0.572 ns for
link_clk over all 11,790 sinks, SRAM clock pins included, midway between early and late arrival)
stands for the specification's 0.6 ns. This difference was not traced.
