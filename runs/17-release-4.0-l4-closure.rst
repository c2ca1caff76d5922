====================================================================
Run record: release 4.0, part two, L4 closure and the release
====================================================================

.. sectnum::
   :suffix: .

Change
======

Part one (run record "release 4.0, part one, the first full pass of L4")
fixed L4's outlines from its first layouts and signed both L4 levels off.
Part two locks those outlines as goals, closes what part one left open (the
top's drop, the reserved M7 line at the east edge, the GDS files' write
times, the partition's control mutants at the bar) and releases 4.0 with
both products: the five-lane product as released in 3.0, at 1.0 and
1.1 GHz, and L4 at 1.0 GHz. No RTL was changed, and the five-lane final
DEFs stay af517d50 and 913d629c.

Lock
====

The locked limits of ulc_row_l4 and ulc_l4 gained die_area_um2 goals: at
most 6,870 um2 for the partition and 50,400 um2 for the top, the as-built
areas (6,827.6 and 50,066.6 um2) with the margin of the five-lane goals.
Nothing else in the lock changed; the lock was copied with rsync -rlc and
``signoff lock`` passed (commit 1cdf437).

Both L4 levels were then run whole against the new limits on part one's
layouts (R21, R22): S54 (ulc_row_l4) and S55 (ulc_l4), each with
--record, both SIGNOFF PASS; the goals check read 6,827.6 um2 against
6,870 and 50,067 um2 against 50,400, and every other figure equalled S46
and S47. runs/S54-S57-l4-closure.txt holds the lines.

Top drop
========

Before
------

S47 (and S55, the same layouts) read 0.817% of static drop at the L4 top,
5.72 mV on VSS, against 0.596% at the five-lane top (S35), although L4
draws 126.93 mW against 157.54. The drop map of S47's instance voltages
(scripts/drop_map.py, new in this part; runs/ulc_l4-drop-S47.png) puts
every point above 3 mV on one rail pair across the centre strip, the VSS
rail at y = 72.90 um and the VDD rail at 73.17 um, just under the downlink
region; its neighbours read 1.2 to 2.5 mV. The worst drop on each rail row
of the window x 140 to 176, y 66 to 90 um (make drop-map-ulc_l4 with
DROP_WINDOW) is listed below for the rows around it.

==========  ==========  =====  ==========  ==========
VSS rail y  S47 (mV)           VDD rail y  S47 (mV)
==========  ==========  =====  ==========  ==========
72.36       1.96               72.63       3.28
72.90       5.72               73.17       4.46
73.44       2.22               73.71       2.67
==========  ==========  =====  ==========  ==========

Candidates
----------

Each candidate named for the rise was measured on S35 and S47, from their
drop tables and the final databases.

* M9 straps: 58 a net on L4 against 62, at the same 5.4 um pitch from
  2.0 um. A VSS strap (x 145.1 to 146.7 um) lies over the worst point.
* Partitions' supply pins and the straps over them: the drop at the
  partitions' instances is 2.69 and 0.99 mV (VSS, west and east copies)
  against 1.21 and 2.60 mV in the five-lane top, below the worst.
* Stacks at the channel, which moved 4.8 um south: 4,305 M6 to M9 stacks
  against 5,060; the channel holds VSS M6 straps at y = 77.46 and 83.86 um
  (VDD 77.84, 84.24), against one pair at 83.86 / 84.24 um in the five-lane
  channel. Near the worst point the largest currents in the grid are at
  the M5 to M6 vias (up to 0.15 mA), not at the stacks.
* Downlink cells' distance to a strap: the centre strip's rows start at
  x = 144.83 um, 0.29 um east of a VSS M5 strap, so their west end reaches
  the next VSS M5 strap 4.51 um in; in the five-lane top 4.55 um. The same.
* Power in the worst row: 0.239 mW on the rail pair at 72.90 / 73.17 um in
  L4, 0.143 mW on the pair at 77.76 / 78.03 um in the five-lane top, the
  worst row of each strip; the next rows carry 0.02 to 0.07 mW.

Cause
-----

The current in that one row. Twelve of the downlink tree's thirteen
buffers stand in the centre strip, and eleven of them (ten leaf buffers
and clkbuf_1_0, 14 to 25 uW each) were in the row under the downlink
region. The region admits only its members; the tree builder put each leaf
buffer where its branch enters the region, at its south edge, and the
legalizer then moved it to the nearest row outside the region. (Let into
the region, the same buffers were legalized at y = 73.17 to 73.98 um, while
their loads' centroids lie at 74.2 to 77.9 um.) The
five-lane top has the same mechanism: nine buffers in its row under the
region, four in the row above it. The grid's design and the smaller
outline are not the cause; the grid is the same, and the drop away from
that row is as in the five-lane top.

Fix and after
-------------

flow/ulc/cts.tcl, chosen by the product setting downlink_leaves_in_region
(1 in flow/ulc/product/lanes4.tcl, 0 in lanes5.tcl): after the tree is
built, every clock buffer whose loads are all members of the downlink
region joins the region and starts from its loads' centroid, so that the
legalizer places it among its registers. Two trials in a worktree at
THREADS=6, judged by the drop check alone (signoff run --only ir, own
--out):

==================================  ==========  ==========  ==========
Trial                               VDD         VSS         Worst row
==================================  ==========  ==========  ==========
part one's layout (S47)             0.638%      0.817%      72.90 um
buffers join the region             0.653%      0.675%      73.44 um
joined, at their loads' centroids   0.505%      0.461%      74.79 um
==================================  ==========  ==========  ==========

Joining alone moved the buffers one row up, into the region's first rows
(the tree's point of entry), so the second trial also starts each buffer
from its loads' centroid; the eleven leaf buffers then stand on six rails
from y = 74.52 to 78.30 um. The second trial is the release layout R23
(make finish-ulc LANES=4 THREADS=6 at ccf811d, final DEF 85f4bd44, the
working build and the worktree byte for byte equal). S57 measured it:
0.505% (3.54 mV, VDD) and 0.461% (3.22 mV, VSS), worst at the downlink
registers at the centre strip's west end (146.15, 74.79 um), which start
4.51 um short of their first VSS M5 strap; the row under the region now
carries 0.111 mW (clkbuf_1_0 and a clk buffer). runs/ulc_l4-drop-S57.png is
the drop map on the same colour scale (0 to 6 mV).

The fix moves nothing in the five-lane product, which keeps its release
3.0 layout and its 0.596%: the five-lane top was rebuilt after the change
and gave final DEF 913d629c.

The new layout's other figures, against part one's (S47 against S57):
setup at SS +88.6 -> +83.2 ps, hold at FF +10.1 -> +8.8 ps, power
126.93 -> 126.96 mW, cell area 2,321.3 -> 2,332.5 um2, clock skew 17.3 ps,
flow's routed hold at FF +12.4 -> +10.3 ps. The hold figure fell with the
leaf buffers' new places; it stays above 0 at every corner and is listed
open.

Reserved line at the east edge
==============================

The reserve rule (every fourth M7 track from the die's first) reached
x = 316.432 um on L4's die, 8 nm inside the east edge. The router's grid
keeps no track there, and the rule report counted 1,236 lines, but the
floorplan reserved every line up to the edge (1,237 obstructions) and the
abstract left that line's strip open, so the chip would have seen a free
line that no wire fits. The cause was the floorplan's rule, which did not
ask whether a wire on the line fits inside the die.

Fix (3d53e8a): a line is reserved only where its minimum wire (0.032 um)
lies inside the die (flow/ulc/tracks.tcl); the abstract obstructs M7 from
the last reserved line's clearance to the east edge, states the count
(reservedTrackCount) and names the blocked line; the hand-off step checks
the count against the router's grid and writes the east edge into
ulc_reserved_tracks.txt. After it, L4's floorplan, router grid, rule
report, abstract and track file all give 1,236 lines (k = 0 to 1235, the
last at 316.176 um; M7 blocked from 316.224 um to the edge). The five-lane
die keeps its 1,312 lines and its obstructions (its final DEF is
unchanged); its abstract gains the count and closes the 40 nm strip
between its last reserved line's clearance (335.840 um) and its east edge,
which had been left open for the same reason.

The project's floorplan check (scripts/check_floorplan.py) had its own copy
of the rule and still counted 1,237 lines, so CI's floorplan-top-l4 failed
on the first candidate (1c4bc8d): "1 of 1237 reserved M7 tracks carry no
full-height blockage". It now takes the layer's width from the technology
LEF and counts a line only where the wire fits (a230338): 1,236 lines on
L4's placed and final tops and 1,312 on the five-lane top, all blocked; its
bad case still gives every expected miss at both products.

GDS write times
===============

scripts/merge_gds.py wrote each GDS with its write time in the library and
structure headers. It now writes none (9f80ba4), and each level's GDS
repeats byte for byte: the worktree and the working build wrote the same
four files. scripts/gds_compare.py compares two GDS files by KLayout's
layout comparison and lists the differing records: the five-lane GDS files
rebuilt at ccf811d hold the same layout as those of release 3.0 (the build
of its clean clone) and differ only in write times, 233 records in the
partition's file and 274 in the top's, with no other record different. A
comparison of the five-lane and the L4 partition GDS fails (different
layouts, exit 1). released.sha256 lists the sums of the four GDS files
beside the final DEFs, and make signoff compares all eight
(release_sums.py takes RELEASE/NAME.gds; old-releases-bad refuses a
changed GDS).

==============  ========  ================================================================
Layout          Release   SHA-256
==============  ========  ================================================================
ulc_row         3.0       af517d50fc61f7d710a8abc2c748a66c328210f21dda5efb45cb8aa5279607f6
ulc             3.0       913d629cebad4116df8eca83a80ac76c94db0541fb7766ddfbaec10eedea362b
ulc_row.gds     4.0       4fc4347c540c6a1da90c690f3cc9c1db9ed1056d235bcf7afba5490eb3d49de3
ulc.gds         4.0       7ea9207443e1b33b070014e0492794c9994979e73cc879b4ce789be518d9910a
ulc_row_l4      4.0       4cd5ae431c62570f589ce5c87459beb2ebb0a2b0132db7940ec12b95569edd0e
ulc_l4          4.0       85f4bd44bc8f8d53ebd0a8b356d86facb4ef80e661ad90e3285f98f81ed20fc9
ulc_row_l4.gds  4.0       8c32c0536a45b9efc03eb8b05d9acf7b11d05955c040f1bd89933ae1c7974667
ulc_l4.gds      4.0       f7532a6b2f8a8eb6724efedf2b0258808b4b5f9c846da1fb2e6f465bb7233ec6
==============  ========  ================================================================

Control mutants of the L4 partition
===================================

The sign-off command's own mutant run on the L4 partition (S54, S56)
passes with its control mutants at 14 of 20, exactly at its bar; its
draw is the command's, and the design and the draw stay as they are. The
six control survivors and the disposition of each, as in part one:

======  ==================================================  ========================================
Mutant  Change                                              Disposition
======  ==================================================  ========================================
97      a lane's issue stuck at 1 in issue & mac_valid      proved to change no output (make formal,
                                                            lane_issue_l4)
99      the collector's gate enable held by scan_mode       caught by the psum monitor (make
                                                            bench-monitors, gate mutant psum)
101     lane 1's write-gate enable with scan_mode inverted  caught by the monitored bench (make
                                                            bench-monitors)
102     the expansion's operand_valid reset value 1         caught by the monitored bench
103     lane 3's reset held off in operand_valid            proved to change no output (lane_reset_l4)
107     the expansion's pipe gate enable stuck at 1         proved to change no output (pipe_gate_l4)
======  ==================================================  ========================================

They sit at the bar because at four lanes the draw lands on clock-gate
enables and reset values, which the command's bench, reading only the
block's ports and run without the project's monitors, cannot tell apart:
three of them are proved to change no output (a clock that should be
gated runs, a term that is constant at four lanes, a reset that the lane's
valid flag does not need), and
three change only transfers inside the block, which the project's
monitors see. One more
survivor among the control mutants would fail L4's partition; the
project's monitored bench catches every survivor that changes an output
or a monitored transfer.

Closure runs
============

S56 (ulc_row_l4, layout R21 with its GDS rewritten) and S57 (ulc_l4,
layout R23) ran in the working build at ccf811d with --record: SIGNOFF PASS
at both, 28 and 29 checks, goals 6,827.6 / 6,870 and 50,067 / 50,400 um2,
power 25.38 / 26.6 and 126.96 / 132.0 mW. runs/signoff.csv holds S57's
figures for ulc_l4 and S56's (equal to S54's) for ulc_row_l4.

Counted on the final DEFs of the release build of a230338 without taps,
fill, decaps, spares and macros, R21 and R23 place 106,530 instances (four
partitions of 22,145 and the top's 17,950), against 106,391 at R22.

S56's run folder was emptied after the run by three partition runs started
by mistake (a dry run of make signoff, whose recipe starts the sign-off
command itself), which were stopped within a minute; its log and drop
items had been copied, and S57 had finished before. No figure of this
record rests on the lost folder.

Release runs
============

The release commit is a230338. A clean clone of it, with the lock beside
it and an empty build folder, ran make signoff THREADS=6
SIGNOFF_FLAGS=--release (108.2 minutes):

* Layouts of both products from RTL to GDS, 552 s. All eight released
  layouts equal released.sha256: the five-lane final DEFs af517d50 and
  913d629c (release 3.0), both products' GDS files and L4's final DEFs
  4cd5ae43 and 85f4bd44 (release 4.0). The GDS files, written without
  write times, repeat byte for byte in a fresh checkout.
* ``signoff run --release`` on ulc_row (S58), ulc_row_1100 (S59) and
  ulc_row_l4 (S60) side by side, then ulc (S61), ulc_1100 (S62) and ulc_l4
  (S63), -j 5 a run, 54 minutes: SIGNOFF PASS at all six with the release
  bars, 29 checks at each partition and 30 at each top, the record check
  16 of 16 and 18 of 18 items. Every figure equals the working build's
  (S33 to S36 for the five-lane product, S56 and S57 for L4).
* Own checks of both products with their bad cases, the drop maps among
  them: "own-checks: all passed" for each, 45 minutes; "signoff: every
  level of both products passed". L4's own-check figures on the release
  layouts: flat setup at SS +22.3 ps and hold at FF +10.3 ps; boundary
  paths into / out of the partitions setup +252.1 / +92.3 ps, hold +19.7 /
  +60.1 ps; flat insertion 299.6 ps (SS) and 193.3 ps (FF), skew 34.9 and
  23.1 ps; write gates' enable setup at SS at least +463.9 ps, hold into
  the write pins at FF at least +22.2 ps; spares 1.72% (12.8 um) and
  1.45% (21.1 um); SLVT 15.76% and 4.33%; routed utilization 58.73%; rule
  report 0, 0, 0 with 1,236 reserved lines examined; scan shift through
  all 20 chains and the partition's 4. The five-lane figures equal release
  3.0's (flat +110.0 / +19.0 ps setup, +14.5 ps hold).

runs/S58-S63-release-4.0.txt holds the lines of the release runs. CI
(.ci/run with an empty HOME on a fresh clone) passed its 29 steps on
a230338 in 9 min 42 s; its first run, on 1c4bc8d, had failed
floorplan-top-l4, whose check still counted the line at the edge (fixed in
a230338, section 4).

Hand-off
========

In the same clone, ``make handoff`` and ``make handoff LANES=4`` built the
two libraries (build/handoff/, 25 files; build/handoff_l4/, 23 files),
each manifest naming a230338 with a clean work tree, its product, LANES,
ID and grades. Before writing its manifest each checked every view against
its own product's layout and refused its bad cases (check-handoff-views-bad,
-sdc-bad, -grades-bad). L4's track file gives 1,236 lines and its east
edge (blocked from x = 316.224 um).

The five-lane views of 4.0 were compared file by file with those of 3.0
(the hand-off of 3.0's clean clone); runs/handoff-4.0-vs-3.0.txt holds the
comparison. 21 of the 25 files are equal byte for byte: both levels'
Liberty at SS, TT and FF, netlists, SPEF, SDC of all modes, scan chains,
rule reports and the partition's abstract. The four that differ, with
their reasons:

=============================  ==============================================================
File                           Difference and reason
=============================  ==============================================================
ulc_row/ulc_row.gds,           the same layout by KLayout's comparison; 233 and 274 records
ulc/ulc.gds                    differ, all of them write times, which 4.0 no longer writes
ulc/ulc.lef                    reservedTrackCount 1312 defined and stated, the comment line
                               with the range of k, and the last M7 obstruction strip ending
                               at the east edge (335.880 um) in place of 335.840 um
ulc/ulc_reserved_tracks.txt    line "east edge" added and reservedTrackCount in the property
                               list
manifest.txt                   product and grades lines and each level's layout line (added
                               in part one), the commit, and the sums of the four files above
=============================  ==============================================================

Open and weak
=============

* The sign-off command's own mutant run on L4's partition stands at its
  bar for control mutants (14 of 20); one more control survivor would fail
  it. Every survivor is caught by the monitored bench or proved to change
  no output (section 6), but the command's run does not use the monitors.
* L4's top hold at FF is +8.8 ps in sign-off (+10.1 ps in part one); the
  flow's margin is 15 ps at the tree and 10 ps in the ECO round.
* L4's remaining worst drop, 0.505%, lies at the centre strip's west end,
  whose rows start 4.51 um short of their first VSS M5 strap; the same
  geometry stands in the five-lane top, which also keeps the buffer row
  that L4 fixed (0.596%), since its layout is release 3.0's.
* The first pass's remaining items: at four lanes the gate mutant on
  another lane's enable cannot fail; make formal stays outside CI.
* Carried from release 3.0: the joint-input term not simulated
  physically; no useful skew; the 15 ps trail limit; the sign-off
  command's bench and mutants without the monitors; no fault count or
  test generator; SRAM figures are estimates; DRC reads sampled windows;
  the write monitor pairs edges by simulation time.
* tb/pending is empty, signoff/pending does not exist, and no locked limit
  was found to misstate the requirements.

Review of the change
====================

The change since part one's landing (git diff 6a9a401..f3b93ca) was read
once more after the release runs.

* The reserve rule for M7 lines (a line counts where its minimum wire lies
  inside the die) now stands in four places: the floorplan's obstructions
  (flow/ulc/tracks.tcl) and the abstract's count (reserved_count in
  flow/ulc/abstract.tcl), both in the layout tool's sessions, and the two
  independent checks that read the DEF (scripts/check_floorplan.py, which
  takes the width from the technology LEF, and scripts/rule_report.py, which
  states it as a constant). The checks are kept apart from the flow on
  purpose, since they judge it; the two Tcl copies could be one procedure,
  but folding them changes the floorplan stage's inputs of both released
  layouts for no change of result, so they were left as they are. The
  hand-off step compares the abstract's count with the router's grid, and
  CI's floorplan checks compare the floorplan's blockages with the rule,
  so a copy that drifts fails a check.
* scripts/gds_compare.py parses GDS records itself to tell write times
  from other differences; KLayout's layout comparison, which it also runs,
  does not see headers. scripts/drop_map.py writes its PNG with zlib, since
  the machine's Python has no imaging package.
* The formal harnesses and bench fixtures named as near copies of RTL or of
  each other (formal/pipe_gate.sv, formal/lane_issue.sv,
  formal/collector_reset.sv, tests/monitors_bad_tb.sv) were not touched in
  this part; part one's record gives their review.
  tests/cases/handoff_views_bad.spef is the 451-byte hand-written bad case
  of the hand-off view check (a port left out), not a built file, and
  stays.

