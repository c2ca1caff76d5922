============================================
Run record: release 1.2, spare-cell clusters
============================================

1. Change
=========

Release 1.2 gives both levels spare cells, so that the next fix can be made
in metal alone. It changes no function, port, register, timing target or
limit. The spares were added by a scripted ECO stage (eco/spares.tcl) on
the routed 1.0 partition and on the routed 1.1 top, as make rebuilds them.
rtl/, model/, tb/, the 1.0 flow scripts and the 1.1 patches and ECO script
are unchanged, except for one comment in eco/symsat.tcl that said a repair
ran on a miss; the stage never repairs, and the comment now says that a
miss stops it.

eco/eco.mk was first refactored so that every ECO layout (the 1.1 top and
both 1.2 levels) is a name with a build folder, a start database and a
script, and shares the Makefile's synthesis, finish, views and GDS rules
instead of repeating them. make runs without the "overriding recipe"
warnings that the 1.1 own checks gave. The 1.0 and 1.1 databases still
rebuild exactly; in the working build and in the release checkout the
final DEFs have these SHA-256 sums:

.. code-block:: text

   build/ulc_row/final.def     895b03d26b7e773c1e5fcffe86459074ec482bf79beb8d29cecf131512976403  (1.0)
   build/ulc/final.def         ab2a1d93bf67b630658f36fffdec574c4fe12365ddb82ae310fae104b752a306  (1.0)
   build/ulc_symsat/final.def  be0df3151bbc39d61b1e9c41c562944e8bd50f60638c4faf571197c55597eeeb  (1.1)

The partition's sign-off settings that every release shares moved into
signoff/ulc_row_common.toml, and the partition macro out of
signoff/ulc_top.toml into each top configuration. With those files of
commit 7c32f08, the 1.0 and 1.1 configurations were run in full in the
working build on the release layouts and passed, their record checks
comparing with runs/signoff.csv: ulc_row 29 checks, ulc 30 and ulc_symsat
31.

2. Clusters and their goals
===========================

Each cluster holds a tie cell and nine spares (NAND2, NOR2, INV, BUF,
AOI21, OAI21, AOI22, XOR2 and a flip-flop), all SLVT and x1 or x2. Every
spare input sits on the cluster's tie net and every output is open. The
count and places follow the registers of each level (Specification,
section 12.2): squares of 20 um in the partition and 30 um in the top get a
cluster at their registers' centroid if they hold 16 registers, the units
where late fixes land use squares of 14 and 20 um with 4 registers, and a
register farther than 13 or 24 um from every centroid gets a cluster of its
own. The goals of both configurations follow from that count, and were set
before the first run.

=================  ==========  ======  ========================================================
Figure             ulc_row     ulc     Derivation
=================  ==========  ======  ========================================================
clusters           35 + 4      22 + 1  grid squares + clusters for reach
cells_added        390         230     ten cells a cluster; fill is not counted
cells_moved        0           0       no start cell moves; only fill gives way
nets_rerouted      39          23      one tie net a cluster; no start net is touched
=================  ==========  ======  ========================================================

The spares make up 1.42% of the partition's 27,532 cells and 1.36% of the
top's 16,878, so the block holds 4 x 390 + 230 = 1,790 spare cells. They
are not counted in the placed-instance figure of the README.

By cell type, every cluster holds one cell of each of the ten kinds, so
each level has as many cells of a kind as it has clusters (39 and 23). The
clusters are listed below from the spare maps of the release layouts, with
their centre and spread in um and the unit that most of their cells lie
nearest to. By that unit, the partition's clusters are: u_expansion 17,
g_lane[3].u_lane 6, g_lane[2].u_lane 4, g_lane[0].u_lane 3, u_buffer 3,
u_collector 3, g_lane[1].u_lane 2, g_lane[4].u_lane 1. The top's are:
u_gain 8, u_factor_store 6, u_reg_file 3, u_psum_adder 2, u_downlink 1,
u_reg_port 1, u_sample_input 1, u_sequencer 1.

.. code-block:: text

   ulc_row
   Cluster  Centre x  Centre y  Spread  Nearest unit
        00      38.1      64.1     1.4  u_expansion
        01      37.3      73.4     1.7  u_expansion
        02      48.2      58.2     1.2  u_expansion
        03      49.8      76.6     2.3  u_expansion
        04      64.8      50.1     1.7  u_expansion
        05      63.9      60.8     1.3  u_expansion
        06      63.4      74.6     1.9  u_expansion
        07      76.9      37.1     1.1  u_buffer
        08      75.3      48.8     2.5  u_expansion
        09      74.5      62.4     2.0  u_expansion
        10      77.6      73.7     1.5  u_expansion
        11      92.9      40.3     2.1  u_expansion
        12      90.4      47.2     1.4  u_expansion
        13      91.8      65.5     2.3  u_expansion
        14      92.2      72.6     1.9  u_expansion
        15     103.6      49.4     2.1  u_expansion
        16      98.7      62.0     4.7  u_expansion
        17      99.2      76.1     1.0  u_expansion
        18      13.0      11.9     1.7  g_lane[0].u_lane
        19      14.3      30.0     1.8  g_lane[1].u_lane
        20      14.9      51.6     1.4  g_lane[2].u_lane
        21      14.2      68.4     1.3  g_lane[2].u_lane
        22      29.9      10.6     2.6  g_lane[0].u_lane
        23      30.5      29.1     2.6  g_lane[1].u_lane
        24      29.4      50.4     1.9  g_lane[2].u_lane
        25      28.5      68.0     1.7  g_lane[2].u_lane
        26      48.5      12.4     1.8  g_lane[3].u_lane
        27      49.7      29.9     2.2  u_collector
        28      48.9      49.3     1.6  g_lane[4].u_lane
        29      71.5      12.3     3.0  g_lane[3].u_lane
        30      70.1      29.0     2.0  u_buffer
        31      90.7       9.8     2.6  u_buffer
        32      93.7      30.6     1.6  u_collector
        33     101.7      13.8     2.7  g_lane[3].u_lane
        34     102.4      29.2     2.5  u_collector
        35      20.1       2.6     2.5  g_lane[0].u_lane
        36      59.6      19.1     2.7  g_lane[3].u_lane
        37      77.9       1.8     1.8  g_lane[3].u_lane
        38      55.8       2.1     2.4  g_lane[3].u_lane

   ulc
   Cluster  Centre x  Centre y  Spread  Nearest unit
        00     205.0       7.9     1.2  u_gain
        01     130.0       8.7     1.8  u_gain
        02     150.7       9.3     1.6  u_gain
        03     155.7     151.3     2.3  u_sequencer
        04     168.2      10.3     1.8  u_gain
        05     169.0      22.9     2.3  u_gain
        06     170.7     139.1     1.4  u_reg_file
        07     169.7     150.9     2.9  u_reg_file
        08     168.1     163.9     1.8  u_reg_port
        09     188.6       7.5     2.1  u_gain
        10     196.4      55.4     0.6  u_gain
        11     182.8     152.9     1.5  u_reg_file
        12     136.4      26.0     1.2  u_psum_adder
        13     135.9      32.7     2.0  u_psum_adder
        14     146.9     161.3     1.3  u_sample_input
        15     169.9      28.6     0.7  u_factor_store
        16     171.5      36.7     0.8  u_factor_store
        17     168.1      79.2     1.9  u_downlink
        18     169.3      96.0     1.6  u_factor_store
        19     164.5     139.5     2.1  u_factor_store
        20     162.9     161.6     2.4  u_factor_store
        21     183.8     160.6     1.3  u_factor_store
        22     196.4     107.3     0.9  u_gain

3. ECO stage
============

eco/spares.tcl reads the level's final database and times it. It lists
the rows' fill and, for each row, every place where a signal wire or via of
M1 or M2 passes over (widened by one site), and the padding sites of the
listed cells already placed. A spare may stand only on fill with none of
those over it. The widest cells of each cluster are placed first, each at
the free place nearest to the cluster's centroid within 12 um. The fill
under a spare is taken out and the filler step closes the rest of each
gap. The start nets' wires are then set fixed, the tie nets are routed by
the incremental global route and the detailed router, and the wires' old
state is put back. The stage stops if any start net's wire changed (its
length or its segment count), if any slack is negative, or if any worst
slack at either corner fell by more than 1 ps; no repair is scripted. The
level's finish and views scripts then write the database, DEF, netlist,
SPEF, abstract and Liberty, and the GDS is merged as for 1.0.

The stage's figures (make, working build):

=================================  ===================  ===================
Figure                             ulc_row              ulc
=================================  ===================  ===================
spare cells, clusters              390, 39              230, 23
fill given way, fill added         438, 760             241, 396
start nets rerouted                0                    0
router violations, antennas        0, 0                 0, 0
setup SS, before / after           +19.9 / +19.8 ps     +7.9 / +7.9 ps
hold FF, before / after            +15.0 / +15.0 ps     +10.5 / +10.5 ps
utilization                        57.85 -> 58.42%      78.73 -> 78.78%
stage time                         about 45 s           about 40 s
=================================  ===================  ===================

The partition's abstract (LEF) is equal, byte for byte, to the 1.0 one,
so the top's database, which holds the 1.0 abstract, needs no change for
the 1.2 partition. The partition's Liberty views differ in area and by up
to 0.2 ps in a few arcs.

4. What failed on the way
=========================

- The first stage placed each cluster by the detailed placer in fill taken
  out around its centroid, and let the detailed router route the tie nets
  as it would. The first sign-off trial on that layout failed the goals:
  nets_rerouted 62 in the partition (goal 39) and 73 in the top (goal 23).
  The router had moved the wires of 23 and 50 start nets beside the
  clusters to reach the spares' pins (21 spacing and 10 short violations
  on M2 in its first pass). Marking the start nets dont_touch, or routing
  them first, changed nothing. With the start nets' wires fixed, the router
  stopped on seven spare pins in five clusters that it could not reach. The
  placer described in section 3 keeps the spares off the places where M1
  and M2 wires pass, and its first layout routed with no start net moved.
- The first version of that placer indexed rows by their height from the
  bottom in a list that held one entry a row piece; the weight buffers split
  rows, so cells were placed on wrong rows and overlapped. The next one put
  spares in the padding sites of listed cells beside the fill (36 padding
  faults). Both were caught by the stage's placement check.
- The same sign-off trial failed frozen clock_tree at both levels: the
  check counts every added flip-flop as a change of the tree, though the
  spare flip-flops' clock pins are tied low. Both configurations now except
  spare_c*_dff from [frozen] with that reason.
- The project's floorplan check of the final partition refused the spare
  flip-flops as flip-flops not swapped for scan flip-flops. It now leaves
  out flip-flops named as spares and notes their count.
- In that trial the top's run was started beside the partition's, so its
  levels, power and ir checks found no 1.2 partition run; make signoff runs
  them in order.
- The first clip check counted every new marker as a miss and failed on
  all 39 and 23 clusters: the spares' own masters break four rules of the
  installed deck by themselves (section 7). It now runs each master alone
  and lists those markers; the GATE.S.1 stack of cluster 17 is waived with
  its reason.

5. Timing before and after
==========================

The table below gives the worst slacks of each level before the spares
(release 1.0 partition, S12; release 1.1 top, S14) and after them. Flat
timing reads both levels' final netlists and SPEF.

=======================================  ==============  ==============
Figure                                   before          1.2
=======================================  ==============  ==============
Partition sign-off, setup at SS          +27.9 (S12)     +27.7 (S17)
Partition sign-off, hold at FF           +13.3 (S12)     +13.3 (S17)
Top sign-off, setup at SS                +23.5 (S14)     +23.5 (S18)
Top sign-off, hold at FF                 +8.3 (S14)      +8.3 (S18)
Flat timing, func, setup at SS           +7.9            +7.9
Flat timing, func, hold at FF            +7.8            +7.9
Flat clock skew, SS / FF                 23.5 / 16.7     23.5 / 16.7
Partition power, TT (estimate)           45.95 mW        45.95 mW
Top power, TT (estimate)                 209.9 mW        209.9 mW
=======================================  ==============  ==============

The partition's worst setup path (in the expansion unit) lost 0.14 ps in
sign-off. The spares and their tie wires are the only change; the path was
not traced further. The top's worst
setup path is still the 1.1 path into lay_data bit 0. Flat hold at the
samp_data port registers gained 0.1 ps, and the flat figures come from
make signoff on the 1.1 and 1.2 layouts (own-checks-symsat and
own-checks-spare).

6. The lay_data bit 0 path in two timers
========================================

The 1.1 record gave the new path into u_gain.lay_data[0] two figures on
one layout: +23.5 ps in the top's sign-off (S14) and +7.9 ps in the ECO
stage and in flat timing. Both were rebuilt exactly outside their runs
(the sign-off's in a session of the open timer on the sign-off run's own
layout, SPEF, libraries and constraints; the flow's in the layout tool with
the flow's session), and one input at a time was swapped between them.

=======================================================  =============
Cause                                                    Slack change
=======================================================  =============
the layout tool's extraction against the sign-off's      -10.7 ps
(same rules file, same layout, same via resistances)
the layout tool's model of two inputs of one gate        -4.8 ps
switching together (_14978_, AO331x1, whose A1 and B1
share one net)
other delay calculation (port wire, slew rounding)       -0.1 ps
one corner or two in the session; the project's SDC      0.0 ps
against the sign-off's; DEF against the database
=======================================================  =============

Clock arrival, uncertainty (30 ps), pessimism removal (40.5 against
40.4 ps) and setup time differ by 0.3 ps in all. The data path is 16.0 ps
slower in the layout tool: its extraction gives 7.5% more net capacitance
over the whole design (median +12.5% a net) and 1.2% less resistance, which
slows each of the 23 stages by 0.2 to 0.7 ps, and its joint-input model
adds 4.7 ps at _14978_.

The sign-off's +23.5 ps is the figure of record, since the sign-off command
is the project's sign-off and its figure was rebuilt to 0.001 ps from its
own inputs. The +7.9 ps is not a second, independent check: flat timing
reads the SPEF of the same extraction as the ECO stage, so the two agree by
construction. Neither extraction was compared with a field solver. A
circuit simulation of AO331x1 at SS (the kit's cell netlist, a 32 ps input
and a 2.55 fF lumped load) gave +2.1 ps for A1 and B1 switching together
over the worst single input, against the layout tool's +4.7 ps, so about
+21 ps is the best estimate of the path's slack. For the next metal-only
ECO, the flow's +7.9 ps remains the safe figure, and a session that reads
an extraction by the sign-off's extractor, with the joint-input model
turned off, followed the sign-off within 0.1 ps on this path.

7. DRC of the spare clusters on clips
=====================================

The sign-off command's DRC reads 36 of the partition's 88 windows of 10 um
and 116 of the top's 578, so most clusters lie outside them. As for the
weight-buffer columns of 1.0, every cluster was therefore cut as a clip
(its cells' box grown by 2 um, cut 1 um wider) from the ECO's GDS and from
the start's at the same place, and each clip, and each spare master by
itself, was run through the installed flow's KLayout deck
(scripts/spare_clips.py, make spare-clips-ulc_row and spare-clips-ulc,
added after the release commit and run on the release's layouts, whose
DEFs are those of the release checkout). A marker of the ECO's clip with no
match of the same rule within 5 nm in the start's clip is new. It is a
miss unless the spare's master shows it by itself, the start clips break
the same rule too, or it is waived with its reason in
eco/spare_clips_waivers.txt. Markers in the 1 um band beyond the clip are
dropped on both sides, since the cut makes them.

The results on the release's layouts are listed below.

=====================================  ================  ==============
Figure                                 ulc_row           ulc
=====================================  ================  ==============
clusters compared                      39 of 39          23 of 23
DRC runs (clips and masters alone)     88                56
markers, start / ECO clips             10,141 / 10,429   5,894 / 6,055
new markers                            288               161
on the spare's master by itself        273               161
in a rule the start clips break too    4 (M4.S.5)        0
waived                                 11 (GATE.S.1)     0
misses                                 0                 0
run time, 4 runs at once               776 s             368 s
=====================================  ================  ==============

Every new marker but fifteen belongs to the spares' own masters: run by
itself, TIELOx1_ASAP7_75t_SL shows four LIG.LISD.S.7 and one V0.S.1 marker
and DFFHQNx1_ASAP7_75t_SL one LIG.S.4-5 and one V1.S.4, at the same places,
and the 1.0 partition's TIELOx1_ASAP7_75t_L cells carry the same five. The
other fifteen are four M4.S.5 line-end markers of the tie wires of clusters
16 and 33, a rule that the start clips break too, and a stack of eleven
GATE.S.1 markers where spare_c17_dff abuts its neighbour in the partition's
top row. The 1.0 partition shows the same stack in that row at x = 105.985
um, and the sign-off command counts all these rules among those that stock
blocks break; the stack is waived with that reason. The check refuses its
bad case (a new M2 spacing fault) and its other faults in make own-checks.

8. Release runs
===============

Release 1.2 is commit ffd8aba. It was cloned afresh into an empty build
folder, and the following ran in that checkout, in this order:

=====  ==============================================================  ================================
Run    Command                                                         Verdict
=====  ==============================================================  ================================
S17    make signoff THREADS=6 SIGNOFF_FLAGS=--record, ulc_row_spare    SIGNOFF PASS, 29 checks
S18    the same make signoff, ulc_spare                                SIGNOFF PASS, 30 checks
--     the same make signoff, own checks (bad cases, monitored         own-checks-spare: all passed
       bench, placed equivalence, every check on the 1.2 layouts)
S19    signoff run signoff/ulc_row_spare.toml --release                SIGNOFF PASS, 30 checks
S20    signoff run signoff/ulc_spare.toml --release, after S19         SIGNOFF PASS, 31 checks
--     make handoff                                                    passed, 21 files
=====  ==============================================================  ================================

make signoff took 36.7 minutes from RTL to the last own check, and printed
"signoff: every level passed". S19 took 13.5 minutes and S20, run after
it, 8 minutes; the record check of each compared 16 and 18 figures with
runs/signoff.csv and passed. make handoff wrote the 21 views from the
clean work tree, and the manifest names the 1.2 layouts of both levels. The record that S17 and S18 wrote equals
the committed runs/signoff.csv, which came from the rehearsal in the
working build. All five final DEFs of the release checkout have the sums of
section 1 and of the working build (1.2 partition 3198b014..., 1.2 top
37a61a39...). The frozen check and the goals:

.. code-block:: text

   S17  frozen  ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
                (clock_tree: frozen.except allows 39 changes, the spare flip-flops)
        goals   cells_added 390 (at most 390), cells_moved 0 (at most 0), nets_rerouted 39 (at most 39)
   S18  frozen  the same, 0 changes each (frozen.except allows 23 changes)
        goals   cells_added 230 (at most 230), cells_moved 0 (at most 0), nets_rerouted 23 (at most 23)
   S17  SIGNOFF PASS ulc_row_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   S18  SIGNOFF PASS ulc_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
        own-checks-spare: all passed
        signoff: every level passed

The equivalence check of both configurations compares the final netlist
with the synthesized RTL of the release that it modifies and passed, so
the spares change no function. Its structure checks passed with the spares'
open outputs, and the partition's scan-shift simulation and chain trace are
those of 1.0.

CI (.ci/run with an empty HOME, in a fresh clone of ffd8aba, beside the
release run) passed its 19 steps in 16 minutes.

9. Not done or not checked
==========================

- The spare flip-flops are outside the scan chains, so a register that a
  later fix builds from one is not tested by scan.
- A spare reaches the logic it may join over up to 16 um (partition) or
  28 um (top); the delay of such a wire was estimated, not timed.
- The clips hold each cluster's cells and 2 um around them. A tie wire
  that leaves that box is checked only where a sign-off window falls on it;
  the layouts were not compared whole (an XOR of start and ECO).
- The installed deck's M2 spacing rules leave out shapes with an edge of
  36 nm or less, such as wire ends, on the clips as in the sign-off.
- Bit 16 of lay_data and the fast corner were not compared between the two
  timers, and neither extraction was compared with a field solver.
- The spare flip-flops' clock pins are excepted from the frozen clock-tree
  comparison by name (spare_c*_dff); a clock change at one of them would
  not show there.
