150: configuration copies from a stable word
============================================

A configuration copy loaded every held register of its domain at ``config_load``'s pulse, two to four
destination cycles after a write. The two wait states let a second copied write follow 60 ns later,
so at some pixel clocks that write changed a held register on the edge at which the pixel domain
copied it for the first one. Over wires of unequal delay the copy's flops then sampled a bus whose
bits were changing, and a mixed TX_VTOTAL or TX_HTOTAL could end a frame or a line early until the
second write's own copy loaded. A zero-delay simulation cannot show it.

Each ``config_load`` now gives its destination a stable word in hclk. A write marks it dirty, and
while no copy is crossing hclk takes the held registers into it a cycle after the write and flips a
request. The destination loads on the synchronized flip, and its seen value returns through a
``sync_bit`` as the acknowledge, so the word never changes while it is taken. Writes that come
meanwhile wait and are copied together, and the bus is never held. The destination's reset clears the
request and sets the acknowledge, so hclk also holds the word from that reset until the reload in the
destination's first cycle has come back. A write made during a destination's reset therefore reaches
it after the reload, no longer in it. ``vbo_training`` and ``clock_steer`` have instances of their
own, and the link domain's three instances use the same handshake.

We wrote ``tests/config_crossing``: the real ``config_load`` between hclk and the pixel clock, two
12-bit held registers and their copy over 24 wires of random transport delay, and per trial a copied
TX_VTOTAL write, a TX_HTOTAL write and a second TX_VTOTAL write three hclk cycles later, 4,000 trials
for each pixel period and spread. Mixed copies:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - RTL, spread
     - 12.5 ns
     - 15.3 ns
     - 19.7 ns
     - 24.3 ns
     - 29.1 ns
     - 52.6 ns
   * - 4471120, 0.5 ns
     - 0
     - 0
     - 0
     - 64
     - 50
     - 0
   * - 4471120, 1 ns
     - 0
     - 0
     - 0
     - 114
     - 109
     - 0
   * - mended, 0.5 ns
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - mended, 1 ns
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Each cell counts 12,000 copies. 4471120 shows none without delays and 1,316 with spreads of 3 ns, the
mended RTL none at 3 ns either. In the simulation a lone write is now copied 20 ns plus three pixel
cycles after the register takes it (three cycles before), and a write that waits is copied 210 ns
after the copy before it at 52.6 ns.

Synthesis at medium effort gives 93,785 cells and 16,078 registers against 93,092 and 15,729 for
4471120, so 349 more flops: 359 word flops and 42 handshake flops replace the 52 of the write counts.
The hclk domain gains 371 flops, 200 of them the engines' word. The sign-off command's crossing check
passes on the synthesized netlist written as a DEF after the floorplan, with no layout (22 of 22
items, 6 request, 6 acknowledge, 359 word and 18 reset crossings), and on the second revision's (23 of
23). With the entries from before the mend the same netlist leaves 389 crossings unlisted in the
functional mode and 371 in shift mode::

    fail unlisted/func: 389 crossings with no [[crossing]] entry: u_clock_steer.u_config_load.request (hclk)
      to u_clock_steer.u_config_load.u_request_sync.stage[0] (pix_clk), ...

Runs on the mended RTL: lint, ``make config-crossing`` (0 of 144,000 mixed) and ``config-crossing-bad``
(337), ``msa-crossing`` and its bad run (112 mixed on 875b247, as before), ``xcheck`` and
``xcheck-bad``, every repair run on the three revisions (57 pass) and the three sets of bad runs (19
fail as they must), ``test-engines``, ``test-eco``, ``metal-base-bad``, ``metal-mutants`` and the
packer runs with the counts they had. The sign-off command's bench passes all twelve runs on the three
revisions (632.21 Mpix/s), and its coverage and mutant groups pass. The mutants catch 28 of 30 and 18
of 20, against 27 and 18 on 4471120, whose survivor 17 was a bit of the Gray count. The new survivor,
11, inverts ``u_training``'s dirty flag, so that instance resends its word whenever no copy is
crossing. That only delays an ALN_CYCLES copy by up to one round trip, and no bench or repair run sees
it. Two bench changes came with the mend. The MSA crossing bench meets
``clock_steer``'s configuration input by name, since it is ``config_write`` now, and the packer
bench drives ``config_write`` with its writes and waits 16 link cycles after a link reset for their
copy.

Port traces against 4471120 are identical in eleven of the twelve bench runs. In ``ahb`` the
back-to-back rewrite of every register at 9.3 us copies TX_HTOTAL 25 ns later, which ends the line
that is running two pixel cycles later. The output line timing stays two cycles behind until the pixel
reset at 29.2 us, and a STEER_CTRL write at 43.8 us changes ``pll_freq_word`` two cycles later. The run
passes, since a frame is found by its first word.

Not run: the layout, the routed checks and the whole sign-off on the mended RTL. The second
revision's frozen check names cells of the current routed base and must be renewed on a new one. The
hclk scan chains, planned for 939 flops, will hold about 1,310.
