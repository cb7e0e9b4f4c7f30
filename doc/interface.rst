Sweetflag-DPB interface specification
=====================================

Sweetflag-DPB takes a DisplayPort 1.4 single-stream main link of four HBR2 lanes and drives a
V-by-One HS panel on eight lanes or a dual-link LVDS panel. This document gives what is seen at
the ports and in the registers, fully enough to build a testbench and a reference model from.
The plan (Sweetflag-DPB implementation plan) explains how the units produce it.

Ports
-----

All inputs are sampled on the rising edge of their clock. Bus bit 0 is the least significant bit.

.. list-table::
   :header-rows: 1
   :widths: 24 6 12 58

   * - port
     - dir
     - clock
     - function
   * - ``link_clk``
     - in
     -
     - link clock from the receive PHY, 108 MHz (HBR2 symbol rate divided by five)
   * - ``link_rst_n``
     - in
     - async
     - link domain reset, active low, asserted asynchronously, released through a synchronizer
   * - ``dp_symbols[199:0]``
     - in
     - link_clk
     - five 10-bit symbols per lane per cycle; lane l, slot k at bits ``10*(5*l+k)+9 : 10*(5*l+k)``;
       slot 0 is the earliest on the wire
   * - ``pix_clk``
     - in
     -
     - pixel clock from the transmit PLL, 19 to 80 MHz
   * - ``pix_rst_n``
     - in
     - async
     - pixel domain reset, active low, asserted asynchronously, released through a synchronizer
   * - ``tx_lane_words[319:0]``
     - out
     - pix_clk
     - one 40-bit word per transmit lane per cycle; lane l at bits ``40*l+39 : 40*l``
   * - ``pll_freq_word[31:0]``
     - out
     - pix_clk
     - requested pixel clock frequency in MHz, unsigned with 20 fractional bits
   * - ``vbo_htpdn``
     - in
     - async
     - V-by-One hot-plug detect, active low (low: a panel is attached and ready)
   * - ``vbo_lockn``
     - in
     - async
     - V-by-One lock detect, active low (low: the panel's CDR is locked)
   * - ``hclk``
     - in
     -
     - register clock, 50 MHz
   * - ``hresetn``
     - in
     - hclk
     - register domain reset, active low, asserted asynchronously and released on an hclk edge
   * - ``ahb_sel``, ``ahb_addr[11:0]``, ``ahb_trans[1:0]``, ``ahb_write``, ``ahb_size[2:0]``,
       ``ahb_wdata[31:0]``, ``ahb_ready``
     - in
     - hclk
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY)
   * - ``ahb_rdata[31:0]``, ``ahb_readyout``, ``ahb_resp``
     - out
     - hclk
     - AHB-Lite slave outputs (HRDATA, HREADYOUT, HRESP)
   * - ``irq``
     - out
     - hclk
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode; both low in functional operation
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - shift
     - 32 scan chains, each clocked by one of the three clocks

The three clocks are asynchronous to each other. Each is allowed to stop while its domain is in
reset.

Link input
----------

Symbols and coding
~~~~~~~~~~~~~~~~~~

Each lane carries standard 8b/10b code groups, already aligned to symbol boundaries by the PHY.
In a 10-bit symbol, bit 0 is code bit a (first on the wire) and bit 9 is code bit j. A decoded
byte has bit 0 = A. The decoder accepts a code group of either running disparity and does not
check disparity. A code group that is not in the 8b/10b table is a symbol error: it is taken as
the data byte 0x00 before descrambling and sets the lane's ``SYMBOL_ERR`` status bit.

The control symbols in use are:

.. list-table::
   :header-rows: 1

   * - name
     - code
     - meaning
   * - BS
     - K28.5 (0xBC)
     - blanking start
   * - SR
     - K28.0 (0x1C)
     - scrambler reset, sent in place of BS (every 512th)
   * - BE
     - K27.7 (0xFB)
     - blanking end; the active line starts with the next symbol
   * - FS
     - K30.7 (0xFE)
     - fill start
   * - FE
     - K23.7 (0xF7)
     - fill end
   * - SS
     - K28.2 (0x5C)
     - secondary data start
   * - SE
     - K29.7 (0xFD)
     - secondary data end

Any other K code is ignored in blanking and treated as fill in an active line. In blanking it is
passed over also between BS or SR and the header bytes and inside an MSA packet, so the header is
the first three data bytes after BS or SR.

Scrambling
~~~~~~~~~~

Data bytes are scrambled with the 16-bit LFSR of DisplayPort, G(X) = X^16 + X^5 + X^4 + X^3 + 1.
Each lane has its own LFSR. It advances eight steps on every symbol, data or control, and is set
to 0xFFFF after each SR, so the symbol that follows an SR is descrambled with the seed. Control
symbols are not scrambled. For each byte, bit 0 first:

.. code-block:: text

   for i in 0..7:
       out[i]   = in[i] xor lfsr[15]
       feedback = lfsr[15]
       lfsr     = (lfsr << 1) and 0xFFFF
       if feedback: lfsr = lfsr xor 0x0039

Descrambling is on after reset and can be turned off (``LINK_CTRL.DESCRAMBLE``). The LFSR then
still advances and resets, but data passes unchanged.

Lane skew
~~~~~~~~~

The lanes can arrive skewed by up to 8 symbol times. The receiver aligns them on BS and SR: when
all four lanes show BS (or all show SR) within 8 symbols of each other, the lanes are aligned so
that those symbols coincide, and ``LINK_STATE.ALIGNED`` is set. If a lane shows BS or SR and some
other lane does not within 16 symbols, or the markers of all four lanes spread over more than 8
symbols or mix BS and SR, alignment fails: ``DESKEW_FAIL`` is set, ``ALIGNED`` is
cleared, and everything up to the next BS or SR seen on all lanes is discarded. A line in progress
is then ended as if its data had stopped, and keeps the slots it has filled. Lines discarded
while the receiver hunts take no slots and no line number. A failure is reported once: markers
that cannot be aligned while the receiver hunts are dropped without setting ``DESKEW_FAIL``
again until the lanes have aligned. After a link reset the first group that cannot be aligned
sets ``DESKEW_FAIL``, and later ones while the receiver hunts do not.

Main stream framing
~~~~~~~~~~~~~~~~~~~

The receiver takes the single-stream framing of DisplayPort 1.4 in the subset below. All four
lanes carry the same framing symbols in the same symbol slots after alignment.

Blanking starts with BS (or SR) and is followed on every lane by VB-ID, Mvid[7:0] and Maud[7:0].
VB-ID bit 0 is the vertical blanking flag. The rest of blanking is filled with data bytes that
are ignored, except for secondary data packets. A packet that begins with two SS symbols is the
main stream attribute (MSA) packet, laid out per lane as below and ended by SE. A packet that
begins with one SS is skipped up to its SE.

.. list-table:: MSA bytes after SS SS, in order, then SE
   :header-rows: 1

   * - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - Mvid[23:16]
     - Mvid[23:16]
     - Mvid[23:16]
     - Mvid[23:16]
   * - Mvid[15:8]
     - Mvid[15:8]
     - Mvid[15:8]
     - Mvid[15:8]
   * - Mvid[7:0]
     - Mvid[7:0]
     - Mvid[7:0]
     - Mvid[7:0]
   * - Htotal[15:8]
     - Hstart[15:8]
     - Hwidth[15:8]
     - Nvid[23:16]
   * - Htotal[7:0]
     - Hstart[7:0]
     - Hwidth[7:0]
     - Nvid[15:8]
   * - Vtotal[15:8]
     - Vstart[15:8]
     - Vheight[15:8]
     - Nvid[7:0]
   * - Vtotal[7:0]
     - Vstart[7:0]
     - Vheight[7:0]
     - MISC0
   * - HSP, HSW[14:8]
     - VSP, VSW[14:8]
     - 0
     - MISC1
   * - HSW[7:0]
     - VSW[7:0]
     - 0
     - 0

The MSA values are taken from lane 0 (Mvid, Htotal, Vtotal, HSP, HSW), lane 1 (Hstart, Vstart,
VSP, VSW), lane 2 (Hwidth, Vheight) and lane 3 (Nvid, MISC0, MISC1) once SE has been seen on all
lanes. They are reported in the MSA registers and ``MSA_NEW`` is set. Mvid and Nvid also go to
the clock steering. The receiver does not configure itself from the MSA: the pixel format, width
and height come from the registers.

An active line starts after BE. It is sent as transfer units: each lane carries data symbols,
then fill, repeatedly. Fill is FS, any symbols, FE; a fill of one symbol is FE alone. Every data
byte outside fill belongs to the line. The line ends at the next BS or SR. At a line end the
source pads the lanes with zero bytes so that every lane carries the same number of data bytes.

A line is the first of a frame when the VB-ID of the blanking before it has the vertical blanking
flag clear and the VB-ID of the blanking before that had it set. Lines are numbered from 0 in each
frame (the number y is used by the dither). Lines seen before the first frame start after a reset
are stored but are not the start of a frame. Before the first SR after a link reset, and with
``DESCRAMBLE`` clear on a scrambled stream, VB-ID bytes are not valid and can start a frame at any
line.

Pixel packing
~~~~~~~~~~~~~

Pixel n of a line is carried on lane n mod 4. Each lane's data bytes form a bit string, most
significant bit first: each of the lane's pixels in turn adds its components in order, each
component most significant bit first. ``PACKER_CTRL.PACKING`` selects the format:

.. list-table::
   :header-rows: 1

   * - PACKING
     - format
     - bits per pixel
     - components per pixel
   * - 0
     - 24 bpp, 8 bits per component
     - 24
     - c0, c1, c2
   * - 1
     - 30 bpp, 10 bits per component
     - 30
     - c0, c1, c2
   * - 2
     - YCbCr 4:2:2, 8 bits per component
     - 16
     - even pixels Cb, Y; odd pixels Cr, Y
   * - 3
     - YCbCr 4:2:2, 10 bits per component
     - 20
     - even pixels Cb, Y; odd pixels Cr, Y

For RGB the components are R, G, B. For YCbCr 4:4:4 they are Cr, Y, Cb, carried as 24 or 30 bpp.
At 4:2:2 the receiver forms both pixels of a pair 2m, 2m+1 as (c0, c1, c2) = (Cr of 2m+1, own Y,
Cb of 2m), which matches the 4:4:4 order. At 4:2:2 with an odd ``HACTIVE`` the last pixel takes
its Cr from the zero padding. Components of 8 bits are widened to 10 bits with two zero bits below.
The byte string restarts at every line start.

Pixels at positions at or past ``HACTIVE`` are padding and are dropped.

Pixel conversion
~~~~~~~~~~~~~~~~

Each pixel (c0, c1, c2), 10 bits each, at position x in line y of its frame, is converted to
(R, G, B) with the matrix M (``MATRIX_ij``, signed 14 bits with 12 fractional bits), input offsets
``IN_OFFSET_j`` and output offsets ``OUT_OFFSET_i`` (signed 12 bits). For i in 0..2:

.. code-block:: text

   a_j = c_j + IN_OFFSET_j
   s_i = sum over j of MATRIX_ij * a_j
   r_i = floor((s_i + 2048) / 4096) + OUT_OFFSET_i
   v_i = min(max(r_i, 0), 1023)

The results are dithered to the panel depth with the ordered dither threshold
t = B[y mod 4][x mod 4], where B = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]:

.. list-table::
   :header-rows: 1

   * - OUT_CTRL.DEPTH
     - depth
     - result d_i, 10 bits
   * - 0
     - 6 bits
     - (min(v_i + t, 1023) div 16) * 16
   * - 1
     - 8 bits
     - (min(v_i + (t div 4), 1023) div 4) * 4
   * - 2, 3
     - 10 bits
     - v_i

(R, G, B) = (d_0, d_1, d_2). After reset M is the identity and the offsets are zero, so RGB input
passes unchanged.

Throughput and overflow
~~~~~~~~~~~~~~~~~~~~~~~

The pixel engines take up to ``NUM_ENGINES`` pixels per link cycle (seven as built, 756 Mpixel/s),
and at most six in split mode, where a seventh consecutive pixel of a half would meet the first
one's bank.
Pixels wait in a queue of 48 entries. In each cycle the engines' group leaves first, then the
pixels completed in that cycle enter. The link cannot be stalled: when those pixels do not fit, they and every later pixel of the same line are dropped,
``QUEUE_OVERFLOW`` is set, and the next line is stored at its own place. The pixels of the line
that were stored before the overflow stay in the line buffer.

Line buffer
-----------

The line buffer holds 6144 pixels in twelve banks of 512 words. In normal mode pixel slot s (0 to
6143, a ring) is in bank s mod 12 at row s div 12. The first line after a link reset starts at
slot 0. Each line takes its ``HACTIVE`` pixels from its start slot on, and the next line starts
at the first slot past it whose number is a multiple of twelve, which is the start of a row. For
example, lines of 1366 pixels start at slots 0, 1368, 2736 and so on, and no row holds pixels of
two lines.

In V-by-One split mode the line is split into a left half of WL = ceil(HACTIVE / 2) pixels and a
right half of WR = HACTIVE - WL pixels. Each half has a ring of 3072 slots: left slot u is in bank
u mod 6, right slot u in bank 6 + (u mod 6), both at row u div 6. Each half-line starts at a slot
that is a multiple of twelve, at the first such slot past the previous half-line.

Each half has a write row: the row of the slot written last, or the next row when that slot is
the last of its row or holds the last pixel of its line or half-line. The write row never moves
back, except to 0 at a link reset. Every row below it holds all that the lines stored so far put
there, so a line's last row counts as complete once its last pixel is written. A line or half-line
ended early by a deskew failure or an overflow has no last pixel, so the row of its last stored
pixel counts as complete only once that pixel ends its row or the next line writes. In normal mode
both halves report the same write row. After a change between normal and split mode without a
link reset, the next line starts in each half at the first row past every row written so far,
rounded up to an even row in split mode.

.. note::

   In the first revision split mode is supported only where WL is a multiple of four (``HACTIVE``
   mod 8 is 0 or 7). At other widths the pixels in the groups of four around pixel WL are stored
   in the wrong half or slot, some of them over the last pixels of the previous right half-line,
   and the picture is not correct.

Split at any pixel (second revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second revision adds ``PACKER_CTRL.SPLIT_ANY`` (bit 4, reset 0, copied into the link domain
like the rest of the register). With SPLIT_ANY set, split mode is correct at every ``HACTIVE``
from 2 to 4096: WL = ceil(``HACTIVE`` / 2) pixels go to the left half and WR = ``HACTIVE`` - WL to
the right half, exactly as the rules above state, whatever WL mod 4 is. The right half-line still
starts at a slot that is a multiple of twelve, and the output of each half follows the split-mode
table below, with a partial last group blank past WL or WR.

For example, at ``HACTIVE`` = 1369 the left half holds pixels 0 to 684 and the right half pixels
685 to 1368 (684 pixels), and at 3838 each half holds 1919 pixels.

SPLIT_ANY changes nothing where WL is a multiple of four, and nothing outside split mode. With it
clear the second revision behaves exactly as the first. In the first revision bit 4 is reserved:
writes to it are ignored and it reads 0.

Transmit output
---------------

Output timing
~~~~~~~~~~~~~

The transmitter sends lines of ``TX_HTOTAL`` pixel clock cycles. An output frame has
``TX_VTOTAL`` lines and begins with its ``VACTIVE`` active lines, so that the ring only has to
hold the distance between the writer and the reader within a line. Cycle h of line v is active
when v < ``VACTIVE`` and ``TX_HSTART`` <= h < ``TX_HSTART`` + A, where A is the number of active
cycles:

.. list-table::
   :header-rows: 1

   * - OUT_CTRL.MODE
     - output
     - pixels per cycle
     - A
   * - 0
     - dual-link LVDS
     - 2
     - ceil(HACTIVE / 2)
   * - 1
     - V-by-One HS, eight lanes
     - 8
     - ceil(HACTIVE / 8)
   * - 2
     - V-by-One HS, eight lanes, split
     - 4 + 4
     - ceil(WL / 4)
   * - 3
     - as 1
     -
     -

HS is asserted for h < ``TX_HSYNC``, and VS for ``TX_VSYNC_START`` <= v < ``TX_VSYNC_START`` +
``TX_VSYNC``, which places the front porch, sync and back porch in the blanking lines after the
active ones. DE is asserted in active cycles.

Between frames the transmitter sends blanking lines (HS as usual, VS low) and waits for an input
frame. An output frame begins at the next line boundary once both hold, or sometimes before it, as
described below:

- an input frame has started (the start slot of its first line has been passed to the pixel side),
- the write row of each half is at least ``START_ROWS`` rows past the frame's first row.

A write row that has not yet reached the frame's first row is not past it, however many rows it
trails by.

With ``VACTIVE`` of 2 or more, a frame whose conditions hold does not wait for the boundary once
the left half's write row is also within one line stride of coming round to the frame's first row,
that is at least 512 - S rows past it. S is ceil(``HACTIVE`` / 12) in normal and LVDS mode and
2 x ceil(WL / 12) in split mode. The blanking line in progress, which can be the last line of the
previous output frame, then ends at once, and the frame begins in the next cycle exactly as it would
after a boundary. A boundary at most two cycles away is still awaited. A blanking line cut short in
this way is the only output line shorter than ``TX_HTOTAL``.

This is needed because the next line comes round to the frame's first row one line stride of
writing after that point, while the boundary can be up to a whole output line away, so a frame that
waited for it could read rows that are already overwritten. In normal and LVDS mode that risk comes
with ``START_ROWS`` near its bound of 512 - S, and a frame with ``START_ROWS`` at the bound begins
as soon as both conditions hold. In split mode a half-line of 3840 pixels fills 320 of the 512 rows
of its half's ring, and the left write row is that far past the first row before the right one is
``START_ROWS`` past it, so the frame begins as soon as both conditions hold whatever ``START_ROWS``
is. With ``TX_HTOTAL`` set for the input line, the rule keeps every row in normal and LVDS mode at
every ``HACTIVE``, and in split mode at every ``HACTIVE`` up to 4032. Above that ``TX_HTOTAL`` must
exceed A + ``TX_HSTART`` by at least 3 x (``HACTIVE`` - 4032) / 16 + 1 cycles (13 at 4096 pixels)
where ``START_ROWS`` is near its bound.

After ``TX_VTOTAL`` lines the transmitter waits again, so each input frame gives one output frame
and the output's vertical blanking stretches by whole lines to follow the input. An input frame
that starts while an output frame is in progress is taken when that frame ends. If an input frame
starts while the previous one is still waiting, the newer one is taken.

Input frame starts are passed to the pixel side at least 128 link_clk cycles (1.19 us) apart. A
start that comes sooner is passed when those cycles are over, and of several such starts only the
newest is passed. An output frame can therefore begin on the earlier frame in the meantime, and the
newer one then waits for it to end.

Output line L of a frame (0 <= L < ``VACTIVE``) shows input line L of the input frame. In active
cycle c (c = h - ``TX_HSTART``) the lanes carry these pixels of the line:

.. list-table::
   :header-rows: 1

   * - mode
     - lane
     - pixel position
   * - LVDS
     - 0, 1
     - 2c + lane
   * - V-by-One
     - 0 to 7
     - 8c + lane
   * - V-by-One split
     - 0 to 3
     - left half, 4c + lane
   * - V-by-One split
     - 4 to 7
     - right half, 4c + lane - 4

A position at or past the width of its line or half is blank: a black pixel with DE asserted.
The transmitter reads a row only when the write row of its half is past it. If it has to read
earlier, it reads anyway and sets ``UNDERFLOW``.

V-by-One lane words
~~~~~~~~~~~~~~~~~~~

In V-by-One modes each lane word is four 8b/10b symbols, symbol 0 at bits 9:0 (sent first), with
the bit order of the input. Each lane has an encoder with running disparity and a scrambler with
the LFSR and byte rule of the input (data bytes scrambled, the LFSR advancing on every symbol).

.. list-table::
   :header-rows: 1

   * - word
     - symbol 0
     - symbol 1
     - symbol 2
     - symbol 3
   * - line start (cycle 0 of every line)
     - K28.5
     - 0x00
     - 0x00
     - CTL
   * - blanking
     - 0x00
     - 0x00
     - 0x00
     - CTL
   * - active
     - R[9:2]
     - G[9:2]
     - B[9:2]
     - R[1:0], G[1:0], B[1:0], 0, 1

CTL is {00000, VS, HS, 0}. In the last byte of an active word, R[1:0] are bits 7:6 and bit 0 is
1. At every line start word the encoder is set to negative running disparity before K28.5, and
the LFSR is set to 0xFFFF after it, so the words of each line depend on that line alone.

The lanes carry the training handshake first. ``LINK_STATE.TRAINING`` shows its state, and the lane
words show each state from the second ``pix_clk`` cycle after it is entered:

.. list-table::
   :header-rows: 1

   * - state
     - code
     - lane words
     - leaves when
   * - off
     - 0
     - all zero
     - ``vbo_htpdn`` low: to CDR
   * - CDR training
     - 1
     - D10.2 in every symbol (0xAAAAAAAAAA)
     - ``vbo_lockn`` low: to ALN
   * - ALN training
     - 2
     - K28.5, D10.2, D10.2, D10.2, encoded with running disparity carried on from negative at
       the start of ALN
     - after ``ALN_CYCLES`` words: to data
   * - data
     - 3
     - as the line timing gives
     -

From CDR, ALN or data the state returns to off when ``vbo_htpdn`` goes high, and from ALN or data
to CDR when ``vbo_lockn`` goes high, which also sets ``LOCK_LOST``. Both inputs pass through
two-stage synchronizers. If ``vbo_htpdn`` and ``vbo_lockn`` go high in the same cycle, the state
goes to off and ``LOCK_LOST`` stays clear. The line timing runs in every state; only data shows it.

LOCKN loss filter (third revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A short high pulse on ``vbo_lockn``, as a panel's receiver can give when its CDR slips for a few
bits, drops the first two revisions back to CDR training and costs the panel a whole retraining.
The third revision filters it. A counter in the pixel domain counts the consecutive cycles in
which ``vbo_lockn``, after its synchronizer, reads high. It counts up to 7 and stays there, returns
to 0 in every cycle that reads low, in any state, and is 0 while ``pix_rst_n`` holds the pixel
domain in reset.

In ALN training and in data the state returns to CDR, and ``LOCK_LOST`` is set, only in a cycle
that reads high with the counter at 7, which is the eighth consecutive high read. A high pulse of
one to seven cycles therefore changes nothing, and one of eight cycles or more is seen on its
eighth cycle, seven ``pix_clk`` cycles later than in the first revision. Everything else stays as
in the first revision: CDR goes to ALN in the first cycle that reads low, ``vbo_htpdn`` and the
LVDS modes take the state to off as before, and ``LINK_STATE.LOCKN`` shows the synchronized input
itself, not the filtered one.

For example, in data a pulse that reads high in cycles 100 to 106 leaves the state in data. One
that reads high from cycle 100 on is taken in cycle 107, so the state is CDR from cycle 108 on,
where the first revision has it from cycle 101. If ``vbo_htpdn`` rises during a short pulse, the
state goes to off as in the first revision and ``LOCK_LOST`` stays clear. The filter has no
register. The third revision is the first revision with the filter added, and it does not have
SPLIT_ANY.

LVDS lane words
~~~~~~~~~~~~~~~

In LVDS mode lane 0 carries the even pixel and lane 1 the odd pixel, and lanes 2 to 7 are zero.
The training state stays off. A lane word holds five channels of seven bits, channel k at bits
7k+6 : 7k, bits 39:35 zero. With the pixel's components reduced to the panel depth D (R' =
R div 2^(10-D)), the bits of each channel, bit 0 first, are:

.. list-table::
   :header-rows: 1

   * - channel
     - bit 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - 0
     - R'0
     - R'1
     - R'2
     - R'3
     - R'4
     - R'5
     - G'0
   * - 1
     - G'1
     - G'2
     - G'3
     - G'4
     - G'5
     - B'0
     - B'1
   * - 2
     - B'2
     - B'3
     - B'4
     - B'5
     - HS
     - VS
     - DE
   * - 3
     - R'6
     - R'7
     - G'6
     - G'7
     - B'6
     - B'7
     - 0
   * - 4
     - R'8
     - R'9
     - G'8
     - G'9
     - B'8
     - B'9
     - 0

Bits past the depth are zero. In blanking R', G' and B' are zero.

Frequency word
~~~~~~~~~~~~~~

``pll_freq_word`` requests the pixel clock that carries the stream's pixel rate. From each new
Mvid and Nvid it computes the nominal word

.. code-block:: text

   nominal = floor(540 * 2^20 * Mvid / (Nvid * P))

where 540 MHz is the HBR2 link symbol clock and P is the number of pixels per cycle (2 in LVDS
mode, 8 otherwise). With ``STEER_CTRL.TRIM`` set, the word is updated at every output line start
to nominal + (F - ``TARGET_ROWS``) * 2^``GAIN``, where F is the smaller of the two halves' fill in
rows (write row minus the row being read, modulo 512). The result saturates at 0 and 2^32 - 1.
With TRIM clear the word equals the nominal word. A STEER_CTRL copy acts at the next output line
start, except that clearing TRIM gives the nominal word at once. A nominal word that does not fit
in 32 bits, or an Nvid of 0, gives 0xFFFFFFFF.

A new nominal word is in force at most 64 ``pix_clk`` cycles after the SE that ends its MSA packet,
or at most 128 cycles after it if that SE comes while a word is being computed, that is after an
earlier packet's SE and before its word or a later one is in force. The word is 0x05000000
(80 MHz) after a pixel domain reset and until the first MSA arrives. An MSA whose SE comes within
the first three ``pix_clk`` cycles after ``pix_rst_n``'s release can be missed, and the word then
changes with the next MSA.

Registers
---------

The registers are 32 bits on AHB-Lite. ``ahb_addr[1:0]`` and ``ahb_size`` are ignored: every
access is a word access. A transfer is taken when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]``
are high. Reads have no wait states. Writes to registers of the hclk domain have none. Writes to
registers copied into the link or pixel domain take two wait states, so that successive writes
reach those domains apart. An address not in the map gets a two-cycle ERROR response (``ahb_resp``
high with ``ahb_readyout`` low, then with it high) and reads 0. Writes to read-only registers are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 12 56

   * - offset
     - name
     - type
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x44504231
     -
   * - 0x004
     - LINK_CTRL
     - RW L
     - 0x3
     - [0] RX_EN: receive; while clear, BE is ignored, so no line starts, but a line in progress
       runs to its end and MSA packets are still taken; [1] DESCRAMBLE
   * - 0x008
     - PACKER_CTRL
     - RW L
     - 0x0
     - [1:0] PACKING; [4] SPLIT_ANY in the second revision, reserved and read as 0 in the first
   * - 0x00C
     - HACTIVE
     - RW LP
     - 3840
     - [12:0] active width in pixels, 1 to 4096
   * - 0x010
     - VACTIVE
     - RW P
     - 2160
     - [11:0] active lines
   * - 0x014
     - OUT_CTRL
     - RW LP
     - 0x5
     - [1:0] MODE; [3:2] DEPTH
   * - 0x020 to 0x040
     - MATRIX_00 to MATRIX_22
     - RW L
     - identity
     - [13:0] signed coefficient, row i, column j at 0x020 + 4 * (3i + j); 0x1000 is 1.0
   * - 0x044 to 0x04C
     - IN_OFFSET_0 to 2
     - RW L
     - 0
     - [11:0] signed
   * - 0x050 to 0x058
     - OUT_OFFSET_0 to 2
     - RW L
     - 0
     - [11:0] signed
   * - 0x060
     - TX_HTOTAL
     - RW P
     - 550
     - [11:0] cycles per line, at least A + TX_HSTART + 1
   * - 0x064
     - TX_HSYNC
     - RW P
     - 11
     - [11:0]
   * - 0x068
     - TX_HSTART
     - RW P
     - 70
     - [11:0] first active cycle, at least 2
   * - 0x06C
     - TX_VTOTAL
     - RW P
     - 2250
     - [11:0] lines per frame
   * - 0x070
     - TX_VSYNC
     - RW P
     - 10
     - [11:0] lines of VS
   * - 0x074
     - TX_VSYNC_START
     - RW P
     - 2168
     - [11:0] first line of VS, counted from the first active line
   * - 0x078
     - START_ROWS
     - RW P
     - 16
     - [8:0] at most 512 minus the rows that one input line fills in normal and LVDS mode, or in
       split mode the larger of the rows of one right half-line and 512 minus one and a half
       half-lines (192 and 320 at 3840 pixels), and fewer than the rows an input frame writes
   * - 0x07C
     - ALN_CYCLES
     - RW P
     - 1024
     - [15:0] words of ALN training; 0 sends one ALN word, as 1 does
   * - 0x080
     - STEER_CTRL
     - RW P
     - 0x00200000
     - [0] TRIM; [7:4] GAIN; [24:16] TARGET_ROWS
   * - 0x100
     - STATUS
     - W1C
     - 0
     - [3:0] SYMBOL_ERR per lane; [4] DESKEW_FAIL; [5] QUEUE_OVERFLOW; [6] UNDERFLOW;
       [7] MSA_NEW; [8] LOCK_LOST; [9] FRAME_START
   * - 0x104
     - IRQ_EN
     - RW
     - 0
     - [9:0], one per STATUS bit
   * - 0x108
     - LINK_STATE
     - RO
     - 0
     - [0] ALIGNED; [2:1] TRAINING; [3] HTPDN; [4] LOCKN
   * - 0x110
     - MSA_MVID
     - RO
     - 0
     - [23:0]
   * - 0x114
     - MSA_NVID
     - RO
     - 0
     - [23:0]
   * - 0x118
     - MSA_TOTAL
     - RO
     - 0
     - [31:16] Htotal; [15:0] Vtotal
   * - 0x11C
     - MSA_START
     - RO
     - 0
     - [31:16] Hstart; [15:0] Vstart
   * - 0x120
     - MSA_SYNC
     - RO
     - 0
     - [31] HSP; [30:16] HSW; [15] VSP; [14:0] VSW
   * - 0x124
     - MSA_SIZE
     - RO
     - 0
     - [31:16] Hwidth; [15:0] Vheight
   * - 0x128
     - MSA_MISC
     - RO
     - 0
     - [15:8] MISC1; [7:0] MISC0
   * - 0x130
     - PERF_PIXELS
     - RO
     - 0
     - [31:0] pixels taken by the engines in the last complete input frame
   * - 0x134
     - PERF_BUSY
     - RO
     - 0
     - [31:0] link cycles of that frame in which the engines took at least one pixel

The engines take pixels whenever the queue holds any, so PERF_PIXELS / (PERF_BUSY * link period)
is the rate that they sustain while the queue holds work. The link domain counts both from one
input frame start to the next, then passes them to the registers and starts again from zero. A
link reset never changes the registers. If it comes so soon after an input frame's BE that
FRAME_START may be lost (see Resets), that frame's counts may be lost too, and the registers keep
those of an earlier frame. At the first input frame start after a link reset they take the counts
since the reset.

Type L is copied into the link domain, P into the pixel domain, LP into both. Unused bits read 0.
STATUS bits are set by events in any domain (FRAME_START at each input frame start) and cleared by
writing 1. A bit that is set in the same cycle as it is cleared stays set. ``irq`` is high while
any STATUS bit and its IRQ_EN bit are both set. LINK_STATE is sampled through synchronizers and a
multi-bit field can read a value in passing for one read.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

The registers are held in the hclk domain. After a write to an L, P or LP register, the link and
pixel domains copy every register of their type. Each copy is taken from values that hold still
until the domain has taken them, so every copy holds, for each register, a value written to it, and
the copies follow the writes in order. A domain copies within four of its own clock cycles after the
write's data phase ends. A write made while the domain is still taking the copy of an earlier write
waits for that copy and is copied within four hclk cycles and four of the domain's cycles after it.
Writes that wait together are copied together.

A domain also copies them in the first cycle after its own reset ends. That copy is of the registers
as they stood when the domain's last copy before the reset began, or of their reset values if
hresetn came after that. Writes made during the reset are copied within four hclk cycles and four of
the domain's cycles after that first cycle, so a domain always ends with the values that the
registers hold.

Software writes configuration while the stream is stopped or at a frame boundary. A copy taken in
the middle of a line applies from that cycle on, and what a domain derives from it, such as the
line and frame ends, up to three cycles later. A nonzero TX_VTOTAL copied at or below the
current line ends the frame with that line, or with the next one if the copy comes in that line's
last cycle. A TX_HTOTAL at or below the current cycle ends the line in the next cycle, and an
ALN_CYCLES at or below the words sent ends ALN at once.

Latencies
---------

Each bound counts from the clock edge that samples the cause, on the lane that arrives last where
the lanes are skewed, to the edge that registers the effect.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - cause
     - effect
     - at most
   * - last symbol of a pixel at ``dp_symbols``
     - the line buffer macro samples its write (it writes on the falling edge after)
     - 21 link_clk cycles, and one more for each engine group that leaves the queue before it
   * - code group outside the 8b/10b table
     - SYMBOL_ERR
     - 3 link_clk + 3 hclk cycles
   * - first marker of a group that cannot be aligned, on its own lane
     - DESKEW_FAIL
     - 9 link_clk + 3 hclk cycles
   * - last symbol of a pixel that does not fit the queue
     - QUEUE_OVERFLOW
     - 11 link_clk + 3 hclk cycles
   * - BE that starts an input frame
     - FRAME_START
     - 9 link_clk + 3 hclk cycles
   * - BE that starts an input frame
     - the start slot of its first line passed to the pixel side
     - 9 link_clk + 4 pix_clk cycles, and 128 link_clk cycles more for a start that comes within 128
       link_clk cycles after the previous one was passed (see Output timing)
   * - SE of an MSA packet
     - MSA_NEW and the MSA registers
     - 9 link_clk + 4 hclk cycles
   * - step of a write row
     - the pixel side's copy of the write row
     - 2 link_clk + 4 pix_clk cycles, and one link_clk cycle more for each further row of a jump
   * - output cycle 0 of a line, the first line of a frame included
     - its lane word
     - 8 pix_clk cycles, 7 in LVDS mode
   * - read of a line buffer row
     - the lane word that carries its pixel
     - 6 pix_clk cycles, 5 in LVDS mode
   * - early read (UNDERFLOW), or the training state going to CDR (LOCK_LOST)
     - STATUS
     - 1 pix_clk + 3 hclk cycles
   * - any cause of a STATUS bit above while an earlier event of that bit is still crossing
     - STATUS
     - 5 cycles of its own domain and 4 hclk cycles more, 6 hclk for MSA_NEW

Resets
------

Each domain has its own reset, and a reset of one domain alone clears that domain only.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - in the domain
     - seen from the other domains
   * - ``link_rst_n``
     - DP input ignored, queue empty, line position back to slot 0, alignment lost; on release the
       configuration is copied again and the receiver hunts for BS
     - the pixel side ignores the write rows, finishes any output frame in progress and waits for
       the next input frame; registers and STATUS keep their values; LINK_STATE.ALIGNED reads 0
   * - ``pix_rst_n``
     - lane words zero, ``pll_freq_word`` 0x05000000, training off, no frame pending; on release
       the configuration is copied again
     - the link side keeps storing lines; LINK_STATE.TRAINING reads 0
   * - ``hresetn``
     - registers and STATUS to their reset values, ``ahb_readyout`` high, ``ahb_resp`` low,
       ``ahb_rdata`` zero, ``irq`` low, no transfer taken
     - the link and pixel domains keep running on their copies and do not copy the reset values;
       they copy again at the next write to an L, P or LP register, or when their own reset ends

After a pixel reset the next output frame is the next input frame that starts after the release,
or the one after it if that start comes within the first three ``pix_clk`` cycles after the
release. After a link reset the first frame stored is the first whose start is seen after the
release. ``hresetn`` is released on an hclk edge, and a transfer in the first cycle after the
release is taken.

An event whose cause (see Latencies) comes in the last 11 link_clk + 1 hclk cycles, or the last
1 pix_clk + 1 hclk cycles, before its domain's reset may be lost. One that waits behind an earlier
event of its STATUS bit may be lost in the last 16 link_clk + 5 hclk or 6 pix_clk + 5 hclk cycles
(14 link_clk + 7 hclk cycles for MSA_NEW).

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - register write during a domain's reset or in the cycle of its reload
     - the reload keeps the earlier values, and the domain copies again after it and ends with the
       written value
   * - two writes to configuration registers back to back
     - both are copied, in order, and the second waits until the domain has taken the first's copy
   * - register write and ``hresetn`` asserted before the domain has taken the write's copy
     - the domain keeps its earlier copy or copies the reset values of its registers, and a copy
       taken on the edge at which ``hresetn`` falls can hold bits of both
   * - STATUS bit set by an event and cleared by a write in the same cycle
     - the bit stays set
   * - events of one kind closer than the synchronizer can pass
     - they set the same bit; the number of events is not recorded
   * - two pixels for one bank in one cycle
     - cannot occur: consecutive slots are in different banks, and a group of pixels never
       spans a line start
   * - a write and a read of one bank in one cycle
     - they are on different ports and clocks; the reader reads only complete rows
   * - overflow in the cycle that carries a line's last pixels
     - that line's remaining pixels are dropped; the next line is unaffected
   * - new MSA while the frequency word is being computed
     - the computation in progress is finished and the newest Mvid and Nvid are taken next
   * - input frame start while an output frame is running
     - taken at the end of that output frame; a later start replaces it
