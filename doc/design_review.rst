Design review record
====================

The plan was reviewed before design work began, by reviewers who had only the requirements and
the plan, and again later from the same material. Each row is a fault shown with a failing case.
The fix is in the specification (Sweetflag-DPB interface specification) and the plan (Sweetflag-DPB
implementation plan). The last column names the testbench run, project test, model report or run
record that covers the case, and says so where that cover does not exist yet. The testbench runs
are described in the testbench notes (section Runs), and the run records in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - DP sends pixel n on lane n mod 4. At 4:2:2 8 bpc, after a transfer unit that leaves one
       byte on every lane, the next cycle completes three pixels per lane, twelve in all, which a
       ten-wide queue input cannot take. One shared 180-bit shift cannot give the lane order.
     - high
     - one unpacker per lane under a shared byte phase; packer output and queue input twelve wide
     - bench runs ``workload``, ``bpp30``, ``cta422`` and ``ycc422_10``, which together carry
       all four packings with bytes on every lane
   * - R2
     - The 594 MHz CTA timing at 4:2:2 8 bpc leaves 34 to 36 pixels queued after a burst, 38 at
       648 Mpixel/s, so a 32-entry queue overflows.
     - medium
     - a queue of 48 entries (40 in the first fix; 48 after the second review, case S2)
     - the model's occupancy report (peak 30 at seven engines, 36 at six a cycle), bench run
       ``cta422`` without overflow, and ``overflow``, which fills the queue to 40
   * - R3
     - A write pointer stepping by 2 to 8 changes several Gray bits at once, and the ring wrap and
       a link reset jump. The pixel side then reads a fill that is off by thousands and kicks the
       frequency word.
     - high
     - cross the row index, which a follower counter moves one step per cycle; ignore it while the
       link domain is in reset
     - the assertion in ``gray_sync`` and bench run ``ringwrap``, whose ring wraps every frame
       and which resets the link mid-stream with the trimmed word checked
   * - R4
     - With five or seven engines a 4:2:2 pair can straddle two cycles, and pixel 2m+1 converts
       with the wrong Cr.
     - medium
     - the packer pairs chroma, and every queued pixel carries Y, Cb and Cr
     - ``make test-engines``, 4:2:2 cases at five and seven engines (the sign-off bench itself
       now runs seven)
   * - R5
     - ``hresetn`` rises, a write is sampled on the next edge and completes OKAY while a reset
       synchronizer still holds the slave in reset, so the write is lost.
     - high
     - the hclk domain uses ``hresetn`` directly, released on an hclk edge; its recovery is timed
       like an AHB input
     - bench run ``resets``, with an access in the first hclk cycle after the release
   * - R6
     - Split mode is set, then a link reset alone returns the packer's copy to normal mode while
       the register still says split and sends nothing, so every pixel lands in the wrong bank.
     - high
     - each domain copies its configuration again when its own reset ends
     - bench run ``resets`` (split mode, each domain reset alone, output checked without a new
       register write), and ``make xcheck`` for unknown outputs after each reset
   * - R7
     - With the ECO at a width of 1366 (half 683), a reader stepping whole groups of four puts the
       first pixel of the next half-line into the last group of this one and slips a pixel a line.
     - high
     - the reader handles any half width with a partial last group; each half-line starts on a row
       (a slot that is a multiple of twelve), which the ECO keeps
     - bench run ``split`` at 471 pixels (half of 236, a multiple of four but not of twelve). The
       ECO run at 1366 is not built yet.
   * - R8
     - The ECO adds a compare and a dependent offset, about 2.5 ns, to a packer loop that keeps
       only 1.5 ns.
     - high
     - at least 3.0 ns of slack on the loop, which synthesis, placement and repair all aim for;
       a trial synthesis of the ECO timed before the base placement is frozen
     - placement run records (3.58 ns in run 020); trial ECO synthesis (run 025): the loop keeps
       4.46 ns before placement, but see T1
   * - R9
     - After an overflow drops slots 33 to 41, a later group holds slots 29 to 32 and 42 to 43, so
       two banks get two writes in one cycle.
     - medium
     - an overflow drops the rest of the line; the next line starts at its own base; a group never
       spans a line start
     - bench run ``overflow``, with a line that overflows in its last pixels, and the bank
       assertions in the packer, the steering and the reader
   * - R10
     - Turned macros put a port's short edge, with 72 to 120 pins, against the core edge with no
       track to reach them, and two pin groups sit on other edges than the plan said.
     - high
     - port 0's short edge faces the spine; a 30 um routing strip along the north and south core
       edges; pin map corrected
     - floorplan check in CI (orientation, strips, pin edges); the global route has no gcell edge
       short of tracks and detailed routing no violation (runs 024, 043 and 045)
   * - R11
     - The 89 AHB nets, taken into two middle channels of 45 um, fill 84 to 92% of their vertical
       tracks.
     - medium
     - AHB pins spread over at least five channels, about 20 nets each
     - floorplan check (pin spread); no gcell edge short of tracks since run 024, but edges over
       the routing reserve remain at some north channel mouths (run 024), and no figure is taken
       for the AHB nets alone
   * - R12
     - At 56% over all free area the channels hold almost no logic, so the spine runs at about
       69% and carries 550 long nets.
     - medium
     - utilization taken over the placeable core (less macros, halos and strips); outline solved
       for 1.5:1 and 56%; bank-local logic in the channels
     - placement run records: 55.1% in run 014 and 54.5% in run 020, with the spine about 66%
       full and the channels kept near 20% for the macro pins' wires (run 016 record)
   * - R13
     - Turned macros have their met4 ring bars parallel to met5, so ordinary met5 straps join no
       ring, and a bar-wide strap fed from the edges drops 2.7%.
     - medium
     - a met5 pair laid exactly on each row's ring bars and tied to the met4 straps of every
       channel it crosses
     - sign-off grid and IR drop checks pass, 0.231% on VDD from the met5 strap ends (run 046), and
       0.161% on VDD and 0.198% on VSS on the 1.45:1 base (run 075)

Second review
-------------

The second review worked five cases through the plan as revised. Each is settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a reset of one domain alone the writer restarts at slot 0 while the reader carries
       on, and the fill still looks plausible, so the picture stays displaced for good.
     - high
     - the start slot of each input frame passes to the pixel side by handshake; after either
       reset the transmitter finishes or skips the frame in progress and starts the next output
       frame on the next input frame
     - bench runs ``resets`` and ``ringwrap``, which check the frames after each reset, and
       ``make xcheck``
   * - S2
     - With the ECO splitting a 3838-pixel 4:2:2 line at pixel 1919, a group that may not cross
       the half boundary takes one pixel, and 41 pixels stay queued.
     - medium
     - groups stop only at line starts, since the two halves use disjoint banks; the queue has 48
       entries
     - the second revision's bench run ``eco_burst`` (3838 pixels split at 1919, 4:2:2 at the
       594 MHz timing, a transfer unit at pixel 1900 with one byte held per lane, at five phases of
       the link cycle), with no overflow; the model gives a peak of 36 entries (run 063)
   * - S3
     - In split mode one Gray row count cannot describe both halves: it either lets the reader
       run ahead of the right half or jumps at the boundary.
     - high
     - one Gray row count per half; the reader needs both rows; clock steering takes the smaller
       fill
     - bench run ``split``, which checks the trimmed word where the right half has the smaller
       fill
   * - S4
     - For an odd width the plan does not say which half takes the extra pixel, so an ECO packer
       and the frozen reader can round apart and drift four slots a line.
     - high
     - WL = ceil(HACTIVE / 2) and WR = HACTIVE - WL, in packer and reader alike
     - bench run ``split`` (471 pixels, halves of 236 and 235), and the second revision's
       ``eco_split`` (1369 pixels, split at 685) and ``eco_burst`` (3838, split at 1919), where the
       frozen reader meets the ECO packer at odd widths (run 063)
   * - S5
     - In normal mode the plan gives no rule for where a line starts when the width is not a
       multiple of four, so packer and reader can disagree by two slots a line at 1366 pixels.
     - medium
     - every line starts on a row, the first slot past the previous line that is a multiple of
       twelve (the first fix said four, which left a line's last row unfinished and flagged
       UNDERFLOW at every frame end)
     - bench run ``ringwrap`` at 1366 pixels, as well as ``bpp30``, ``ycc422_10`` and ``lvds``,
       and the packer's assertion that every line starts in bank 0

Findings of the trial ECO
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With the split at an odd pixel, the four lanes of one group fall into two slot quads, so
       each lane needs its own row and bank select. The trial adds 594 cells to the packer against
       the ECO's limit of 150, and at an odd left width the right half needs the other bank
       parity, which synthesis has folded into the frozen queue as a constant.
     - high
     - the base packer places every pixel by the lane of the split pixel (WL mod 4, from the width
       alone) and registers the whole bank, parity included, so the ECO only changes the enable
       bit, the left group count and the loop's straddle term; port traces equal the reference
     - run 030: the ECO adds 20 cells to the packer synthesized alone, and the queue's bank bit
       has the same inputs in both netlists; ``make packer-split``, ``make packer-split-eco``


Review of the 1.5:1 outline
---------------------------

The floorplan section was rewritten for an outline at 56% and about 1.5:1 within the die-area goal,
and read again by a reviewer who had only the requirements and that section.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The IR budget was taken at 1.80 V (54 mV), but the targets hold at ss, 1.60 V (48 mV). At
       1.60 V a row of six macros draws 18.75 mA a rail, and two bar-wide met5 straps drop 57 mV
       (3.6%) on their own, 72 mV at the maximum metal resistance.
     - high
     - the budget is 3% of 1.60 V in the plan; the row straps share the current with the spine
       grid through the channel straps
     - sign-off ir check on the 1.45:1 base, 0.161% on VDD and 0.198% on VSS (run 075), and on
       the first base, 0.231% and 0.183% (run 046)
   * - F2
     - Split strap pairs restore only the columns that held both straps: at 1.5:1 they give 1,628
       tracks against 1,664 crossing nets (0.98), while the ordinary columns fall from 1,990 to
       1,790, and one met1 track less per gcell gives 0.93, between the routed base (0.98) and run
       034 (0.89, overflowed).
     - medium
     - a trial global route is the acceptance test; the outline moved from 1.5:1 to 1.45:1
     - runs 047 (1.5:1, 10,448 edges over the reserve) and 050 (1.45:1, 173 edges, routed with no
       router violation)
   * - F3
     - AHB pins in channels east of x = 1,700 um add 18 to 36 nets across the busiest cut.
     - low
     - none kept: moving ``hresetn`` to the middle channel (run 052) raised the overflow
     - runs 050 and 052
   * - F4
     - The section gave no source for the 6.01 mm2 limit (the specification says 7 mm2), and the
       outline at 6.000 mm2 leaves 0.06% of margin, so 0.2% more cells would take the die over.
     - low
     - the limit is the sign-off limits' die-area goal, set from the routed cell area; the netlist
       is frozen since RTL freeze, so the outline only moves with the flow's settings
     - ``make check-floorplan``, which reads the goal from the limits file
   * - F5
     - The section said met4 runs north and south over the macros, which obstruct it.
     - low
     - the text follows the macro's view: met1 and met2 obstructed everywhere, met3 and met4 in
       large parts
     - plan text only
   * - F6
     - No link_clk derivation came with the outline. The farthest sink is about 4.2 mm from the
       southwest corner, and with a 3.3 ns minimum input delay the DP input flops would miss hold
       once their insertion passed about 3.05 ns.
     - low
     - the tree's derivation is in the plan's clock section; the minimum input delay is 0 ns and
       port budgets count from the clock's arrival at the registers
     - sign-off hold on the 1.45:1 base, +0.054 ns at ff (run 075); link_clk insertion stays
       listed in signoff/pending

Review of the release 1.1 clock tree
------------------------------------

The link_clk section of the plan was rewritten for a tree with an inverter trunk and a stage-by-stage
budget, and reviewed from the requirements and that section alone. Each case below was worked out
from the slow corner's tables.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The budget timed a clock-gate copy only on a near arm. A gate copy in an outer channel hangs
       on the far arm, 0.59 ns later, and would end at 4.53 ns, over the limit before any margin.
     - high
     - the levelling moves every gate copy that ends late up to the net ahead of its arm, which the
       plan now states; two were moved on the release 1.1 tree
     - ``make clock-report-routed`` on the routed base, every sink (run 082)
   * - C2
     - The pin stage was given 0.145 ns, where the buffer's table gives 0.276 ns into 42 fF.
     - high
     - none needed: the timer counts a port's driving cell from its delay into no load, as the
       budget does, and the plan now says so
     - the routed pin arrival, 0.17 ns late-derated (run 082)
   * - C3
     - The delay column below the east arm held the plain table values while the arrivals were
       late-derated, so the column did not add up to the arrivals.
     - medium
     - the table gives every delay late-derated; the arrivals are their sums
     - ``scripts/clock_budget.py``
   * - C4
     - The far path's tree below the tap served about 70 registers, not the 1,100 that a tap takes,
       and a full tap's tree would end 0.14 to 0.21 ns later.
     - medium
     - the far path is now a tap of 1,100 registers as routed: six tree buffers, eight leaves each,
       about 23 registers a leaf; the gated path still sets the level
     - routed tap of the west channel's section (run 082)
   * - C5
     - A growth of 0.2 ns from estimate to routed wire is short on the gated path, where 1.34 times
       the wire gives 0.3 ns, and a difference in growth between subtrees adds to the skew.
     - medium
     - the plan allows 0.2 to 0.3 ns and gives the skew as tolerance plus routed spread; both are
       judged routed, not from the budget
     - ``make clock-report-routed``: 4.001 ns and 0.461 ns (run 082)
   * - C6
     - The coupling and growth figures were cited to run 072, which routed no tree, and the list of
       earlier trees named four and gave three.
     - medium
     - the figures were measured in run 072 on the routed base of run 071, which the text now says;
       the list is corrected
     - plan text
   * - C7
     - The smallest delay cell can overshoot a small gap and set a new level.
     - low
     - the levelling uses ``clkbuf_2`` (0.12 ns) as its smallest step and stops within 0.08 ns
     - the tree stage's levelling rounds (run 082)
   * - C8
     - The 0.41 ns of lost common-path credit cited against parallel drivers is more than 5% of
       derate allows on a 4.08 ns tree.
     - low
     - the 0.41 ns is release 1.0's credit on its 4.7 ns tree; on the parallel-driver tree the
       engines' product paths read 0.00 ns of credit and missed setup by 0.38 ns
     - routed timing of the parallel-driver tree (run 082)
   * - C9
     - The clock-gate copies are clocked at their arm, about 2.2 ns ahead of the registers that
       drive their enables, which lose that much of the period.
     - low
     - none needed: the timer checks the enable paths as setup paths
     - routed setup at both corners and in both modes (runs 082 and 083)
   * - C10
     - The SRAM clock pins' load and timing come from a typical-only view.
     - low
     - the plan marks their part of the figures as an estimate
     - plan text

Review of the spare-cell pool
-----------------------------

The plan's section on spare cells was reviewed from the requirements and that section alone, in its
first form: eighteen cells a module with the smallest gate sizes and no diode, and the second flop of a
module on the next most common clock among the 300 nearest registers. Each case below was worked out
from the Liberty tables at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - At the 0.75 ns slew limit a ``nor2_1``, ``a21oi_1``, ``o21ai_1`` or ``xor2_1`` drives 21 to
       25 fF, about 90 to 100 um of wire, while the plan quoted reach of 264 to 420 um. A net from a
       module to a register at the median distance of 129 um already reads 1.0 ns.
     - high
     - those four kinds come in the second size (38 to 42 fF), the buffers are ``buf_4`` and
       ``buf_8``, and the plan gives each kind's reach and says which gates may drive a net that
       leaves the module
     - the third revision's routed timing, slew and capacitance at sign-off (run 101)
   * - P2
     - If the chains were stitched before the spare flops had a clock, a chain could cross domains at
       a module, and shift hold fails for a tree difference over 0.29 ns.
     - medium
     - none needed: the spare stage connects each flop's clock before the chains are stitched by
       clock; the plan now says so
     - ``make check-floorplan`` (each chain one clock) and ``make scan-sim`` (run 098)
   * - P3
     - The flop counts (65 on ``link_clk`` in 54 modules) contradicted the stated rule, and the
       region table counted modules in a box that left out the east-edge registers, so "two or
       three flops anywhere" did not hold.
     - medium
     - the rule is now a count of registers within 100 um of the site, stated with its counts; the
       table counts modules with ten of a region's registers within 200 um, and the plan says which
       regions lack a flop of a clock; the LOCKN filter is worked through by module
     - ``make check-floorplan`` region lines (run 098)
   * - P4
     - A new net on met3 into a flop's D pin and a buffer's small diffusion can break the antenna
       rule after 36 um, and a metal-only change can add no diode.
     - medium
     - each module has a ``diode_2`` that a fix can connect; the router changes layers first
     - sign-off's antenna check on the third revision (run 101)
   * - P5
     - A spare flop reset from the synchronizer's own output fails removal by about 0.1 ns.
     - low
     - a fix takes the nearest net of the domain's reset tree, a leaf that already meets removal
     - the third revision's routed recovery and removal (run 101)
   * - P6
     - The delay cell takes 1.0 to 1.5 ns at the slow corner, not 1.0 ns.
     - low
     - the plan gives the range
     - plan text
   * - P7
     - The utilization figures disagreed: 8,716 um2 was given as 0.6 points and as 0.7% of the cell
       area.
     - low
     - the plan now gives the spares' own share and the placed total separately, each from its run
     - ``make check-floorplan`` (run 098)
   * - P8
     - The pool changes the placement, the trees and the chains of both released revisions, which
       must be rebuilt and signed off again.
     - medium
     - none needed: release 1.2 rebuilds and signs off all three revisions
     - ``make signoff`` (run 101)
   * - P9
     - A tie net of 32 loads would fail a fanout limit below 32, and metal fill on the changed
       layers would have to be made again.
     - low
     - none needed: the design sets no fanout limit on these cells and the flow places no metal
       fill; the plan says so
     - sign-off's fanout check (run 101)
