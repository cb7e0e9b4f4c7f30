186 and 187: make signoff with the release bars
===============================================

Run 182 signed off the three revisions of release 1.3 from a clean checkout of commit 27a43d7, and run
185 passed the base's release bars, but the second and third revisions' release bars had not been
run, and the commits after 27a43d7 (the record, the runs table and the documents) had not been built.
Run 186 is one ``make signoff`` from a clean clone of commit 71ffac5 on a freshly installed machine,
with the release bars on every revision, and run 187 is CI from another clean clone of that commit.

Run 186: make signoff with --release
------------------------------------

``make -j3 signoff LAYOUT_THREADS=8 SIGNOFF_FLAGS=--release`` with an empty HOME ran from 02:50 to
09:01 (6 hours 11 minutes), and make reported no error. The layouts came out as run 182's to the last figure: the
same utilization (1,217,166 um2 of cells over 2,120,593 um2, 57.4%, the listed miss), link_clk with
4.197 ns of insertion and 0.570 ns of skew over 12,241 sinks, 32 scan chains of 727 shift cycles, 75
cells added by the ECO patch (3 flops) with 102 dead base gates reused and 21 removed, and 19 spare
gates and 3 spare flops wired by the metal patch with 36 nets routed again. Every own check passed, as
in run 182.

With ``--release`` the record group compares each revision's figures with ``runs/signoff.csv`` (run
182's for the base and the third revision, run 177's for the second) instead of writing them::

    SIGNOFF PASS dpb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpb-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpb-metal: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - revision
     - groups passed
     - record
     - DRC finished after
   * - base
     - 30
     - 16 of 16
     - 5,546 s (beside CI)
   * - second revision
     - 31 (frozen 7 of 7)
     - 16 of 16
     - 5,380 s
   * - third revision
     - 31 (frozen 6 of 6)
     - 16 of 16
     - 5,866 s

The figures are those of run 182: on the base setup +0.008648 ns and hold +0.08164 ns, 93,650
synthesized cells, 282.25 mW, 632.21 Mpixel/s, 81,677 timed endpoints and 22 exceptions over 3,164
endpoints; on the second revision +0.008693 ns and +0.081746 ns with 96,373 cells, and on the third
+0.008643 ns and +0.081665 ns with 95,197 cells. The DRC group took 1.5 to 1.6 times as long as in
run 182 on this machine, which made the run 2.5 hours longer. The utilization stays the one listed miss. At the die limit of the sign-off limits
(6,010,000 um2, against 5,999,627 um2 now), the placeable core could grow by at most about 10,400
um2, which would bring the same cells to about 57.1%, still above the band, and 56% would need about
53,000 um2 more placeable core than the layout has.

Run 187: CI
-----------

``.ci/run`` from a clean clone of commit 71ffac5 with an empty HOME, started with run 186, ended
with both lanes at exit 0 (``test: layout lane exit 0, function lane exit 0``) after 96 minutes.
That is well over the 30 minutes that CI aims at, since the two runs shared the 15 cores, and it
slowed run 186's base sign-off too (5,546 s against 3,624 s in run 182).
