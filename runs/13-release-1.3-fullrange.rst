====================================================
Run record: release 1.3, OPTIONS.FULL_RANGE in metal
====================================================

.. sectnum::
   :suffix: .

Change
======

Release 1.1 made the layer samples saturate to [-32767, 32767]. Some
equalizers that take the block's output expect the two's-complement range
of release 1.0, so release 1.3 adds OPTIONS at register address 0x06, until
now unmapped: bit 0, FULL_RANGE, read and write, reset 0 by rst_n. With
FULL_RANGE = 0 the layer samples saturate as in 1.1; with FULL_RANGE = 1 a
result of -32768 or less leaves as 0x8000, as in 1.0. I and Q of one sample
use one setting. The Phlogopite-ULC Interface gives the register, the
ranges, the resets and the change in traffic (sections 4, 5.2, 7 and 8),
and the Phlogopite-ULC Specification the logic and the ECO (sections 1.5,
12.4 to 12.6).

The change is built in metal alone from 16 of the top's release 1.2 spare
cells, on the routed release 1.2 top. The partition is the release 1.2
partition. rtl/, model/, tb/ and the scripts of releases 1.0 to 1.2 are
unchanged: the RTL, model and bench changes are patches in eco/
(fullrange-rtl.patch, fullrange-model.patch, fullrange-bench.patch,
fullrange-xcheck.patch) that make applies after the 1.1 patches to a copy
in build/ulc_fullrange/src (make fullrange-source). The final DEFs of
releases 1.0 to 1.2 keep their checksums (section 9).

The findings of the release 1.3 design review and what covers each are
listed in the Phlogopite-ULC Design Review, section 2.

Gate site and its timing before the first run
=============================================

The release 1.1 cone of bit 0 in each half computes
D0 | (D15 & ~(D14 | ... | D1)), and only forcing its any_high or any_low
term to 1 suppresses the correction. The site is pin C of each half's
any_high gate (symsat_i_any_high, symsat_q_any_high, NAND3), which carries
D15: an inverter on D15 and a NOR2 with FULL_RANGE take its place, from
clusters 02 and 04 beside the layer registers. The netlist has no net of
D15's inverse (D15 is an AND2 of the sign term and the layer register's
keep), so both cells are needed.

Before the stage was first run, the candidate was timed in both timers on
the release 1.2 top (make fullrange-probe and
eco/fullrange_signoff_paths.tcl):

- The flow's timer (the layout tool, the timer of flat timing): the
  stage's connections were made in the 1.2 database, the changed nets
  were routed globally, and every net was estimated from the global route;
  the same estimate of the unchanged 1.2 top gives the change, which is
  added to the 1.2 figure of the flow's own extraction.
- The sign-off timer: the open timer on the inputs of the 1.2 top's
  sign-off run (its layout, libraries, extraction and effective
  constraints, one corner a session) gives the 1.2 figure, and the flow's
  change is added to it.

The probe's report:

.. code-block:: text

   1.2, global route, bit 0 setup slow / hold fast   5.9 / 80.8 ps
   1.2, global route, bit 15 setup slow / hold fast 301.8 / 81.7 ps
   1.2, global route, bit 16 setup slow / hold fast   9.3 / 82.9 ps
   1.2, global route, bit 31 setup slow / hold fast 298.9 / 83.7 ps
   1.2, global route, through symsat_i_any_high/C        283.0 ps
   1.2, global route, through symsat_q_any_high/C        280.2 ps
   candidate, global route, bit 0 setup slow / hold fast   5.1 / 80.8 ps
   candidate, global route, bit 15 setup slow / hold fast 302.2 / 81.5 ps
   candidate, global route, bit 16 setup slow / hold fast   8.7 / 82.9 ps
   candidate, global route, bit 31 setup slow / hold fast 300.8 / 82.7 ps
   candidate, global route, through symsat_i_any_high/C        238.1 ps
   candidate, global route, through symsat_q_any_high/C        241.3 ps
   candidate, global route, FULL_RANGE max slow into / from 669.2 / 639.4 ps
   candidate, global route, FULL_RANGE min fast into / from  23.0 / 23.0 ps

Setup at SS, in ps:

=============================  =========  ==========  ==========  =========  ===========
Path                           flow, 1.2  flow, est.  change      sign-off,  sign-off,
                               (extr.)    candidate               1.2        est.
=============================  =========  ==========  ==========  =========  ===========
lay_data bit 0                 +7.9       +7.1        -0.8        +23.5      +22.7
lay_data bit 15                +305.5     +305.9      +0.4        +318.6     +319.0
lay_data bit 16                +14.8      +14.2       -0.6        +25.0      +24.4
lay_data bit 31                +308.5     +310.4      +1.9        +319.3     +321.2
through I any_high pin C       +287.9     +243.0      -44.9       +300.6     +255.7
through Q any_high pin C       +291.0     +252.1      -38.9       +301.5     +262.6
=============================  =========  ==========  ==========  =========  ===========

D15 reaches pin C 280 ps before the other inputs need it, so the two cells
and about 30 um of wire cost 39 to 45 ps there and leave bits 0 and 16 with
their own, unchanged worst paths (the 0.6 to 0.8 ps is the extra load and
coupling nearby). The flow's timer stays above 0 ps, so the site was taken
and the plan's fallback (a multiplexer after the layer register) was not
needed; every output still comes from a flip-flop. Hold at FF into bits 0
and 16 stays about +80 ps, and the new register's own paths had +23.0 ps of
hold and over +600 ps of setup in the estimate.

ECO stage and goals
===================

eco/fullrange.tcl (make eco-ulc_fullrange, after make finish-ulc_spare)
reads build/ulc_spare/final.odb and uses exactly the spares of
eco/fullrange_spares.txt, each with the net its output drives:

- cluster 07 (beside u_reg_file): the flip-flop (QN holds ~FULL_RANGE), the
  AOI22 that drives its D, the OAI21 of the load term, its inverter and a
  NAND2 of the write and the low address decode; cluster 08: a NAND2 of
  the high address decode; cluster 03: a NAND2 of write data bit 0 and the
  core reset; cluster 06: the inverter that gives FULL_RANGE; cluster 20:
  the read-back (NAND2, inverter, OAI21 into read data bit 0); cluster 17:
  a buffer halfway south; clusters 02 and 04: the inverter and NOR2 at each
  half's bit 15.
- The start nets are found by their function: for each, a Boolean
  function of named registers and ports, evaluated as truth tables from
  the cells' Liberty functions over the cones forward of those registers.
  The release 1.2 top gave: addr[7:4] = 0 _03744_ (1 found), ~addr[3]
  _00196_ (1), addr[2:0] = 6 _03799_ (1), the write strobe _03930_ (1), the
  core reset _03059_ (10 found; within 30 um of its spare, the one whose
  wire keeps to M4), write data bit 0 _03934_ (2), read data bit 0
  _03763_ (the capture cell's input whose cone holds CTRL.ENABLE), and the
  clock leaf clknet_leaf_10_clk (the nearest of u_reg_file's 18).
- The spares' tie connections are cut, their outputs get new nets, and
  three start pins move: pin C of each any_high gate and input A1 of the
  capture cell of u_reg_port.access_rdata_q[0].

The goals were derived before the first run from the connections alone:
no cell is added, removed, resized or moved, and a net is routed anew if
it is new (the 16 spare outputs), if it is a tie net of a cluster used
(02, 03, 04, 06, 07, 08, 17, 20: 8 nets), or if it is a start net that
gains or loses a pin (the four decode and write nets, the core reset,
write data bit 0, the clock leaf, read data bit 0 and each half's bit 15:
10 nets), 34 in all. signoff/ulc_fullrange.toml sets cells_added,
cells_removed, cells_resized and cells_moved to 0 and nets_rerouted to 34,
and keeps ports, pins, pin_order, outline, placement, base_layers and
clock_tree against build/ulc_spare/final.def, with spare_c07_dff excepted
because its clock pin joins clknet_leaf_10_clk.

The stage routes the 34 nets with every other net's wire fixed and the 34
held to M2-M4, and stops if another net's wire, any cell's master, place or
orientation, or the fill changed, or if timing missed (no repair is
scripted, since it would add cells). Its report (make, working build):

.. code-block:: text

   spares used                            16
   nets routed anew                       34
   changed nets held to                M2-M4
   other nets rerouted                     0
   cells changed                           0
   corners that missed                     0
   router violations                       0
   antenna violations                      0

The spare map of the 1.3 top (make spare-map-fullrange, with
--used eco/fullrange_spares.txt) marks each of the 16 spares with the net
that it drives, accepts exactly these off their tie nets, and lists the
spares left by kind:

.. code-block:: text

   Kind     Cells   Used  Unused
   nand2       23      4      19
   nor2        23      2      21
   inv         23      5      18
   buf         23      1      22
   aoi21       23      0      23
   oai21       23      2      21
   aoi22       23      1      22
   xor2        23      0      23
   dff         23      1      22
   tie         23      0      23
   total      230     16     214

Every cluster keeps its tie cell and at least four spares; cluster 07 gave
five of its nine. The map's other rules hold as in release 1.2 (1.36% of
the top's cells, farthest register 20.35 um from a cluster, limit 28).

Masks changed
=============

scripts/eco_layers.py (make eco-layers-fullrange, an own check) compares
the 1.2 and 1.3 DEFs: every component, pin and supply net is equal, the 34
listed nets and no other changed, and their old and new wires use these
layers:

.. code-block:: text

   metal layers changed        M1 M2 M3 M4 M5
   vias by name                VIA12 VIA23 VIA34 VIA45

Nine masks change: M1 to M5 and V1 to V4. The new wires keep to M1-M4; M5
and V4 change only where the old wires of _03744_ and _03930_, which
reached M5, are taken up. M6 to M9 and V5 to V8 are those of release 1.2.

What failed on the way
======================

- The first sign-off trial of the 1.3 top (before the bench patch) failed
  the bench, coverage, mutant and gate-level runs at test=registers, which
  read 0x06 as unmapped, and failed levels: the partition's GDS had been
  merged again after its own last run. Every other check passed, among
  them equiv, frozen (8 items) and the goals (10).
- The first stage routed the changed nets on any layer and took the core
  reset from net4277, whose wire reached M7: the ECO then changed M1 to
  M7 and V1 to V6 (13 masks). Holding the changed nets to M2-M4 and
  choosing the core reset copy by its wire's layers brought it to nine.
  Leaving the wires of nets that only gain a pin in place did not help:
  the router routed them whole again.

Timing before and after
=======================

The table gives each figure on the release 1.2 top and on the release 1.3
top in both timers: the sign-off command (S18 and S22) or the open timer on
the inputs of those runs (make fullrange-signoff-paths), the ECO stage's
report (the flow's timer on its own extraction) and flat timing (the
flow's timer on both levels' netlists and SPEF, make signoff). Setup is at
SS and hold at FF, in ps.

===============================================  ===============  ==========================
Figure                                           1.2              1.3
===============================================  ===============  ==========================
Top sign-off, setup, worst                       +23.5 (S18)      +22.6 (S22)
Top sign-off, hold, worst (samp_data[22])        +8.3 (S18)       +8.6 (S22)
Sign-off timer, bit 0 setup / hold               +23.5 / +78.4    +22.6 / +78.5
Sign-off timer, bit 16 setup / hold              +25.0 / +80.2    +24.8 / +80.2
Sign-off timer, pin C of any_high, I / Q         +300.6 / +301.5  +254.2 / +263.4
Sign-off timer, FULL_RANGE into D, setup/hold    n/a              +672.3 / +23.5
Sign-off timer, FULL_RANGE from CLK, setup/hold  n/a              +624.9 / +23.5
ECO stage, bit 0 setup / hold                    +7.9 / +80.2     +6.9 / +80.3
ECO stage, bit 16 setup / hold                   +14.8 / +81.2    +13.9 / +81.3
ECO stage, pin C of any_high, I / Q              +287.9 / +291.0  +238.2 / +249.2
ECO stage, FULL_RANGE into D, setup/hold         n/a              +666.1 / +23.8
ECO stage, FULL_RANGE from CLK, setup/hold       n/a              +613.0 / +23.8
Flat timing, func, setup, worst                  +7.9             +6.9
Flat timing, func, hold, worst                   +7.9             +7.8
Flat timing, bit 0 setup / hold                  +7.9 / n/a       +6.9 / +80.3
Flat timing, bit 16 setup / hold                 n/a              +13.9 / +81.3
Flat timing, FULL_RANGE into D, setup/hold       n/a              +666.1 / +23.8
Flat clock, skew SS / FF                         23.5 / 16.7      23.5 / 16.7
Flat clock, FULL_RANGE sink SS / FF              n/a              315.4 / 200.5 ps arrival,
                                                                  43.9 / 25.2 ps slew, 0.8 /
                                                                  0.9 ps to its leaf's sinks
===============================================  ===============  ==========================

The worst setup path of the top is still the release 1.1 path into
lay_data bit 0, through any_low, which passes none of the new cells; it
lost 0.9 ps in sign-off and 1.0 ps in the flow's timer, against the
probe's 0.8 ps. The new wires run beside that cone at the south edge and
the load on D15's driver changed; the loss was not traced further. The
paths through pin C lost 39 to 50 ps and keep over +230 ps. The new
register's paths are quasi-static but timed as single-cycle paths: its
worst setup path starts at the reg_clk address register under the held
buses' 1.0 ns maximum delay, and its shortest paths (its own QN through
the AOI22, and the core reset and decode through two gates) keep +23.5 ps
of hold at FF in sign-off, so no short path into it needs a delay. The
top's worst hold path, samp_data[22] into u_sample_input, gained 0.3 ps
in sign-off and lost 0.1 ps flat; the ECO touches neither its data nor
its clock nets, and the change was not traced.

DRC of the rerouted nets on clips
=================================

The sign-off command's DRC reads 116 of the top's 578 windows of 10 um.
Every net that the ECO routed anew was therefore also checked on clips
along its wires (make fullrange-clips, scripts/spare_clips.py in its net
mode): the wires are cut into windows of at most 10 um, each grown by 2 um
and cut 1 um wider, from the 1.3 and the 1.2 GDS at the same place, and
run through the installed flow's KLayout deck; a marker of the 1.3 clip
without a match of the same rule within 5 nm in the 1.2 clip is new and a
miss, unless a used spare's master shows it alone, the start clips break
the same rule, or a waiver covers it.

The results on the release 1.3 layout (make signoff, own-checks-fullrange)
are listed below.

=====================================  ==========================
Figure                                 ulc_fullrange
=====================================  ==========================
nets listed / routed                   34 / 34 (504 um of wire)
windows compared                       22 of 22
DRC runs                               51 (44 clips, 7 masters
                                       alone), all with a report
wire segments found in the 1.3 GDS     564 of 564
markers, start / ECO clips             12,815 / 12,815
new markers                            0
misses                                 0
run time, 4 runs at once               707 s
=====================================  ==========================

Not one marker is new or gone: the new wires keep to M1-M4 on free tracks,
and the old wires that they replace left no marker behind. The first run
of the check, on the stage's first layout (before its nets were held to
M2-M4), found 15 new V5.M6.AUX.2 markers at the new V5 vias, in a rule
that the start clips break too; that layout was not kept. The check refuses
its bad cases (a new M2 spacing fault beside a listed net, a listed net
without wires, unreadable routing and lists, a GDS without the nets'
wires, missing inputs and failed DRC runs) in make own-checks-bad.

Bench, coverage and mutants
===========================

The bench of release 1.3 (the 1.1 bench with eco/fullrange-bench.patch)
keeps its twelve runs; the new tests sit in test=registers, test=saturation
and the four reset runs, and the Phlogopite-ULC Design Review, section 2,
names the checks that cover each finding. The model (eco/fullrange-model.patch)
holds FULL_RANGE and its tests cover both settings (31 tests, CI). In
S22:

- bench: every run passes (17 items), in Verilator, and gatesim passes on
  the synthesized and the final netlist (24 items);
- coverage: 100% of the 1.3 RTL's lines and branches (550 of 550 and 231
  of 231 in the working build's trial, which S22 repeats), no hole;
- mutants: the check passes (3 items); the one survivor of its draw is 97,
  a reset-branch inversion of u_factor_store.data_valid_q that the 1.0 and
  1.1 draws list too, outside the new logic. Every mutant drawn in the new
  logic in three draws (the default and seeds 2 and 3, working build) was
  caught: full_range stuck at 0 in ulc_gain, the OPTIONS read decode stuck
  at 0, the gain's FULL_RANGE input stuck at 1 on Q, and options_write
  inverted;
- the monitored bench (make bench-monitors-fullrange) passes all twelve
  runs on the 1.3 copy with the broadcast and weight-write monitors bound;
- the new bench fails on the 1.1 RTL in six runs (registers, saturation and
  the four reset runs), among them the 1.1 vector at FULL_RANGE = 1
  (0x80018CFC where 0x80008CFC is expected).

The four-state simulation of the 1.3 RTL and of the routed 1.3 netlist
(make xcheck and xcheck-netlist with the 1.3 bench, eco/fullrange-xcheck.patch)
checks every lay_* output, lay_data included, known after each reset and
reads OPTIONS after every reset: 0 after rst_n, its written value after
reg_rst_n and dl_rst_n. With FULL_RANGE's clear taken out of the RTL the
check fails (xcheck-fullrange-bad).

Release runs
============

Release 1.3 is commit 91106c9. It was cloned afresh into an empty build
folder, and the following ran in that checkout, in this order:

=====  ==============================================================  ================================
Run    Command                                                         Verdict
=====  ==============================================================  ================================
S21    make signoff THREADS=6 SIGNOFF_FLAGS=--record, ulc_row_spare    SIGNOFF PASS, 29 checks
S22    the same make signoff, ulc_fullrange                            SIGNOFF PASS, 30 checks
--     the same make signoff, own checks (bad cases, monitored         own-checks-fullrange: all passed
       benches of 1.0 and 1.3, placed equivalence, every check on
       the 1.3 top with the 1.2 partitions)
S23    signoff run signoff/ulc_row_spare.toml --release                SIGNOFF PASS, 30 checks
S24    signoff run signoff/ulc_fullrange.toml --release, after S23     SIGNOFF PASS, 31 checks
--     make handoff                                                    passed, 21 files
=====  ==============================================================  ================================

make signoff took 56.2 minutes from RTL to the last own check (the clip
check of the rerouted nets took 12 of them) and printed "signoff: every
level passed". S23 took 12.2 minutes and S24, run after it, 9.7
minutes; the record check of each compared 16 and 18 figures with
runs/signoff.csv and passed. The record that S21 and S22 wrote equals the
committed runs/signoff.csv, which came from the same make signoff in the
working build. make handoff wrote the 21 views from the clean work tree, and
the manifest names release 1.3, the 1.2 partition and the 1.3 top; the
top's LEF, tracks and scan chains equal those of the 1.2 release checkout,
and the partition's views are the same but for the GDS merge's time
stamps (Phlogopite-ULC Integration Notes, section 13.4). The frozen check
and the goals of S22:

.. code-block:: text

   S22  frozen  ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes each
                (clock_tree: frozen.except allows 1 change, spare_c07_dff)
        goals   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each),
                nets_rerouted 34 (at most 34)
   S22  equiv   the final netlist against the synthesized 1.3 RTL: 6 of 6 items passed

The final DEFs of the release checkout have these SHA-256 sums, equal to
the working build's and, for 1.0 to 1.2, to their releases':

=========================  ==========  ==================
Layout                     Release     final.def
=========================  ==========  ==================
ulc_row                    1.0         895b03d26b7e...
ulc                        1.0         ab2a1d93bf67...
ulc_symsat                 1.1         be0df3151bbc...
ulc_row_spare              1.2         3198b0149e8d...
ulc_spare                  1.2         37a61a3994c7...
ulc_fullrange              1.3         c85ca37a33bb...
=========================  ==========  ==================

CI (.ci/run with an empty HOME, in a fresh clone of 91106c9, beside the
release run) passed its 22 steps in 6 min 20 s, its groups side by side.

Not done or not checked
=======================

- The FULL_RANGE flip-flop is a spare flip-flop and in no scan chain. By a
  three-valued count on the netlist (Specification, section 12.6), not by
  a test generator, 80 of the 92 stuck-at faults of the 16 spares used and
  110 of the 132 faults of the 18 release 1.1 gates are out of scan's
  reach, since FULL_RANGE is unknown to it.
- The sign-off timer's figures for the candidate before the first run are
  estimates: the flow's change between two global-route estimates added to
  the 1.2 sign-off figure, not a sign-off run of the candidate.
- The 0.9 ps that lay_data bit 0 lost in sign-off (1.0 ps in the flow's
  timer) and the 0.3 ps that the samp_data[22] hold path gained were not
  traced to a net.
- M5 and V4 change although no new wire uses them, because the two start
  nets of the address and write decode had M5 in their old wires and the
  router routes a net that gains a pin whole again. Keeping those wires
  and adding only a branch was tried (section 5) and did not hold.
- The sign-off command's DRC reads sampled windows; the rerouted nets were
  checked on clips along their wires and the comparison of the two DEFs
  shows that no other net or cell changed, but the two GDS files were not
  compared whole by XOR. The clip check's start-rule pardon would pass a
  new marker of any rule that the start clips break somewhere.
- The bench's 1.1 vector (workload subcarrier 1, layer 4, Q) is typed into
  the bench and the model test from the seed-1 workload run. No test cuts
  an OPTIONS write with reg_rst_n; the bench stops (BENCH_RACE) if one
  happens, as for CTRL.
- The sign-off command's bench and mutant runs go without the interface
  monitors, whose runs are the project's (make bench-monitors-fullrange).
- SRAM timing, power and IR drop rest on typical-only models and are
  estimates, as in the earlier releases.
- Repeated code, not refactored: eco/fullrange.tcl repeats the timing
  gate, the result reports and the holding of every other wire of
  eco/symsat.tcl and eco/spares.tcl, which release 1.3 keeps unchanged so
  that the 1.1 and 1.2 stages stay as released; the net mode of
  scripts/spare_clips.py repeats the cluster mode's cutting of the ECO and
  start clips (about ten lines each).
