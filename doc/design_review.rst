Design review record
====================

The plan was reviewed before design work began, by reviewers who had only the requirements and
the plan, and again later from the same material. Each row is a fault shown with a failing case.
The fix is in the specification (Sweetflag-DPB interface specification) and the plan (Sweetflag-DPB
implementation plan). The last column names the testbench run, check or run record that covers
the case. A row whose cover does not exist yet says so.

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
     - bench runs ``bpp30``, ``ycc422_8``, ``ycc422_10`` and ``workload`` against the model, with
       bytes carried on every lane
   * - R2
     - The 594 MHz CTA timing at 4:2:2 8 bpc leaves 34 to 36 pixels queued after a burst, 38 at
       648 Mpixel/s, so a 32-entry queue overflows.
     - medium
     - a queue of 48 entries (40 in the first fix; 48 after the second review, case S2)
     - model's peak occupancy report; bench run ``ycc422_8`` at 594 MHz with no overflow
   * - R3
     - A write pointer stepping by 2 to 8 changes several Gray bits at once, and the ring wrap and
       a link reset jump. The pixel side then reads a fill that is off by thousands and kicks the
       frequency word.
     - high
     - cross the row index, which a follower counter moves one step per cycle; ignore it while the
       link domain is in reset
     - assertion in ``gray_sync``; bench run ``wrap`` (ring wrap and a link reset mid-stream)
   * - R4
     - With five or seven engines a 4:2:2 pair can straddle two cycles, and pixel 2m+1 converts
       with the wrong Cr.
     - medium
     - the packer pairs chroma, and every queued pixel carries Y, Cb and Cr
     - project test ``make test-engines`` (NUM_ENGINES 5 and 7 at 4:2:2)
   * - R5
     - ``hresetn`` rises, a write is sampled on the next edge and completes OKAY while a reset
       synchronizer still holds the slave in reset, so the write is lost.
     - high
     - the hclk domain uses ``hresetn`` directly, released on an hclk edge; its recovery is timed
       like an AHB input
     - bench run ``resets`` (access in the first hclk cycle after release)
   * - R6
     - Split mode is set, then a link reset alone returns the packer's copy to normal mode while
       the register still says split and sends nothing, so every pixel lands in the wrong bank.
     - high
     - each domain copies its configuration again when its own reset ends
     - bench run ``resets`` (each domain reset alone mid-traffic, output checked without
       rewriting registers)
   * - R7
     - With the ECO at a width of 1366 (half 683), a reader stepping whole groups of four puts the
       first pixel of the next half-line into the last group of this one and slips a pixel a line.
     - high
     - the reader handles any half width with a partial last group; each half-line starts at a
       multiple of four, which the ECO keeps
     - bench run ``split`` at a half width that is a multiple of four but not of twelve; the ECO
       run at 1366 is not built yet
   * - R8
     - The ECO adds a compare and a dependent offset, about 2.5 ns, to a packer loop that keeps
       only 1.5 ns.
     - high
     - a loop of at most four levels with at least 3.0 ns of slack; a trial synthesis of the ECO
       timed before the base placement is frozen
     - placed-timing run record of the loop slack; the trial ECO synthesis is not run yet
   * - R9
     - After an overflow drops slots 33 to 41, a later group holds slots 29 to 32 and 42 to 43, so
       two banks get two writes in one cycle.
     - medium
     - an overflow drops the rest of the line; the next line starts at its own base; a group never
       spans a line start
     - bench run ``overflow``; bank assertion in ``bank_write_steer``
   * - R10
     - Turned macros put a port's short edge, with 72 to 120 pins, against the core edge with no
       track to reach them, and two pin groups sit on other edges than the plan said.
     - high
     - port 0's short edge faces the spine; a 30 um routing strip along the north and south core
       edges; pin map corrected
     - floorplan check in CI (orientation and strips); global route without overflow at the macro
       edges is not run yet
   * - R11
     - The 89 AHB nets, taken into two middle channels of 45 um, fill 84 to 92% of their vertical
       tracks.
     - medium
     - AHB pins spread over at least five channels, about 20 nets each
     - floorplan check (pin spread); global-route congestion map not run yet
   * - R12
     - At 56% over all free area the channels hold almost no logic, so the spine runs at about
       69% and carries 550 long nets.
     - medium
     - utilization taken over the placeable core (less macros, halos and strips); core about
       2.85 x 1.98 mm; bank-local logic in the channels
     - utilization script and placement density map in the placement run record
   * - R13
     - Turned macros have their met4 ring bars parallel to met5, so ordinary met5 straps join no
       ring, and a bar-wide strap fed from the edges drops 2.7%.
     - medium
     - a met5 pair laid exactly on each row's ring bars and tied to the met4 straps of every
       channel it crosses
     - sign-off grid and IR drop checks, not run yet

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
     - bench run ``resets``
   * - S2
     - With the ECO splitting a 3838-pixel 4:2:2 line at pixel 1919, a group that may not cross
       the half boundary takes one pixel, and 41 pixels stay queued.
     - medium
     - groups stop only at line starts, since the two halves use disjoint banks; the queue has 48
       entries
     - model's peak occupancy report; the ECO burst case is not built yet
   * - S3
     - In split mode one Gray row count cannot describe both halves: it either lets the reader
       run ahead of the right half or jumps at the boundary.
     - high
     - one Gray row count per half; the reader needs both rows; clock steering takes the smaller
       fill
     - bench run ``split``
   * - S4
     - For an odd width the plan does not say which half takes the extra pixel, so an ECO packer
       and the frozen reader can round apart and drift four slots a line.
     - high
     - WL = ceil(HACTIVE / 2) and WR = HACTIVE - WL, in packer and reader alike
     - bench run ``split``; the ECO packer at odd widths is not built yet
   * - S5
     - In normal mode the plan gives no rule for where a line starts when the width is not a
       multiple of four, so packer and reader can disagree by two slots a line at 1366 pixels.
     - medium
     - every line starts at the first slot past the previous line that is a multiple of four
     - bench run at a width that is not a multiple of four, not built yet
