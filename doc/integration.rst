Sweetflag-DPB integration notes
===============================

Sweetflag-DPB is delivered as one hard block. As routed at seven engines (run 046) its core is
2918 x 1991 um and its die 2938 x 2078 um, 6.11 mm2. It sits between the DisplayPort receive PHY on
its west edge and the V-by-One or LVDS transmit PHY on its east edge, with the AHB fabric to the north.
Its seven pixel engines carry up to 756 Mpixel/s, or 648 Mpixel/s in V-by-One split mode, which covers
3840x2160 at 60 Hz at 24 bpp and 4:2:2 with either the reduced or the CTA timing. Its ports and
registers are defined in the Sweetflag-DPB interface specification, and its floorplan and budgets are
derived in the Sweetflag-DPB implementation plan.
These notes collect what the chip has to provide.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - clock
     - frequency
     - enters at
     - from
   * - ``link_clk``
     - 108 MHz
     - southwest corner
     - the receive PHY, the HBR2 symbol clock divided by five, the same clock that ``dp_symbols``
       is launched on
   * - ``pix_clk``
     - up to 80 MHz
     - east edge
     - the transmit PLL, whose frequency follows ``pll_freq_word``
   * - ``hclk``
     - 50 MHz
     - north edge
     - the fabric

The three clocks are asynchronous to each other, and each can stop while its domain is in reset.
``link_clk`` must come from the PHY itself, not from a faster clock divided in the chip, because the
symbols are timed to it at the corner. Inside the block its insertion delay is budgeted at 4.5 ns and
its skew at 0.6 ns, and the PHY's data window must allow for that insertion. The clock tree is not
built yet, so both are budgets, not measurements.

``pix_clk`` comes from a PLL that the block steers. After a pixel reset the frequency word is 80 MHz,
so the PLL should start there. It moves to the stream's nominal rate when the first MSA arrives and,
with trimming on, changes slightly at each output line start.

Resets
------

``link_rst_n`` and ``pix_rst_n`` are asserted asynchronously and can be released at any time. The block
synchronizes the release, which takes two edges of the domain's clock, so the clock must run for the
release to take effect. ``hresetn`` has no synchronizer inside the block. It must be released on an
hclk edge, as AHB-Lite requires, and its release is timed like an AHB input (11 ns). A transfer in the
first cycle after release is taken.

A reset of one domain clears that domain only. The specification's section on resets says what the
other domains see.

Asynchronous inputs
-------------------

``vbo_lockn`` and ``vbo_htpdn`` come from the panel without a clock. Each passes a two-stage
synchronizer on ``pix_clk``, so a change is seen two to three pixel cycles later and a pulse shorter
than a pixel cycle may be missed. The block bounds the wire from each pin to its synchronizer to one
pixel clock. The reset assertions are the only other asynchronous inputs, and their wires are bounded
to one clock of their domain.

Ports
-----

Budgets count from the mean clock arrival at the block's registers. The chip's timing adds the
insertion delay of the block's clock tree to them. Minimum input and output delays are 0 ns. Inputs
are timed as driven by a ``sky130_fd_sc_hd__buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 38 10 12 20 20

   * - ports
     - edge
     - clock
     - max delay outside
     - load
   * - ``dp_symbols[199:0]``
     - west
     - link_clk
     - 3.3 ns in
     -
   * - ``tx_lane_words[319:0]``
     - east
     - pix_clk
     - 5.0 ns out
     - 10 fF
   * - ``pll_freq_word[31:0]``
     - east
     - pix_clk
     - 6.0 ns out
     - 10 fF
   * - ``vbo_lockn``, ``vbo_htpdn``
     - east
     - async
     -
     -
   * - AHB-Lite inputs, ``hresetn``
     - north
     - hclk
     - 11 ns in
     -
   * - AHB-Lite outputs, ``irq``
     - north
     - hclk
     - 11 ns out
     - 20 fF
   * - ``scan_en``, ``test_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - south
     - each chain's clock
     - 10 ns in and out
     - 10 fF

``link_clk`` and ``link_rst_n`` are at the southwest corner, ``pix_clk`` and ``pix_rst_n`` on the east
edge and ``hclk`` on the north edge. Signal pins are on met2 and met3.

Supplies and IR drop
--------------------

The block has one power and one ground net. Their pins are the ends of the met5 straps on the west and
east edges, and the chip's core ring must join them on both edges, because the grid is fed from both
ends. met5 inside the block carries power only.

The block's grid is designed to drop at most 3% per rail from those pins, judged at the typical
corner with 5 mW per SRAM macro. That 3% is the block's share. The drop of the chip's ring and of its
supply to the ring adds to it, so the chip budget must leave room for both. Neither the block's power
at the workload's activity nor its IR drop has been measured yet.

The SRAM model
--------------

The twelve macros have a Liberty view at the typical corner only. The block is timed with their delays
derated by 10% at the slow and fast corners. Their address and mask pins carry a transition limit that
no cell meets, and the block's timing sets that limit aside, with the reason recorded. Timing and power
figures that involve a macro are therefore estimates, including those in the block's hand-off Liberty.
The 5 mW per macro is assumed, not characterized.

Hand-off views
--------------

``make handoff`` writes the views of the routed block to ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``dpb_top.gds``, ``dpb_top.def``
     - the layout, with the cells' and macros' own layouts merged in the GDS
   * - ``dpb_top.lef``
     - abstract with pins on the die edges and every used layer blocked over the die
   * - ``dpb_top.slow.lib``, ``dpb_top.fast.lib``
     - timing models at ss, 1.60 V, 100 C and ff, 1.95 V, -40 C, each written with one corner
       loaded and without port drivers, which the chip's top level gives
   * - ``dpb_top.v``
     - the routed netlist, without fill and tap cells
   * - ``dpb_top.slow.spef``, ``dpb_top.fast.spef``
     - parasitics of the routed layout at maximum and minimum RC
   * - ``dpb_func.sdc``, ``dpb_shift.sdc``, ``dpb_clocks_ports.tcl``
     - the constraints of both modes

The timing models leave out path exceptions that name a ``-through`` or ``-to`` point, so they can be
tighter than the block's own sign-off.

Scan
----

There are two modes. In functional mode ``scan_en`` and ``test_mode`` are tied low. In shift mode
both are high and all three clocks run at 25 MHz (40 ns) from the tester. ``test_mode`` bypasses the
link and pixel reset synchronizers, so the reset pins reach their flops directly, and opens the clock
gates of the engines and the lane encoders. ``scan_en`` is the gates' test enable and the flops' shift
enable. The reset pins take 10 ns from the tester in shift mode.

The 32 chains each hold the flops of one clock domain, so they need no lockup latches. The scan ports
are timed on the clock of their chain in both modes, and in functional mode only their hold is checked.
The placed design (run 014) has these chains, and its scan shift simulation passes through all of them:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - chains
     - clock
     - flops a chain
     - flops
   * - 0 to 23
     - ``link_clk``
     - 490 or 491
     - 11,766
   * - 24 to 29
     - ``pix_clk``
     - 422
     - 2,532
   * - 30 and 31
     - ``hclk``
     - 469 or 470
     - 939

Each chain's ``scan_in`` and ``scan_out`` are on the south edge in the channel under the middle of the
chain's flops, and ``scan_en`` and ``test_mode`` in the middle channel.

Power-up
--------

1. Power up with ``link_rst_n``, ``pix_rst_n`` and ``hresetn`` low.
2. Start ``hclk`` and release ``hresetn`` on an hclk edge. ``ID`` reads 0x44504231.
3. Program the registers while the link and pixel domains are still in reset, in this order:
   ``OUT_CTRL`` (it sets the pixels per cycle and the bank map), ``HACTIVE``, ``VACTIVE``,
   ``PACKER_CTRL``, the matrix and offsets for YCbCr input, the output timing ``TX_HTOTAL`` to
   ``TX_VSYNC_START``, ``START_ROWS``, ``ALN_CYCLES``, ``STEER_CTRL`` with ``TRIM`` clear, then ``IRQ_EN``.
   Clear ``STATUS`` by writing ones. Each domain copies the values when its reset ends.
4. Start the transmit PLL at 80 MHz and release ``pix_rst_n``. The output line timing starts, and
   in V-by-One mode the lane words stay zero until a panel is attached.
5. Once the receive PHY has trained the link and delivers symbols on a running ``link_clk``, release
   ``link_rst_n``. The receiver hunts for BS and sets ``LINK_STATE.ALIGNED``.
6. Wait for ``MSA_NEW`` and check the MSA registers against the programmed format and size, since
   the receiver does not configure itself from the MSA. The frequency word now holds the nominal rate.
   Once the PLL has settled, set ``STEER_CTRL.TRIM``.
7. For V-by-One, the panel pulls ``vbo_htpdn`` low and the lanes send the CDR pattern. When the
   panel's CDR locks it pulls ``vbo_lockn`` low, the lanes send ``ALN_CYCLES`` alignment words, and
   data follows (``LINK_STATE.TRAINING`` reads 3). A loss of lock returns to CDR training by itself
   and sets ``LOCK_LOST``. In LVDS mode there is no training, and pixels follow from the first output
   frame.

The output timing must follow the input, and the line buffer holds only 1.6 lines at 3840 pixels.
Set ``TX_HTOTAL`` to the input line length over the pixels per cycle and ``TX_VTOTAL`` no larger
than the input's vertical total. The output frame starts with its active lines, and VS falls in the
blanking after them at ``TX_VSYNC_START``. Later changes to the configuration are made with the
stream stopped or at a frame boundary.

Once frames flow, ``UNDERFLOW`` stays clear. The block sets it only when the output has to read a
line-buffer row that the input has not finished, so a set bit means that the output runs ahead of the
input, for example because ``START_ROWS`` is too small or the pixel clock runs fast.
