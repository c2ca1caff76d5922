=====================================
Run record: first placement and LANES
=====================================

1. Purpose
==========

The first placement of both levels counts placed instances at LANES = 4 and
LANES = 5, so that LANES can be set to the value whose total comes nearest the
120,000 instances of the specification. Runs R01 to R03 of the run table.

2. Figures
==========

Each level was synthesized at the slow corner and placed with its scan
flip-flops, taps and placement padding, with ideal clocks and estimated wires.
The table below gives the placed standard cells, buffers and clock gates
included, taps left out.

==================  ==========  ==========
Level               LANES = 4   LANES = 5
==================  ==========  ==========
ulc_row             20,576      25,806
ulc (top)           19,996      19,334
4 x ulc_row + ulc   102,300     122,558
SRAMs               24          28
==================  ==========  ==========

With taps the totals are 112,510 and 133,356. The sign-off command's
placed-cell figure leaves taps out, and so does this choice.

Placed timing at SS, 1.0 GHz:

=====  ========  =========  ========  =======  ===========================
Run    Level     LANES      WNS (ps)  TNS      Hold (ps)
=====  ========  =========  ========  =======  ===========================
R01    ulc_row   4          +34.2     0        +29.6
R02    ulc_row   5          +36.7     0        +27.6
R03    ulc       5          +22.0     0        +35.9
=====  ========  =========  ========  =======  ===========================

3. Decision
===========

LANES = 5: its total lies 2% above 120,000, against 15% below at LANES = 4.
The weight buffers then stand in columns of 3 and 2 (50.4 um tall), a
subcarrier takes 13 cycles (76.9 M subcarriers/s) and the shortest group
leaves 156 cycles for an expansion that takes about 40. rtl/ulc_pkg.sv
defaults to 5 from commit a458cff; LANES = 4 still builds and simulates
(tb/lanes4.f).

4. Notes
========

8,136 of the top's cells at R03 are buffers that timing-driven placement put
on long nets across the spine. The psum path from the partitions into the
four-way adder is the worst top path (+22 ps): partition clock-to-output
194 ps, about 100 um of wire with four buffers 233 ps, compression 75 ps and
the final adder. It is read again after the clock tree.
