====================================================================
Run record: release 4.0, part one, the first full pass of L4
====================================================================

.. sectnum::
   :suffix: .

Change
======

Release 3.0 (8f85d5e) is the five-lane product: LANES = 5, 28 SRAMs, a
335.88 x 167.94 um outline, signed off at 1.0 and 1.1 GHz. Release 4.0
adds L4, the same RTL built with ULC_LANES=4 (16 weight buffers, 24 SRAMs,
one subcarrier every 16 cycles, 62.5 M subcarriers/s at 1.0 GHz, latency
12) on its own smaller outline, signed off at 1.0 GHz only. This record
covers L4's first full pass: both levels to GDS, a whole sign-off run of
each, every own check, and the outline that the pass fixes. No RTL was
changed, and the five-lane product's layouts stay byte for byte those of
release 3.0.

One repository builds both products. The make variable LANES chooses the
product, and each level's sizes and places of a product are settings of
their own (flow/ulc_row/product/lanesN.tcl, flow/ulc/product/lanesN.tcl).
After that change the five-lane layouts were rebuilt at THREADS=6 in the
working build and gave the released final DEFs (af517d50, 913d629c).

Cell count and outline
======================

L4's first synthesis (build/ulc_row_l4, 1.0 ns) gave the partition 18,938
cells (3,088 registers, 18,934 by flavour: 21.3% LVT, 64.4% RVT, 14.3%
SLVT) against 25,044 of the five-lane partition at 0.909 ns; the top has
10,706 cells. The partition's floorplan counted 3,074.5 um2 of cells and
taps after the scan swap and 408.6 um2 of weight buffers (Specification,
section 15.2).

The outline was derived in this order:

1. The die's height must hold the bank stack (126.096 um) with strips of
   16 um north and south: H >= 158.1 um. H is twice the partition's die
   height plus the 11.88 um channel, and the partition's die is its core
   plus 2 x 1.08 um, so the core needs 70.95 um, 263 rows: 71.010 um.
2. The core's width at 54% from the scan netlist over 71.010 um is
   91.152 um (53.81%), a partition of 93.312 x 73.170 um (6,827.6 um2,
   8,401.9 um2 in the five-lane product).
3. H = 158.22 um and W = 2H = 316.44 um (50,066.6 um2, 56,408 um2 before).
   The spine is 129.816 um, and with the banks and channels as before the
   centre strip is 28.96 um (19.68 um before).

The first floorplan ran with the height alone set and gave the width;
both were then fixed (core_size), as the five-lane core is. The top's 753
signal pins are release 1.3's moved onto the new die by
scripts/pin_list.py --list (north and south pins 9.6 um west, west and
east pins 4.8 um south); the floorplan placed all of them with no pin by a
strap, and the floorplan checks of both levels passed.

Layouts
=======

R21 and R22 are make finish-ulc_row and finish-ulc LANES=4 THREADS=6 at
the content of fdcdb3e. The flow's figures are listed below (setup at SS,
hold at FF, in ps; the partition's flat figures are the top's flat timing
after its ECO round).

.. code-block:: text

   stage               partition (R21)          top (R22)
   placement           +48.0 / +27.8 (SS)       +18.1 / +33.5 (SS)
   clock tree          +33.1 / +15.0            +67.1 / +15.0
   global route        +18.2 / +14.6            +74.8 / +13.8
   routed, ECO round   +22.3 / +15.0            +77.6 / +12.4
   flat, func          +22.3 / +12.4            (same session)
   instances           23,648                   23,726
   utilization         58.73 % (routed)         76.34 %
   router violations   0                        0

The top's global route left 70 edges over their adjusted capacity (235 in
the five-lane top of R20), and detailed routing finished with no
violation at both levels. The first placement's worst setup groups (make
unit-paths-ulc_row LANES=4) are listed below. They are the groups that
bound the five-lane product at 0.909 ns, the expansion unit's products and
the lanes' partial products first.

.. code-block:: text

   worst ps  endpoints  endpoint group                   worst path from
   48.5      34         u_expansion.g_product.real_qi    u_expansion.operand_b
   49.2      17         g_lane.u_lane.part_qi_low        g_lane.u_lane.operand_sample
   52.9      18         g_lane.u_lane.part_qq_low        g_lane.u_lane.operand_sample
   53.1      31         g_lane.u_lane.product_i          g_lane.u_lane.part_qq_low
   57.9      27         u_expansion.g_product.real_qq    u_expansion.operand_b
   74.9      21         u_collector.psum_data            g_lane.u_lane.acc_i
   79.0      31         g_lane.u_lane.acc_q              g_lane.u_lane.acc_q
   131.5     12         psum_data (output port)          u_collector.psum_data

Sign-off runs
=============

S45 was the first whole run of ulc_row_l4. Every check passed but the
record, which asks for one run with --record; S46 repeated it with
--record, and S47 is ulc_l4 with --record after it. runs/S45-S47-l4.txt
holds excerpts.

.. code-block:: text

   run  configuration  checks  setup SS  hold FF  power       IR       verdict
   S45  ulc_row_l4     28      +28.8     +14.7    25.378 mW   0.207 %  SIGNOFF FAIL (record only)
   S46  ulc_row_l4     28      +28.8     +14.7    25.378 mW   0.207 %  SIGNOFF PASS
   S47  ulc_l4         29      +88.6     +10.1    126.933 mW  0.817 %  SIGNOFF PASS

The flow read the partition at +22.3 ps, and the sign-off timer +28.8 ps.
The top's hold at FF is +10.1 ps against +12.6 ps in the five-lane
product; flat timing reads +12.4 ps.

Own checks
==========

The own checks ran at LANES=4 on the layouts of R21 and R22 and the runs
S46 and S47 (make own-checks LANES=4), and again in the make signoff run of
S48 to S53 with the same figures. Each passed, with its bad case. Their
figures are listed below beside the five-lane product's at 1.0 GHz (S33,
S35 and the make signoff run of release 3.0).

.. code-block:: text

   figure                                   five-lane, 1.0 GHz   L4
   flat func setup SS / hold FF             +110.0 / +14.5       +22.3 / +12.4
   flat shift setup SS / hold FF            +334.5 / +14.5       +253.2 / +12.4
   boundary into partitions, setup / hold   +223.9 / +26.6       +247.8 / +19.8
   boundary out of partitions, setup / hold +179.1 / +71.8       +104.7 / +63.6
   flat clock insertion SS / FF             279.7 / 179.8 ps     295.9 / 189.1 ps
   flat clock skew SS / FF                  24.1 / 20.5 ps       34.6 / 22.9 ps
   gated wclk pins to their lane, partition 2.7-12.0 ps          4.5-10.9 ps
   gate enable setup SS (worst)             +334.1               +463.9
   write pins hold FF (worst)               +25.1                +22.2
   static IR, partition / top               0.229 / 0.596 %      0.207 / 0.817 %
   SLVT share, partition / top              14.15 / 8.8 %        15.76 / 5.80 %
   partition utilization, plan / routed     55.58 / 59.92 %      53.81 / 58.73 %
   widest plain channel                     11.874 um            11.838 um
   rule report (trunk, pad, M7)             0, 0, 0              0, 0, 0
   scan shift                               20 chains and 4      20 chains and 4
   partition chains                         4 x 946              4 x 772
   spare cells, partition                   390, 1.38 %          380, 1.72 %
   spare cells, top                         220, 1.30 %          260, 1.46 %
   farthest register, partition / top       12.6 / 20.9 um       12.8 / 21.1 um
   placed instances (4 x row + top)         130,185              106,391

Placed instances count components without taps, fill, decaps, spares and
macros. L4 routed about 106,400 instances against the 102,300 of the first
placement of release 1.0 (R01), as the plan expected.

Two own checks needed a change for L4. L4's clock tree puts a BUFx12f
between each write gate and its buffer's wclk pin, where the five-lane
tree drives wclk directly, so the gate-path check now follows up to four
clock buffers back to the gate. L4's die ends 8 nm beyond a reserved M7
line, where the router keeps no track, so the rule report and the
hand-off's track file count the reserved lines on the router's grid
(1,236); the five-lane reports are unchanged.

Power against the goals
=======================

The goals were written before S45 (Specification, section 15.5). The
measured figures by unit are compared below with the expected ones and
with release 3.0 at 1.0 GHz, in mW; flattened logic is split by the unit
that it feeds (scripts/power_split.py).

.. code-block:: text

   partition                     3.0 (S33)   L4 expected   L4 (S46)
   weight buffers                19.416      15.533        15.521
   lanes, registers              3.908       3.126         3.128
   lanes, flattened logic        6.124       4.899         4.688
   clock tree                    1.518       1.239         1.131
   collector                     1.218       0.792         0.385
   row buffer                    0.295       0.240         0.230
   expansion unit                0.218       0.177         0.172
   psum ports                    0.118       0.096         0.072
   sequencer and rest            0.064       0.064         0.046
   total                         32.885      26.17         25.378
   goal                          33.3                      26.6

   top's own share               3.0 (S35)   L4 expected   L4 (S47)
   factor banks and store        18.946      18.586        18.644
   clock tree                    1.019       1.019         1.228
   gain, psum adder, sample
   input, broadcast, outputs     4.774       3.879         4.308
   downlink, register port,
   sequencer, resets, leakage    1.272       1.272         1.248
   total                         26.000      24.76         25.41
   block                         157.540     131.16        126.933
   goal                          160.0       132.0

The partition came 0.79 mW under its expected figure, most of it in the
collector: at LANES = 4 its held-sum block is not generated, which the
derivation left in at 4/5. The top's own share came 0.65 mW over, within
the 0.69 mW left for its repair. The units at the layer outputs fell only
to 0.90 of their five-lane power against the 13/16 assumed (the gain's
registers and logic 2.24 mW against 2.43), and the top's clock tree drew
0.21 mW more. Both goals are met.

Survivors and coverage at LANES = 4
===================================

LANES = 4 elaborates other logic than LANES = 5: the collector's held-sum
block is not generated and mac_valid is constant in every lane. The
sign-off command's coverage reaches 100% of lines and branches at both
levels (161 and 52 in the partition, 548 and 232 at the top), with no
exclusion; the 7 lines and 4 branches fewer than at LANES = 5 are the
held-sum block, which the command does not count. Its mutant check passes
with 28 of 30 mutants caught in the partition (14 of 20 control mutants,
exactly the bar) and 30 of 30 at the top. The survivors and their
disposition are listed below.

.. code-block:: text

   survivor  level      change                                           disposition
   6         partition  lane 3's write gate ignores scan_mode            proved, formal-write_gate_l4
   18        partition  u_expansion.weight_valid stuck at 1              monitored bench, WRITE_UNEXPECTED
   97        partition  lane 2 issues every cycle                        proved, formal-lane_issue_l4
   99        partition  collector's psum gate open                       psum monitor, PSUM_HOLD
   101       partition  lane 1's write gate left open                    monitored bench, WRITE_CLOCK
   102       partition  operand_valid's reset value stuck at 1           monitored bench, WRITE_UNEXPECTED
   103       partition  lane 3's operand_valid without reset             proved, formal-lane_reset_l4
   107       partition  expansion pipeline clock always on               proved, formal-pipe_gate_l4
   96        top        data_valid_q's reset inverted                    monitored bench, FBC_VALID

Survivor 99 changes psum_data between takes, a port of the partition but
of no block port, since the top reads psum_data only with psum_valid. The
monitored bench now binds a psum monitor at every partition's pins, which
fails on a change of psum_layer or psum_data at an edge that does not set
psum_valid (Specification, section 2.3), and make gate-mutants adds a hand
mutant with that gate tied open, which the monitored bench must refuse at
both products. The four proofs run in make formal beside those of
LANES = 5, each with a bad case that make formal-bad shows refused; all
six proofs took 1,117 s, the bad cases 682 s. Survivors 6, 97, 103 and 107
change no output and cost only power, as a clock that should be gated
runs.

The monitored runs at LANES = 4 caught 29 of 30 mutants in the partition
(17 of 20 control mutants with the psum monitor) and 30 of 30 at the top.

make signoff on a clean clone
=============================

make signoff THREADS=6 on a clean clone of e4d3683 took 112.6 minutes:
both products' layouts in 417 s, the five-lane final DEFs equal to
released.sha256 (af517d50, 913d629c) and L4's to the working build's
(4cd5ae43, 278b5016), the three partition runs side by side and then the
three top runs, 4,236 s up to there, and the own checks of both products.
S48 to S53 gave SIGNOFF PASS with the record check, every figure equal to
S33 to S36, S46 and S47, and both products' own checks passed
("signoff: every level of both products passed").
runs/S48-S53-l4-make-signoff.txt holds excerpts. After it, the psum
monitor joined the monitored bench; make monitored-design-bad,
bench-monitors and gate-mutants were run again at both products in the
working build and passed.

CI
==

CI runs L4's lock, design, bench, coverage and mutants at both levels
after the five-lane runs in the same groups, L4's partition flow to
placement with its SDC match, floorplan check and equivalence, the L4
top's synthesis and floorplan check, and early sign-off of both L4 levels
in a group of its own. .ci/run with an empty HOME on a fresh clone passed
its 29 steps on d34ed7a in 9 min 56 s (about 6 minutes before L4). The
longest steps are the monitored bench (415 s), the five-lane partition's
bench, coverage and mutants (306 s) and L4's (266 s).

What failed on the way
======================

1. S45 failed only its record check, since runs/signoff.csv had no row
   for the new configuration; S46 and S47 ran with --record.
2. The first CI run with L4 (10 min 57 s) failed own-checks-bad: the new
   bad case of the gate-path check read the five-lane partition's
   sign-off run, which CI does not have. It now runs with the own checks
   after sign-off (gate-paths-product-bad, e4d3683).
3. The gate-path check first stopped on L4 at the clock buffer between
   each write gate and its wclk pin, and the rule report counted 1,237
   reserved lines against 1,236 in the layout (section 5).
4. The first five-lane own checks after the product change found that
   the equivalence check and the floorplan bad case depended on layout
   targets and would rebuild a five-lane stage; they now read the
   layouts as they stand and fail when a file is missing.

Open and weak
=============

- The top's IR drop rose from 0.596 to 0.817% (limit 1.5%) although its
  partitions draw less. The worst points lie at the south-west corner of
  the downlink region; the cause was not traced.
- The top's sign-off hold at FF is +10.1 ps (+12.6 ps in the five-lane
  product) and flat hold +12.4 ps.
- The gate mutant that moves lane 0's gate to lane 1's enable cannot
  fail at four lanes, where every lane's write enable equals weight_valid;
  L4's gate mutants are the open and the shut gate.
- The top's abstract leaves the strip at the last reserved line
  (x = 316.432 um) open, though the router keeps no track there.
- The GDS files hold their write time, so a rebuilt GDS differs from an
  earlier one in its time stamps; the five-lane comparison reads the final
  DEFs.
- Carried from release 3.0: the sign-off command's own bench and mutant
  runs go without the monitors; no fault count or test generator on the
  netlists; SRAM-based figures are estimates; the sign-off DRC reads
  sampled windows.
