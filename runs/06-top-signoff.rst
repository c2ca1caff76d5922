=================================
Run record: first sign-off of ulc
=================================

1. Run
======

S03 is the first whole sign-off run of the top, on the layout of R07 (commit
91e6df9) and the partition of R06, recorded with --record. It took 11.5
minutes. Its verdict lines are in runs/S03-ulc-signoff.txt.

2. Result
=========

27 checks passed, among them bench, coverage, mutants, gatesim (22 items),
equiv, rtl, crossings (5 items), slack (42 items, both modes, SS and FF),
clocks, electrical, power (209.8 mW with the partitions), ir, lvs, levels and
goals (latency, throughput, aspect 2.000). Two failed:

.. code-block:: text

   FAIL  structure  fail unread_input: 10 unread inputs not listed under [[allow]]: reg_wdata[22] ...
   FAIL  drc        fail rule/M4.W.3: 660 of 'M4 vertical width may not be an even integer multiple
                    of its minimum width' at (6.58, 127.49) in ulc ... stock blocks have none

Figures: setup slack +83.1 ps, hold slack +9.0 ps, 10,345 synthesized cells,
die 56,408 um2.

3. Diagnosis
============

* structure: the register map uses write data bits 21:0 and the interface
  states that unlisted bits ignore writes, so synthesis keeps no flip-flop for
  reg_wdata[31:22]. They are now listed under [[allow]] with that reason.
* drc: every marker lies over the partitions' weight-buffer columns
  (x 0 to 10 um and 240 to 339 um of the top). They come from the partition
  grid of R06, whose 0.216 um M5 straps take the kit's wide V4 via; the
  partition's own run passed DRC only because its sampled windows never fell
  on the buffer columns. The partition grid is being changed at that via.
