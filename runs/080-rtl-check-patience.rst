080: the second revision's RTL check with longer time-outs
==========================================================

Runs 075 and 077 failed one item of the sign-off command's RTL check on the second revision, after
the check left its first reading of the RTL and read it again through an optimised read that names
the engines' ``product`` arrays in two dimensions. The base's check never makes that second read. One
explanation was a time-out: the base's check ended 22 minutes in, the second revision's left its
first read 34 minutes in. ``patience`` in ``signoff/dpb.toml`` multiplies every time-out of the
command, so we ran the RTL check alone on the build of run 075 with ``patience = 8`` in place of 3,
in a scratch copy of that checkout::

    signoff run signoff/dpb.toml -D variant=eco --only rtl --out <scratch folder>

Result
------

The check took 61 minutes in place of 45 and ended exactly as before::

    FAIL  rtl          5 of 6 items passed, 3648 s
            fail registers: 380 of 13559 registers' next states differ from the RTL:
                 gen_engine[0].u_engine.rounded[0][0], ... and 375 more
            note: 1692 registers of the RTL have no partner: u_read_sched.step_out[0], ...
            note: 1692 registers of the final netlist have no partner:
                 gen_engine[0].u_engine.product[0][0][0], ...

Its proof rounds on the first read ran longer (the round at a conflict limit of 5,000 took 25
minutes in place of 9 in run 079), and it still went on to the optimised read, 53 minutes after the
first read in place of 34, whose names it then reported. The switch is therefore not a time-out that
a longer patience removes. ``points.txt`` is the same file as in runs 075 and 079.

``signoff/dpb.toml`` keeps ``patience = 3``. The item stays in ``signoff/pending`` as a fault of the
command, with the stand-ins named in run 075.
