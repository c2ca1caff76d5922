====================================================================
Run record: release 4.1, two mends in the top's RTL
====================================================================

.. sectnum::
   :suffix: .

Change
======

Release 4.1 mends two defects of the top's RTL, both in logic outside the
partition, and lays out the tops of both products again. The partitions,
their layouts and every limit stay as released (five-lane ulc_row af517d50,
release 3.0; L4 ulc_row_l4 4cd5ae43, release 4.0). The locked bench gained
a case for each defect, and both cases failed on the RTL of release 4.0.

Two defects
===========

A read cut by rst_n
-------------------

Rule: reg_rdata keeps its value during rst_n and until the next read
completes (Interface, sections 7.2 and 8, "Register access cut by rst_n").

Case: a read of GAIN3 after a completed read, cut by rst_n between the
reg_clk edge at which the acknowledge leaves its synchronizer and the next
edge, at which reg_ack would rise. reg_ack stayed low, and at that next
edge reg_rdata took GAIN3's value, the data of a read that never
completed.

Cause: ulc_reg_port loaded reg_rdata on the handshake's state
(cross_request, cross_acknowledge_sync, not a write) behind reg_rst_n
alone. rst_n's synchronizer in reg_clk pulls handshake_rst_n low at once,
and at the next edge the handshake's synchronous reset clears
cross_request while that edge still sees the old state. reg_ack was
qualified by handshake_rst_n, the read-data load was not.

Mend (commit 2afdd73): the load is qualified by handshake_rst_n. The other
reg_clk registers loaded from the handshake's state were read for the same
slip: the request and acknowledge flip-flops reset with handshake_rst_n,
arming is loaded under it, and the address and data holding registers
follow the pins while idle and are not seen at a port.

Active slot on one-group symbols
--------------------------------

Rule: STATUS.ACTIVE_SLOT is the slot of the group being combined, loaded
at the start of the first subcarrier of each group 0 (Interface, section
5.2).

Case: NPRB = 1, a framing samp_sos with CTRL.SLOT 0, CTRL.SLOT written 1
after the first start, then a symbol without samp_sos (missing), combined
with the prefetched group 0 of slot 0. STATUS read 0x7 (ACTIVE_SLOT 1)
where 0x6 is right; the layer samples were those of slot 0.

Cause: ulc_sequencer loaded active_slot from prefetch_slot at every start
of group 0. When group 0 is also the last group (NPRB of 4 or less), its
first start loads prefetch_slot with CTRL.SLOT for the next symbol's
prefetch, so the group's later starts copied the next symbol's slot.

Mend (commit 2afdd73): active_slot is loaded at the symbol's first start
only (symbol_first). At NPRB above 4 group 0's later starts never follow a
change of prefetch_slot, so nothing else changes.

Benches
-------

``signoff run --only lock,design,bench``, -j 2 to 5 a run:

==============================  =======================================================
Run                             Result
==============================  =======================================================
ulc, RTL of 44d5e93 (4.0),      FAIL, 14 of 16 items. test=framing: ONE_GROUP_SLOT_STATUS
locked bench                    at 82,605.750 ns, register 03 reads 0x7, expected 0x6.
                                test=reset_core: REG_RDATA_HOLD at 34,065.418 ns, reg_rdata
                                0x000E_4000, expected to hold 0x554C_0005
ulc and ulc_l4, mended RTL      PASS, 16 of 16 items at each (all eleven tests), latency 12
                                cycles; 76.92 and 62.5 M subcarriers/s
ulc and ulc_l4, mended RTL,     gatesim 22 of 23 items at each; mutants: all 30 of 30
gatesim and mutants             caught (4 proved equivalent, 2 set aside), control 19 of
                                20 (survivor 96, as in release 4.0). The one failed item
                                of each was the pending row under which nothing failed
==============================  =======================================================

The RTL of release 4.0 was run with the locked bench at the five-lane
product only. While the mend was under way, tb/pending listed the two
bench runs, gatesim and mutants (commit da562eb); the bench rows left with
the mend (2afdd73) and the other two once they had run (d669cdf).

Layouts
=======

The mends lie in the top, so both products' tops were laid out again by
the same flow at THREADS 6, in the working build at the content of 2afdd73
(R24, R25). Both partitions rebuilt byte for byte (final DEFs af517d50 and
4cd5ae43, GDS 4fc4347c and 8c32c053). The flow's own figures at the end of
each top run, against the release 4.0 tops:

=====================================  =================  =================  =================  =================
Figure (flow's final report)           five-lane R20      five-lane R24      L4 R23             L4 R25
=====================================  =================  =================  =================  =================
setup WNS at SS                        +41.7 ps (0.909)   +49.5 ps (0.909)   +72.4 ps           +69.9 ps
hold WNS at FF                         +10.8 ps           +15.2 ps           +10.3 ps           +11.7 ps
standard-cell area                     2,381 um2          2,376 um2          2,497 um2          2,462 um2
router and antenna violations          0, 0               0, 0               0, 0               0, 0
final DEF                              913d629c           071c996f           85f4bd44           d2686ae8
=====================================  =================  =================  =================  =================

Counted on the final DEFs without taps, fill, decaps, spares and macros,
the tops place 16,737 (five-lane) and 17,466 (L4) instances, so the
products place 4 x 28,322 + 16,737 = 130,025 and 4 x 22,145 + 17,466 =
106,046 instances (130,185 and 106,530 in release 4.0).

Constraints check
=================

CI's check for a constraint that matches nothing read only the timer's
warnings STA-0360 to STA-0369, STA-0470 and STA-0471, so a clock, library
cell or instance not found, and exceptions that do nothing, passed it.
scripts/check_constraints_log.py now reads the synthesis, floorplan and
placement logs of both products' partitions, the five-lane top's synthesis
log and all three logs of the L4 top, with the message patterns of the
tools' make include; its bad case (make check-constraints-bad) is a
two-register design under a constraint file whose every command after the
clock names a missing object, refused in the synthesis and the timer logs
with each of the ten objects named.

Its first CI run (34bc657, 31 of 32 steps passed in 13 min 2 s) failed
constraints-top-l4: in the L4 top's floorplan log the timer had dropped
eight register-port exceptions (max delay and hold false path into both
handshake synchronizers' first stages, and from the address, write-data
and read-data holding registers), because the scan swap destroys and
rebuilds each flip-flop under its name after the constraints were read.
The five-lane top's floorplan log held the same eight. The floorplan
stage times nothing and every later stage reads the constraints afresh,
so no layout had used the reduced set. The top's floorplan now reads the
constraints after the swap (3d7bd7a); both tops' floorplan databases and
DEFs rebuilt byte for byte, and the check reads no miss in the synthesis,
floorplan, placement, tree, route and ECO logs of all four levels. Five
lines of that failing log stand in tools/logs/constraints_dropped.log, and
the bad case requires the check to refuse them with four dropped
exceptions.

Sign-off runs
=============

In the working build on the release 4.1 layouts, the three partitions ran
side by side at -j 5 (S64 to S66, 23acad2), then the three tops one after
another at -j 14 with --record (S67 to S69, eb74286), which wrote their
rows of runs/signoff.csv (5f837ff). All six gave SIGNOFF PASS, 29 checks
each. The partitions' figures equal those of S33, S34 and S56. The tops'
figures against those of release 4.0:

=====================  ==================  ==================  ==================
Figure                 ulc, S35 -> S67     ulc_1100, S36 ->    ulc_l4, S57 -> S69
                                           S68
=====================  ==================  ==================  ==================
setup at SS            +138.0 -> +151.1    +47.0 -> +60.1      +83.2 -> +77.2
hold at FF             +12.6 -> +12.3      +12.6 -> +12.3      +8.8 -> +10.7
power, workload at TT  157.54 -> 157.66    169.02 -> 169.15    126.96 -> 126.79
                       mW (goal 160)       mW (goal 172)       mW (goal 132)
static drop, worst     0.596% -> 1.212%    0.605% -> 1.282%    0.505% -> 0.446%
rail (limit 1.5%)      (VSS)               (VSS)               (VDD)
cell area              2,221 -> 2,216 um2  the same            2,332 -> 2,298 um2
synthesized cells      10,708 -> 10,735    the same            10,694 -> 10,376
mutants, control       19 of 20            19 of 20            19 of 20
=====================  ==================  ==================  ==================

The worst hold paths start at inputs, as before: scan_in[17] into
u_gain.layer_add[2] in the five-lane top and scan_in[16] into
u_gain.lay_layer[1] in L4's. Power and drop rest on the SRAMs'
typical-only models and are estimates.

Five-lane top drop
------------------

The five-lane top's worst drop rose from 0.596% to 1.212% (1.282% at
1.1 GHz), within the 1.5% limit, at clkbuf_1_0__f_clk (160.218, 77.76 um),
the first-level buffer of the clk tree (BUFx12f). The new tree put it in
the row under the downlink region's south edge (y = 77.76 um), the row
that already holds seven of the downlink tree's leaf buffers in both
layouts; in release 3.0's layout it stood at y = 96.12 um in the centre
strip. It is the mechanism that release 4.0 found at L4 (Specification,
section 15.6): the region admits only its members, and the tree's buffers
land on its edge. L4's flow setting that starts the downlink leaf buffers
at their registers inside the region stays off in the five-lane product,
as in release 3.0, since release 4.1 changes the RTL alone; L4's new top
reads 0.446% with it on. The five-lane drop is not mended in release 4.1.

The drop map of S67 (make drop-map-ulc, runs/ulc-drop-S67.png: 1 um bins,
0 to 6 mV, the worse of VDD and VSS) shows one spot: the ten worst points
of each rail lie at the centre strip's west end, from x = 159.2 um (the
row's end) to 162.1 um, on the rails at y = 77.76 and 78.03 um, with
clkbuf_1_0__f_clk beside the downlink leaf buffer clkbuf_leaf_0_dl_clk
(7.94 mV on VSS) and downlink registers. It is the geometry that release
4.0 found at L4's strip end, where the rows start short of their first VSS
M5 strap (Specification, section 15.6), now with the clk tree's largest
buffer on it.

Old releases
============

The replaced tops were rebuilt from the release 4.0 commit by make
old-releases-tree-4.0 (628 s, THREADS 6): ulc (LANES 5) equals 913d629c
(releases 3.0 and 4.0) and ulc_l4 (LANES 4) equals 85f4bd44 (release
4.0). The whole make old-releases then ran in the working build at 5f837ff
(1,306 s): the trees of releases 1.3, 2.0 and 4.0 rebuilt all ten listed
layouts equal to releases.sha256 ("old releases: every listed layout has
its released sum").

Release runs
============

The release commit is 5f837ff. A clean clone of it, with the lock beside
it and an empty build folder, ran make signoff THREADS=6
SIGNOFF_FLAGS=--release (136.8 minutes; the working build's own checks
and hand-off ran beside it):

* Layouts of both products from RTL to GDS, 510 s. All eight released
  layouts equal released.sha256: the partitions' final DEFs and GDS files
  of releases 3.0 and 4.0 and the tops' of release 4.1.
* ``signoff run --release`` on ulc_row (S70), ulc_row_1100 (S71) and
  ulc_row_l4 (S72) side by side, then ulc (S73), ulc_1100 (S74) and ulc_l4
  (S75), -j 5 a run, 71.3 minutes: SIGNOFF PASS at all six with the
  release bars, 29 checks at each partition and 30 at each top, the record
  check 16 of 16 and 18 of 18 items against runs/signoff.csv.
* Own checks of both products with their bad cases, 57.0 minutes:
  "own-checks: all passed" for each and "signoff: every level of both
  products passed".
  Their figures equal those of the same checks in the working build on the
  same layouts; the table below gives them against release 4.0's.

======================================  ======================  ======================
Own check                               five-lane, 4.0 -> 4.1   L4, 4.0 -> 4.1
======================================  ======================  ======================
flat setup at SS, 1.0 GHz               +110.0 -> +110.0 ps     +22.3 -> +22.3 ps
flat setup at SS, 1.1 GHz               +19.0 -> +19.0 ps       -
flat hold at FF                         +14.5 -> +15.1 ps       +10.3 -> +11.7 ps
boundary setup into / out of the        +223.9 / +179.1 ->      +252.1 / +92.3 ->
partitions, 1.0 GHz                     +246.0 / +157.3 ps      +239.1 / +89.6 ps
boundary hold into / out of the         +26.6 / +71.8 ->        +19.7 / +60.1 ->
partitions                              +27.1 / +68.5 ps        +20.4 / +68.8 ps
flat insertion SS / FF                  279.7 / 179.8 ->        299.6 / 193.3 ->
                                        286.1 / 189.8 ps        298.7 / 193.5 ps
flat skew SS / FF                       24.1 / 20.5 ->          34.9 / 23.1 ->
                                        20.6 / 19.1 ps          24.6 / 25.4 ps
top spares, share and farthest          1.30%, 20.9 um ->       1.45%, 21.1 um ->
register                                1.25%, 15.6 um          1.49%, 22.9 um
top SLVT share                          8.8% -> 7.23%           4.33% -> 6.04%
rule report, top                        0, 0, 0 (1,312 lines)   0, 0, 0 (1,236 lines)
top chains                              795, 796, 258, 70       795, 796, 258, 70
======================================  ======================  ======================

The partitions' own checks (write gates, spares, SLVT, chains, rule
report) read the same as in release 4.0, since their layouts are the same.
runs/S64-S75-release-4.1.txt holds the lines of the sign-off runs.

Hand-off
========

In the same clone, make handoff and make handoff LANES=4 built the two
libraries (build/handoff/, 25 files; build/handoff_l4/, 23 files), each
manifest naming 5f837ff with a clean work tree. The release 4.0 libraries
were rebuilt for comparison by make handoff in a checkout of a230338 on
the layouts of make old-releases-tree-4.0. In both products every
partition view is equal byte for byte, and so are the top's abstract,
reserved-track file and scan chains. The top's GDS, netlist, SPEF and
Liberty views are the new layouts'; its SDC files of every mode differ
only in each budget's reference pin, the register clock pin nearest the
clock's mean arrival in the new tree (equal once those pins are taken
out); its rule report gives the same counts over other clock wire and
listed cells (Integration Notes, section 13.8).

Open and weak
=============

* The five-lane top's drop rose to 1.212% (1.282% at 1.1 GHz), within the
  1.5% limit, with the clk tree's first-level buffer at the centre strip's
  west end in the row under the downlink region (section 5.1); not mended.
  The chip's grid keeps at least 0.559% of the 2% per rail (at least
  0.467% at 1.1 GHz), where release 4.0 left it 1.175%.
* Top hold at FF stays thin at scan_in inputs: +12.3 ps (five-lane) and
  +10.7 ps (L4).
* Carried from release 4.0: the L4 partition's control mutants at the bar
  in the sign-off command's run; the gate mutant on another lane's enable
  cannot fail at four lanes; make formal stays outside CI; the M7 reserve
  rule in four scripts; and from release 3.0 the joint-input term, no
  useful skew, the 15 ps trail limit, the sign-off command's bench and
  mutants without monitors, no fault count or test generator, SRAM
  estimates, sampled DRC and the write monitor's pairing by simulation
  time.
* tb/pending is empty, signoff/pending does not exist, and no locked limit
  was found to misstate the requirements.
