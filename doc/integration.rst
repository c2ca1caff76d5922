================================
Phlogopite-ULC Integration Notes
================================

.. sectnum::
   :suffix: .

Phlogopite-ULC is delivered as one hardened block, ``ulc``, of 335.88 x
167.94 um on ASAP7. It contains four copies of the row partition
``ulc_row`` (107.676 x 78.030 um), the eight factor-bank SRAMs and the top's
logic, and it combines the 32 antenna streams of half a 100 MHz carrier into
8 uplink layers at 1.0 GHz, or at 1.1 GHz in the speed grade of release
3.0. The block is built with LANES = 5, so each
partition holds 5 MAC lanes and 5 weight buffers. The ports and their
behaviour are given in the Phlogopite-ULC Interface and the design in the
Phlogopite-ULC Specification. Every figure below names the run that
produced it. Runs S08 and S09 are the make signoff runs of the partition and
the top at the release 1.0 commit d731e9d, and S10 and S11 their release
runs, all recorded in the run table. Release 1.1 changes the layer samples'
saturation by an ECO on the routed 1.0 top (section 1.4); its runs are S12
to S16. Release 1.2 adds spare cells to both levels by ECOs on the 1.0
partition and the 1.1 top (section 1.5); its runs are S17 to S20. Release
1.3 adds the register OPTIONS.FULL_RANGE by a metal-only ECO on the 1.2
top, with the 1.2 partition (section 1.6); its runs are S21 to S24.
Figures of the top's timing given for release 1.0 below hold for 1.1 to
1.3 except where sections 1.4 to 1.6 say otherwise.

Release 2.0 lays out both levels anew on a full new mask set and gates the
write clock of every weight buffer to lower the power (section 1.7). Its
ports, outline, pins, clocks, port budgets and resets are those of release
1.3. Release 3.0 lays both levels out again on one new mask set, closed at
1.1 GHz, and signs each layout off at two speed grades, 1.0 GHz and 1.1 GHz
(section 1.8). The layout figures below are those of the earlier releases,
and the figures of the release 2.0 and 3.0 layouts are given in their run
records, "Run record: release 2.0, power recovery" and "Run record: release
3.0, a 1.1 GHz speed grade".

Release 4.0 adds a second product, L4, which is the same RTL built with
LANES = 4 on a smaller outline of 316.44 x 158.22 um, a 1.0 GHz part only
(section 1.9). The five-lane product stays as released in 3.0,
layout for layout. The two products' views form separate libraries. A
figure in this document that names no product is that of the five-lane
product.


Hand-off views
==============

Building the views
------------------

``make handoff`` builds both levels to GDS where needed and collects their
views under build/handoff/, one folder a level (build/handoff/ulc_row/ and
build/handoff/ulc/). This is the five-lane product's library, and ``make
handoff LANES=4`` builds L4's in the same way under build/handoff_l4/
(section 1.9). Each step redoes only when the content of its inputs
changes. The views of release 3.0 come from the layouts of both levels
built in the checkout itself, and build/handoff/manifest.txt gives the
commit they were made from and the layout of each level, with the size and
SHA-256 of every file. Sections 1.4 to 1.6 describe the views of releases
1.1 to 1.3 as they were made in the checkouts of those releases.

The views of each level are listed below, with the script or stage that
makes each. LEVEL stands for ulc or ulc_row.

========================  ===========================  ======================================================
View                      File                         Made by
========================  ===========================  ======================================================
GDS                       LEVEL.gds                    scripts/merge_gds.py, from the final DEF and the kit's
                                                       cell layouts; the top takes the partitions' GDS
LEF abstract              LEVEL.lef                    the finish stage (flow/LEVEL/finish.tcl), the top's
                                                       through write_top_abstract of flow/ulc/abstract.tcl
Reserved tracks           ulc_reserved_tracks.txt      scripts/handoff.tcl, from the database's M7 grid
Liberty, SS               LEVEL_slow.lib               the views stage (flow/LEVEL/views.tcl), one session a
                                                       corner
Liberty, TT               LEVEL_typical.lib            the same
Liberty, FF               LEVEL_fast.lib               the same
Netlist                   LEVEL.v                      the finish stage; scripts/handoff.tcl checks it
SPEF                      LEVEL.spef                   the finish stage's extraction
SDC, functional mode      LEVEL_func.sdc               scripts/handoff.tcl, from constraints/LEVEL_func.sdc
SDC, func, 1.1 GHz grade  LEVEL_func_1100.sdc          scripts/handoff.tcl, from
                                                       constraints/LEVEL_func_1100.sdc, in the
                                                       five-lane library only
SDC, scan shift mode      LEVEL_shift.sdc              scripts/handoff.tcl, from constraints/LEVEL_shift.sdc
Scan chains               LEVEL_scan_chains.txt        scripts/scan_shift.py, traced through the netlists
Rule report               LEVEL_rule_report.rpt        scripts/rule_report.py, from the final DEF (make
                                                       rule-report-LEVEL)
Manifest                  manifest.txt (both levels)   scripts/handoff_manifest.py
========================  ===========================  ======================================================

The Liberty corners are those of the kit's cell libraries, as listed below.

======  =================  =======  ===========
Corner  File               Supply   Temperature
======  =================  =======  ===========
SS      LEVEL_slow.lib     0.63 V   100 C
TT      LEVEL_typical.lib  0.70 V   25 C
FF      LEVEL_fast.lib     0.77 V   0 C
======  =================  =======  ===========

The top's netlist holds u_row0 to u_row3 as instances of ulc_row, so a flat
simulation or flat timing of the block needs the partition's netlist and
SPEF as well. The top's SPEF covers the top's own nets only.

How the views are made
----------------------

The GDS is the level's final GDS. The partitions are merged into the top's
GDS from their own, and the SRAM macros, which have no layout in the kit,
stay empty cells at their placements.

The netlist is the finish stage's, written from the final database without
its tap, decap and fill cells. scripts/handoff.tcl stops if any cell of
those masters is connected to a net other than a supply, since the netlist
would then lack a logic cell.

The project's constraints source a helper that refers each port budget to
the mean clock arrival at the registers, so they do not stand alone. For
each mode, scripts/handoff.tcl reads the final database with the level's
SPEF, reads the mode's constraints behind the clock tree and writes them
out resolved. The budgets then refer to the register clock pin whose
arrival lies nearest its clock's mean. Each written file is checked by
scripts/check_handoff_sdc.py, which fails on a line that sources or
includes another file, on a variable, on a command or query it does not
know, on a missing clock and on the wrong value of scan_en or scan_mode. It
refuses the bad case tests/cases/handoff_sdc_bad.sdc on every run of
``make handoff`` (target check-handoff-sdc-bad). The written file is then
read alone in a second session, and the worst slack of every endpoint at
both corners must equal that of the first session, or the step fails.

The rule report is the manufacturability report of the Phlogopite-ULC
Specification, section 8, run on the level's final DEF. It gives the three
counts with what each rule examined, and the step fails unless every count
is zero.

Partition views
---------------

The partition's views under build/handoff/ulc_row/ are the ones from which
the top was built. They are needed only for flat work on the block, since
the chip places the block whole.

Release 1.1
-----------

Release 1.1 makes both halves of lay_data saturate to [-32767, 32767]
(Specification, section 1.4). ``make handoff`` takes the partition's views
from its 1.0 layout, which is unchanged, and the top's from the ECO's
database in build/ulc_symsat/, and the manifest names the source of each
level. The table below lists how each view of the top compares with
release 1.0.

====================  ====================================================
View                  Release 1.1 against 1.0
====================  ====================================================
GDS                   18 gates added beside the layer registers, their
                      wires and the fill around them; all else as in 1.0
LEF abstract          equal, byte for byte
Liberty, SS/TT/FF     new arcs into and out of the block's timing model,
                      area 28,444.771 um2 (28,442.350 in 1.0)
Netlist               18 gates added, bit 0 and bit 16 of lay_data fed by
                      them
SPEF                  the 50 rerouted nets changed
SDC, both modes       equal, byte for byte
Reserved tracks       equal, byte for byte
Scan chains           equal, byte for byte; no register was added
====================  ====================================================

The ECO moved no cell and no pin, so the outline, pins, power grid, clock
tree and reserved tracks of sections 2 to 5 are those of release 1.0. Its
18 gates are placed between x = 158.9 and 163.5 um and y = 0.8 and 3.8 um,
next to the south edge. The top's worst setup slack at SS is on the new
path into lay_data bit 0 (S14, +23.5 ps in the top's sign-off, +7.9 ps in
flat timing), against +42.0 ps at samp_sos in release 1.0 (S09).

Release 1.2
-----------

Release 1.2 adds clusters of spare cells to both levels, so that a later
fix can be made in metal alone (Specification, section 12). It changes no
function, port or timing target. ``make handoff`` takes the partition's
views from build/ulc_row_spare/ and the top's from build/ulc_spare/, and
the manifest names the source of each level. The table below lists how the
views compare with release 1.1.

====================  ====================================================
View                  Release 1.2 against 1.1
====================  ====================================================
GDS                   390 spare cells in each partition and 230 in the
                      top, their tie wires and the fill around them
LEF abstract          equal, byte for byte, at both levels
Liberty, SS/TT/FF     written again from the new extraction; the
                      partition's area is 4,539.506 um2 (4,493.448 in
                      1.0)
Netlist               the spare cells and one tie net a cluster added;
                      no existing net gains or loses a pin
SPEF                  the tie nets added; no existing net rerouted
SDC, both modes       the same delays; the top's reg_clk ports refer to
                      u_reg_port.wdata_q[5] in place of reg_rdata[22],
                      the register nearest the mean reg_clk arrival
Reserved tracks       equal, byte for byte
Scan chains           equal, byte for byte; the spare flip-flops are in
                      no chain
====================  ====================================================

Every spare is listed in the spare map of its level, which make writes
from the routed database as build/ulc_row_spare/spare_map.rpt and
build/ulc_spare/spare_map.rpt (``make spare-map-ulc_row``, ``make
spare-map-ulc``). The map gives each spare's cell, cluster, place and
nearest unit, and for each spare flip-flop the leaf clock net and driver of
its nearest register. A spare's inputs sit on its cluster's tie net
(spare_cNN_tie_low) and its outputs are open. The clusters, by level, are
summarized below (S17 and S18).

=========  ========  ===========  ============  ==============================
Level      Clusters  Spare cells  Share         Farthest register from a
                                                cluster
=========  ========  ===========  ============  ==============================
ulc_row    39        390          1.42 %        12.6 um (limit 16 um)
ulc        23        230          1.36 %        20.4 um (limit 28 um)
=========  ========  ===========  ============  ==============================

A fix that uses spares cuts the tie wire at the pins it needs and wires
them in metal. A spare flip-flop must also be taken off its tie at CLK and
joined to the leaf net that the map names, whose clock gate and load the
fix must check. No base layer changes, and the spare flip-flops stay out
of the scan chains.

Release 1.3
-----------

Release 1.3 adds the register OPTIONS at address 0x06, whose bit 0,
FULL_RANGE, restores the [-32768, 32767] range of release 1.0 to the layer
samples when set (Interface, sections 4 and 5.2). It is built from 16 of
the top's spare cells by a metal-only ECO on the routed 1.2 top
(Specification, sections 12.4 and 12.5); the partition is the release 1.2
partition. ``make handoff`` takes the partition's views from
build/ulc_row_spare/ and the top's from build/ulc_fullrange/, and the
manifest names both. The table below lists how the top's views compare
with release 1.2, as built in the release checkouts of S17 to S20 and S21
to S24. The partition's LEF, Liberty, netlist and scan chains are equal to
those of release 1.2, byte for byte; its GDS differs only in the bytes of
the merge's time stamps.

====================  ====================================================
View                  Release 1.3 against 1.2
====================  ====================================================
GDS                   the same cells in the same places, fill included;
                      the wires of 34 nets changed on M1 to M5 and vias
                      V1 to V4, and M6 to M9 and their vias unchanged
LEF abstract          equal, byte for byte
Liberty, SS/TT/FF     written again from the new extraction; the same
                      pins and 1,487 timing arcs a corner (SS and FF
                      compared)
Netlist               16 spare cells joined to the logic; 16 new nets,
                      three pins moved (pin C of each any_high gate and
                      input A1 of the read data capture cell of bit 0)
SPEF                  the 34 nets routed anew
SDC, both modes       the same delays; the clk ports refer to
                      u_gain.shift_q[0] in place of u_gain.round_q[51],
                      and the dl_clk ports to u_downlink.out_data[81] in
                      place of out_data[98], the registers now nearest
                      their clocks' mean arrival
Reserved tracks       equal, byte for byte
Scan chains           equal, byte for byte; the FULL_RANGE flip-flop is in
                      no chain
====================  ====================================================

The spare map of the 1.3 top (build/ulc_fullrange/spare_map.rpt, ``make
spare-map-fullrange``) marks each used spare with the net that it drives
and lists the 214 spares left by kind. The FULL_RANGE flip-flop
(spare_c07_dff) is clocked from clknet_leaf_10_clk of u_reg_file, with a
leaf slew of 43.9 ps and 0.8 ps of skew to that leaf's other 21 sinks at
SS (flat clock in make signoff). It is outside the scan chains, so scan
tests neither it nor the gates of its next state (Specification, section
12.6).

Release 2.0
-----------

Release 2.0 gates the write clock of each weight buffer, which drew clock
power at every cycle in earlier releases, and is built on a full new mask
set (Specification, section 13). Nothing changes at the ports. Every port
behaves as in release 1.3, cycle for cycle, with the same budgets, clocks,
resets and register map. The top places every signal pin at its release 1.3
position from a list drawn from the 1.3 top's final DEF, and the partition
keeps the release 1.0 core, so both outlines and the block's pins are those
of release 1.3. ``make handoff`` takes the views of both levels from their
release 2.0 layouts, and the manifest names both. The table below lists how
the views compare with release 1.3.

====================  ====================================================
View                  Release 2.0 against 1.3
====================  ====================================================
GDS                   new at both levels, on every layer; the same
                      outlines, and the top's pins at their positions
LEF abstract          written again from the new layouts; the top's
                      outline and signal pins as in release 1.3, the
                      partition's outline as before and its pins placed
                      again on its east edge
Liberty, SS/TT/FF     written again from the new layouts; the same pins
Netlist               synthesized anew at both levels; five write clock
                      gates in each partition, FULL_RANGE as a scan
                      register of u_reg_file, and the spare clusters
SPEF                  new at both levels
SDC, both modes       the same delays; the reference register of each
                      clock chosen again from the new clock trees
Reserved tracks       the same rule, origin and pitch
Scan chains           traced again; FULL_RANGE is on one of the top's clk
                      chains, so the lengths differ from release 1.3
Rule report           new in the hand-off at both levels
====================  ====================================================

The spare clusters are no longer added by an ECO but placed by the flow at
placement, by the rules of release 1.2 (Specification, section 12.2). The
partition has 39 clusters of 390 cells, as before, and the top's count is
given in the run record "Run record: release 2.0, power recovery". make
spare-map-ulc_row and spare-map-ulc write the spare map of each level. No
spare is used, since the release 1.1 and 1.3 functions are now part of the
RTL.

FULL_RANGE is now an ordinary register of the register file, cleared by
rst_n, and it is on a scan chain, so scan reaches it and the saturation
logic behind it. The chain lengths of release 2.0 are in the hand-off's
ulc_scan_chains.txt and in the run record (section 9).

The power goals of release 2.0 are given in section 3.4. The timing, clock
and IR-drop figures of the release 2.0 layouts, and its power measured by
sign-off, are given in the run record. Releases 1.0 to 1.3 can be rebuilt
from the repository (make old-releases, outside CI), which checks their
final DEFs against the released checksums.


Release 3.0
-----------

Release 3.0 adds a 1.1 GHz speed grade (Specification, section 14). One
layout of each level, on one new mask set, is signed off at both grades,
and nothing changes at the ports: every port behaves as in release 2.0,
cycle for cycle, with the same latency of 12 cycles, the same block port
budgets in ns, clocks other than clk, resets and register map. The grades
differ only in clk's period, as listed below.

=========  ==============  ===========================  ==========================
Grade      clk, func       Sign-off configurations      Hand-off constraints
=========  ==============  ===========================  ==========================
1.0 GHz    1.0 ns          ulc_row, ulc                 LEVEL_func.sdc
1.1 GHz    0.909 ns        ulc_row_1100, ulc_1100       LEVEL_func_1100.sdc
=========  ==============  ===========================  ==========================

The two func constraint files of a level differ only in clk's period, and
LEVEL_shift.sdc serves both grades. The chip times the block at its own
grade with that grade's file; the Liberty views, abstract, netlist, SPEF
and GDS serve both. The table below lists how the views compare with
release 2.0.

====================  ====================================================
View                  Release 3.0 against 2.0
====================  ====================================================
GDS                   new at both levels, on every layer; the same
                      outlines, macro places and pin places
LEF abstract          written again; the same outlines and pins
Liberty, SS/TT/FF     written again from the new layouts; the same pins
Netlist               synthesized at 0.909 ns; the same registers, scan
                      chains and clock gates
SPEF                  new at both levels
SDC                   func of each grade and shift; the partition's
                      budgets split again for 0.909 ns (Specification,
                      section 14.3), the block's budgets unchanged
Reserved tracks       the same rule, origin and pitch
Scan chains           traced again
Rule report           new at both levels
====================  ====================================================

The partition's views also carry, for each corner, the mean clock arrival
of the partition's port registers against the midpoint of its view's
clock-tree arcs (views/ulc_row_CORNER_ports.txt in the build). The top
balances its tree to the port registers, so that a skewed register inside
the partition cannot move the boundary. Release 3.0 uses no useful skew.

Release 4.0
-----------

Release 4.0 adds L4, the RTL of release 3.0 built with the define
ULC_LANES=4 (Interface, section 1.1). Its ports, registers, modes, clocks
and resets are those of the five-lane product, and its ID register reads
0x554C_0004 where the five-lane product reads 0x554C_0005. Each partition
holds four MAC lanes and four weight buffers, so the block holds 24 SRAMs:
16 weight buffers (fakeregfile_32x46, four in each partition) and the 8
factor banks. One subcarrier is combined every 16 cycles, which gives
62.5 M subcarriers/s at 1.0 GHz against the 46.1 M subcarriers/s that
137 PRBs need, and the latency stays 12 cycles. The five-lane product is
not changed, and make signoff fails if either of its rebuilt final DEFs
differs from that of release 3.0.

L4 is a 1.0 GHz part only. Its flow, repair and sign-off take clk at
1.0 ns, and no figure at 1.1 GHz is given for it. Its library holds the
func constraints at 1.0 GHz and the shift constraints, and no func_1100
file. The two products are listed below.

=========  =====  ===========  ===============  ===========================  =================
Product    LANES  ID           Grades           Sign-off configurations      Hand-off library
=========  =====  ===========  ===============  ===========================  =================
five-lane  5      0x554C_0005  1.0 and 1.1 GHz  ulc_row, ulc, ulc_row_1100,  build/handoff/
                                                ulc_1100
L4         4      0x554C_0004  1.0 GHz          ulc_row_l4, ulc_l4           build/handoff_l4/
=========  =====  ===========  ===============  ===========================  =================

The modules keep their names in both products, so both libraries hold a
block cell ulc and a partition cell ulc_row, with different sizes, pins and
contents (ulc is 335.88 x 167.94 um in one and 316.44 x 158.22 um in the
other). Each product's views therefore form a library of their own, and the
two libraries are never merged. Read into one library, or merged into one
GDS, the cell read second would replace the first of its name without
notice, and LVS or timing would then read the wrong product. A chip takes
one of the two libraries whole.

The manifest of each library names its product, LANES, ID value and
grades, besides the commit, the source of each level and the size and
SHA-256 of every file. Before the manifest is written, make handoff compares
every view of a level with that level's final layout in its own product's
build (build/ulc_row_l4 and build/ulc_l4 for L4), and fails if a view's
outline, count of signal pins or cell area differs. With LANES = 4 it also
puts a five-lane view into a copy of L4's partition library, and fails
unless the check refuses that bad case.

The table below lists how L4's views compare with those of the five-lane
product.

====================  ====================================================
View                  L4 against the five-lane product
====================  ====================================================
GDS                   L4's own layouts at both levels, on the smaller
                      outlines
LEF abstract          ulc of 316.44 x 158.22 um and ulc_row of 93.312 x
                      73.170 um; the top's pins moved with the spine and
                      channel (section 2)
Liberty, SS/TT/FF     written from L4's layouts; the same ports at both
                      levels
Netlist               synthesized with ULC_LANES=4; four lanes, four
                      weight buffers and four gated write clocks in each
                      partition
SPEF                  L4's own at both levels
SDC                   func at 1.0 GHz and shift; no func_1100
Reserved tracks       the same rule, origin and pitch over L4's width:
                      1,236 lines (section 10)
Scan chains           traced through L4's netlists; the same assignment
                      to scan_in and scan_out
Rule report           L4's own at both levels
Manifest              product L4, LANES 4, ID 0x554C_0004, grade 1.0 GHz
====================  ====================================================

In release 4.0 the five-lane library is built from the layouts of release
3.0 (final DEFs af517d50 and 913d629c, rebuilt). Its views compare with
those of release 3.0 as listed below; the run record of release 4.0 gives
the comparison file by file.

====================  ====================================================
View                  Five-lane product, release 4.0 against 3.0
====================  ====================================================
GDS                   the same layout at both levels (equal by KLayout's
                      layout comparison); the files differ only in the
                      write times of their headers, which release 4.0
                      no longer writes
LEF abstract, top     the property reservedTrackCount 1312, a comment
                      line, and the M7 obstruction closed from x =
                      335.840 um to the east edge (section 4)
LEF abstract,         equal, byte for byte
partition
Liberty, SS/TT/FF     equal, byte for byte, at both levels
Netlist, SPEF         equal, byte for byte, at both levels
SDC, all modes        equal, byte for byte, at both levels
Reserved tracks       the line "east edge" added and the abstract
                      properties' list with reservedTrackCount
Scan chains           equal, byte for byte
Rule report           equal, byte for byte, at both levels
Manifest              product, grades and each level's layout (size,
                      signal pins, cell area) added; the commit; the sums
                      of the files above that changed
====================  ====================================================


Outline, pins and layers
========================

The outline is a rectangle of 335.88 x 167.94 um (aspect 2.000) with its
origin at the lower-left corner. The four partitions fill the corners, and
the spine between them holds the factor banks and the top's logic. Every
signal pin is a minimum-width pin at the edge, on the edges listed below.
The exact position of each pin is given by the abstract.

=====  ==================================  ==========  =====================================
Edge   Ports                               Layers      Span
=====  ==================================  ==========  =====================================
north  samp_*, fac_*, reg_*, clk, rst_n    M5          x from 107.68 to 228.20 um
south  lay_*, scan_*                       M5          x from 107.68 to 228.20 um
west   dl_in_*, dl_clk, dl_rst_n           M4, M6      y from 78.03 to 89.91 um
east   dl_out_*                            M4, M6      y from 78.03 to 89.91 um
=====  ==================================  ==========  =====================================

The block routes signals on M1 to M7 and uses M8 and M9 for power only. The
abstract obstructs every layer in use over the whole outline, except the
reserved M7 tracks (section 4), and carries no antenna data, because the kit
has no antenna rules.

The partition's pins are all on its east edge on M4, with the fbc_* pins in
the northern 45% of the edge and the psum_* pins in the southern 30%. Its
abstract obstructs M1 to M6 over its outline, and it has no shape on M7 or
above.

L4's outline is a rectangle of 316.44 x 158.22 um (50,067 um2, aspect
2.000), with partitions of 93.312 x 73.170 um (6,828 um2) in the corners
and the downlink channel of 11.88 um between the north and south
partitions. Its signal pins are those of the five-lane product, on the same
edges, layers and order, moved with the spine and the channel: the north
and south pins lie 9.6 um further west and the west and east pins 4.8 um
further south. They are listed in constraints/ulc_l4_pins.txt, which
scripts/pin_list.py --list writes from the release 1.3 list when make
grades runs, and make grades-check fails if the file differs from what the
script writes. L4's pins are listed below by edge, as pin centres from the
block's lower-left corner.

=====  ====  =========================  =========================
Edge   Pins  Spine or channel           Pin centres
=====  ====  =========================  =========================
north  414   x from 93.31 to 223.13 um  x from 98.22 to 218.51 um
south  79    x from 93.31 to 223.13 um  x from 98.22 to 218.51 um
west   131   y from 73.17 to 85.05 um   y from 73.36 to 80.84 um
east   129   y from 73.17 to 85.05 um   y from 73.36 to 80.72 um
=====  ====  =========================  =========================

The reserved M7 tracks (section 4) and the M9 supply pins (section 3.1)
follow the same rules over L4's width, from the same origin and at the
same pitch. Section 10 lists them, and L4's abstract and its
ulc_reserved_tracks.txt give their positions.


Power
=====

Supply pins
-----------

The block's supply pins are the M9 straps of its own mesh. They run the full
height of the block, 1.6 um wide, in VDD and VSS pairs 1.1 um apart, at a
pitch of 5.4 um for each net. Their positions are listed below, measured from
the block's lower-left corner.

======  ====================================  =====
Net     Strap, x extent                       Count
======  ====================================  =====
VDD     2.0 + k x 5.4 to 3.6 + k x 5.4 um     62
VSS     4.7 + k x 5.4 to 6.3 + k x 5.4 um     62
======  ====================================  =====

Inside the block, each strap is joined by V6 to V8 stacks to every M6 strap
and partition supply pin of its net that it crosses. M8 holds only the pads
of those stacks. The abstract also shows the ends of the rails and straps at
the edges on M1, M2 and M6.

The chip's grid
---------------

The abstract obstructs M8 and M9 over the whole outline, so the chip's grid
joins the block only at its M9 pins. The chip supplies them with M9 straps of
the same net, width and x positions that continue each pin across the north
or south edge, or that lie exactly on it, and keeps its own M8 off the
outline. At R0 these positions are the chip's x origin of the block plus the
offsets in the table above.

IR budget
---------

The specification's static IR-drop limit of 2% per rail covers the block
from its M9 pins, judged at the typical supply of 0.7 V (14.0 mV). It is
shared as 0.5% inside a partition and 1.5% in the top, and the analysis
counts each macro at the specification's power (1.0 mW for each
fakeregfile_32x46, 1.5 mW for each fakeram_256x64 and 2.5 mW for each
fakeram_256x128, 36 mW in all). The drops measured by sign-off are listed
below.

=========  ======  =====  ========  ========
Level      Share   Run    VDD       VSS
=========  ======  =====  ========  ========
ulc_row    0.5%    S08    0.26%     0.25%
ulc        1.5%    S09    0.71%     0.52%
sum        2.0%           0.97%     0.77%
=========  ======  =====  ========  ========

The drop in the chip's grid up to the M9 pins is outside the block's budget.
A chip that holds the whole path from its bumps to the block's cells to 2%
per rail has 1.03% (VDD) and 1.23% (VSS) left for its own grid, on the
figures of S08 and S09. The sign-off power of the block was 209.9 mW in S09,
the partitions included. It rests on the SRAMs' typical-only models and is
an estimate. The IR analysis of release 2.0 counts the macros at the same
figures, and its drops are given in the run record "Run record: release
2.0, power recovery".

Block power
-----------

Release 2.0 gates the write clock of every weight buffer, which lowers the
power of each partition by about 13.2 mW on the sustained workload
(Specification, section 13.7). Power is the sign-off figure on the
workload at the typical corner. The goals and expected values are listed
below with the figures of release 1.3 and those measured on release 2.0
(the run record gives them by group and unit).

=========  ===============  =============  ===============  ================
Level      Release 1.3      2.0, expected  2.0, goal        2.0, measured
=========  ===============  =============  ===============  ================
ulc_row    45.95 mW (S21)   32.8 mW        at most 33.5 mW  32.71 mW (S27)
ulc        209.9 mW (S22)   157 mW         at most 160 mW   156.9 mW (S28)
=========  ===============  =============  ===============  ================

Release 3.0 measures the power of its one layout at each grade against
goals derived before its first sign-off run (Specification, section 14.7),
as listed below.

=========  =======  ===========  =================  =================
Level      Grade    Expected     Goal               Measured
=========  =======  ===========  =================  =================
ulc_row    1.0 GHz  32.7 mW      at most 33.3 mW    32.89 mW (S33)
ulc_row    1.1 GHz  35.4 mW      at most 36.0 mW    35.57 mW (S34)
ulc        1.0 GHz  156.9 mW     at most 160.0 mW   157.54 mW (S35)
ulc        1.1 GHz  168.6 mW     at most 172.0 mW   169.02 mW (S36)
=========  =======  ===========  =================  =================

The top's figure includes the four partitions. Every figure rests on the
SRAMs' typical-only power models and is an estimate.


Reserved M7 tracks
==================

Every fourth M7 track is left free for the chip's routing. M7 is vertical
with a track pitch of 0.064 um, and the first track of the block's M7 grid
lies 0.016 um from its lower-left corner. The reserved tracks are the
vertical lines x = 0.016 + k x 0.256 um, k = 0 to 1311, over the full
height. The abstract states them as macro properties (reservedTrackLayer
"M7", reservedTrackOrigin 0.016, reservedTrackPitch 0.256 and, from release
4.0, reservedTrackCount 1312), and ulc_reserved_tracks.txt gives them again
from the database, which must agree with the abstract for the step to pass.
The abstract's M7 obstruction is cut into strips that leave each reserved
track and its spacing open.

A line is reserved only if a minimum M7 wire (0.032 um) centred on it lies
inside the block, which is also where the router's grid keeps a track; the
floorplan, the router's grid, the rule report, the abstract's count and
ulc_reserved_tracks.txt all give the same set. East of the last reserved
line, at x = 335.632 um, the abstract obstructs M7 from the line's
clearance (x = 335.680 um) to the east edge, and ulc_reserved_tracks.txt
says so in its line "east edge". Up to release 3.0 the abstract left a
strip of 40 nm at that edge open, narrower than a wire and its spacing.
L4's lines are given in section 10.

The block has no shape of any net on these tracks, neither wire, via, pin nor
supply landing, and the rule report of S09 counted zero wire on the 1,312
tracks it examined. The other M7 tracks
over the block are obstructed. The chip's M7 grid must meet the reserved
tracks. At R0 this holds when the block's x origin plus 0.016 um falls on a
chip M7 track. Mirrored about the vertical axis (MY), the reserved lines lie
at x = 335.864 - k x 0.256 um from the placed block's left edge.


Clocks
======

Clocks and relations
--------------------

The block has three clocks, each asynchronous to the others, on the pins
listed below. In scan shift every clock runs at 10 ns.

========  ============  ===========  ====  ==========================================
Clock     Period, func  Frequency    Edge  Sinks
========  ============  ===========  ====  ==========================================
clk       1.0 ns        1.0 GHz      N     the top's registers, the factor banks, the
          (0.909 ns)    (1.1 GHz)          partitions' registers and weight buffers
dl_clk    1.01725 ns    983.04 MHz   W     the downlink stages and their reset
                                           synchronizer
reg_clk   10 ns         100 MHz      N     the reg_clk side of the register port
========  ============  ===========  ====  ==========================================

clk's figures in parentheses are those of the 1.1 GHz grade (section
1.8). No clock groups are declared, so every path between clocks is timed
except the crossings of the register port and of the resets. Their exceptions are
a maximum delay of 1.0 ns without clock latency and no hold check, on the
paths into the first stage of each handshake synchronizer, on the held
address, write data and read data, and from the three reset pins. The
1.0 ns bound is one clk period at 1.0 GHz and below two at 1.1 GHz. The chip
must treat the three clocks as unrelated and add no path between them at
the block's ports.

Insertion delay
---------------

The clk tree of the block is measured flat, from the clk pin to every
register and SRAM clock pin across the hierarchy. The figures below are the
project's flat clock check (make flat-clock) in the make signoff run of S08
and S09, against the specification's limits of 595 ps and 100 ps.

==========================  ========  ========
Figure                      SS        FF
==========================  ========  ========
flat insertion, clk         329.7 ps  212.0 ps
flat skew, clk              23.5 ps   16.7 ps
==========================  ========  ========

In S09 the top's own registers are clocked at 306.8 to 323.6 ps at SS and the
partitions' at 306.2 to 329.7 ps, since the top's tree places a balance cell
in front of each partition's clk pin (Specification, section 6.3). In
release 3.0 (make signoff in the working build at 0174ecc, the layouts of
S33 to S36) the flat insertion of clk is 279.7 ps at SS and 179.8 ps at FF,
with a skew of 24.1 ps and 20.5 ps. The Liberty views carry each clock's
insertion as clock-tree arcs that depend on the slew at the clock pin, so the
chip balances its tree against the view of the corner it times.


Port budgets
============

Each budget is the part of the cycle that the chip may use outside the
block, counted from the mean clock arrival at the block's port registers,
for inputs and outputs alike. An input may arrive at its pin up to the
budget after that edge, and an output leaves its pin in time to leave the
budget to the chip's path. Every input meets its first flip-flop near its
pin and every output leaves a flip-flop near its pin. Minimum delays are 0.
The budgets of both modes are listed below, and per port in the Interface,
section 1.

=============  ============================  =========  =============  =============
Interface      Ports                         Clock      func           shift
=============  ============================  =========  =============  =============
samples        samp_*                        clk        0.40 ns        0.40 ns
factor write   fac_*                         clk        0.50 ns        0.50 ns
layer output   lay_*                         clk        0.45 ns        0.45 ns
register port  reg_req, reg_wr, reg_addr,    reg_clk    5.0 ns         5.0 ns
               reg_wdata, reg_ack,
               reg_rdata
downlink       dl_in_*, dl_out_*             dl_clk     0.41 ns        0.41 ns
scan chains    scan_in, scan_out             chain's    0.40 ns (clk)  5.0 ns
                                                        0.41 ns
                                                        (dl_clk)
                                                        5.0 ns
                                                        (reg_clk)
test control   scan_en, scan_mode            clk        held at 0      5.0 ns
=============  ============================  =========  =============  =============

Chains 0 to 17 are on clk, chain 18 on dl_clk and chain 19 on reg_clk. The
constraints take a BUFx4_ASAP7_75t_R driving every input and a load of 5 fF
on every port. Setup uncertainty is 30 ps and hold uncertainty 8 ps for
every clock, the derates are 5% early and late on cells and wires, and 10%
on the SRAMs.

In the hand-off SDC each budget refers to one register clock pin by name
(-reference_pin), chosen at the run's mean arrival. The file therefore
matches the hand-off netlist only.


Resets
======

Each reset is active low, asserted asynchronously and released inside the
block through its own synchronizers. The minimum lengths are listed below.

=========  =======  =======  ==========================================
Reset      Length   Domain   Clears
=========  =======  =======  ==========================================
rst_n      40 ns    clk      the core, the register file and the
                             reg_clk side of the register handshake
reg_rst_n  40 ns    reg_clk  the register port
dl_rst_n   6 ns     dl_clk   the downlink stages' valid flip-flops
=========  =======  =======  ==========================================

samp_ready, fac_ready, reg_ack and dl_out_valid fall as soon as their
domain's reset is asserted. The block times each reset pin into its
synchronizers within 1.0 ns, with no removal check, so the chip may release
a reset at any time. The logic behind a port leaves reset at the third edge
of the port's clock after the release. The Interface, section 7, gives what
each reset clears and when each port accepts a transfer again.


Downlink bus
============

The downlink precoder's bus enters on the west edge, passes through exactly
two register stages on dl_clk in the spine and leaves on the east edge. It
runs in the 11.88 um channel between the north and south partitions. Stage 1
loads its valid flip-flop from dl_in_valid at every edge and its data when
dl_in_valid is 1. Stage 2 does the same from stage 1. A word presented with
dl_in_valid at edge e is sampled by the receiver at edge e + 2, and every
word leaves once and in order, whatever the gaps. The bus shares no logic
with the rest of the block, and dl_rst_n clears only the two valid
flip-flops. The budget at each end is 0.41 ns of the 1.01725 ns cycle.


Scan
====

The block has full scan with one chain kind per clock domain, on
scan_in[19:0] and scan_out[19:0] at the south edge. In shift, scan_en and
scan_mode are 1 and clk, dl_clk and reg_clk each run at 10 ns, and each
chain shifts on its own clock. scan_mode releases every synchronized reset
and opens every clock gate. In functional mode scan_en and scan_mode must be
held at 0, and scan_out then shows the last flip-flop of each chain. A
chain of odd length delivers its data inverted. The chains traced through
the hand-off netlists of the release checkout (ulc_scan_chains.txt) are
listed below.

=============  ========  ==================================  ======  ========
Chains         Clock     Flip-flops                          Length  Inverted
=============  ========  ==================================  ======  ========
4r to 4r+3     clk       partition of row r (u_row0 to       946     no
                         u_row3)
16, 17         clk       top                                 795     yes
18             dl_clk    top, downlink stages                258     no
19             reg_clk   top, register port                  70      no
=============  ========  ==================================  ======  ========

A full load takes 946 shift cycles. The ten flip-flops of the five reset
synchronizers are on no chain, and nor are the spare flip-flops of release
1.2 (39 in each partition and 23 in the top), whose D and CLK are tied low.

The lengths above are those of releases 1.0 to 1.3, whose chains are equal.
Release 2.0 is synthesized and stitched anew, and it puts OPTIONS.FULL_RANGE
on one of the top's clk chains, so its chain lengths differ. They are listed in the
hand-off's ulc_scan_chains.txt and given in the run record "Run record:
release 2.0, power recovery". The chains' assignment to scan_in and
scan_out and their clocks are unchanged. The spare flip-flops are still on
no chain, and the top's count of them follows its count of clusters.


L4
==

This section gathers what a chip needs to take L4 (section 1.9) in place
of the five-lane block. Everything that it does not name is as for the
five-lane product. The figures are those of L4's release layouts: the
partition of R21 (final DEF 4cd5ae43) and the top of R23 (final DEF
85f4bd44), signed off in S56 and S57.

Library
-------

L4's views form the library build/handoff_l4/, built by ``make handoff
LANES=4``. Its block cell is ulc and its partition cell is ulc_row, the
same names as in the five-lane library, so the two libraries must never be
read together or merged (section 1.9). The manifest names the product (L4,
LANES 4, ID 0x554C_0004, grade 1.0 GHz).

Outline and pins
----------------

The block is 316.44 x 158.22 um (50,066.6 um2, aspect 2.000), and its
partitions are 93.312 x 73.170 um (6,827.6 um2), four copies in the
corners as in the five-lane block (u_row1 at R0 and u_row0 at MY in the
north, u_row3 at R0 and u_row2 at MY in the south). The signal pins and
their coordinates are given in section 2 and, pin by pin, in the abstract
and in constraints/ulc_l4_pins.txt: the pins of release 1.3 on the same
edges, layers and order, the north and south pins 9.6 um further west and
the west and east pins 4.8 um further south than in the five-lane block.

Supply pins and grid
--------------------

The supply pins are the M9 straps of the block's mesh, 1.6 um wide, full
height, in VDD and VSS pairs 1.1 um apart at a pitch of 5.4 um a net, as in
the five-lane block. On L4's width there are 58 of each.

======  ====================================  =====
Net     Strap, x extent                       Count
======  ====================================  =====
VDD     2.0 + k x 5.4 to 3.6 + k x 5.4 um     58 (k = 0 to 57)
VSS     4.7 + k x 5.4 to 6.3 + k x 5.4 um     58 (k = 0 to 57)
======  ====================================  =====

The last VSS strap ends at x = 314.1 um, 2.34 um from the east edge. The
chip's grid joins them as in section 3.2. Inside the block the M5, M6 and
M9 pitches and the V6 to V8 stacks are those of the five-lane block.

Power and IR drop
-----------------

Power is the sign-off figure on test=workload at TT. The drops are the
sign-off command's static analysis at 0.7 V with each macro at the
specification's power (1.0 mW for each fakeregfile_32x46, 1.5 mW for each
fakeram_256x64 and 2.5 mW for each fakeram_256x128). Both rest on the
SRAMs' typical-only models and are estimates.

=========  =============  =========  ===========  ====  ======  ======
Level      Power          Goal       Drop share   Run   VDD     VSS
=========  =============  =========  ===========  ====  ======  ======
ulc_row    25.38 mW       26.6 mW    0.5%         S56   0.207%  0.202%
ulc        126.96 mW      132.0 mW   1.5%         S57   0.505%  0.461%
sum                                  2.0%               0.712%  0.663%
=========  =============  =========  ===========  ====  ======  ======

The top's figure holds the four partitions at 25.38 mW each. On these
figures a chip that holds the whole path from its bumps to the block's
cells to 2% a rail has 1.288% (VDD) and 1.337% (VSS) left for its own grid.
The first L4 top read 0.817% (VSS); its downlink clock's leaf buffers had
been legalized into one row under the downlink region, and the release
layout legalizes them inside the region at their registers (Specification,
section 15.6).

Timing models
-------------

Each level has Liberty views at SS, TT and FF (LEVEL_slow.lib,
LEVEL_typical.lib, LEVEL_fast.lib), written from its routed layout in one
session a corner and from the constraints less their driving cells
(section 1.2). The partition's view is the timing model that the top's
sign-off reads, and the block's view is the chip's. Their clock arrivals,
from the views stage of the release layouts, are listed below.

===================================  ========  ========  ========
Figure                               SS        TT        FF
===================================  ========  ========  ========
ulc_row, mean register arrival       123.1 ps  94.9 ps   79.8 ps
ulc_row, port registers' offset      -1.1 ps   -1.4 ps   -1.3 ps
ulc, clk mean register arrival       235.2 ps  184.6 ps  157.6 ps
ulc, dl_clk mean register arrival    94.7 ps   77.4 ps   68.7 ps
ulc, reg_clk mean register arrival   36.3 ps   28.5 ps   24.5 ps
===================================  ========  ========  ========

The budgets of section 6 hold unchanged, counted from each clock's mean
arrival. The hand-off SDC files are func (clk at 1.0 ns) and shift; L4 has
no 1.1 GHz grade and no func_1100 file. Sign-off in S57 reads setup at SS
+83.2 ps and hold at FF +8.8 ps at the top; in S56, +28.8 ps and +14.7 ps in the
partition.

Reserved M7 lines
-----------------

The rule of section 4 gives 1,236 reserved lines on L4's width: x = 0.016 +
k x 0.256 um, k = 0 to 1235, the last at x = 316.176 um. The next line of
the rule, x = 316.432 um, lies 8 nm inside the east edge, where a wire
(0.032 um) would cross it. The router keeps no track there, and the line is
not reserved: the abstract obstructs M7 from x = 316.224 um (the last
line's clearance) to the east edge, states reservedTrackCount 1236 and
names the blocked line in a comment, and ulc_reserved_tracks.txt, the rule
report and the floorplan count the same 1,236 lines. The chip may route M7
over the block on these 1,236 lines only; at the east edge it keeps its M7
outside x = 316.44 um. Mirrored (MY), the lines lie at x = 316.424 - k x
0.256 um from the placed block's left edge, and the blocked strip lies at
the west edge.


Known limits
============

* The kit's SRAM models (fakeram_256x128, fakeram_256x64 and
  fakeregfile_32x46) have typical-corner Liberty only. Every timing arc of
  the Liberty views that passes through an SRAM, at SS and FF alike, rests
  on those typical models and is an estimate, and so is every SRAM path in
  the layout reports. The constraints derate the SRAMs' delays by 10% for
  this reason.
* The SRAM macros have no layout in the kit. The GDS holds them as empty
  cells, so a chip-level DRC or LVS does not see their contents, and the
  chip must supply their layout.
* The top's Liberty views are written with the partitions as their own
  timing views, so the top's arcs through a partition rest on an abstract
  and are estimates.
* Hold is thin at the samp_data port registers: +8.3 ps at FF in the top's
  own sign-off (S09, and S18 for release 1.2) and +7.8 ps in flat timing
  across the hierarchy (+7.9 ps on the 1.2 layouts). Both
  count from the port budgets' minimum delay of 0, so a chip path that
  delivers samp_data sooner than the mean clock arrival at the block's
  port registers eats into it.
* The partition's DRC in sign-off runs on sampled windows. In release 1.2
  the weight buffer columns and every spare cluster were checked on clips
  as well.
* scan_out carries no meaning in functional mode, and the RTL ties it to 0,
  so a simulation of the RTL and one of the netlist differ there.
* The hand-off SDC names the kit's cells (the port driver) and the SRAM
  library cells (their derates), so a tool that reads it must load the
  libraries that the views were made with.
