063: bench runs of the second revision
======================================

The second revision adds PACKER_CTRL.SPLIT_ANY, which lets V-by-One split mode split a line at any
pixel. Its sign-off bench keeps eight of the base runs and replaces four, within the limit of twelve
runs:

* ``eco_split`` (1369 pixels, split at pixel 685) checks an odd split over five frames, through a
  link reset and a register reset, with the trimmed frequency word exact at three line starts;
* ``eco_aligned`` is the split run with SPLIT_ANY set. Its symbols and expected words are that run's
  byte for byte, so the bit must change nothing where the left half is whole groups;
* ``eco_burst`` is review case S2 (3838 pixels of 4:2:2 at the CTA timing, split at pixel 1919) with
  the matrix and offsets of ``cta422``, which it replaces;
* ``eco_ahb`` is the ahb run with bit 4 of PACKER_CTRL read back. The base's ahb run cannot stay,
  because it expects bit 4 to read 0.

``ycc422_10`` also leaves the bench. Its 4:2:2 at 10 bpc and the link without descrambling run in
``resets``, and the 6-bit dither in ``lvds``. The cases come from ``model/gen_eco_cases.py`` and the
expected pictures from the reference model, which splits at WL = ceil(HACTIVE / 2) at every width.

Run 063 is the sign-off command's design, bench, coverage and mutants groups on the patched RTL, with
a scratch configuration whose design is ``eco/design.json``. Run 064 is every new run on the first
revision's RTL, which must fail, and the runs outside sign-off on the patched RTL, review case S2 at
six engines among them (``make test-eco test-eco-bad``). Both were made from commit 198032b.

=====================================  =============================  ==============================
run                                    first revision RTL (064)       second revision RTL (063, 064)
=====================================  =============================  ==============================
eco_split                              fails, 3367 words wrong        passes, 5 frames
eco_burst                              fails, 2504 words wrong        passes, queue peak 36 of 48
eco_aligned                            fails, bit 4 reads 0           passes
eco_ahb                                fails, bit 4 reads 0           passes
eco_width2, eco_width3                 fail, no output frame found    pass
eco_width1364 (30 bpp)                 fails, 1673 words wrong        passes
eco_burst at six engines                                              passes, queue peak 36
=====================================  =============================  ==============================

The sign-off command passed all twelve runs::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 41 s
    PASS  mutants      2 of 2 items passed, 819 s
    figures: bench_pixel_rate_mpps=632.21

The twelve runs simulate for 5.1 s together (4.5 s for the base bench), well inside the 40 s budget,
and the workload figure is the base's. Coverage of the patched RTL is 99.588% of lines and 99.127%
of branches.

The first choice of runs kept ``ycc422_10`` and let ``eco_split`` stand in for the split run. The
mutants group failed on it (commit f625e95), with one survivor more than the base::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    note: survivor 27 (all): tx_read_sched.sv:564: bit 0 of '{1'b0, bank_right} + {1'b0, count_right}'
          stuck at 0, in the logic of u_read_sched.last_right

The mutant moves the last row of a read step in the right half, which changes the fill behind the
trimmed frequency word and the reader's underflow flag. We ran every drawn mutant against every base
and new run. Only the split run caught it (a frequency word of 0x03200D70 against 0x03200C70), and
outside sign-off the two- and three-pixel splits (a false UNDERFLOW). A right half whose last group
holds three pixels from bank 4 on is what the trim check needs, as at 235 pixels, while the right
halves of 684 and 1919 pixels end otherwise. ``ycc422_10`` caught no mutant that another run missed, so its place went to
``eco_aligned``, which carries the split run's trim checks:

===================================  ===============  ==============  ==============================
second revision's bench              all modules      control         survivors
===================================  ===============  ==============  ==============================
first choice (f625e95)               25 of 30, fails  16 of 20        8, 22, 26, 27, 29; 95, 99, 107,
                                                                      110
as committed (198032b)               26 of 30         16 of 20        8, 22, 26, 29; 95, 99, 107, 110
===================================  ===============  ==============  ==============================

The survivors are now the base's, and so is the count, which is the least that passes.

On the first revision the sign-off simulator stops each odd split at the design's own assertions
(``pixel_queue: engines 0 and 4 share bank 9`` at 1369 and 3838 pixels, ``pixel_packer: line starts
inside a row`` at two and three pixels), after the PACKER_CTRL read has already failed. With the
assertions dropped the four-state simulator runs on, and the lane words show the fault by themselves::

    [15503.000 ns] ERROR frame 0 line 0 cycle 13 lane 4: expected 9a2e58a6b5 got 9a2f21368d
    [102328.000 ns] frame 4 compared, 3367 mismatching words so far

The burst starts a transfer unit of 35 symbols at pixel 1900, after a unit that ended with the first
byte of pixels 1900 to 1903, so its first cycle completes twelve pixels. Every line carries it at
another phase of the link cycle. The model's queue peaks at 36 entries, and at 41 when a group of
engines stops at the left half's last pixel, which is the number that the review found. A probe
outside sign-off (``tests/eco/eco_tb.sv``), which reads the queue's occupancy inside the design,
saw the same 36 at six and at seven engines, and QUEUE_OVERFLOW stayed clear.

What was not checked:

* the second revision's gate-level simulation and port traces, which need its synthesized netlist;
* the base's survivors, which are not traced again on the patched RTL;
* SPLIT_ANY switched on or off between frames. The runs set it before the stream and hold it
  through a link reset and a register reset. With it clear at an odd width the specification leaves
  the picture undefined, so only the aligned width of ``resets`` runs with it clear;
* 4:2:2 in normal mode at the CTA timing (``cta422``) and at 10 bpc (``ycc422_10``), which left the
  second revision's bench;
* the runs outside sign-off are not in the targets that CI runs.
