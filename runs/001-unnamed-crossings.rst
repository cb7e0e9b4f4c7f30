001: crossings timed as synchronous paths
=========================================

The first synthesis of the full RTL (NUM_ENGINES=6) missed every clock by about 1.8 ns by its own
estimate (link_clk by 1.82 ns, pix_clk by 1.76 ns, hclk by 1.95 ns), and named as its latest path the
copy of a configuration field: from ``u_packer.held_out_ctrl[0]`` (hclk) to ``u_packer.split_mode``
(link_clk). The log lines are kept in ``tools/logs/001-synthesis.txt``.

The constraints then named only the first stages of ``sync_bit``. Every other register that samples
another clock (the configuration copies loaded by ``config_load``, the MSA copy, the frame base, the
Mvid/Nvid mailbox and the performance counts) was timed as an ordinary path between two clocks with
no common period, which left it a fraction of a nanosecond.

We listed every path between two different clocks on the synthesized netlist, with the timer, and
named each destination register in ``constraints/dpb_clocks_ports.tcl`` (29 patterns). Each crossing
now has a ``set_max_delay -ignore_clock_latency`` of the faster clock's period and a hold false path.
``hresetn`` is the one crossing that starts at a port: ``config_load`` samples it as data, and since
the port already carries the AHB budget of 11 ns its bound is 11 ns plus the destination's period.

======================  ==============  ==============
                        run 001         run 002
======================  ==============  ==============
cells                   84,439          85,322
link_clk estimate       -1.82 ns        met, 0.11 ns
crossings left unnamed  688 endpoints   0
======================  ==============  ==============

The placed timing report now counts the paths between two clocks that stay in a clock's own group;
it reads ``unnamed_crossings 0`` for every later run. The list covers the functional mode only; shift
mode uses the same names.
