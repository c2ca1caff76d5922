=====================================================
Run record: make signoff from a clean checkout
=====================================================

1. First run, 8 threads (S04, S05)
==================================

`make signoff` was run in a fresh clone of commit 0c5b5db, which builds both
levels from synthesis to GDS, runs the sign-off command on each and then the
project's own checks. It took 35 minutes.

================  ==========================================================
Part              Result
================  ==========================================================
ulc_row (S04)     SIGNOFF PASS, 28 checks passed; setup +27.9 ps, hold +13.3 ps
ulc (S05)         SIGNOFF PASS, 30 checks passed
own checks        rule-report-ulc and flat-timing failed, the rest passed
================  ==========================================================

The two misses of the own checks:

.. code-block:: text

   clock trunk wire below M5                4       0.628
   miss: clock net clknet_1_0__f_dl_clk: 4 shapes below M5

   corner fast, constraints/ulc_func.sdc
   hold worst slack                               -1.7 ps
   Startpoint: samp_data[66] (input port) ... u_sample_input.smp_data[66] hold

2. Second run, 6 threads (S06, S07)
===================================

All earlier layout runs had used 6 threads, so the Makefile's default was
pinned at 6 and the clean run repeated (29.9 minutes). It gave the same
figures as the first run, so the thread count was not the cause:

================  ==========================================================
Part              Result
================  ==========================================================
ulc_row (S06)     SIGNOFF PASS, 28 checks; setup +27.9 ps, hold +13.3 ps
ulc (S07)         SIGNOFF PASS, 30 checks; setup +70.9 ps, hold +10.7 ps
own checks        all pass but rule-report-ulc and flat-timing, as above
================  ==========================================================

3. Diagnosis
============

The top was last tuned (R07) on the partition grid of R06. The grid change
of commit 0c5b5db gives new partition views, the top's synthesis then comes
out slightly different (10,384 cells against 10,345) and so do its
placement and clock tree: the top's own registers now arrive at 312 to
329 ps at SS, after the partitions' (280 to 308 ps), where in R07 they came
first (238 to 254 ps against 260 to 283 ps). Port budgets count from the
mean arrival, so in flat timing the sample input registers, clocked late,
miss hold by 1.7 ps at FF; the top's own run, which sees the partitions as
macros, reads +10.7 ps. The same tree routes 0.63 um of one dl_clk trunk on
M4. Flat clock insertion (329 ps) and skew (48.9 ps) still meet their limits.

4. Next work
============

Balance the top's tree to the partitions' registers again (a target latency
at the partition pins, or useful skew on the top's leaves) and hold the
dl_clk trunks to M5, then run make signoff again. Both misses stand in
signoff/pending.
