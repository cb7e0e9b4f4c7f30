144: the early start in normal and LVDS mode
============================================

In V-by-One normal mode a 3840-pixel line fills 320 of the line buffer's 512 rows. With
``START_ROWS`` at its bound of 192 the writer comes round to the frame's first row one line of
writing after the start rows are there, and the output frame waited for the next output line
boundary, which can be up to a whole line later. Where the start rows came just after a boundary the
reader met rows that the next input line had already overwritten. Whether that happens after
power-up depends on how far apart ``pix_rst_n`` and ``link_rst_n`` are released, which sets the
phase of the output lines against the input. LVDS keeps its lines in the same normal-mode rows, so it
has the same cause at its own bound of 512 - ceil(HACTIVE / 12), 352 at 1920 pixels.

The split-mode early start already had the remedy. Once the left writer is within one line stride of
coming round to the frame's first row, a frame whose conditions hold cuts the blanking line short and
begins at once. ``lap_distance`` was already 512 - ``stride_left``, and ``stride_left`` is
ceil(HACTIVE / 12) outside split mode, so the mend only enables the cut in every mode with
``VACTIVE`` of 2 or more (``cut_enable``). The reference model takes the same rule, and three repair
runs hold it at each mode's bound. Each sweeps the link release through an output line, with output
lines as long as the input's and TRIM clear.

Results
-------

Wrong words are cycles of the lane words in which at least one lane differs from the model. A cycle
carries 8 pixels in V-by-One normal mode and 2 in LVDS. The model's count is of pixels read after
their slot was written again, for a begin at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 28 26 24

   * - run
     - stream
     - RTL at 4471120
     - mended RTL (base, second and third revision)
   * - normal_release_distance
     - 3840 wide, START_ROWS 192, pix_clk 15.463 ns, six tries
     - FAIL, 962 wrong words in the try at 0.34, UNDERFLOW set (model: 2,984 pixels at 0.3)
     - PASS, 0 wrong words
   * - normal_release_width
     - 4096 wide, START_ROWS 170, pix_clk 14.423 ns, six tries
     - FAIL, 974 wrong words in the try at 0.44, UNDERFLOW set (model: 3,392 pixels at 0.4)
     - PASS, 0 wrong words
   * - lvds_release_distance
     - LVDS 1920 wide, START_ROWS 352, pix_clk 12.5 ns, frames of four lines, two tries
     - FAIL, 506 wrong words in the try at 0.63, UNDERFLOW set (model: 752 pixels at 0.63)
     - PASS, 0 wrong words

The model puts the loss a few hundredths of a line earlier than the RTL shows it, since its write and
read latencies are estimates. From ``make repairs-1.3-normal-bad``::

    release 1.3-normal, normal_release_distance: fails as it must
    [182416.344 ns] ERROR frame 3 line 0 cycle 5 lane 0: expected 88f58d8b1d got 88de89c6b5
    release 1.3-normal, normal_release_width: fails as it must
    [182048.304 ns] ERROR frame 3 line 0 cycle 30 lane 0: expected d16d9a3269 got d16e5a1b1a
    release 1.3-normal, lvds_release_distance: fails as it must
    [203453.000 ns] ERROR frame 1 line 0 cycle 253 lane 0: expected 000012883b got 000011c4a2

By the model the early begin keeps every row at all of 96 phases of the output lines at each bound
(3840 and 4096 pixels in normal mode, 1920 in LVDS), where the boundary rule loses rows at some of
them.

What was run
------------

On the branch with the mend: ``make lint`` and ``make model-test`` (81 tests) pass, every generated
case but the three new ones comes out byte for byte the same, ``make -j3 repairs`` passes all 66
runs, and ``repairs-1.3-normal-bad``, ``repairs-1.2-bad``, ``repairs-1.3-bad`` and
``repairs-1.3-split-perf-bad`` fail every run as they must. ``make bench`` passes the twelve sign-off
runs, as it does at 4471120.

One of them changes its timing. ``cta422`` (3840 wide, START_ROWS 90, two lines a frame) reaches the
lap point before its next boundary, so its frames now begin about 4.3 us earlier (frame 0 found at
25,853 ns against 30,190.5 ns) with the same lane words. The model gave it an overwrite margin of
3 us at the boundary, so it lost nothing before. ``make compare-traces`` therefore fails on it::

    +test=cta422: traces differ (6553 pix_clk, 4095 hclk, 8846 link_clk; bench: BENCH PASS / BENCH PASS)
      pix_clk cycle 2051:
    10 passed, 1 failed

The other ten runs are identical to the reference, and ``symbols`` with the marker mend taken out
is identical as well. The reference and the comparison were left as they are. Not run: the coverage
and mutant groups, the layout, equivalence and scan checks, and the sign-off command.
