015: early sign-off on the placed design
========================================

We ran the sign-off command's early check on the placed DEF of run 014 (``--early
build/flow/5_placed.def``). It failed three groups::

    FAIL  exceptions   11 of 25 exceptions have no reason (a comment of three words or more right above
                       or after it, or -comment) ... 3 of 25 exceptions match no path in any mode
    FAIL  constrained  32 inputs have no set_input_delay: scan_in[0] ...   (func)
                       2 inputs have no set_input_delay: vbo_htpdn, vbo_lockn   (shift)
    FAIL  sdc          hresetn: no [[timing.port]] gives input_ns ...

Each crossing had one comment above a pair of lines, so the second line of every pair counted as
having no reason, and the bound from pix_clk into link_clk matched nothing, since no such crossing
exists. In the functional mode the scan ports had only false paths, which leave them unconstrained,
and in shift mode the V-by-One pins had only their bound.

Every exception line now has its own reason, the pixel-to-link bound is gone, the scan ports take
their chain clock's budget in both modes (with setup cut in the functional mode, where the scan mux
passes over SCD), and the V-by-One pins and the resets count from their clock's edge. The placed
design was rebuilt from these constraints (run 015) and checked again:

============  =========  =========
group         run 014    run 015
============  =========  =========
lock          pass       pass
placement     pass       pass
exceptions    fail       pass
constrained   fail       pass
sdc           fail       fail
============  =========  =========

What still fails in ``sdc`` is the configuration, not the constraints: the locked limits give port
budgets for the functional mode and for ``dp_*``, ``tx_lane_*``, ``pll_*`` and ``ahb_*`` only, so
``hresetn``, ``irq``, the clocks, resets, scan and V-by-One pins, and every port in shift mode have no
``[[timing.port]]`` entry to be held to. Slack, clock latencies and reference pins are judged by the
whole run only.

With ``[[timing.port]]`` entries for those ports added to a copy of the configuration (``hresetn``
and ``irq`` as AHB, ``scan_*`` at 10 ns, the functional budgets again for shift mode, the resets at
10 ns in shift mode, and a driver-only entry for the rest), the early run on the placed design of
run 020 passes all five groups (run 021)::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL dpb (not signed off): 5 passed
