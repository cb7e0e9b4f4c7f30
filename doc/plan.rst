Sweetflag-DPB implementation plan
=================================

Sweetflag-DPB is the digital core of a DisplayPort 1.4 to V-by-One HS and dual-link LVDS bridge. Four
HBR2 lanes come in on the west edge at 108 MHz, their pixels are converted by a row of seven pixel
engines and stored in a twelve-bank line buffer, and eight 40-bit lane words leave on the east edge at
19 to 80 MHz. The design is built on sky130 (the sky130hd library) and signed off flat as one level
whose top module is ``dpb_top``.

What is seen at the ports and in the registers is defined in the Sweetflag-DPB interface
specification, which wins wherever this plan seems to say otherwise. This plan explains how the units
produce that behaviour and where the sizes and margins come from. Measured figures name the run that
made them (the run records and the runs table in ``runs/``). Figures marked *estimate* rest on the
SRAM's typical-only timing model or on numbers that no run has measured yet.


Units and data flow
-------------------

A cycle of ``link_clk`` brings five 10-bit symbols on each lane. Each lane is decoded and descrambled
separately, and the lanes are then deskewed on BS and SR. The parser strips fill and blanking and hands
the packer the data bytes of the cycle, left-justified per lane, with their count. The packer cuts the
byte strings into pixels, pairs the 4:2:2 chroma, and gives each pixel its bank and row in the line
buffer. The pixels wait in a queue until an engine takes them. Each engine converts one pixel per cycle
and its result is steered to the bank that the packer chose. On the pixel side the read scheduler runs
the output line timing, reads up to eight pixels per ``pix_clk`` cycle, and the lane logic encodes
them. The clock steering turns Mvid/Nvid and the line-buffer fill into the transmit PLL's frequency
word.

.. list-table:: Units, with their cells at seven engines (synthesis, run 012)
   :header-rows: 1
   :widths: 16 30 14 28 12

   * - unit
     - modules (instances)
     - clock
     - job
     - cells
   * - link receiver
     - ``link_lane`` (``gen_lane[0..3].u_link_lane``), ``link_deskew`` (``u_deskew``),
       ``link_parser`` (``u_parser``)
     - link_clk
     - 8b/10b decode, descrambling, deskew, transfer-unit parsing, MSA
     - 9,745
   * - packer
     - ``pixel_packer`` (``u_packer``)
     - link_clk
     - byte phase, pixel assembly, chroma pairing, bank and row of each pixel
     - 4,895
   * - pixel queue
     - ``pixel_queue`` (``u_queue``)
     - link_clk
     - 48 entries, up to 12 in and ``NUM_ENGINES`` out per cycle
     - 10,287
   * - pixel engines
     - ``pixel_engine`` (``gen_engine[0..6].u_engine``), ``engine_regs`` (``u_engine_regs``)
     - link_clk, gated
     - matrix, offsets, clamp and ordered dither, six cycles each
     - 44,007
   * - write steering
     - ``bank_write_steer`` (``u_steer``)
     - link_clk
     - engine results to twelve write ports, write rows to the pixel side
     - 4,111
   * - line buffer
     - ``line_buffer`` (``u_line_buffer``), ``sram_512x32`` (``gen_bank[0..11].u_bank``)
     - both
     - twelve two-port macros with their port registers
     - 1,020 and the macros
   * - transmitter
     - ``tx_read_sched`` (``u_read_sched``), ``tx_lane_map`` (``u_lane_map``), ``vbo_lane``
       (``gen_vbo[0..7].u_vbo_lane``), ``lvds_map`` (``u_lvds_map``), ``vbo_training``
       (``u_training``), ``clock_gate`` (``u_vbo_clock_gate``, ``u_lvds_clock_gate``)
     - pix_clk, gated
     - output timing, reads, lane mapping, scrambling, 8b/10b, training handshake
     - 11,282
   * - clock steering
     - ``clock_steer`` (``u_clock_steer``)
     - pix_clk
     - nominal frequency word and its trim by fill
     - 1,413
   * - registers
     - ``ahb_regs`` (``u_ahb_regs``), ``perf_monitor`` (``u_perf_monitor``)
     - hclk
     - AHB-Lite slave, address map, STATUS and interrupt, throughput counters
     - 877

Another 2,608 cells sit at the top level and in small wrappers, mostly buffers and logic that synthesis
moved across module borders, and the twelve macros count one cell each, which gives 90,257 in all. The
engines are half of the design, and each one adds about 7,400 cells: 6,400 in the engine and the rest in
the wider queue output and write steering.

``NUM_ENGINES`` (2 to 7) is the sizing parameter of ``dpb_top``. It takes the value whose synthesized
cell count comes nearest 90,000. Six were planned, but synthesis gave 85,322 cells at six and 92,727 at
seven (run 003), so the RTL builds seven. The packer loop's synthesis aim (run 012, see `The packer
loop`_) later brought seven engines to 90,257 cells.

The SRAMs, clock gates and synchronizers sit behind wrappers: ``sram_512x32``, ``clock_gate``
(``sky130_fd_sc_hd__sdlclkp_1``), ``sync_bit``, ``reset_sync`` (``u_link_reset``, ``u_pix_reset``),
``config_load`` and ``gray_sync``. Each unit holds its registers in the hclk domain,
inside its module, and keeps copies of them in the domain that uses them. The packer's registers
therefore lie in the packer's placement region, which keeps the ECO inside it.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The interfaces between units are registered at the sender and carry a valid or a count with the data.
Inside the link domain the pixels move as groups, one group per cycle, and a group never spans a line
start. Each pixel carries a ``last`` flag from the packer to the steering, set on the last pixel of
its line or half-line. Besides the configuration, four things cross to the pixel side: the write row
of each half as a Gray count, a flag per half that its writer has reached the newest frame's first
row, the frame start as a toggle with the start slots held beside it in two copies, and each new
Mvid and Nvid as a toggle with the values held. The register bus reaches each unit that holds
registers. In the address phase ``ahb_regs`` passes ``bus_read`` and ``bus_addr``, and each unit
registers its read word, or zero, so that the words can simply be ORed. In the data phase
``bus_write``, ``bus_waddr`` and ``bus_wdata`` write the register.

.. list-table:: Signals between units
   :header-rows: 1
   :widths: 22 22 42 14

   * - from
     - to
     - signals
     - clock
   * - ``link_lane``
     - ``link_deskew``
     - ``data[39:0]``, ``is_control[4:0]`` per lane
     - link
   * - ``link_deskew``
     - ``link_parser``
     - ``lane_data[159:0]``, ``lane_control[19:0]``, ``aligned``
     - link
   * - ``link_parser``
     - ``pixel_packer``
     - ``data[159:0]`` (left-justified per lane), ``count[2:0]`` (0 to 5), ``line_start``,
       ``line_end``, ``frame_start``
     - link
   * - ``link_parser``
     - ``clock_steer``
     - held ``msa_mvid[23:0]``, ``msa_nvid[23:0]``, ``msa_toggle``
     - link to pix
   * - ``pixel_packer``
     - ``pixel_queue``
     - ``pixel_valid[11:0]`` (thermometer), per pixel ``pixel_data`` (30 bits, c0 on top),
       ``pixel_bank[3:0]``, ``pixel_row[8:0]``, ``pixel_first``, ``pixel_last``, per cycle
       ``pixel_y[1:0]``
     - link
   * - ``pixel_packer``
     - ``tx_read_sched``
     - ``frame_toggle``, two held copies ``frame_base_left[1:0][12:0]`` and
       ``frame_base_right[1:0][12:0]`` ({row, bank} of the frame's first slot in each half, in the
       copy that the toggle's new value names), and in hclk ``held_hactive`` and ``held_out_ctrl``
       for its stable word
     - link to pix, hclk
   * - ``pixel_packer``
     - ``bank_write_steer``
     - ``frame_new`` (a pulse at each frame start), ``frame_row_left[8:0]``, ``frame_row_right[8:0]``
       (the newest frame's first row in each half)
     - link
   * - ``pixel_queue``
     - ``pixel_engine``
     - ``engine_valid`` (thermometer), per engine ``engine_data``, ``engine_bank``,
       ``engine_row``, ``engine_x[1:0]``, ``engine_y[1:0]``, ``engine_last``
     - link
   * - ``engine_regs``
     - ``pixel_engine``
     - link copies of ``matrix``, ``in_offset``, ``out_offset``, ``depth``
     - link
   * - ``pixel_engine``
     - ``bank_write_steer``
     - ``out_valid``, ``out_rgb[29:0]``, ``out_bank``, ``out_row``, ``out_last``
     - link
   * - ``bank_write_steer``
     - ``line_buffer``
     - ``bank_write[11:0]``, ``bank_waddr[b][8:0]``, ``bank_wdata[b][31:0]``
     - link
   * - ``bank_write_steer``
     - ``tx_read_sched``
     - ``fill_row_left[8:0]``, ``fill_row_right[8:0]`` (through ``gray_sync``),
       ``start_reached_left``, ``start_reached_right`` (through ``sync_bit``)
     - link to pix
   * - ``tx_read_sched``
     - ``line_buffer``
     - ``bank_read[11:0]``, ``bank_raddr[b][8:0]``
     - pix
   * - ``line_buffer``, ``tx_read_sched``
     - ``tx_lane_map``
     - ``bank_rdata[b][31:0]``, per lane the bank to select and a blank flag, ``line_start``,
       ``hs``, ``vs``, ``de``
     - pix
   * - ``tx_lane_map``
     - ``vbo_lane``, ``lvds_map``
     - per lane the pixel, ``de``, ``hs``, ``vs``, ``line_start``
     - pix
   * - ``vbo_training``
     - ``vbo_lane``
     - training ``state[1:0]``
     - pix
   * - ``tx_read_sched``
     - ``clock_steer``
     - ``line_start``, ``fill_rows`` (the smaller of the two halves) and ``link_up``
     - pix
   * - ``ahb_regs``
     - units with copied registers
     - ``config_write``, a write to any register that is copied into the link or pixel domain
     - hclk
   * - units with registers
     - ``ahb_regs``
     - read word ``rdata[31:0]``
     - hclk
   * - link and pixel units
     - ``ahb_regs``
     - event pulses for STATUS (``symbol_error``, ``deskew_fail``, ``overflow``,
       ``frame_event``, ``underflow``, ``lock_lost``) and the LINK_STATE levels, in their own
       clock
     - link, pix to hclk

Pixel i of a packer cycle has x mod 4 equal to i mod 4, which is how the lane of each pixel survives
the packing. The packer's pixels leave two cycles after their bytes arrive. The line-buffer wrapper has
a read latency of three ``rclk`` edges. The engines take six cycles, and all of them the same, so one
cycle's group reaches the write ports together.


Rates and buffering
-------------------

The link clock is the HBR2 symbol rate over five, 540 MHz / 5 = 108 MHz. Each engine takes one pixel per
link cycle, so ``NUM_ENGINES`` engines carry ``NUM_ENGINES`` x 108 Mpixel/s. The streams that size the
design are these:

.. list-table::
   :header-rows: 1
   :widths: 40 18 22 20

   * - stream
     - pixel clock
     - pixels per link cycle
     - engines needed
   * - 3840x2160 60 Hz, reduced blanking
     - 533.25 MHz
     - 533.25 / 108 = 4.94
     - 5
   * - 3840x2160 60 Hz, CTA timing
     - 594 MHz
     - 594 / 108 = 5.50
     - 6
   * - 1920x1200 60 Hz, reduced blanking
     - 154 MHz
     - 154 / 108 = 1.43
     - 2

Seven engines give 756 Mpixel/s. In split mode the queue hands out at most six pixels a cycle (see
`Bank map`_), which is 648 Mpixel/s and still carries both 4K timings at 24 bpp and 4:2:2. Two engines,
at 216 Mpixel/s, would still carry 1920x1200. Note that the link itself limits 30 bpp. Four lanes
deliver 4 x 540 = 2160 Mbyte/s, which at 3.75 bytes per pixel is 576 Mpixel/s, so the CTA 4K timing
cannot be sent at 30 bpp while reduced blanking can.

The testbench's workload run (3840 wide, 24 bpp, reduced blanking) reads ``PERF_PIXELS`` and
``PERF_BUSY`` and reports 632.21 Mpixel/s sustained by the engines while the queue holds work, against
a goal of 533.25 (sign-off bench at commit 92163f8, the first seven-engine RTL, which the RTL has not
changed since). The figure counts every cycle in which the engines take at least one pixel, so the
cycles that take fewer than seven keep it below 756.

DisplayPort sends pixel n on lane n mod 4, and all lanes carry the same number of data symbols in a
cycle. The packer therefore runs one unpacker per lane under a shared byte phase, and all lanes
complete the same number of pixels in a cycle. A full cycle of five bytes per lane completes 4 or 8
pixels at 24 and 30 bpp, 8 or 12 at 4:2:2 8 bpc and 8 at 4:2:2 10 bpc. The packer output and the
queue input are twelve wide for that reason.

Queue depth
~~~~~~~~~~~

The link cannot be stalled, so the queue must hold what a transfer-unit burst brings faster than the
engines take it. The worst case is 4:2:2 8 bpc, which brings the most pixels per data symbol. With the
usual 64-symbol transfer unit, a stream of P Mpixel/s at b bits per pixel fills each lane's unit with

.. code-block:: text

   D = 64 * P * b / (4 * 8 * 540)  data symbols

At 594 MHz and 16 bits this is 35.2 symbols, a burst of about seven cycles that brings 8 or 12 pixels
each, some 70 pixels in all. The engines start on the cycle after the first pixels arrive. Seven
engines take seven a cycle, and the queue peaks at about 70 - 6 x 7 = 28 pixels. Split mode is the
harder case, because its groups stop at six. There the queue peaks at about 70 - 6 x 6 = 34 pixels,
and at 36 when the burst falls badly on the cycle boundaries. At 648 Mpixel/s, the most that six a
cycle can carry, a burst is 38.4 symbols and the peak 38. The case that the second review found with
the ECO's split (a 3838-pixel 4:2:2 line split at pixel 1919) leaves 41 if a group of engines stops
at the split. Groups stop only at line starts, so the model and the second revision's bench give 36
for that case (run 063). The queue has 48 entries, built as twelve columns four deep, which leaves
seven entries over the hand count's worst case.

The reference model counts the same thing cycle by cycle over full 3840-pixel lines, with 48 entries
and 64-symbol transfer units, and agrees with the hand count. ``python3 model/dpb_model.py occupancy``
prints the peaks at seven engines, and with ``--engines 6`` it gives the six-a-cycle case of split
mode:

.. list-table:: Peak queue occupancy, reference model
   :header-rows: 1
   :widths: 40 20 20 20

   * - timing
     - format
     - seven engines
     - six a cycle
   * - 3840x2160 60 Hz reduced blanking
     - 24 bpp
     - 9
     - 14
   * - 3840x2160 60 Hz reduced blanking
     - 4:2:2 8 bpc
     - 25
     - 30
   * - 3840x2160 60 Hz CTA
     - 24 bpp
     - 9
     - 14
   * - 3840x2160 60 Hz CTA
     - 4:2:2 8 bpc
     - 30
     - 36

None of these overflows. With five engines the CTA timing does overflow, as the rate table expects.
The 648 Mpixel/s and ECO split cases are not in the model's report and rest on the hand count.

Between bursts the fill symbols give the engines time to empty the queue. At 594 MHz the fill part of
a unit is 28.8 symbols, almost six cycles, in which even six engines take about 35 pixels. Each burst
therefore starts with the queue nearly empty, and the bursts do not stack.

In each cycle the engines' group leaves first, and then the cycle's new pixels must fit. When they do
not, the queue drops them and the rest of the line, sets ``QUEUE_OVERFLOW``, and the next line starts
at its own base slot. The engines do not take a group across a line start, so a gap left by dropped
pixels cannot put two pixels of one group in one bank.


The packer loop
---------------

The packer's state is the byte phase within a pixel group, the pixel position within the line, the
left groups still to come and the slot count of each half. The phase runs mod 3 at 24 bpp, mod 15 at
30 bpp (15 bytes are four pixels), mod 2 at 4:2:2 8 bpc and mod 5 at 4:2:2 10 bpc. At 24 bpp with five
data bytes per lane in each cycle, for example, the phase steps 0, 2, 1, 0 and the cycles complete 4, 8
and 8 pixels, which is the 60 bytes of three cycles.

The state must update in each link cycle from that cycle's data symbol count, because the phase sets
the shift applied to the next cycle's symbols. The parser computes the count one stage earlier, so
the count arrives from a register. Only the state update stays in the one-cycle loop, and the RTL
forms the four position and slot steps ahead so that the group count only has to choose one. The loop
must keep at least 3.0 ns of slack in the base revision, because the ECO adds a compare and an offset
to it (see `The ECO`_).

We meant to keep the loop to four logic levels. Synthesis under the full period had no reason to keep
the RTL's shape and built the step as an adder behind the group count, and placed, the loop kept only
1.0 to 1.7 ns (runs 008 to 011). Synthesis, placement and repair now all aim the loop at the period less
the margin and the uncertainty, 5.98 ns, while the placed-timing report still times it against the
full period. The loop is 18 cells deep as built, so its margin comes from sizing rather than depth.

The phase steers a shift across the 180-bit symbol word, which is a large fanout for one register. The
shift is a separate pipeline stage, driven from copies of the phase register, one copy per lane. This
follows "Efficient FPGA implementation of CORDIC algorithm for circular and linear coordinates"
(Angarita et al.), whose section 3 replicates the decision signal once per datapath row to avoid the
delay of its fanout, and whose section 5 reports the placed, structural form running at more than twice
the clock rate of the same function written as plain RTL. Pixel assembly, chroma pairing and the bank
and row of each pixel follow in later stages, outside the loop. The assembly stage also places each
pixel by the lane of the split pixel, so that a split inside a group needs no new logic there (see
`The ECO`_).

The state registers keep readable names (``phase``, ``position``, ``left_remaining``, ``slot_left``,
``slot_right``), because the constraints and the placed-timing report find the loop by them.


Line buffer
-----------

Bank map
~~~~~~~~

The line buffer is a ring of 6144 pixel slots in twelve banks of 512 words, one pixel per word. In
normal mode slot s is in bank s mod 12 at row s div 12. In V-by-One split mode each half has a
ring of 3072 slots, the left half in banks 0 to 5 and the right half in banks 6 to 11, with slot u of a
half in bank u mod 6 (plus 6 for the right half) at row u div 6. Each line, and in split mode each
half-line, starts at the first slot past the previous one whose number is a multiple of twelve. A line
therefore starts on a row, in split mode on an even row of its half, and no row holds pixels of two
lines.

Any cycle's writes and reads are free of bank conflicts, for these reasons:

* Normal mode, writes. A group holds at most seven pixels and does not span a line start, so its slots
  are consecutive and fewer than twelve, and they fall in different banks.
* Split mode, writes. A group may hold the end of the left half and the start of the right half, which
  use disjoint banks. Within one half the slots are consecutive, so the part in one half must be at
  most six. The queue therefore gives at most six pixels per cycle in split mode.
* Normal mode, reads. V-by-One reads eight consecutive positions of one line and LVDS reads two. Both
  are fewer than twelve consecutive slots.
* Split mode, reads. The reader takes four consecutive positions from each half, four slots of six
  banks on each side.
* A write and a read of the same bank use the two ports of the macro on separate clocks. The reader
  reads only rows below the write row of its half, so a row is not read while it is written, except
  after an underflow.

For example, a 1366-pixel line in normal mode occupies slots 0 to 1365, and the next line starts at
1368, in bank 0 at row 114. The group that ends the line stops at slot 1365 however many pixels the
engines could take, and the next group starts at 1368.

The packer, the steering and the read scheduler each assert that the banks of one cycle are distinct,
and the packer also asserts that every line starts in bank 0. The reference model checks the same.

Write rows
~~~~~~~~~~

Each half has a write row, which the steering keeps and passes to the pixel side. It is the row of the
slot written last, or the next row when that slot ends its row or holds the last pixel of its line or
half-line. The packer flags that last pixel (position ``HACTIVE`` - 1, and in split mode also the left
half's last pixel), and the flag travels with the pixel through the queue and the engines. A line's
last row thus counts as written together with its last pixel.

The reader sets ``UNDERFLOW`` only when it must read a row that its half's write row has not passed,
which a correctly timed stream never causes. The earlier rule started lines at multiples of four, so a
line could end inside a row, and that row stayed below the write row until the next line came. The
reader then flagged an underflow at the end of every frame.

Ring size and output timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring holds 6144 / 3840 = 1.6 lines at full width, and each half holds the same 1.6 half-lines in
split mode. The reader must stay behind the writer and may fall no more than the ring behind it. A
buffer this small cannot absorb a difference in line rate, so the output line period must track the
input line period, line by line.

The margin is small. The steering aims at ``TARGET_ROWS`` rows of fill (32 rows after reset, 384
pixels in normal mode). One 4K frame is 2160 x 3840 = 8.3 Mpixel, so a rate error of 384 / 8.3M, about
46 ppm, would use up the whole lead within one frame. The output frame restarts on each input frame,
which clears the error between frames but not inside one. For this reason the pixel clock comes from
the transmit PLL under our control, and the clock steering trims it at each output line.

The output timing registers follow from the input timing. With P pixels per cycle (8 for V-by-One, 2
for LVDS), ``TX_HTOTAL`` is the input line length over P, and the nominal pixel clock is the stream's
pixel clock over P. For the CTA 4K timing, 4400 / 8 = 550 cycles at 594 / 8 = 74.25 MHz. For reduced
blanking with a 3920-pixel line, 490 cycles at 66.66 MHz.

The output frame starts ``START_ROWS`` rows after the input frame's first line starts, and its
active lines come first, so the reader trails the writer by ``START_ROWS`` rows plus whatever the
two line periods drift apart. Vertical blanking, with VS at ``TX_VSYNC_START``, follows the active
lines. ``TX_VTOTAL`` must not exceed the input's vertical total, so that the output frame ends
before the next input frame begins. The output then waits for that frame, and its vertical blanking
stretches by whole lines. An earlier draft put the blanking ahead of the active lines. Its reader
then trailed the writer by the whole vertical blanking, which a ring of 1.6 lines cannot hold.

Waiting for the next line boundary can add most of a line to that lead, which the ring cannot always
absorb. In normal mode a 3840-pixel line fills 320 rows, so with ``START_ROWS`` of 192 the writer
comes round to the frame's first row one line of writing after the start rows, and a frame that
waits most of an output line for its boundary reads rows that the next line has already overwritten.
We therefore let no frame wait once the left writer is within one line stride of coming round to the
frame's first row, and cut the blanking line short for it. In normal and LVDS mode a ``START_ROWS``
of 512 minus one line's rows reaches that point with the start rows, and the reader then has a whole
input line period before the writer comes round, against ``TX_HSTART`` and the ten or so cycles of
crossing and read that it needs, which gives the bound of 512 - 320 = 192 at 3840 pixels. Split mode
is tighter. Each half-line of 3840 pixels fills 320 of its half's 512 rows in about half an input
line, at 0.75 output cycles a row, and the reader takes 1.5 cycles a row. The next line's left
half-line reaches a line's first left row 144 cycles (192 rows) after it starts, and row 127, the
last one it overwrites, 239 cycles after it starts. A reader that starts that line at the same
moment needs ``TX_HSTART`` + 190 cycles to read row 127, so it may start only a few tens of cycles
late, and a frame that waits a line for its boundary loses rows whatever ``START_ROWS`` is. At 3840
pixels the left writer is one left line stride from coming round from about a third of the input
line on, before the right half has its start rows, so the frame begins as soon as its conditions do,
and with ``START_ROWS`` of a whole half-line at the latest when its first right half-line is
written. The input is then in its horizontal blanking, which outlasts ``TX_HSTART``, and the
crossing of the write row, the cut and the macro's read take about ten cycles. For a half-line of s
rows and that latest begin, the margin at the last row at risk comes to 769 - 2.25 s cycles, plus
the blanking past ``TX_HSTART``, less those ten cycles: 40 cycles or more at 3840 pixels, and too
little above 4032 pixels (s over 336) unless the line ends a few cycles after its active cycles.
With ``START_ROWS`` up to one right half-line the start rows come within that half-line, which gives
the split-mode bound of 320 rows at 3840 pixels. A larger value makes the frame wait for the next
line's right half-line, by which time the left writer has filled two half-lines, 640 rows. Narrower
half-lines leave room for more. There the frame begins as soon as its start rows are there, and 512
minus one and a half half-lines stays safe at every width up to 2450 pixels or so, where it falls
below one half-line.

Clock steering
~~~~~~~~~~~~~~

``clock_steer`` computes the nominal word 540 x 2^20 x Mvid / (Nvid x P) with a sequential divider
whenever a new MSA arrives. For the CTA 4K timing Mvid / Nvid is 594 / 540 and the nominal word is
74.25 x 2^20 = 0x04A40000. With ``STEER_CTRL.TRIM`` set, the word is updated at each output line
start by (F - ``TARGET_ROWS``) x 2^``GAIN``, where F is the smaller fill of the two halves, counted from
the row of the last slot read. One step of the word is 2^-20 MHz, so at ``GAIN`` 8 each row of error
moves the clock by 244 Hz, or 3.3 ppm at 74.25 MHz. The gain is the integrator's choice, since it
depends on the PLL's loop.

Memories
~~~~~~~~

Each bank is one ``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 x 416.54 um (0.285 mm2), so the twelve
take 3.41 mm2. Port 0 writes on ``link_clk`` and port 1 reads on ``pix_clk``. ``wmask0`` is tied high
and ``dout0`` is left open. The wrapper registers the write enable, address and data beside the macro,
and registers the read enable and address beside it too. The macro drives ``dout1`` about 0.4 ns after
the falling edge of ``clk1`` (*estimate*), and a flop beside the macro takes it on the next rising
edge with no logic in between. At 80 MHz that is half a period, 6.25 ns, against less than 1 ns of
data delay.

The macro has a typical-corner Liberty view only. Its cell delays are therefore derated by 10% early
and late, against 5% for the library cells, and the figures of paths through a macro pin are
estimates. The view also puts a 0.04 ns transition limit on the address and mask pins that no cell can
meet. The flow times the design with a run-time copy of the view without that limit, and those pins
are listed for sign-off as macro pins with their reason.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 24 24

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - enters at
   * - ``link_clk``
     - receive PHY
     - 9.259 ns (108 MHz)
     - 0.278 / 0.050 ns
     - southwest corner
   * - ``pix_clk``
     - transmit PLL
     - 12.5 ns (80 MHz)
     - 0.375 / 0.050 ns
     - east edge
   * - ``hclk``
     - fabric
     - 20 ns (50 MHz)
     - 0.600 / 0.050 ns
     - north edge

The three clocks are asynchronous to each other. The setup uncertainty is 3% of the period.
``pix_clk`` runs below 80 MHz for most streams (74.25 MHz for CTA 4K, 66.66 MHz for reduced blanking,
77 MHz for 1920x1200 on LVDS), and it is timed at 80 MHz.

``link_rst_n`` and ``pix_rst_n`` are asserted asynchronously and released through a ``reset_sync`` in
their domain. ``hresetn`` is released on an hclk edge by the fabric, as AHB-Lite requires, and the
hclk domain uses it directly. A two-flop synchronizer there would hold the slave in reset for two
cycles after the fabric had already sent a transfer, and that transfer would be lost. Its recovery is
timed like any AHB input instead.

The link reset reaches about a thousand reset pins spread over the whole spine and all twelve channels.
Left to the placement repair it became one tree of buffers in series, 33 of them and 8.7 ns from the
synchronizer at the southwest corner to the engines' write requests, which missed recovery by 0.33 ns
(run 115). The clock tree stage therefore gives it a trunk of its own, like a clock's: from the
synchronizer up the west channel and along the spine below the clock arms, with a branch at every
channel for the pins nearest that channel. Each branch halves its pins along the longer side of
their box, twice a level, down to groups of at most 48 within a box of 300 um, with a buffer in the
middle of every part. The nets of the trunk and its branches are held against the later repairs,
which would otherwise put small buffers between the trunk's buffers and add several nanoseconds.
``hresetn`` gets the same kind of trunk in the spine's north half, from its pin's buffer down the
nearest channel and then west and east, since the repair had buffered it as a chain of 33 to the
farthest register file, which missed recovery by 0.11 ns (run 127).

A reset of one domain clears that domain only. What the other domains see is given in the
specification's section on resets. On the way out of reset each domain copies its configuration again
from ``config_load``'s stable word (its load pulse is high in the first cycle after release), so a
link reset alone cannot leave the packer in normal mode while the registers say split. The pixel
side synchronizes the link reset and ignores the write rows while it is asserted. The frame start
handshake then restarts the output on the next input frame, so neither side carries on from a stale
slot.

There are two modes. In ``func`` the clocks run at the periods above with ``scan_en`` and ``test_mode``
low. In ``shift`` all three clocks run at 40 ns (25 MHz) from the tester and both are high.
``test_mode`` bypasses the reset synchronizers and opens the clock gates, and ``scan_en`` is the test
enable of each ``sdlclkp``. Each engine's gate stops it while its pipeline is empty. Two more gates
on ``pix_clk`` run only the lane encoder that the mode needs. The eight V-by-One lanes stop in LVDS
mode and the LVDS map stops in the V-by-One modes, and the lane words mask the stopped encoder.

There are 32 scan chains, and each holds flops of one clock domain only, so no lockup latches are
needed. They are split 24, 6 and 2 between ``link_clk``, ``pix_clk`` and ``hclk``, in proportion to the
domains' flops at seven engines (11,766, 2,532 and 939). The placed design of run 014 has 422 to 491
flops a chain.


Clock-domain crossings
----------------------

Each crossing goes through a wrapper or is a held word sampled after a synchronized pulse. The
constraints name every destination register of a crossing and bound it by a ``set_max_delay`` of the
faster clock's period, with its reason, and drop its hold check. No clock groups are declared. The
first synthesis had only the first synchronizer stages named, and 688 crossing endpoints were timed as
ordinary paths between two clocks (run 001). Every placed run since reports no crossing left unnamed.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - what
     - from, to
     - how
   * - configuration
     - hclk to link, pix
     - a stable word per ``config_load``, taken from the held registers and left alone until the
       destination's acknowledge is back, and a request toggle through a ``sync_bit`` each way, see
       below
   * - status events
     - link, pix to hclk
     - request and acknowledge per event, in ``ahb_regs``
   * - status levels
     - link, pix to hclk
     - ``sync_bit`` per bit (``LINK_STATE``). A multi-bit field can read a passing value once.
   * - write rows
     - link to pix
     - ``gray_sync`` per half, see below
   * - frame start
     - link to pix
     - ``frame_toggle`` through a ``sync_bit``, with flips at least 128 link cycles apart and the
       frame bases in two copies, see below
   * - first row reached
     - link to pix
     - a flag per half in ``bank_write_steer``, through a ``sync_bit``, see below
   * - Mvid and Nvid
     - link to pix
     - ``msa_toggle`` with the values sent at each flip and kept to the next, captured by
       ``clock_steer``; flips at least 48 link cycles apart, the last one after the newest packet
   * - MSA registers
     - link to hclk
     - request and acknowledge, the values copied as the request rises and kept until the
       handshake ends
   * - throughput registers
     - link to hclk
     - request and acknowledge of the frame event, the counts copied as the request rises and
       kept until the handshake ends
   * - link reset
     - link to pix
     - ``sync_bit`` of the link reset, to ignore the write rows, beside a ``reset_sync`` on pix_clk
       that the link reset clears at once, so that a reset shorter than a pixel cycle is seen too
   * - ``vbo_lockn``, ``vbo_htpdn``
     - pins to pix
     - ``sync_bit``

The link domain has three ``config_load`` instances, in ``link_parser``, ``pixel_packer`` and
``engine_regs``, and the pixel domain three, in ``tx_read_sched``, ``vbo_training`` and
``clock_steer``. Each takes the held registers that its unit copies (``tx_read_sched`` also the
packer's ``HACTIVE`` and ``OUT_CTRL``, and ``engine_regs`` its ``OUT_CTRL``) and gives the
destination a stable word in hclk. Every instance marks its word dirty on any write to a copied
register, so a domain copies all of its registers after each such write.

While no copy is crossing, a dirty word is taken from the held registers a cycle after the write and
a request toggle flips. The destination loads the word when the flip has passed a ``sync_bit``, and
its seen value comes back through another ``sync_bit`` as the acknowledge. The word stays as it is
until then, so the destination never samples it while it changes, and writes that come meanwhile are
copied together after it. The bus is never held. The request and both synchronizers are cleared by
the destination's reset and never by ``hresetn``, so a register reset alone shows no change and the
domains keep their copies, as the specification asks. The destination's reset also sets the
acknowledge, so hclk holds the word from the reset until the reload in the destination's first
cycle has come back. The words take one hclk flop per copied bit, 359 in all, 200 of them for the
engines.

A status event holds its request until the hclk side's synchronized copy comes back as the
acknowledge, and events that arrive meanwhile wait as pending. STATUS is set on the request's rising
edge in hclk. Neither a burst of events nor a reset of the source domain can therefore lose or invent
a STATUS bit, and a request that is already up when ``hresetn`` ends sets nothing. The throughput
registers take the frame event through the same kind of handshake, so a reset of either end alone
neither copies the counts nor clears them.

The values that cross beside a toggle or a request must not change until the far side has taken
them, and a new packet or frame can come at any time. So the link side copies them as the flip or
the request goes out, into registers that nothing else writes, and the newest packet or frame
waits behind them in the held registers. ``link_parser`` sends Mvid and Nvid at each flip of
``msa_toggle``, in ``sent_mvid`` and ``sent_nvid``, and the MSA values at each rise of its request,
in ``msa_report``. ``perf_monitor`` sends its counts at each rise of its request. The steering takes
Mvid and Nvid three to five pixel cycles after the flip, at most 263 ns at 19 MHz, and the next flip
comes 444 ns later at the earliest, so one copy is enough there, unlike the frame bases below. A
packet that completes in the two link cycles after a flip still joins it, since the copy has
settled 28 ns after the flip, before the earliest sample at 37.5 ns (three cycles at 80 MHz). Two
packets back to back, as a source may send them in one blanking, then give the newer word at once.
A report stays until the acknowledge has fallen, long after hclk has copied it. None of these
copies has a reset. A link reset can cut a request short that hclk still catches, and hclk then
copies a real packet or frame, not cleared values.

The write row of each half crosses as its row index, which is slot div 12 in normal mode and u div 6
in split mode. A pointer in slots would not do. A cycle writes up to seven slots and would change
several Gray bits at once, and a line start, an overflow or a link reset makes it jump. Inside
``gray_sync`` a follower counter steps at most one row per source cycle toward the write row, and only
the follower is Gray-coded. On average the row index moves at most 7 / 12 of a row per cycle in
normal mode and one row in split mode. The follower therefore keeps up, except after a jump (a line
end that moves the row on to the next line's start, an overflow or a link reset), which it follows one
row per cycle. While it lags, the pixel side only sees less fill than there is. The 9-bit count wraps
at 512 with one bit changing, as the ring does. The ``gray_sync``
assertion checks that the Gray register changes at most one bit per source cycle.

The frame start crosses as a flip of ``frame_toggle``, which the pixel side takes through a
``sync_bit`` and an edge detector. Two flips within one pixel cycle would cancel there, so the packer
keeps its flips at least 128 link cycles (1.19 us) apart. A frame start that comes sooner waits until
the spacing ends, and several such starts flip once, with the newest start's bases. The pixel side
takes the bases in the cycle after it sees the edge, up to five pixel cycles after the flip. A single
held register could be rewritten by the next flip while it is taken, so each flip writes the bases
into the copy that the toggle's new value names, and the pixel side reads the copy that its
synchronized toggle names. A copy is then rewritten two flips later at the earliest, 2.37 us after it
was written. That is nine times the five cycles of 52.6 ns at 19 MHz, and still more than five cycles
of 400 ns. The spacing delays no frame start of a stream, whose frames are milliseconds apart.

The start rule asks each half's writer to be at least ``START_ROWS`` rows past the frame's first row.
The ring distance of the synchronized write row from that row cannot tell a writer that trails by more
than half the ring (a right half that ended its last line early, say) from one that is past the row.
The link side can, because the follower in ``gray_sync`` steps through every row on its way to the
write row. ``bank_write_steer`` keeps a flag per half that is set when the follower stands on the
newest frame's first row and cleared by the next frame start, unless the follower stands on that
row already. The writer never passes a frame's first row before the frame starts, so the follower
meets it exactly once. The flag follows the frame start itself, not the flip, so a start that waits
for its spacing still sees its writer get there.

The flag and the write row cross on separate paths. The pixel side judges the flag from the cycle
after the frame event, by which the new frame's flag has come through. The flag can show up to three
cycles before the row that set it, and in those cycles the row lies behind the first row, in the
upper half of the ring. A half is taken as reached when the flag is set and the distance lies in the
lower half, or when the flag has been seen for four cycles, which covers a writer already more than
255 rows past when the frame start is seen. From then on the distance is held to ``START_ROWS`` over
the whole ring. For example, a frame of four rows whose rows are all written before its start reaches
the pixel side shows the flag set and a distance of 4 in the cycle after the frame event, and with a
``START_ROWS`` of 1 it begins at the next line boundary.


Floorplan
---------

Outline
~~~~~~~

The flow builds the outline derived below: die 2944.9 x 2037.3 um (1.446:1, 6.000 mm2), with the cells
at 55.0% of the placeable core (run 071). The first signed-off base (runs 043 to 046) had the outline
of run 024, 2938 x 2078 um (1.414:1, 6,106,400 um2) at 53.5%, which missed the specification's 56% and
about 1.5:1, and the die-area goal of 6,010,000 um2 that the sign-off limits take from the routed cell
area. The 1.45:1 outline routed with no router violation and met functional setup and hold at once
(run 050), but sign-off on its layout failed one shift-mode removal check at the link reset
synchronizer and four slew pins. Run 070 closed them with three changes to the stages: each
synchronizer's second stage moves beside its first after global placement, hold and removal are
repaired in the shift mode as well as the functional one, and nets with long wires across their
layer's direction are repaired to a wider slew margin, since sign-off's extraction reads up to 1.5
times the flow's capacitance on them. Its global route needs 6,439 repair buffers and ends 2,818 gcell
edges over the reserve, but detailed routing closes with no violation, and placement sits at 55.0%,
the floor of the band.

Utilization is counted as standard-cell area (buffers, clock cells and taps, but not fill or decap)
over the placeable core, which is the core less the macros, their 10 um halos and the routing strips.
The floorplan step derives the outline from the synthesized netlist each time it runs. It adds the
area of the scan cells that replace the flops and a growth share for taps and the repair buffers of
placement. The first estimate of that share was 22% (run 008), which left the routed base at 53.5%
(run 043). There the placed cells came to 1,171,156 um2 against 1,003,736 um2 of synthesized and scan
cells, so the share is now the measured 16.7%. The step then solves the core height and width
together for an aspect ratio of 1.45:1 and 56% utilization, and the seven channels take whatever width
the six macro columns leave, never less than 50 um (run 011). The height is rounded down to whole
rows, because rounding up would take the die just over the specification's area limit.

.. list-table:: Outline of the frozen netlist at 1.45:1
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - standard cells after synthesis
     - 0.908 mm2
   * - scan flops in place of plain flops, extra area
     - 0.096 mm2
   * - growth in placement and repair, 16.7%
     - 0.167 mm2
   * - placeable core at 56%, 1.171 / 0.56
     - 2.091 mm2
   * - twelve macros with their halos on three sides, 12 x 436.5 x 693.1 um
     - 3.631 mm2
   * - routing strips, 2 x 30 um x 2.925 mm
     - 0.175 mm2
   * - core
     - 5.89 mm2, 2924.7 x 2015.5 um

With a margin of about 10 um on each side, the die is 2944.9 x 2037.3 um (1.446:1), 6.000 mm2 against
the limit of 6.01 mm2. Placed, the cells take 55.2% of the placeable core (run 050), a little under the
56% aimed at, because the macro rows snap outward and bring about 40,000 um2 of the strips into the
placeable band. That leaves little room above the band's 55%, and a placement that needed fewer repair
buffers fell to 54.9% (run 052). Run 024 moved the outline to 1.42:1 because the spine ran out of
horizontal tracks at 1.5:1, and the first routed base had a die of 2938 x 2078 um at 53.5% (run 046).
The next section derives the spine's tracks, and why 1.45:1 is as wide as the outline can go.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in two rows of six along the north and south core edges, turned so that their long
pin edges face east and west (416.5 um wide, 683.1 um tall). Six macros take 2.50 mm of the 2.925 mm
width, which leaves seven vertical channels of 60.7 um, one at each end of a row and one between each
pair. Across the 2015.5 um height, a 30 um strip and a 683.1 um macro at each edge leave a spine of
589 um between the rows, halos included, and 600 um once the macro rows are snapped outward onto
the router's grid.

Each macro is turned so that port 0's short edge (``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``) faces
the spine. That puts port 1's short edge (``addr1[6:2]``, ``csb1``) against the core edge, where the
strip gives the tracks to reach it. The long edges face the channels. One carries ``din0``,
``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]``, the other ``dout1``, ``addr1[1:0]`` and ``clk1``.
Neighbouring macros are mirrored, so a channel takes the same kind of edge from both sides. Signals use
met1 to met4 only and met5 carries power, so the macro pins are reached through the channels and strips.

.. code-block:: text

                      north: AHB pins over channels 1 to 5
          +------------------------------------------------------------+
          |                       strip, 25 um                         |
          | ch |  SRAM  | ch |  SRAM  | ch |   ...   | ch |  SRAM  | ch |
          |------------------------------------------------------------|
   west   | link rx   packer   queue   engines   registers  read  lanes | east
   DP     |                      spine, 600 um                         | lane words
          |------------------------------------------------------------|
          | ch |  SRAM  | ch |  SRAM  | ch |   ...   | ch |  SRAM  | ch |
          |                       strip, 25 um                         |
          +------------------------------------------------------------+
   link_clk (southwest corner)       south: scan pins

The data flow runs west to east along the spine: DP pins and the link receiver at the west end, then
the packer, the queue and the engines, the register file under the middle of the north row, and the
read scheduler, lane mapping and encoders at the east end beside the lane-word pins. The packer has a
fenced placement region in the spine, one column in from the west end, with 20% spare room for the ECO.
The fence is 345 x 462 um, and in the placement of run 050 it is 43.1% full, against 55.2% for the
placeable core as a whole.

We first meant each bank's write stage and port registers to stand in its channel, which would keep
the spine near 63%. A trial global route (run 016) showed that the channels' vertical tracks are
already taken by the macros' long-edge pins (``din0`` or ``dout1``, about 70 nets from each side), and
it overflowed 33,549 tracks. Global placement now sees a partial blockage of 25% over each channel,
removed again before legalizing, which takes the overflow to 4,187 (run 020). The spine is then about
66% full and the channels about 20%, with about a third of the banks' registers in the channels. The
remaining overflow is mostly horizontal on met1 and met3 in the spine. With met4 straps in pairs, the
channels capped up to their mouths and a smaller reserve on met3 and met4 (run 024), the routed base
has no gcell edge short of tracks and no router violation on met1 to met4 (runs 043 and 045).

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 68 20

   * - edge
     - ports
     - pins
   * - west
     - ``dp_symbols``, ``link_clk`` and ``link_rst_n`` (at the southwest corner)
     - 202
   * - east
     - ``tx_lane_words``, ``pll_freq_word``, ``vbo_lockn``, ``vbo_htpdn``, ``pix_clk``, ``pix_rst_n``
     - 356
   * - north
     - AHB-Lite, ``hclk``, ``hresetn``, ``irq``
     - 89
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 66

Signal pins are on met2 and met3. The AHB pins are spread over five channels, at most 18 nets each,
because the 89 nets taken into the two middle channels would fill 84 to 92% of their vertical tracks.
The pins are handed out in name order, which puts ``hresetn`` over channel 5. Its paths to the
configuration loads' synchronizers at the west end of the spine have one hclk period less the 11 ns
outside, and they bind at global route (-0.26 ns in run 050). Over the middle channel they were met
with 1.53 ns to spare (run 052), but that placement routed worse, so the pin stays for now.
Each scan chain runs west to east through a slab of its domain's flops, so its ``scan_in`` and
``scan_out`` sit in the south channel under the middle of its slab, and ``scan_en`` and ``test_mode``
in the middle channel.

Tracks across the spine
~~~~~~~~~~~~~~~~~~~~~~~

The macros' views obstruct met1 and met2 over their whole area and met3 and met4 over large parts of
it, and met5 carries power, so every
wire that runs west to east crosses each north-south cut of the die inside the spine or a strip, on
met1 or met3. The demand at a cut is at least the number of nets with pins on both sides of it. In the
placed base (run 043) it is:

.. list-table:: Nets crossing north-south cuts, placed base (run 043)
   :header-rows: 1
   :widths: 16 16 16 52

   * - cut x
     - nets
     - over 300 um
     - mostly
   * - 500 um
     - 1,334
     - 423
     - link receiver to packer, read scheduler
   * - 900 um
     - 1,548
     - 614
     - the queue's own nets, packer to queue
   * - 1,100 um
     - 1,556
     - 630
     - queue, queue to engines
   * - 1,700 um
     - 1,664
     - 861
     - engines' own nets (about 630), read data and port registers of the banks (about 570), write
       steering (about 200)
   * - 2,100 um
     - 1,431
     - 749
     - engines, read data to the lane logic
   * - 2,700 um
     - 1,113
     - 263
     - lane logic

The demand is nearly flat across the middle two thirds of the die, because the banks hang on the spine
along its whole length and every bank is written from the steering and read into the lane logic. It
comes from the netlist and the order of the units, so a lower outline keeps at least this demand and
loses supply.

The supply follows from the router's resources on the free gcells of run 043 (GRT-0053 over the
56,500 gcells of 6.9 um that no macro covers). After the reserves of the global route (20% on met1,
10% on met3) a gcell column gives about 11 tracks on met1 and 9 on met3, 20 in all. A column that holds
a pair of met4 straps gives less. Each strap drops to every rail of its net through a stack of vias,
whose met2 and met3 pads block the met3 tracks next to the rail, so a pair whose two straps share a
gcell column blocks them at every rail. In the base's global route, 366 of the 550 spine edges over
the reserve, with 506 of its 696 tracks of overflow, lie on the columns of the strap pairs, where the
capacity is 16 tracks a gcell against 20 between them. The strap columns set the spine's capacity.

With the two straps of a pair more than a gcell apart (10.4 um), each column carries the vias of one
net only, at every second rail, and loses about 2 tracks instead of 4. The 30 um strips add about 170
tracks, which only the nets near the channels reach.

.. list-table:: Horizontal tracks at the busiest cut
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - outline
     - 1.41:1, pairs (run 043)
     - 1.5:1, pairs (run 034)
     - 1.5:1, split pairs (run 047)
     - 1.45:1, split pairs (run 049)
     - 1.45:1, rows snapped outward (run 050)
   * - spine height
     - 628 um
     - 568 um
     - 552 um
     - 586 um
     - 600 um
   * - gcells across the spine
     - 91
     - 82
     - 80
     - 85
     - 87
   * - tracks at an ordinary column, 20 a gcell
     - 1,820
     - 1,640
     - 1,600
     - 1,700
     - 1,740
   * - tracks at a strap column, 16 or 18 a gcell
     - 1,456
     - 1,312
     - 1,440
     - 1,530
     - 1,566
   * - with the strips, at a strap column
     - 1,626
     - 1,482
     - 1,610
     - 1,700
     - 1,736
   * - nets at the busiest cut, placed
     - 1,664
     - not counted
     - 1,847
     - 1,801
     - 1,612
   * - supply over demand there
     - 0.98
     - 0.89
     - 0.87
     - 0.94
     - 1.08
   * - edges over the reserve, after repair
     - 697
     - 4,066
     - 10,448
     - 1,803
     - 173

The base routed with no gcell edge short of tracks and 697 edges over the reserve, which detailed
routing then cleared (run 043). Run 034 lost a tenth of that supply and overflowed 3,943 horizontal
tracks in the spine. Split pairs at 1.5:1 gave back what the lower spine took, and the overflow no
longer lines up on the strap columns, but the demand rose by a tenth (run 047). In the lower spine
each engine stretched into a band about 1.2 mm long and 140 um tall, so a cut through the engines
crossed the pipelines of all seven (about 790 nets against 500 in the base). Fencing each engine into
a slab of the spine's height cut that inside the slabs, but the engines' shared inputs (the queue's
outputs and the colour matrix of ``u_engine_regs``) then spread over 1.2 mm, placement ended 4.7 ns
short and its buffers raised the demand to 2,815 (run 048).

The demand therefore belongs to the netlist and grows as the spine gets lower, and the outline is set
by the spine's height. At 1.45:1 (run 049) the overflow fell to 2.6 times the base's, in one block
where the engines begin and the queue ends. Its macro rows had snapped inward onto the router's 6.9 um
grid, which took 2.8 um from the spine's planned 589 um. Snapping them outward instead, into
the strips, gives the spine 600 um and leaves strips of about 25 um, which still reach port 1's short
edges (six pins a macro). In run 050 the engines spread over the spine's height again, as in the
base, and the demand fell to 1,612 nets. Its global route left 173 edges over the reserve, a quarter
of the base's, with setup at -0.26 ns against the base's -0.13 ns.

The demand and the router's result move a lot between placements of nearly the same outline. Run 049,
14 um lower, had 1,801 nets at its busiest cut, and runs 051 and 052, with the outline of run 050 and
a few flops or one pin moved, left 1,729 and 1,741 edges over the reserve after the repair (run 052
still routed with no violation). One placement that fits is no proof of margin. Unlike the base's, the
global routes of runs 047 to 052 all needed the router to take upper layers off their tracks in places
(GRT-9013), with no reserve as well as with it.

A portrait outline with the spine running north and south would carry the long buses on met2 and met4.
On the same free gcells those give 11.6 and 6.2 tracks after their reserves, 17.8 a column against
20 for met1 and met3, and the straps would then run along the spine and cost no crossing tracks. At the
same spine width of 600 um that is about 1,550 tracks, less than the split pairs give the landscape
spine. The portrait outline would also take the 202 DP and 356 lane-word pins in through the channels
between the macros, which already carry the macros' long-edge pins. We therefore keep the spine
running west to east.


Power grid
----------

The grid uses met1 rails, met4 straps over the spine and the channels (two pairs per column pitch, one
in the middle of each channel and one between channels), and met5 straps across the die. In the base
the straps of a pair stand 1.6 um apart. The 1.45:1 outline of run 050 sets them 10.4 um apart, so that
their via stacks never block the same gcell column of met3 (see `Tracks across the spine`_). The supply
pins are the met5 strap ends on the west and east edges, where the chip's core ring joins them.

A turned macro has its met4 ring bars (1.74 um wide) along its short edges, parallel to met5, so
ordinary met5 straps would cross none of them. Instead a met5 pair is laid exactly on each row's ring
bars and tied to the met4 straps of each channel that it crosses.

The budget is a static drop of 3% per rail with 5 mW for each macro. The specification holds its
targets at ss, so the budget is 3% of 1.60 V, 48 mV. The macro load alone is 12 x 5 = 60 mW, and each
row of six draws 30 mW, 18.75 mA per rail at 1.60 V. A strap fed from both ends with its load spread
along it drops I x R / 8 at the middle. Two bar-wide met5 straps per rail over 2.99 mm are 0.0285
ohm/sq x 2990 / 1.74 / 2 = 24.5 ohm, which gives 18.75 mA x 24.5 / 8 = 57 mV, 3.6%, over the budget
on its own. The row straps are therefore tied through the channel straps to the spine grid, which
shares the current, and the sign-off IR check, which takes the logic's power from the workload run,
reads 0.169% on VDD and 0.186% on VSS for the whole grid (run 083). That check runs at the typical
corner. The 5 mW per macro is an assumed load, so these figures are *estimates*.

In the chip the drop of the core ring adds to ours, so the 3% is the block's share of the chip budget.


Timing budgets
--------------

Stages
~~~~~~

At the slow corner (ss, 1.60 V, 100 C) a full adder or mux4 takes about 1.2 ns. A link stage has
9.259 - 0.278 = 8.98 ns after uncertainty. Less about 0.8 ns of clock-to-out and setup and 5% of
derate, it holds about six such levels. The engines are pipelined so that no multiplier and adder tree
shares a stage. The write steering has one register at the engine outputs and another at each
channel mouth, because a buffered wire across the spine takes about 1.5 ns.

Placed at seven engines with ideal clocks at the slow corner, the worst slacks are +0.236 ns on
``link_clk``, +2.020 ns on ``pix_clk`` and +2.627 ns on ``hclk``, with +0.270 ns of hold (run 020).

Packer loop
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - ns
   * - period less setup uncertainty
     - 8.98
   * - aim of synthesis, placement and repair, 8.98 - 3.0
     - 5.98
   * - slack kept in the base revision, required at least 3.0
     - 3.58, placed (run 020)
   * - the ECO's compare and offset
     - about 2.5 (*estimate*)
   * - slack left after the ECO
     - about 1.1 (*estimate*)

The slack is measured on the placed design, from the packer's state registers to themselves, against the
full period. It went from 1.34 ns with no aim to 2.39 ns with the synthesis aim and 3.60 ns with the
placement aim too (run 012 record), and the later runs keep it between 3.4 and 3.7 ns. Before
placement, the rebuilt base loop keeps 4.36 ns and the ECO's loop 4.41 ns (run 030), so the ECO does
not lengthen the loop's worst path. Routed, the loop lost up to 0.8 ns to the clock tree, whose skew
between the loop's registers is about 0.36 ns, and to repairs that no longer saw the aim. Release 1.2
keeps the aim through the repairs after the tree and on the global routes, and the routed loop keeps
3.687 ns (run 098).

link_clk tree
~~~~~~~~~~~~~

The receive PHY times its data window at the corner where ``link_clk`` enters, so the tree's
insertion delay must stay at or below 4.5 ns and its skew at or below 0.6 ns, SRAM clock pins
included. We aim at 4.3 ns and 0.5 ns, because the ECO and the repairs after routing move loads. The
farthest sinks are the registers and write ports of the east channels, about 4.0 mm of wire from the
corner.

Two inverters (``clkinv_16``) carry the clock from the corner up the west channel and along the
middle of the spine to the middle channel. There ``clkbuf_16`` cells drive the arms, which have a
tap and the clock-gate copies at the mouth of every channel: the middle channel's own short arm, and
on each side an inner arm for the channel next to the middle and an outer arm for the channel beyond
it. A repeater at the mouth of that channel, on the outer arm, drives the outermost channel alone.
The middle channel had been on the west arm, whose far loads then read 0.80 ns of slew against 0.75
ns. One buffer for both channels of a side misses the limit at its repeater too, so the inner and
outer arms are apart. Every channel section has a tap for each group of at most 1,100 registers, and
a clock-gate copy for each group of at most 300, since the gate adds a stage ahead of its tree. The
tree builder makes the trees below the taps and gate copies, and the early subtrees get delay cells
at their roots until they end within 0.08 ns of the latest one. A gate copy that still ends late
moves up onto the net ahead of its arm, unless its arm is an outer arm or a far repeater, whose
input net would then cross the channels that it does not serve. That had happened to the V-by-One
lanes' single gate of 768 registers, and the pix_clk east arm read 0.84 to 0.93 ns of slew at
sign-off (run 127). The SRAM clock pins hang on the register tree.

A trunk stage is set by the capacitance that it drives. At the slow corner a ``clkbuf_16`` takes
about 0.27 ns plus 1.05 ns per pF on a rising output, and its output edge grows by 1.42 ns per pF,
which slows the next stage too. A ``clkinv_16`` has no inner stage. It takes 0.16 ns plus 0.71 to
0.79 ns per pF, with an edge of 0.86 to 0.95 ns per pF, so two of them, which keep the clock's
polarity, save about 0.3 ns on the two trunk nets. Their input (38 fF against 7 fF) loads the pin
and the first trunk net a little more. Wire resistance adds only 0.02 to 0.05 ns a stage.

The budget below follows the latest paths stage by stage. The wire is what the routed tree carries,
priced at the capacitance per micron with coupling that the extraction gave the routed trunk and arms
of run 071 (measured in run 072). Each delay comes from the slow corner's tables at that load and the
edge of the stage before, plus the wire's own delay, and is given late-derated by 5%, so the
arrivals are their sums. The timer counts the pin's driver from its delay into no load, as the
budget does. ``scripts/clock_budget.py`` computes the table from the Liberty file. The nets below
the taps and gates are as the tree builder makes them, given by the wire that carries their
capacitance at 0.20 fF/um. The far path is that of a tap of 1,100 registers in an outer channel, and
the gated path that of the largest engine's clock-gate copy on an outer arm.

.. list-table:: Budget of the latest paths, slow corner, late-derated (scripts/clock_budget.py)
   :header-rows: 1
   :widths: 32 13 10 8 8 8 8 9

   * - stage
     - cell
     - wire, um
     - layer
     - fF/um
     - load, pF
     - delay, ns
     - arrival, ns
   * - pin link_clk
     - buf_4
     - 20
     - met4
     - 0.17
     - 0.042
     - 0.152
     - 0.152
   * - trunk_0, west channel
     - clkinv_16
     - 980
     - met4
     - 0.17
     - 0.205
     - 0.310
     - 0.463
   * - trunk_1, spine to the middle
     - clkinv_16
     - 1,450
     - met3
     - 0.25
     - 0.404
     - 0.483
     - 0.946
   * - east outer arm
     - clkbuf_16
     - 960
     - met3
     - 0.25
     - 0.286
     - 0.721
     - 1.667
   * - far arm, outer channel
     - clkbuf_16
     - 500
     - met3
     - 0.25
     - 0.140
     - 0.556
     - 2.223
   * - tap of 1,100 registers
     - clkbuf_16
     - 750
     - met4
     - 0.17
     - 0.172
     - 0.508
     - 2.731
   * - tree level
     - clkbuf_16
     - 150
     - tree
     - 0.20
     - 0.061
     - 0.388
     - 3.120
   * - tree leaf, far registers
     - clkbuf_8
     - 120
     - tree
     - 0.20
     - 0.062
     - 0.364
     - 3.483
   * - clock gate copy, outer arm
     - sdlclkp_4
     - 230
     - tree
     - 0.20
     - 0.053
     - 0.632
     - 2.299
   * - tree level
     - clkbuf_16
     - 1,150
     - tree
     - 0.20
     - 0.267
     - 0.644
     - 2.942
   * - tree level
     - clkbuf_16
     - 550
     - tree
     - 0.20
     - 0.147
     - 0.555
     - 3.497
   * - tree leaf, gated registers
     - clkbuf_8
     - 150
     - tree
     - 0.20
     - 0.042
     - 0.381
     - 3.878

The gated path, one stage deeper, sets the level at about 3.88 ns, and the far taps get delay cells
of 0.12 to 0.45 ns to meet it. A gate copy in an outer channel would end 0.59 ns later still, behind
the far arm, so the levelling moves every late gate copy up to the net ahead of its arm. The tree is
levelled on placement estimates. Routed, the trees below the taps and gates carry up to 40% more
capacitance (run 072), about 0.2 to 0.3 ns more on the gated path, and the levelling tolerance adds
0.08 ns. That gives 4.2 to 4.3 ns against the aim of 4.3 ns. The skew is the tolerance plus the
spread between the subtrees' routed growth and inside them, up to 0.3 ns routed on the earlier
trees, so about 0.4 ns against 0.5 ns. The SRAM clock pins' load and the macro's timing come from
its typical view, so their part of these figures is an *estimate*.

Routing does not grow the arms' subtrees alike. The east channels, where the engines and the write
steering stand, are the most crowded part of the spine, and the subtrees there go round. In release
1.3's first routed base the east arm's sinks ended at 3.96 to 4.44 ns and the west arm's at 3.69 to
3.99 ns, 0.75 ns of skew in all (run 114). The earlier arms therefore get one delay cell at their
input, chosen after global routing from each arm's window of sink arrivals, so that every window lies
inside the latest one, and chosen again on the sign-off engine's wires after detailed routing
(``flow/clock_arms.tcl``).

The clock-gate copies are clocked at their arm, up to 2.2 ns ahead of the registers that drive their
enables, and their enable paths lose that much of the period. The timer checks them as it checks
any setup path.

The specification bounds the tree at the slow corner with its 5% on-chip variation. Read so, the
insertion delay is the latest late-derated arrival over every sink, and the skew is the latest less
the earliest arrival, both late-derated, which is what ``make clock-report`` judges. Sign-off counts
differently, for another purpose. It takes a register's latency midway between its early and late
arrival, which is what the port budgets count from, and the ``clock_skew_ns`` of its report is the
largest midway spread of registers, macros left out, over every clock, mode and corner. A midway
figure is about 5% below the late one, so it does not stand for the specification's.

Release 1.0 drove the trunk with two ``clkbuf_16`` stages and each arm's repeater stood a quarter of
the spine from the middle. It read 4.735 ns and 0.499 ns routed (run 075), 0.24 ns over the limit.
Its trunk and arm nets carry 1.34 times the capacitance that the tree stage estimates, 38 to 58% of
it coupling to the spine's signal wires (run 072). Three other trees missed too: wider and spaced
trunk wires with one-stage arms (4.438 ns, with 16 clock pins over the slew limit, runs 054 to 056),
a shorter east arm with merged gate copies (4.520 ns and 0.732 ns, run 056), and the arm repeaters
moved out, with the tree levelled on the extraction rules (about 4.46 ns projected from global
route, run 072).

Two ``clkbuf_16`` in parallel on every trunk and arm net halve the load term as well, and reached
4.080 ns and 0.398 ns routed (run 082). We do not use them. The timer's common-path pessimism removal
stops at the first pair, since the late and the early path of a register pair take different
drivers. Paths inside one subtree then lost the credit that a single trunk gives them, 0.41 ns on
the engines' products in release 1.0, and those paths missed setup by 0.38 ns.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. What is left inside the block for
the path between the pin and its register is:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - port
     - clock
     - budget outside
     - left inside
   * - ``dp_symbols``
     - link_clk
     - 3.3 ns in
     - 9.259 - 0.278 - 3.3 = 5.68 ns
   * - ``tx_lane_words``
     - pix_clk
     - 5.0 ns out
     - 12.5 - 0.375 - 5.0 = 7.13 ns
   * - ``pll_freq_word``
     - pix_clk
     - 6.0 ns out
     - 12.5 - 0.375 - 6.0 = 6.13 ns
   * - AHB inputs and ``hresetn``
     - hclk
     - 11 ns in
     - 20 - 0.6 - 11 = 8.40 ns
   * - AHB outputs and ``irq``
     - hclk
     - 11 ns out
     - 8.40 ns

The DP and lane-word registers sit at their edges, so their margin is large. The AHB paths are the
long ones. An address from a north pin is decoded in each unit along the spine, up to about 3 mm away,
and each unit's read word comes back through an OR tree. That is about 2 ns of wire each way and a few
levels of logic, well inside 8.4 ns. The ``hresetn`` tree must reach all hclk flops within the same
8.4 ns.

The scan ports take a 10 ns budget on the clock of their chain in both modes, with setup cut in the
functional mode, where ``scan_in`` reaches only the scan inputs that the mux passes over. ``vbo_lockn``
and ``vbo_htpdn`` are bounded to one pixel clock up to their first synchronizer stage, and the assertion
of ``link_rst_n`` and ``pix_rst_n`` to one clock of their domain.

Because the budgets count from the mean arrival, every register on a functional port path must be
clocked within 0.5 ns of its clock's mean over those registers, the bound that sign-off sets for a
design with macros. The trees level each clock's sinks only to their skew bound, and on the 1.45:1 base
the read scheduler's output format registers (``mode[0]`` and ``mode[1]``), which reach the lane word
ports, hang on the early ``pix_clk`` subtree that serves the line buffer's read addresses, 0.69 ns
ahead of the mean (run 073). The routed repair stage therefore gives every port register more than
0.35 ns ahead of its mean a delay cell of its own on the clock pin, after its other repairs (run 074).

The engines' colour products take their coefficients from the matrix registers of ``u_engine_regs``,
one set for all seven engines. Those registers hang on another branch of the tree than the engines, so
the 5% derate of the two branches costs the product paths 0.17 to 0.41 ns, and on release 1.3's base 15
of them missed setup by up to 0.146 ns (run 158). The routed repair stage therefore gives each register
that misses setup a small clock buffer on its clock pin, timed in place, where its own paths and its
functional inputs' hold have room for it and its clock stays within the latest sink of its clock. A
register whose scan input would then miss hold gets a delay cell in front of it.

The same stage mends the nets over the slew limit. They are repeater stages that placement spaced for
straight wires and that the crowded spine routed at up to twice their span. Each gets one buffer halfway
between its driver and its slow loads. Buffering them afresh instead lengthened the half-cycle read
paths from the macros by up to 1.3 ns (run 158).


Verification
------------

A Python reference model, written from the specification, gives the expected output of each test case.
It models the DP source (timing, pixel format, transfer-unit sizing, lane skew, scrambling, MSA, symbol
errors, resets) and computes the lane words of each output frame, the nominal frequency word and the
queue's peak occupancy per timing. A generator writes each case's files into ``tests/cases/``. The
SystemVerilog testbench ``dpb_tb`` reads them and compares the lane words cycle by cycle from each
output frame's first line, along with ``pll_freq_word``, STATUS and ``irq``. It ends with ``BENCH PASS``
or ``BENCH FAIL``.

The bench has twelve runs: ``workload``, ``bpp30``, ``cta422``, ``ycc422_10``, ``lvds``, ``split``,
``resets``, ``overflow``, ``ringwrap``, ``symbols``, ``training`` and ``ahb``. The testbench notes
(section Runs) say what each one streams and checks. Between them they cover the four packings, normal
widths that are not a multiple of four (1366, 958 and 641), split mode at 471 pixels, whose left half
of 236 is a multiple of four but not of twelve, each reset alone in mid-traffic with an access in the
first cycle after it ends, queue overflow, the ring wrap with a link reset, symbol errors and deskew
failure, the training handshake, and the colliding AHB cases of the specification. All runs have a few
symbols of lane skew and bytes carried on all lanes. All twelve pass on the seven-engine RTL, and the
workload run gives the rate quoted in `Rates and buffering`_.

The sign-off bench cannot override parameters, so the project's own simulations cover what it cannot
reach:

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - command
     - what it checks
     - status
   * - ``make test-engines``
     - 4:2:2 pairing (case ``engines422``) and ``ycc422_10`` at ``NUM_ENGINES`` 5, and the same
       with ``cta422`` and ``split`` at 7
     - passes at both counts
   * - ``make xcheck``
     - four-state simulation, no control output unknown after each domain's reset alone or all
       three together
     - passes, and fails on a deliberately unreset frequency word
   * - ``make packer-split``, ``make packer-split-eco``
     - the packer alone against the slot rules over 60 widths, all four packings and random byte
       counts, on the base and on the ECO's patched copy with SPLIT_ANY set
     - both pass, and the base fails with SPLIT_ANY set (``make packer-split-bad``)
   * - ``make scan-sim``
     - shift through the 32 chains of the placed netlist, traced from the DEF
     - passes, and fails on a chain with two swapped scan inputs

The RTL carries assertions for the bank sets of one cycle (packer, steering, read scheduler), for the
row-aligned line starts and for the Gray count. The port traces of the first RTL that passes the full
bench are the reference for later changes to the packer, which must be cycle-exact. A trace script
records all output ports in each cycle of each run and compares two revisions.

Sign-off runs the bench on RTL and netlists, coverage and mutants, equivalence, crossings, timing in
both modes at the slow and fast corners with extracted parasitics, and the layout, grid, IR and physical
checks. The bench runs catch 26 of 30 mutants over all modules and 16 of 20 in control logic, and the
testbench notes explain each survivor. The project's scripts cover the rest: the scan shift and
four-state simulations above, flat port timing, a floorplan check of utilization, halos, pin sides,
macro orientation, strips and routing layers, and the ``link_clk`` insertion and skew once the clock
tree is built.

The early sign-off check on the placed design passes its lock, placement, exceptions and constrained
groups (run 015). Its ``sdc`` group fails against the locked limits, which give port budgets only for
the functional mode and for the ``dp_*``, ``tx_lane_*``, ``pll_*`` and ``ahb_*`` ports. With entries
for the other ports and for shift mode added to a copy of the configuration, all five groups pass on
the placement of run 020 (run 021). The locked limits themselves still lack those entries.

.. list-table:: Figures and where they come from
   :header-rows: 1
   :widths: 34 20 46

   * - figure
     - target
     - value and source
   * - engine rate, workload run
     - >= 533.25 Mpixel/s
     - 632.21, sign-off bench at commit 92163f8
   * - queue peak at 594 MHz 4:2:2 8 bpc
     - <= 48
     - 30 at seven engines, 36 at six a cycle, reference model report
   * - cells at ``NUM_ENGINES`` 7
     - about 90,000
     - 92,703, synthesis of the rebuilt packer (runs 046, 075)
   * - utilization of the placeable core
     - 56%
     - 55.2% with the spare cells, release 1.2 (run 098); 55.0% in release 1.1 (runs 071, 075)
   * - ``link_clk`` worst slack, placed
     - >= 0
     - +0.216 ns with ideal clocks (run 043); +0.189 ns routed at sign-off (run 083)
   * - packer loop slack
     - >= 3.0 ns
     - 3.525 ns placed (run 043); 2.995 ns routed on the 1.45:1 base, 17 cells (run 075); 2.782 ns,
       16 cells, with release 1.1's tree (run 083); 3.687 ns, 18 cells, with the aim kept after the
       tree (run 098), the depth listed
   * - ECO loop slack
     - >= 0
     - 4.41 ns before placement (run 030); 2.433 ns routed, 19 cells (run 075); 2.250 ns, 18 cells
       (run 083); 2.443 ns, 12 cells, on release 1.2's base (run 099)
   * - global route overflow
     - 0
     - no gcell edge short of tracks; 338 edges over the reserve, 1,266 after the repair (runs 082, 083);
       462 and 3,652 with the spares (run 098)
   * - ``link_clk`` insertion / skew
     - <= 4.5 / 0.6 ns
     - 4.234 / 0.454 ns late-derated, 4.033 / 0.432 ns midway, with the spare flops (run 098);
       4.001 / 0.461 ns in release 1.1 (run 083); 4.735 / 0.499 ns with release 1.0's tree (run 075)
   * - static IR drop
     - <= 3% per rail
     - 0.169% VDD and 0.186% VSS, sign-off IR check (run 083), an estimate


The ECO
-------

The base revision splits a V-by-One line into halves only where the half width WL =
ceil(``HACTIVE`` / 2) is a multiple of four. Its loop counts the left half as floor(WL / 4) groups of
four pixels, so at other widths the group that holds pixel WL goes wrong, as the specification notes.
The ECO lets the split fall at any pixel. It adds one enable bit to ``PACKER_CTRL`` (SPLIT_ANY, bit 4)
and its link-domain copy. With the bit set, the left half counts ceil(WL / 4) groups, and when WL mod 4
is not zero the loop counts the last left group in the right half too. That is a compare on
``left_remaining`` and an OR into the right group count, inside the loop.

The rest of what a split inside a group needs is already in the base packer, driven by the width
alone. The lane of the split pixel (``split_lane``, WL mod 4) gives each pixel its half, slot and lane
within a slot quad. A right pixel sits ``split_lane`` slots below its lane, so a right group spans two
slot quads, and in the group that straddles the split the lanes below ``split_lane`` stay left. For
example, at ``HACTIVE`` = 1366 (WL = 683, ``split_lane`` 3) pixels 680 to 682 are the last of the left
half, and pixel 683 on lane 3 takes the first slot of the right half-line. The left half's last pixel
is on lane ``split_lane`` - 1, and the bank's low bit is registered in the packer, because a right
pixel's parity is not its lane's when ``split_lane`` is odd. The trial of run 025 had put this logic in
the ECO, where it cost about 470 cells, and synthesis had folded the constant parity into the queue.
With it in the base, the ECO adds two flops and 20 cells to the packer synthesized alone (run 030). At
every width that the base supports ``split_lane`` is 0, and the port traces match the reference.

The reader needs no change. It already handles any half width, reading whole groups of four from a
half-line start on a row and blanking the lanes of a partial last group. For example, at ``HACTIVE`` =
1366 both halves are 683 pixels. The left half-line occupies slots 0 to 682, and the next left
half-line starts at 684, the next multiple of twelve. In output cycle 170 the reader takes positions
680 to 683 and blanks the last lane. If half-lines could start at any slot, the next one would start at
683, that group would take its first pixel, and the picture would slip a pixel per line.

The ECO lands as a script on the routed base database. Placement outside the packer region, the macros,
pins, power grid and clock tree stay as they are, and it adds at most 150 cells. Its RTL change is a
patch that the build applies to a copy of the frozen RTL, so that the base database still rebuilds from
the tree. Both revisions are delivered and signed off with the same limits, the ECO as a variant of its
own with a table of what is frozen. The ECO revision's port traces must match those of its RTL.

The stage finds the patch by simulating the base's routed netlist and a synthesis of the patched RTL
on the same random patterns, in which registers and ports of the same name take the same values. A
register has changed where its next state differs or its cone reaches SPLIT_ANY or its link copy.
Each net of a changed cone then uses a base net with the same values, takes over the loads of the base
net that it equals with SPLIT_ANY clear, or is built from a copy of its gate. Base gates that lose
every load serve as new gates of the same function where they can, and the rest are removed. The new
and reused gates are placed in the packer region with every other cell locked, each new flop joins
the scan chain and the clock leaf of the nearest flop of its clock, and the changed nets are routed
again. A second stage repairs slew and setup on the extracted wires with only the packer's cells and
nets free. Its new buffers join the packer region where the repair places them inside it. A buffer
that the repair places beside a base driver outside the region, on a base net that the patch also
takes into the packer, stays there on fill taken out around it, since the fence would pull it up to
430 um away (run 071). On the first routed base the patch added 112 cells, reused 70 dead gates and
removed 16, and the loop kept 1.00 ns against 2.60 ns on the base's extracted wires (run 057). On the
1.45:1 base the patch adds 102 cells and the repair 21, 70 dead gates are reused and 18 removed, and
11 of the new buffers stand outside the region. The loop keeps 2.433 ns against the base's 2.995 ns
on the extracted wires, and the second revision's sign-off counts 123 cells added (run 075). On the
base of release 1.1 the patch adds 102 cells and the repair 19, 17 dead gates are removed, 8 new
buffers stand outside the region, the loop keeps 2.250 ns against 2.782 ns, and the sign-off counts
122 cells added (run 083). On the base of release 1.2, which has spare cells, the patch adds 84 cells
and the repair 22, 79 dead gates are reused and 22 removed, the loop keeps 2.443 ns against 3.687 ns, and
the base's gates that the patch reuses or removes outside the packer's names are listed in the frozen
check (run 099). The ECO does not draw on the spares.

Spare cells
-----------

Once the base's masks are made, a late fix can change only the metal and via layers, and can use only
cells that are already on the die. The base therefore carries a pool of spare cells: 54 small modules
of 19 cells each, 1,026 cells and 10,743 um2 in all. That is 1.1% of the netlist's cells and
0.9% of its cell area, or 0.5 points of utilization of the placeable core.

.. list-table:: One spare module
   :header-rows: 1
   :widths: 34 8 58

   * - cell
     - count
     - use
   * - ``inv_1``, ``inv_4``
     - 1 each
     - inversion, and a strong inverter for a long or loaded net
   * - ``buf_4``, ``buf_8``
     - 1 each
     - drivers for a net that leaves the module or crosses to the next one
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - general logic, and an inverter with one input tied
   * - ``a21oi_2``, ``o21ai_2``
     - 2 each
     - and-or and or-and terms in one stage
   * - ``xor2_2``
     - 1
     - compares and counters
   * - ``mux2_2``
     - 1
     - a select, or a load enable in front of a flop
   * - ``dlygate4sd3_1``
     - 1
     - a hold delay on a rewired net
   * - ``diode_2``
     - 1
     - an antenna diode for a net that a metal-only fix routes
   * - ``sdfrtp_1``
     - 2
     - resettable scan flops
   * - ``conb_1``
     - 1
     - the module's tie cell

The kinds follow what the synthesized netlist uses most: NAND2 is 13.8% of its cells, OAI21 8.0%,
inverters 7.1%, NOR2 5.4%, XOR2 and XNOR2 8.4% together and AOI21 3.9%. The wider functions that
synthesis also uses, such as ``a22o`` and ``o22ai``, take two or three of these gates, and XNOR is an
XOR and an inverter. The netlist mostly uses the smallest size, but a spare must often drive a longer net
than the gate it stands in for, so the gates whose smallest size drives under 25 fF at the slew limit
(NOR2, AOI21, OAI21 and XOR2) come in the second size. A fix needs registers less often than gates, so
a module has two flops against sixteen gates.

Where the modules stand
~~~~~~~~~~~~~~~~~~~~~~~

Each channel holds two modules on its centre line, a quarter and three quarters of the way from the
spine to the core edge, which is 28 in the fourteen channels. The spine holds two rows of 13, a quarter
and three quarters of the way across its height, in line with the channels' centre lines and with the
middle of each macro column, so that the columns stand 238.7 um apart. With the spine 580 um tall
between the halos, a point on its edge halfway between two columns is 119 + 145 = 264 um from the
nearest site, measured along the routing directions. In a channel the farthest point is 180 um along
it and 30 um across, 210 um in all. The corners of the strips along the core edge, above the middle of
a macro, are the worst case at about 240 + 180 = 420 um. The floorplan check holds every register to
450 um. On the placement of run 098 the median register is 134 um from a module, 99%
are within 268 um and the farthest is 338 um.

The stage puts the modules in after global placement, so that they do not steer it, and detailed
placement legalizes them with the rest. Each module's cells stand in three rows around its site.

Clock, reset and scan of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop is clocked from its region's clock at the tree stage. The spare stage connects its clock
pin to the clock's root net, before the scan chains are stitched and before the tree is built, and the
tree builder then hangs it on a leaf like any other sink. A fix that uses the flop rewires only D, the
reset and Q, so the tree, its insertion delay and its skew stay as they are.

Both flops of a module take the clock of most registers within 100 um of its site. Where a second clock
has at least ten registers there too, the second flop takes that clock instead, so that where two
domains meet, as in the channels (write side on ``link_clk``, read side on ``pix_clk``), each has a spare
flop close by. A first version gave the second flop the next most common clock among the 300 nearest
registers. It put ``hclk`` and ``pix_clk`` flops far from any register of their clock, which stretched
those trees, and the mean ``pix_clk`` arrival rose by 0.55 ns, the ``hclk`` arrival moved the AHB port
budgets and the ``hresetn`` bound missed by 1.1 ns at global route (run 094). With the rule above the
mean arrivals stay within 0.05 ns of release 1.1's. Of the 108 spare flops, 79 are on
``link_clk``, 25 on ``pix_clk`` and 4 on ``hclk``.

The flops are ``sdfrtp_1``, with an asynchronous reset, since every register of the design that is
cleared is cleared that way. RESET_B is tied high through the module's tie cell. A fix connects it to
the nearest net of the domain's reset tree, a leaf that already resets other flops and meets removal
there, and never to the synchronizer's own output.

The spare flops sit on the scan chains, with D tied low. The chains are stitched by clock after the
spares are placed and clocked, so each flop is in a chain of its own clock, and a fix that puts one to
use keeps its SCD and SCE and its place in the chain. The scan shift simulation of the changed netlist
then covers it with nothing to stitch again, which a flop off the chains would not allow in metal alone.
The cost is 108 flops on the 32 chains, whose longest grows from 491 to 494 flops.

Ties and holds
~~~~~~~~~~~~~~

Every gate input of a module is tied low through the module's ``conb_1``, and gate outputs are left
open. A fix can tie an input high or low again from the same cell. The gates and the tie cell are held
untouched, so that no repair sizes, moves or removes them and ``repair_tie_fanout`` does not split the
tie net. The flops are left free, because a held flop stops the tree builder. Repair may size a spare
flop, which the floorplan check accepts, but nothing removes a flop with an open output.

What each region can take
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan check counts, for each region, the modules that have at least ten of the region's
registers within 200 um of their site. On the placement of run 098:

.. list-table:: Spare modules by region, run 098
   :header-rows: 1
   :widths: 22 12 12 54

   * - region
     - modules
     - gates
     - flops
   * - receiver
     - 8
     - 120
     - 14 ``link_clk``, 1 ``hclk``, 1 ``pix_clk``
   * - parser
     - 6
     - 90
     - 10 ``link_clk``, 1 ``hclk``, 1 ``pix_clk``
   * - packer
     - 6
     - 90
     - 12 ``link_clk``
   * - engines and queue
     - 29
     - 435
     - 50 ``link_clk``, 4 ``hclk``, 4 ``pix_clk``
   * - write steering
     - 19
     - 285
     - 28 ``link_clk``, 10 ``pix_clk``
   * - transmitter
     - 15
     - 225
     - 21 ``pix_clk``, 8 ``link_clk``, 1 ``hclk``
   * - registers
     - 3
     - 45
     - 4 ``link_clk``, 1 ``hclk``, 1 ``pix_clk``

A module serves the regions around it, so one can count for several. Every region but the register
block has six or more modules near it, so a change of about twenty gates and two flops of the region's
main clock fits in metal there. The register block, under the middle of the north row, has three modules
and one ``hclk`` flop near it, since most of the design's hclk registers sit in the units that they
configure. A flop of a clock that a region hardly uses is rare too: the packer, for example, has no
``pix_clk`` flop near it, and a change there that needs one must take a flop farther away, with its
nets driven through the modules' buffers. The packer region is also the tightest for gates. The SPLIT_ANY change of the
second revision added 102 cells of about twenty kinds, two of them flops, and most of it sits inside the
packer's one-cycle loop. It would take more gates than the region's spares hold, and a spare 150 to 250
um from the loop's registers would add 0.3 to 0.5 ns of wire to the loop. The second revision therefore
stays a change that adds cells, and it does not draw on the spares.

Timing of a rewired net
~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix can add no buffer, so a spare gate must drive its new net alone. At the slow corner and
the design's slew limit of 0.75 ns, with a 0.3 ns input edge, the gates drive about this much, which at
0.215 fF/um of met2 and met3 wire and three loads is the distance shown:

.. list-table:: Drive of the spare gates at the slew limit, slow corner
   :header-rows: 1
   :widths: 40 20 40

   * - cell
     - load
     - wire
   * - ``buf_8``
     - 307 fF
     - 1,390 um
   * - ``inv_4``, ``buf_4``
     - 173 to 180 fF
     - 770 to 800 um
   * - ``nand2_2``, ``mux2_2``
     - 91 fF
     - 390 um
   * - ``inv_1``
     - 61 fF
     - 250 um
   * - ``sdfrtp_1`` (Q, with its chain load)
     - about 50 fF
     - 200 um
   * - ``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_2``
     - 38 to 42 fF
     - 140 to 160 um

Inside a module every gate drives its neighbours. A net that leaves the module is driven by a
``nand2_2``, ``mux2_2``, ``inv_4``, ``buf_4`` or ``buf_8``, and a net longer than about a millimetre goes
through more than one module's ``buf_8``. A base signal is taken from the net of its repeater tree that
lies nearest the spare, with the same polarity, so that no base driver gets a long new branch. A rewired
net that misses hold takes the module's ``dlygate4sd3_1``, which adds 0.37 to 0.47 ns at the fast corner
and 1.0 to 1.5 ns at the slow one, depending on the input edge.

A newly routed net can break the antenna rule with no diode to add. The router changes layers to keep
each piece short, and where that is not enough a fix connects the module's ``diode_2`` to the net.

Density and fill
~~~~~~~~~~~~~~~~

The spares add 0.5 points of utilization, and the placed design stands at 55.2% of the
placeable core (run 098) against 55.0% for release 1.1 on the same count, inside the band of 55
to 57%. Filler and decap cells go in around them at the end of the flow as before. The flow places no
metal density fill. A metal-only fix keeps every cell, filler cells included, where it is.

The metal-only change
---------------------

The third revision adds the LOCKN loss filter of the specification (Sweetflag-DPB interface
specification, LOCKN loss filter) to the routed base by rewiring spares alone. Its RTL change is a patch
that the build applies to a copy of the RTL, like the second revision's, and the netlist change is a
list of spare gates and flops with their connections (``eco/lockn_filter_gates.tcl``), which a stage
wires on the base's routed database.

The filter needs a three-bit count and a filtered LOCKN that the training logic reads in place of the
synchronized input. In off and CDR the filtered signal is the input itself, and in ALN and data it is
high only on a high read with the count at 7. That is ``lockn_filtered = aligning ? lost : lockn``, with
``aligning`` the state's upper bit (set in ALN and data) and ``lost = lockn & count == 7``. Every logic
load of the synchronized LOCKN then takes the filtered net, while the status synchronizer of
LINK_STATE and the next flop of the scan chain keep the input. The result equals the patched RTL,
which tests the count in ALN and data only, and sign-off's equivalence check proves it against a
synthesis of that RTL. The count and the select take twelve gates of one module, with a NOR2 and an
OAI21 whose other inputs are tied serving as inverters: the ``inv_1`` makes the input's complement, the
NAND2 pair and the ``inv_4`` the count's carry and its saturation at 7, the AOI21 pair the next values of
the two low bits, the XOR2 and a NOR2 their compare, the OAI21 pair the top bit, the other NOR2 ``lost``
and the MUX2 the select.

The stage takes the ``pix_clk`` spare flop nearest the LOCKN synchronizer, the next one nearest that flop
and a third from the next module, and puts every gate in the first two flops' module. On the base of
run 098 that is module 12, in the southeast channel 110 um from the synchronizer, and module 52 at the
east end of the spine. On run 172's base module 50's flop lies 1 um nearer the synchronizer than module
52's second flop, which is why the second flop is chosen by its distance from the first. The third
flop's output and input pass through a ``buf_4`` at each end. Repair has spread the synchronized
input and the state bit over trees of buffers and inverters, so each gate input takes the net of its
signal's tree nearest the gate with the same polarity, and each flop's reset takes the nearest net of
the pixel reset tree. A used flop keeps its spare name, so its output net is renamed after the count bit
that it holds in the patched RTL (``u_training.lockn_high_count[0]`` to ``[2]``). Sign-off's RTL check
pairs registers by their instance or output net names, and with the three bits unpaired its matching by
behaviour also gave up on the engine products and the read scheduler's step queue, whose names synthesis
changes. The loads of the input are found through its repeaters. On that base there are three: one gate
of the state logic beside the synchronizer, and two of the LOCK_LOST logic 1.6 mm west, beside the
register block. The near one takes the filtered net through the module's ``buf_8``, and the far ones a
copy of it through three more ``buf_8``, a quarter, half and three quarters of the way, since trials
with one and two stages read 0.81 and 0.91 ns of slew at their far ends (run 100). On run 172's base the
state gate stands 428 um from the synchronizer and the other two 2.2 mm west of it. With the far
copy taking loads beyond 400 um, all three shared its last stage of 2.9 mm, which read 2.10 ns. The near
copy now takes loads up to 500 um away, and the far copy has four ``buf_8`` at each fifth of the way, whose
longest stage (932 um) reads 0.57 ns.

The stage checks, after the wiring and again after the route, that every cell keeps its name, master
and place, takes the wires off each net whose pins changed, and routes those nets again on met1 to met4
with the rest in place. The router's antenna cure may only bridge in metal there, since by default it
puts a diode in for a filler cell. On the base of run 098, 18 spare gates and 3 spare flops are wired,
3 loads move and 34 nets are routed again. On run 172's base, with the fifth ``buf_8``, 19 gates are
wired and 36 nets routed again. The masks that change are those of mcon, met1, via, met2,
via2, met3, via3 and met4. Diffusion, poly, the contacts under the cells and li1 stay as they were.
