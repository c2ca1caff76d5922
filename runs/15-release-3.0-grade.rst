=====================================================
Run record: release 3.0, a 1.1 GHz speed grade
=====================================================

.. sectnum::
   :suffix: .

Change
======

Release 2.0 signs off at 1.0 GHz with +54.0 ps of setup slack in the
partition (S27), +84.4 ps at the top (S28) and +43.5 ps in flat timing,
after the partition's setup repair margin went from 10 to 40 ps for a
28 ps difference between the flat and the partition timer that was never
traced. Release 3.0 closes the same block at 1.1 GHz (0.909 ns) on one new
mask set and signs the one layout of each level off at two grades: the
specification's 1.0 GHz grade (configurations ulc_row and ulc) and the
1.1 GHz grade (ulc_row_1100 and ulc_1100). Function, ports, registers,
schedule, outline, macro places, pin places and floorplan are those of
release 2.0, and the RTL is release 2.0's: every path closed by the
constraints and the flow, so no RTL change was made.

The locked limits of the 1.1 GHz grade differ from the 1.0 GHz ones only in
clk's func-mode period. Each grade has its own func constraints and design
description, written by scripts/grade.py from the 1.0 GHz files and
differing only in clk's period; both levels are synthesized, placed and
repaired on the 0.909 ns set (Specification, section 14.1).

Timer difference, traced
========================

The difference was reproduced on the release 2.0 layout (the build of S27
and S28), on lane 3's path from acc_i[0] to acc_i[39] at SS, in two
sessions of the layout tool: the partition alone, opened as the flow's
finish stage opens it, and the flat session of the Makefile's flat timing
(copy u_row2). Both read the same 15 SS Liberty files in the same order
(AO, INVBUF, OA, SEQ and SIMPLE of RVT, LVT and SLVT, releases 211120,
INVBUF 220122, SEQ 220123) with the fakeregfile view; the flat session
adds the two fakeram views. Both apply derates of 0.95/1.05 to cells and
nets, and capture minus launch plus reconvergence pessimism is 994.02 ps
in both. The first 22 stages agree to 0.00 ps. The stages that differ are
listed below (slew in ps, load in fF, delays in ps after the 1.05 derate;
"term" is the tool's joint-input delay before derate).

.. code-block:: text

   stage            cell        slew in alone/flat  load  table  term alone/flat  alone  flat
   _30587_ A>CON    FAx1_SL     53.78 / 53.78       1.56    -      - / -          34.50  34.50
   _30591_ CI>CON   FAx1_SL     63.57 / 63.57       1.90  30.57    - / 7.68       32.10  40.16
   _30592_ A>CON    FAx1_SL     53.57 / 55.56       1.53  24.07    - / 7.69       34.26  41.55
   _30596_ CI>CON   FAx1_SL     63.11 / 65.83       1.48  27.93    - / 7.68       28.98  37.39
   _30597_ CI>CON   FAx1_L      49.13 / 51.12       1.55  35.06  6.81 / 7.01     50.02  50.67
   _30599_ A>Y      XOR2x1_L    69.97 / 70.50       0.61    -      - / -          31.37  31.44

   slack                                                                         +68.75 +44.27

The term is the tool's delay for gate inputs that switch together, given
to a share of gates drawn by instance path (tools/logs/joint_inputs.txt
holds one stage's delay calculation from both sessions). Put under a
one-instance wrapper with only its instance name changed, the partition
read +52.87 ps as u_row0, +44.27 ps as u_row1 and u_row2 and +75.70 ps as
u_row3, each equal to the flat copy of that name. With the term off, flat
and alone agree within 0.01 ps on every register endpoint of all four
copies at SS and FF; with it on, the flat copies read from 38.25 ps worse
(u_row0 g_lane[1].acc_q[39]) to 45.65 ps better than the partition alone.
Libraries (one SS release of SIMPLE RVT exists), derates, reconvergence
pessimism, the clock pin's slew, parasitics (the same pi models, and the
term without any SPEF too) and the netlist were ruled out.

The sign-off timer has no such term. On the same layout it read every
register endpoint under 100 ps 3.65 ps or more better than the flow with
the term off (worst +54.0 ps against +48.3 ps), and hold at FF up to
5.77 ps below the flow. The cause therefore lies in the layout tool, not in
the sign-off command, and no 'tool:' row is needed.

Fix at the cause: a hook of the tool layer turns the term off in every
layout session (b2ce0f2), flat timing included (46553f3). The partition's
setup repair margin is then set from the remaining figures: 6.1 ps of
drift from the tree's estimate to the routed extraction (release 2.0,
+50.8 to +44.7 ps) and 0.01 ps between flat and partition, rounded up to
10 ps. Hold keeps 15 ps, which covers the 5.77 ps by which sign-off reads
hold below the flow. With the term on, the first 0.909 ns partition read
+47.3 ps alone and +15.8 ps flat (R14, R15); with it off the final layouts
read +19.0 ps in both (R16, R18).

Partition port budgets
======================

The 1.0 ns split (inputs 550 ps, psum_* 600 ps) came from estimates. The
split for 0.909 ns is taken from the release 2.0 flat paths at SS
(Specification, section 14.3): the top used 353.6 (smp_*), 369.3 (seq_*),
456 (fbc_*) and 607.5 ps (rst_n) from its register to the partition pin,
and 606.5 ps from psum_* to its adder register; the partition used 162 to
176 ps behind its inputs and 234 ps in front of psum_*. The budgets hold
at both grades: smp_*, seq_*, fbc_* 560 ps, rst_n 640 ps, row_id 100 ps
(tied at the top by a tie cell beside each pin), psum_* 620 ps. Two first
choices failed on the way (section 8).

Closure at 0.909 ns
===================

Runs R11 to R20 are in the run table; R19 and R20 are the layouts of S33
to S36. Worst setup slack at SS by register group, from make
unit-paths-ulc_row (the group is the register's name with its lane and bit
indices taken out), in ps:

.. code-block:: text

   group (worst path from)                           R11 place  R12 place  R16 final  R19 final
   u_expansion.operand_a/b (row_id, then scan_in)    -20.6      above +64  above +150 +146.3
   u_expansion.g_product.real_qi (operand_a/b)        -0.8      +24.0      +19.0      +19.0
   g_lane.u_lane.product_i (part_*_low)               -5.3      +40.3      +30.9      +30.9
   g_lane.u_lane.part_qq_low (operand_sample)         -4.6      +32.9      +27.0      +27.0
   g_lane.u_lane.part_qi_high (operand_sample)        +16.3     +40.0      +20.7      +20.7
   g_lane.u_lane.acc_q (acc_q, the loop)              +6.4      +34.0      +21.5      +21.5
   g_lane.u_lane.acc_i (product_i, acc_i)             +7.9      +44.3      +23.6      +23.6
   u_collector.psum_data (layer)                      +10.8     +40.5      +21.0      +21.0
   row buffer clock gates (smp_we, smp_hi)            +80.4     above +64  above +150 +66.2

R11 and R12 are placements (ideal clocks, no timing repair yet); R16 and
R19 are routed and repaired to the 10 ps margin, R19 with the ECO round
that repairs the scan enable's tree (section 8). "Above" marks a group that
the report's list, cut at that slack, did not show. The expansion unit's
multiplier (real_qi) and the MAC lanes' partial products and accumulator
loop, with its select, close by sizing, buffering and SLVT within one
cycle, so neither was restructured. R13 (inputs at 640 ps, term on,
40 ps margin) missed by 13.1 ps on smp_we into the row buffer's clock gate
enable, which set the input budgets by group.

The top's groups on the final layout (R20, make unit-paths-ulc): the
register file's early_count +41.7, the gain multiply (u_gain.u_multiply_i
and _q row_q) +46.8 and +52.4, lay_data +57.9, the four-way adder from
psum_* (u_psum_adder.sum_q and sum_i) +87.2 and +94.7, samp_valid into the
sequencer +91.4, samp_sos into the sample input's ready +100.3 ps.

Cost of the closure, against release 2.0 (S27, S28):

.. code-block:: text

   figure                          release 2.0     release 3.0 (S33, S35)
   partition SLVT share            12.2 %          14.15 %
   top SLVT share                  4.7 %           8.8 %
   partition cells (synthesis)     23,933          25,039

Power at both grades
====================

The goals were written into the four configurations (76d64a0) before the
first sign-off run of a 3.0 layout (Specification, section 14.7). make
power-table-<config> on the working build's sign-off runs (S33 to S36),
test=workload at TT, in mW; release 2.0 is S25 and S26. Every table
rebuilds its run's power_mw to 0.000 mW. All of it rests on the SRAMs'
typical-only power models and is an estimate.

Partition (ulc_row and ulc_row_1100):

.. code-block:: text

   group                  release 2.0 (S25)   3.0, 1.0 GHz (S33)   3.0, 1.1 GHz (S34)
                          int    sw    total  int    sw    total   int    sw    total
   weight buffers (5)     13.724 0.034 19.403 13.724 0.048 19.416  15.097 0.052 20.794
   clock tree              0.705 0.918  1.623  0.685 0.913  1.597   0.752 1.002  1.754
   sequential              3.811 0.836  4.647  3.815 0.830  4.645   4.188 0.911  5.098
   combinational           2.680 4.314  6.994  2.886 4.293  7.179   3.166 4.711  7.877
   leakage (std cells)       -     -    0.041    -     -    0.048     -     -    0.048
   total                  20.920 6.103 32.708 21.110 6.083 32.885  23.203 6.675 35.571

   unit          2.0     3.0 1.0 GHz  3.0 1.1 GHz
   g_lane[0..4]  4.64-4.67  4.65-4.68  5.00-5.04
   u_collector   0.629   0.609        0.669
   u_buffer      0.115   0.116        0.127
   u_expansion   0.082   0.084        0.092
   (level)       8.591   8.739        9.587

Top (ulc and ulc_1100):

.. code-block:: text

   group                  release 2.0 (S26)   3.0, 1.0 GHz (S35)   3.0, 1.1 GHz (S36)
   partitions (4)         130.832             131.540              142.283
   factor banks (8)        18.640              18.641               18.799
   clock tree               1.106               1.019                1.104
   sequential               2.419               2.425                2.622
   combinational            3.937               3.901                4.200
   leakage (std cells)      0.012               0.015                0.015
   total                  156.945             157.540              169.022

Against the goals (expected: release 2.0's figures at 1.0 GHz, the
derivation of section 14.7 of the Specification at 1.1 GHz):

.. code-block:: text

   level      grade     expected   goal       measured
   ulc_row    1.0 GHz   32.71      <= 33.3    32.885 (S33)
   ulc        1.0 GHz   156.9      <= 160.0   157.540 (S35)
   ulc_row    1.1 GHz   35.4       <= 36.0    35.571 (S34)
   ulc        1.1 GHz   168.6      <= 172.0   169.022 (S36)

The repair for 0.909 ns cost each partition 0.185 mW of combinational
power at 1.0 GHz (7.179 against 6.994 mW), 0.18 mW in all, within the
0.59 mW allowance. At 1.1 GHz every clock-driven and switching figure
scales by 1.10 (buffers' internal 15.097 = 13.724 x 1.100, combinational
7.877 = 7.179 x 1.097), as the goal's derivation assumed; the partition
draws 0.17 mW above the 35.4 mW expected, and the top 0.4 mW above 168.6.
The next largest groups are those of release 2.0 (its run record, section
3), with the same decision on each: the weight buffers' read clocks stay
free-running (finding 18), and no other group shows a saving worth a mask
change.

Sign-off runs
=============

S31 and S32 were the first sign-off runs of the partition at both grades,
on the layout of 46553f3 (final DEF not kept). Both failed only electrical
and the record: 11 inverters of the scan enable's tree saw 354 ps of slew
at SS against 320 ps (section 8). S33 to S36 are make signoff THREADS=6
SIGNOFF_FLAGS=--record in the working build at 0174ecc, which rebuilt both
levels from synthesis (final DEFs af517d50 and 913d629c) and wrote
runs/signoff.csv; every one passed. runs/S31-S36-release-3.0.txt holds
excerpts.

.. code-block:: text

   run  configuration  grade     checks  setup SS  hold FF  power      IR      verdict
   S33  ulc_row        1.0 GHz   28      +117.2    +14.7    32.885 mW  0.229 % SIGNOFF PASS
   S34  ulc_row_1100   1.1 GHz   28      +26.2     +14.7    35.571 mW  0.251 % SIGNOFF PASS
   S35  ulc            1.0 GHz   29      +138.0    +12.6    157.540 mW 0.596 % SIGNOFF PASS
   S36  ulc_1100       1.1 GHz   29      +47.0     +12.6    169.022 mW 0.605 % SIGNOFF PASS

The flow read the partition at +19.0 ps at 0.909 ns; the sign-off timer
read +26.2 ps, 7.2 ps better, as the trace led to expect (section 2).

Timing, clock and layout at both grades
=======================================

Sign-off figures are the command's (S27, S28 for release 2.0; S33 to S36
for release 3.0); flat figures are make signoff's own checks on the final
netlists and SPEF of both levels (the flow's timer, now without the
joint-input term), the boundary rows from make flat-timing at 8f85d5e on
the same layouts; setup at SS, hold at FF, in ps.

.. code-block:: text

   figure                                  release 2.0       3.0, 1.0 GHz      3.0, 1.1 GHz
   partition sign-off setup / hold         +54.0 / +14.3     +117.2 / +14.7    +26.2 / +14.7
   top sign-off setup / hold               +84.4 / +15.0     +138.0 / +12.6    +47.0 / +12.6
   flat timing func setup / hold           +43.5 / +14.8     +110.0 / +14.5    +19.0 / +14.5
   flat timing shift setup / hold          +206.1 / +14.8    +334.5 / +14.5    (shift only)
   boundary into partitions, setup / hold  (not listed)      +223.9 / +26.6    +132.9 / +26.6
   boundary out of partitions, setup/hold  (not listed)      +179.1 / +71.8    +88.1 / +71.8
   flat clock insertion SS / FF            277.0 / 182.6     279.7 / 179.8     the same
   flat clock skew SS / FF                 22.5 / 25.4       24.1 / 20.5       the same
   gated wclk pins to their lane, flat     4.5-9.3 (SS)      3.4-10.5 SS, 2.5-9.0 FF
   gated wclk pins, partition run (SS)     4.7-9.9           2.7-12.0          2.7-12.0
   gate enable setup SS (worst)            +233.6            +334.1            +243.1
   write pins hold FF (worst)              +23.5             +25.1             +25.1
   static IR, partition (worst rail)       0.24 %            0.229 %           0.251 %
   static IR, top (worst rail)             0.55 %            0.596 %           0.605 %
   SLVT share, partition / top             12.2 / 4.7 %      14.15 / 8.8 %     the same
   partition utilization, plan / routed    54.13 / 58.75 %   55.58 / 59.92 %   the same
   widest plain channel                    11.874 um         11.874 um         the same
   rule report (trunk, pad, M7)            0, 0, 0           0, 0, 0           the same
   spare cells, partition                  430, 1.56 %       390, 1.38 %       the same
   farthest register, partition / top      12.4 / 20.4 um    12.6 / 20.9 um    the same
   spare cells, top                        230, 1.34 %       220, 1.30 %       the same

The partition's planned utilization rose from 54.13 to 55.58 % because
synthesis at 0.909 ns gives 1,106 more cells (25,039 against 23,933); it
stays within the specification's 54 +- 2 %. The partition registers' mean
clock arrival lies +0.4, +1.1 and +1.6 ps from the view's midpoint at SS,
TT and FF, which the top's balance now takes (finding 24). In the final
top (R20) the tree left the partitions 2.2 to 3.0 ps ahead of the top's
registers at SS and 9.4 to 10.4 ps behind them at FF (7.5 to 11.0 ps behind
at FF once routed), inside the former trail limit of 10 ps; the raise to
15 ps was needed only for the tree of R17. Hold at FF is +14.5 ps flat.

What failed on the way
======================

1. The first placement at 0.909 ns (R11) read -25.5 ps: row_id, tied at
   the top, was timed at the inputs' 640 ps budget, and synthesis relaxed
   its timing of the whole clock for those paths. row_id now has 100 ps.
2. The first partition layout (R13, inputs at 640 ps, term on, 40 ps
   margin) missed by 13.1 ps on smp_we into the row buffer's clock gate
   enable. The input budgets were split by group (2a35a4c). Its views stage
   then stopped on all_fanout, which the layout tool names otherwise; a
   hook of the tool layer gives the SDC name (712f498).
3. The top on that partition (R15, term on) read +15.8 ps flat against
   the partition's own +47.3 ps, the trace's effect on a new layout.
4. With the term off and the 10 ps margin, the top's tree (R17) stopped on
   its balance: u_row2 trailed the top's registers by 10.8 ps against a
   limit of 10 ps. The limit is now 15 ps (46553f3).
5. The first sign-off runs of the partition (S31, S32) failed electrical:
   11 inverters of the scan enable's tree at 354 ps of slew. The flow's
   limit report and repairs run under the func constraints, which hold
   scan_en by case analysis, so that tree had no slew in any session after
   placement; freed, the flow read 363 ps. The ECO round now checks and
   repairs limits with the test ports free (0174ecc); S33 and S34 pass.
6. make unit-paths first read routed stages without annotating the
   extraction for timing and showed the partition 23 ps better than its
   finish report; it now reads extracted parasitics for timing.
7. The grade files' bad case edited the partition's 640 ps input line,
   which the budget split removed, so the stale copy stayed as written; it
   now changes the setup uncertainty (f12c30d).
8. The gate-paths report of make signoff joined the two configurations'
   lines with a stray pipe, so the own check failed in the working build
   although both grades' gate runs passed (fixed in 7f84cf8).

Old releases
============

make old-releases (87b97f6, 630 s) rebuilt the six layouts of releases 1.0
to 1.3 from the release 1.3 tree and both layouts of release 2.0 from its
own commit, each at THREADS=6, and every final DEF kept its released sum:
895b03d2, ab2a1d93, be0df315, 3198b014, 37a61a39, c85ca37a, 2ee8bd55,
6cfe81f2 (build/releases/sums.rpt). The comparison is now
scripts/release_sums.py, whose bad cases run in CI.

Release runs
============

One clean clone of 8f85d5e with an empty build folder:

- make signoff THREADS=6 (59.2 min): both levels from synthesis to GDS,
  final DEFs af517d50 and 913d629c, byte for byte those of the working
  build; SIGNOFF PASS for ulc_row (S37, 29 checks, the record included)
  and ulc_row_1100 (S38, 29) side by side, then ulc (S39, 30) and
  ulc_1100 (S40, 30); every own check passed with its bad case ("own-checks:
  all passed", "signoff: every level passed"). Every figure of the four
  reports equals that of S33 to S36.
- make handoff: 25 files of the 3.0 views of both levels, the func
  constraints of both grades among them, with both rule reports; the
  manifest names commit 8f85d5e and a clean work tree.
- signoff run --release, -j 7 a run: ulc_row (S41) and ulc_row_1100 (S42)
  side by side, 20 minutes, then ulc (S43) and ulc_1100 (S44) side by side,
  23 minutes. Every one gave SIGNOFF PASS with the record check (16/16 and
  18/18 items). runs/S37-S44-release-3.0.txt holds excerpts.

Open and weak
=============

- The joint-input term is off in every layout session. The flow's timer
  then agrees with itself across the hierarchy and with the sign-off
  timer, which has no such term. Whether the effect is real on these cells
  was not simulated; the release 1.2 record found +2.1 ps by circuit
  simulation on one AO331 cell where the tool gave +4.7 ps.
- No useful skew is used, so the port-register balance of finding 24 has
  been exercised only at offsets of +0.4 to +1.6 ps.
- The top's balance trail limit is now 15 ps. The final tree stays inside
  10 ps, but the tree of R17 trailed by 17.9 ps at FF and 6.0 ps at SS. A
  trail is held by the top's repair and checked by flat timing (hold
  +14.5 ps flat on the final layouts).
- The top's sign-off hold at FF fell from +15.0 to +12.6 ps.
- Carried from release 2.0: the sign-off command's own bench and mutant
  runs go without the monitors (survivors 19, 99, 104, 106, 109 in the
  partition and 96 at the top; 99 and 106 with the monitors, both proved by
  make formal); no fault count or test generator on the netlists; the
  write monitor pairs edges by simulation time; make gate-mutants covers
  the partition only; SRAM-based figures are estimates; the sign-off DRC
  reads sampled windows.
- No locked limit was found to misstate the requirements, and no item of
  the sign-off command needed a 'tool:' row.

Review of the change after the release
======================================

The change since release 2.0 was read again (git diff against 4077076).
Left as it is, and listed here:

- The partition's views stage parses a register's clock arrival with its
  own small procedure (midway between early and late), beside the late
  arrivals of flow/ulc_row/session.tcl and the top's parser in
  flow/ulc/clock.tcl. Folding them together would rerun the views of the
  released layout for no change of figure.
- with_test_ports_free restores scan_en and scan_mode to 0, the value of
  the func constraints that the flow reads; it serves no other mode.
- The repeated blocks in tb/ulc_tb.sv (the locked bench) and the
  same-shape assertions of model/test_ulc_model.py are those of release
  2.0; release 3.0 changes neither file.
- The ECO round's limit check counts violators of slew and load only;
  fanout has no limit in the kit's Liberty or the constraints.
