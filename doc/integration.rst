Sweetflag-DPB integration notes
===============================

Sweetflag-DPB is delivered as one hard block. As routed at seven engines (run 182) its core is
2925 x 1964 um and its die 2945 x 2037 um, 6.00 mm2. It sits between the DisplayPort receive PHY on
its west edge and the V-by-One or LVDS transmit PHY on its east edge, with the AHB fabric to the north.
Its seven pixel engines carry up to 756 Mpixel/s, or 648 Mpixel/s in V-by-One split mode, which covers
3840x2160 at 60 Hz at 24 bpp and 4:2:2 with either the reduced or the CTA timing. Its ports and
registers are defined in the Sweetflag-DPB interface specification, and its floorplan and budgets are
derived in the Sweetflag-DPB implementation plan.

The block comes in three revisions with the same ports, pins, clocks, constraints and budgets. The base
is the routed layout of release 1.3, with a pool of spare cells (see `Spare cells`_), and one ``make
signoff`` built the three revisions in run 182. The base's outline, macros and power grid are those
of release 1.0, and its ``link_clk`` tree meets the specification's 4.5 ns of insertion (4.197 ns at
the latest late arrival). The second revision adds
``PACKER_CTRL.SPLIT_ANY`` by a functional ECO on the base's routed database (see `The second
revision`_), and the third a LOCKN loss filter in metal alone (see `The third revision`_). These notes
collect what the chip has to provide for any of them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 11 13 22 30 24

   * - clock
     - frequency
     - pin
     - from
     - insertion at ss
   * - ``link_clk``
     - 108 MHz
     - west edge, at y = 39.78 um (southwest corner)
     - the receive PHY, the HBR2 symbol clock divided by five, the same clock that ``dp_symbols``
       is launched on
     - 3.30 to 3.84 ns
   * - ``pix_clk``
     - 19 to 80 MHz
     - east edge, at y = 805.46 um
     - the transmit PLL, whose frequency follows ``pll_freq_word``
     - 3.81 to 4.24 ns
   * - ``hclk``
     - 50 MHz
     - north edge, at x = 2403.27 um
     - the fabric
     - 3.66 to 3.91 ns

The insertion column gives the earliest and the latest sink of each tree as the base's hand-off
Liberty models them at the slow corner, for a rising clock with a 0.22 ns transition at the clock pin
(``make handoff`` in run 182). The chip's clock trees must be balanced against these figures, and at
the fast corner against the fast model's (1.21 to 1.46, 1.41 to 1.55 and 1.38 to 1.45 ns, read
between the table's points at 0.12 and 0.28 ns).

The three clocks are asynchronous to each other, and each can stop while its domain is in reset.
``link_clk`` must come from the PHY itself, not from a faster clock divided in the chip, because the
symbols are timed to it at the corner. The specification allows its tree 4.5 ns of insertion and 0.6 ns
of skew, SRAM clock pins included, and the PHY's data window must allow for that insertion. On the
routed base, with the extraction that sign-off uses, the 12,241 sinks' arrivals lie between 3.627 and
4.197 ns at the late derate, which is how the specification reads its limits: 4.197 ns of insertion
and 0.570 ns of skew (run 182). Midway between early and late arrival, which is how the port budgets
count, the latest is 3.997 ns and the spread 0.543 ns.

``pix_clk`` comes from a PLL that the block steers. After a pixel reset the frequency word is 80 MHz,
so the PLL should start there. It moves to the stream's nominal rate when the first MSA arrives and,
with trimming on, changes slightly at each output line start. The PLL must hold the clock within the
range in the table whatever the word requests. The lower end comes from the slowest stream that the
block is built for, 1920x1200 at 60 Hz with reduced blanking on V-by-One, which needs 19.25 MHz.

Resets
------

Each domain has its own reset, active low, and a reset of one domain alone clears that domain only:

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - reset
     - release
     - clears in its domain
     - the other domains
   * - ``link_rst_n``
     - at any time, synchronized inside on two ``link_clk`` edges
     - The DP input is ignored, the queue emptied, the line position set back to slot 0 and the
       alignment lost. On release the configuration is copied again and the receiver hunts for BS.
     - The pixel side ignores the write rows, finishes its output frame and waits for the next input
       frame. Registers and STATUS keep their values, and ``LINK_STATE.ALIGNED`` reads 0.
   * - ``pix_rst_n``
     - at any time, synchronized inside on two ``pix_clk`` edges
     - Lane words go to zero, ``pll_freq_word`` to 0x05000000 and training to off, and no frame is
       pending. On release the configuration is copied again.
     - The link side keeps storing lines, and ``LINK_STATE.TRAINING`` reads 0.
   * - ``hresetn``
     - on an ``hclk`` edge, with no synchronizer inside
     - The registers and STATUS go to their reset values, with ``irq`` low, ``ahb_readyout`` high,
       ``ahb_resp`` low and ``ahb_rdata`` zero, and no transfer is taken.
     - The link and pixel domains keep running on their copies, and they copy again at the next
       write to an L, P or LP register, or when their own reset ends.

All three are asserted asynchronously. A synchronized release takes effect only while its clock runs.
``hresetn`` must be released on an hclk edge, as AHB-Lite requires, and its release is timed like an
AHB input (11 ns). A transfer in the first cycle after the release is taken.

Asynchronous inputs
-------------------

``vbo_lockn`` and ``vbo_htpdn`` come from the panel without a clock. Each passes a two-stage
synchronizer on ``pix_clk``, so a change is seen two to three pixel cycles later and a pulse shorter
than a pixel cycle may be missed. The block bounds the wire from each pin to its synchronizer to one
pixel clock. The reset assertions are the only other asynchronous inputs, and their wires are bounded
to one clock of their domain.

Ports
-----

Budgets count from the mean clock arrival at the block's registers. The hand-off constraints write
this as a ``-reference_pin`` on the clock pin of the register whose arrival is nearest the mean, so a
chip-level timing run that reads them adds the block's insertion to the budgets by itself. Minimum
input and output delays are 0 ns.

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

The block's sign-off times its inputs as driven by a ``sky130_fd_sc_hd__buf_4``. The hand-off views
leave that driver out, because the chip's top level gives the real one. On the routed base the worst
setup slack at the slow corner is +0.009 ns in the functional mode and +13.493 ns in shift mode, and
the worst hold slack at the fast corner is +0.082 ns (run 182).

Pin order
---------

The layout tool placed the signal pins inside the region that the floorplan gives each edge, as the
implementation plan describes in section Macro rows and channels. The west and east buses take every
second met3 track (1.36 um) across the spine, and the north and south pins every second met2 track
(0.92 um) in the channels. A pin is 0.3 x 0.8 um on met3 and 0.14 x 0.485 um on met2, with its long
side into the die. Within a bus the bits are not in index order, since the placer ordered them by the
wiring inside the block, so the chip's wires must follow the positions below. Positions are the
centres of the pin shapes, measured from the die's southwest corner.

The tables come from the routed base's DEF (``make pin-order``) and hold for both revisions.
``make handoff`` stops if they are not the base's, and ``make handoff-eco`` stops unless the second
revision's DEF has the same pins on the same layers at the same places. ``make pin-order-bad`` shows
both checks failing on a copy with two pins swapped.

.. include:: pin_order.rst

Supplies and IR drop
--------------------

The block has one power net (``VDD``) and one ground net (``VSS``). Their pins are the ends of the
met5 straps on the west and east edges, 13 for each net on each edge (the last table of the pin order).
Four of them lie on the macro rows' ring bars and are 1.74 um wide, and nine cross the spine at a
60 um pitch and are 3.2 um wide. The chip's core ring must join them on both edges, because the grid
is fed from both ends. met5 inside the block carries power only, and the abstract blocks every layer
over the die, so no chip wiring can cross the block.

The block's grid is designed to drop at most 3% per rail from those pins, judged at the typical corner.
The sign-off IR check of the routed base, with the workload run's activity, gives 282.2 mW, 122.6 mW
of it in the macros, and a drop of 0.176% on VDD (3.16 mV) and 0.208% on VSS (3.74 mV) (run 182). That 3% is the
block's share. The drop of the chip's ring and of its supply to the ring adds to it, so the chip budget
must leave room for both.

The SRAM model
--------------

The twelve macros have a Liberty view at the typical corner only. The block is timed with their delays
derated by 10% at the slow and fast corners, against 5% for the library cells. Their address and mask
pins carry a transition limit of 0.04 ns that no cell meets, and the block's timing sets that limit
aside, with the reason recorded in the sign-off configuration. These figures therefore rest on the
typical view and are estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - figure
     - value
     - source
   * - worst slack of the block, paths through the macros included
     - +0.009 ns setup at ss, +0.082 ns hold at ff
     - run 182
   * - power of the block
     - 282.2 mW, 122.6 mW of it in the macros
     - run 182
   * - static IR drop
     - 0.176% VDD, 0.208% VSS
     - run 182
   * - ``link_clk`` arrival at the macros' clock pins, late-derated
     - 3.668 to 4.093 ns
     - run 182
   * - read data after the falling edge of ``clk1``
     - about 0.4 ns, against half a pixel period
     - implementation plan, section Memories

The hand-off timing models carry the same estimate in every arc that passes through a macro.

Scan
----

There are two modes. In functional mode ``scan_en`` and ``test_mode`` are tied low. In shift mode
both are high and all three clocks run at 25 MHz (40 ns) from the tester. ``test_mode`` bypasses the
link and pixel reset synchronizers, so the reset pins reach their flops directly, and opens the clock
gates of the engines and the lane encoders. ``scan_en`` is the gates' test enable and the flops' shift
enable. The reset pins take 10 ns from the tester in shift mode.

The 32 chains each hold the flops of one clock domain, so they need no lockup latches. The scan ports
are timed on the clock of their chain in both modes, and in functional mode only their hold is checked.
The routed base has these chains, the spare flops included, and the scan shift simulation of its
routed netlist passes through all of them (run 182):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - chains
     - clock
     - flops a chain
     - flops
   * - 0 to 23
     - ``link_clk``
     - 509 or 510
     - 12,229
   * - 24 to 29
     - ``pix_clk``
     - 438 or 439
     - 2,631
   * - 30 and 31
     - ``hclk``
     - 663
     - 1,326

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
   Clear ``STATUS`` by writing ones. Each domain copies the values shortly after its reset ends (see
   the specification's section Configuration copies).
4. Start the transmit PLL at 80 MHz and release ``pix_rst_n``. The output line timing starts, and
   in V-by-One mode the lane words stay zero until a panel is attached.
5. Once the receive PHY has trained the link and delivers symbols on a running ``link_clk``, release
   ``link_rst_n``. The receiver hunts for BS and sets ``LINK_STATE.ALIGNED``.
6. Wait for ``MSA_NEW`` and check the MSA registers against the programmed format and size, since
   the receiver does not configure itself from the MSA. The frequency word takes the nominal rate
   within the time that the specification's section Frequency word gives. Once the PLL has settled,
   set ``STEER_CTRL.TRIM``.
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

Hand-off views
--------------

Each revision's views are written from its own routed database into a folder of their own, with the
same file names in all three:

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - revision
     - command and folder
     - routed database
     - sign-off
   * - base
     - ``make handoff``, ``build/handoff/base/``
     - ``build/flow/final.*``
     - run 182
   * - second
     - ``make handoff-eco``, ``build/handoff/eco/``
     - ``build/eco/flow/final.*``, written by the ECO stage on the base's database
     - run 182
   * - third
     - ``make handoff-metal``, ``build/handoff/metal/``
     - ``build/metal/flow/final.*``, written by the metal patch on the base's database
     - run 182

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``dpb_top.odb``
     - the routed database, which only the layout tool reads
   * - ``dpb_top.def``, ``dpb_top.gds``
     - the layout, with the cells' and macros' own layouts merged in the GDS and the pin shapes on both
       the pin and the drawing datatype
   * - ``dpb_top.lef``
     - abstract with pins on the die edges and every used layer blocked over the die
   * - ``dpb_top.slow.lib``, ``dpb_top.fast.lib``
     - timing models of the functional mode at ss, 1.60 V, 100 C and ff, 1.95 V, -40 C, each written
       in a session with only its own corner loaded and without port drivers
   * - ``dpb_top.v``
     - the routed netlist, without fill and tap cells
   * - ``dpb_top.slow.spef``, ``dpb_top.fast.spef``
     - parasitics of the routed layout at maximum and minimum RC
   * - ``dpb_func.sdc``, ``dpb_shift.sdc``
     - the constraints of each mode as the layout tool read them on the routed block, written out in
       full with the port budgets on their reference registers and without port drivers, so they need
       no other file
   * - ``SHA256SUMS``
     - checksums of the files above

The cell in both models is ``dpb_top``, and the library is named after the revision and the corner
(``dpb_top_base_slow``, for example). The timing models leave out path exceptions that name a
``-through`` or ``-to`` point, so they can be tighter than the block's own sign-off. Shift mode has no
model. It is timed flat, from the netlist, the parasitics and ``dpb_shift.sdc``.

The second revision
-------------------

The second revision lets V-by-One split mode split a line at any pixel, with one new register bit:

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 8 20 22

   * - offset
     - register
     - bit
     - field
     - reset
     - type
     - in the base
   * - 0x008
     - ``PACKER_CTRL``
     - 4
     - ``SPLIT_ANY``
     - 0
     - RW, copied into the link domain
     - reserved, writes ignored, reads 0

With the bit clear the second revision behaves as the base. With it set, split mode is correct at every
``HACTIVE`` from 2 to 4096 (see the specification's section Split at any pixel), and it changes nothing
where the left half is a multiple of four pixels. Software should therefore set it in step 3 of the
power-up whenever split mode is used. ``ID`` is the same in both revisions, so software tells them
apart by writing 1 to the bit and reading it back.

The change is three flops, the register bit and its bit of the packer's stable configuration word in
the hclk domain and its copy in the link domain, and a compare and an OR in the packer's loop. In run
030 the patched packer, synthesized alone, had 20 more cells besides its new flops, and its loop kept
4.413 ns of slack before placement. The ECO is made on the base's routed database. It places its cells
in the packer's fenced region in the spine, which was left with 20% spare room for it, except the
repair buffers on base nets that the patch takes into the packer, which stand beside their drivers, and
it may add at most 150 cells. Every base cell outside the packer, the macros, the power grid, the clock
trees, the ports and the pins stay as they are. The new flops must sit on scan chains of their own
clock domains, so the scan ports and the domain of each chain do not change.

For the chip the second revision is a drop-in replacement. The ports, the pin order, the supply pins,
the outline, the clocks and the port budgets are the same, and its views have the same files and the
same cell name. The constraints need no change either, because the link-domain copy of the bit falls
under the pattern that already names the packer's split-mode copy as a crossing. The read word of
``PACKER_CTRL`` now carries bit 4 to ``ahb_rdata[4]``, so that arc of the timing model can differ, and
the chip's timing must be run again with the second revision's views.

The second revision was built by ``make eco-route`` on the routed base (run 182). The patch added 75
cells, 3 of them flops, reused 102 dead base gates in the packer region and removed 21, and its repair
added 28 cells and resized others; 3 of the repair's buffers stand beside their base drivers outside
the packer region, on fill cells taken out for them. It does not use the spare cells. The frozen check
found the ports, pins, pin order, outline, clock tree and every other cell's place unchanged. Setup is
+0.009 ns at ss and hold +0.082 ns at ff, and the packer loop keeps 1.287 ns at ss on the extracted
wires (``make eco-loop``, run 180). Its routed netlist gives the same port traces as its RTL over its twelve bench runs, and its pin
order was checked equal to the base's. The timing models were not read back into a chip-level run.

Spare cells
-----------

The base carries 54 modules of spare cells for changes in metal alone, two in each
channel and two rows of 13 along the spine (Sweetflag-DPB implementation plan, Spare cells). Each
module holds an ``inv_1`` and an ``inv_4``, a ``buf_4`` and a ``buf_8``, two each of ``nand2_2``,
``nor2_2``, ``a21oi_2`` and ``o21ai_2``, an ``xor2_2``, a ``mux2_2``, a ``dlygate4sd3_1``, a
``diode_2``, two ``sdfrtp_1`` scan flops and a ``conb_1`` tie cell. The instances are named
``spare_M_KIND_N``, for module M, and the tie nets ``spare_M_low`` and ``spare_M_high``. The layout
picture of the README marks each module.

A spare gate has every input on its module's low tie net and its output open. A spare flop has D on
the low net, RESET_B on the high net, its clock on a leaf of its region's clock tree, its scan enable on
``scan_en`` and its place in a scan chain. To use spares in a later change:

* take gates whose inputs are all still on their module's low net, and flops whose D is, the nearest
  first, and keep a net that leaves its module to a ``nand2_2``, ``mux2_2``, ``inv_4``, ``buf_4`` or
  ``buf_8`` driver; the plan gives each kind's reach at the slew limit;
* take each base signal from the net of its repeater tree nearest the spare, with the same polarity,
  and a flop's reset from the nearest net of its domain's reset tree;
* leave a used flop's clock, SCE, SCD and Q as they are, so that the tree and the chains stay whole;
* rename a used flop's output net after the register that it holds in the patched RTL, with the
  brackets escaped as in the base's names, because sign-off's RTL check pairs registers by name;
* tie unused inputs of a used gate to the module's own low or high net;
* route only the changed nets, with the router's antenna cure limited to metal bridges, and connect the
  module's diode where a bridge is not enough.

``flow/metal_patch.tcl`` does all of this for a list of gates, flops and moved loads like
``eco/lockn_filter_gates.tcl``, and checks that no cell was added, moved or resized.

The third revision
------------------

The third revision adds the LOCKN loss filter (the specification's section LOCKN loss filter) to the
base in metal alone. A high pulse on ``vbo_lockn`` shorter than eight ``pix_clk`` reads
no longer takes the V-by-One link from ALN or data back to CDR training. There is no new register, and
``LINK_STATE.LOCKN`` still shows the synchronized input. The change uses 19 spare gates and 3 spare
flops, most of them in the module in the southeast channel beside the LOCKN synchronizer, and a chain
of ``buf_8`` along the spine to the LOCK_LOST logic beside the register block. Every cell of the base,
filler cells included, stays where it was, and sign-off's frozen check keeps the base layers, the ports,
pins, pin order, outline and clock tree.

The change needs new masks for the contact layer above li1 and the metal and via layers up to met4:
mcon, met1, via, met2, via2, met3, via3 and met4 (``make metal-masks``). Diffusion, wells, poly, the
contacts under the cells, li1 and met5 stay as they are, so a wafer held before mcon can take it.

For the chip the third revision is a drop-in replacement like the second. Its ports, pins, outline,
clocks and budgets are the base's, and its views have the same files under ``build/handoff/metal/``
(``make handoff-metal``). The timing of the training state's paths changes, so the chip's timing must
be run again with its views.

