================================
Phlogopite-ULC Integration Notes
================================

.. sectnum::
   :suffix: .

Phlogopite-ULC is delivered as one hardened block, ``ulc``, on ASAP7. It
contains four copies of the row partition ``ulc_row``, the eight factor-bank
SRAMs and the top's logic, and it combines the 32 antenna streams of half a
100 MHz carrier into 8 uplink layers. The ports and their behaviour are
given in the Phlogopite-ULC Interface and the design in the Phlogopite-ULC
Specification.

Release 4.1, commit 5f837ff, delivers the block as two products built from
one RTL. The five-lane product is built with LANES = 5, so each partition
holds 5 MAC lanes and 5 weight buffers, and it runs at 1.0 GHz or at
1.1 GHz in the speed grade of release 3.0. L4 is built with LANES = 4 on a
smaller outline and is a 1.0 GHz part only. Section 1.1 lists the products
and section 2 their sizes.

The partitions are those of releases 3.0 and 4.0 and the tops those of
release 4.1. The five-lane figures are those of the partition R19 (final
DEF af517d50), signed off in S33 and S34, and the top R24 (071c996f),
signed off in S67 and S68. The L4 figures are those of the partition R21
(4cd5ae43), signed off in S56, and the top R25 (d2686ae8), signed off in
S69. S64 to S66 repeated the partitions' runs with the same figures, and
the release runs S70 to S75 on a clean clone of 5f837ff gave the figures of
the record. Every figure names the run that produced it, and a figure that
names no product holds for both. The history
of the views from release 1.0 on is given last, in section 13.


Products and libraries
======================

Products
--------

L4 is the same RTL built with the define ULC_LANES=4 (Interface, section
1.1). Its ports, registers, modes, clocks and resets are those of
the five-lane product except the ID register's value (table below). Each
L4 partition holds four MAC lanes and four weight buffers, so the block
holds 24 SRAMs: 16 weight buffers (fakeregfile_32x46, four in each
partition) and the 8 factor banks. One subcarrier is combined every 16 cycles, which gives
62.5 M subcarriers/s at 1.0 GHz against the 46.1 M subcarriers/s that
137 PRBs need, and the latency stays 12 cycles. make signoff fails if a
rebuilt final DEF or GDS of either product differs from its released sum
(released.sha256).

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
contents. Each product's views therefore form a library of their own, and
the two libraries must never be read together or merged. Read into one
library, or merged into one GDS, the cell read second would replace the
first of its name without notice, and LVS or timing would then read the
wrong product. A chip takes one of the two libraries whole.

Building the views
------------------

``make handoff`` builds both levels to GDS where needed and collects their
views under build/handoff/, one folder a level (build/handoff/ulc_row/ and
build/handoff/ulc/). This is the five-lane product's library, and ``make
handoff LANES=4`` builds L4's in the same way under build/handoff_l4/. Each
step redoes only when the content of its inputs changes. The views come
from the layouts of both levels built in the checkout itself. The
hand-off library of release 4.1 (5f837ff) holds 25 files for the five-lane
product and 23 for L4, which has no func_1100 files. Sections 13.2 to 13.4
describe the views of releases 1.1 to 1.3 as they were made in the
checkouts of those releases.

Each library's manifest.txt names its product, LANES, ID value and grades,
the commit that the views were made from and the layout of each level, with
the size and SHA-256 of every file. Before the manifest is written, make
handoff compares every view of a level with that level's final layout in
its own product's build (build/ulc_row and build/ulc for the five-lane
product, build/ulc_row_l4 and build/ulc_l4 for L4), and fails if a view's
outline, count of signal pins or cell area differs. With LANES = 4 it also
puts a five-lane view into a copy of L4's partition library, and fails
unless the check refuses that bad case.

Views and corners
-----------------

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

The partition's views under build/handoff/ulc_row/ and
build/handoff_l4/ulc_row/ are the ones from which each product's top was
built. They are needed only for flat work on the block, since the chip
places the block whole.

L4's views against the five-lane views
--------------------------------------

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


Outline, pins and layers
========================

The outline is a rectangle of aspect 2.000 with its origin at the
lower-left corner. The four partitions fill the corners (u_row1 at R0 and
u_row0 at MY in the north, u_row3 at R0 and u_row2 at MY in the south), the
downlink channel of 11.88 um runs between the north and south partitions,
and the spine between them holds the factor banks and the top's logic. The
sizes of the two products are listed below.

===========  ==============================  ==============================
Item         Five-lane                       L4
===========  ==============================  ==============================
block        335.88 x 167.94 um              316.44 x 158.22 um
             (56,408 um2)                    (50,066.6 um2)
partition    107.676 x 78.030 um             93.312 x 73.170 um
             (8,402 um2)                     (6,827.6 um2)
===========  ==============================  ==============================

Every signal pin is a minimum-width pin at the edge, on the edges listed
below. Both products have the same pins on the same edges, layers and
order, counted below in the abstracts of the hand-off library of release
4.1 (5f837ff). The exact position of each pin is given by the abstract.

=====  ==================================  ==========  ====
Edge   Ports                               Layers      Pins
=====  ==================================  ==========  ====
north  samp_*, fac_*, reg_*, clk, rst_n    M5          414
south  lay_*, scan_*                       M5          79
west   dl_in_*, dl_clk, dl_rst_n           M4, M6      131
east   dl_out_*                            M4, M6      129
=====  ==================================  ==========  ====

L4's pins are those of the five-lane product moved with the spine and the
channel, so the north and south pins lie 9.6 um further west and the west
and east pins 4.8 um further south. They are listed in
constraints/ulc_l4_pins.txt, which scripts/pin_list.py --list writes from
the release 1.3 list when make grades runs, and make grades-check fails if
the file differs from what the script writes. The spans of the spine and
the channel and the pin centres are listed below, from the block's
lower-left corner, and the pin centres are read from the same abstracts.

=========  =====  ==========================  ==========================
Product    Edge   Spine or channel            Pin centres
=========  =====  ==========================  ==========================
five-lane  north  x from 107.68 to 228.20 um  x from 107.82 to 228.11 um
five-lane  south  x from 107.68 to 228.20 um  x from 107.82 to 228.11 um
five-lane  west   y from 78.03 to 89.91 um    y from 78.16 to 85.64 um
five-lane  east   y from 78.03 to 89.91 um    y from 78.16 to 85.52 um
L4         north  x from 93.31 to 223.13 um   x from 98.22 to 218.51 um
L4         south  x from 93.31 to 223.13 um   x from 98.22 to 218.51 um
L4         west   y from 73.17 to 85.05 um    y from 73.36 to 80.84 um
L4         east   y from 73.17 to 85.05 um    y from 73.36 to 80.72 um
=========  =====  ==========================  ==========================

The block routes signals on M1 to M7 and uses M8 and M9 for power only. The
abstract obstructs every layer in use over the whole outline, except the
reserved M7 tracks (section 10), and carries no antenna data, because the
kit has no antenna rules.

The partition's pins, 428 in both products, are all on its east edge on
M4, with the fbc_* pins in the northern 45% of the edge and the psum_* pins
in the southern 30%. Its abstract obstructs M1 to M6 over its outline, and
it has no shape on M7 or above.


Supply pins and grid
====================

Supply pins
-----------

The block's supply pins are the M9 straps of its own mesh. They run the full
height of the block, 1.6 um wide, in VDD and VSS pairs 1.1 um apart, at a
pitch of 5.4 um for each net, from the same origin in both products. Their
positions are listed below, measured from the block's lower-left corner.

======  ====================================  ================  ================
Net     Strap, x extent                       Five-lane         L4
======  ====================================  ================  ================
VDD     2.0 + k x 5.4 to 3.6 + k x 5.4 um     62 (k = 0 to 61)  58 (k = 0 to 57)
VSS     4.7 + k x 5.4 to 6.3 + k x 5.4 um     62 (k = 0 to 61)  58 (k = 0 to 57)
======  ====================================  ================  ================

On L4 the last VSS strap ends at x = 314.1 um, 2.34 um from the east edge.
Inside the block, each strap is joined by V6 to V8 stacks to every M6 strap
and partition supply pin of its net that it crosses, and the M5, M6 and M9
pitches and the stacks are the same in both products. M8 holds only the
pads of those stacks. The abstract also shows the ends of the rails and
straps at the edges on M1, M2 and M6.

The chip's grid
---------------

The abstract obstructs M8 and M9 over the whole outline, so the chip's grid
joins the block only at its M9 pins. The chip supplies them with M9 straps of
the same net, width and x positions that continue each pin across the north
or south edge, or that lie exactly on it, and keeps its own M8 off the
outline. At R0 these positions are the chip's x origin of the block plus the
offsets in the table above.


Power and IR drop
=================

Power is the sign-off command's figure on test=workload at the typical
corner. The drops are its static analysis at the typical supply of 0.7 V,
with each macro at the specification's power (1.0 mW for each
fakeregfile_32x46, 1.5 mW for each fakeram_256x64 and 2.5 mW for each
fakeram_256x128, 36 mW in all in the five-lane block). The specification's
static IR-drop limit of 2% per rail (14.0 mV) covers the block from its M9
pins, and it is shared as 0.5% inside a partition and 1.5% in the top. The
drop in the chip's grid up to the M9 pins is outside the block's budget.

The sign-off figures of both products are listed below. The top's power
includes its four partitions, and L4's top counts them at 25.38 mW each.
Power and drops rest on the SRAMs' typical-only models and are estimates.
The records of the five-lane partition's runs give its worst rail, not VDD
and VSS apart.

=========  =======  =======  ====  =========  ========  =====  ==========================
Product    Level    Grade    Run   Power      Goal      Share  Static drop
=========  =======  =======  ====  =========  ========  =====  ==========================
five-lane  ulc_row  1.0 GHz  S33   32.89 mW   33.3 mW   0.5%   0.229% (worst rail)
five-lane  ulc_row  1.1 GHz  S34   35.57 mW   36.0 mW   0.5%   0.251% (worst rail)
five-lane  ulc      1.0 GHz  S67   157.66 mW  160.0 mW  1.5%   1.175% (VDD), 1.212% (VSS)
five-lane  ulc      1.1 GHz  S68   169.15 mW  172.0 mW  1.5%   1.254% (VDD), 1.282% (VSS)
L4         ulc_row  1.0 GHz  S56   25.38 mW   26.6 mW   0.5%   0.207% (VDD), 0.202% (VSS)
L4         ulc      1.0 GHz  S69   126.79 mW  132.0 mW  1.5%   0.446% (VDD), 0.429% (VSS)
=========  =======  =======  ====  =========  ========  =====  ==========================

Each goal is an upper limit. A chip that holds the whole path from its bumps
to the block's cells to 2% per rail has the rest of that limit for its own
grid, as listed below. For the five-lane product the sum takes the
partition's worst rail, so it bounds both rails.

=========  =======  ===========================  ============================
Product    Grade    Partition and top            Left for the chip's grid
=========  =======  ===========================  ============================
five-lane  1.0 GHz  at most 1.404% (VDD),        at least 0.596% (VDD),
                    1.441% (VSS)                 0.559% (VSS)
five-lane  1.1 GHz  at most 1.505% (VDD),        at least 0.495% (VDD),
                    1.533% (VSS)                 0.467% (VSS)
L4         1.0 GHz  0.653% (VDD), 0.631% (VSS)   1.347% (VDD), 1.369% (VSS)
=========  =======  ===========================  ============================

L4's top legalizes its downlink clock's leaf buffers inside the downlink
region at their registers (Specification, section 15.6). The five-lane top
keeps the flow settings of release 3.0, in which seven of those buffers
stand in the row under the region's south edge, and its tree of release
4.1 put the first-level clk buffer clkbuf_1_0__f_clk in that row as well
(x = 160.2 um), which sets its worst drop.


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

clk's figures in parentheses are those of the five-lane product's 1.1 GHz
grade (section 11.3). No clock groups are declared, so every path between
clocks is timed except the crossings of the register port and of the
resets. Their exceptions are a maximum delay of 1.0 ns without clock
latency and no hold check, on the paths into the first stage of each
handshake synchronizer, on the held address, write data and read data, and
from the three reset pins. The 1.0 ns bound is one clk period at 1.0 GHz and
below two at 1.1 GHz. The chip must treat the three clocks as unrelated and
add no path between them at the block's ports.

Insertion delay
---------------

The clk tree of the block is measured flat, from the clk pin to every
register and SRAM clock pin across the hierarchy, by the project's flat
clock check (make flat-clock). The top's tree places a balance cell in front
of each partition's clk pin, which balances the top's own registers with the
partitions' (Specification, section 6.3). The figures below come from the own
checks of make signoff on the release 4.1 layouts at 5f837ff, against the
specification's limits of 595 ps and 100 ps.

==========================  =========  ========
Figure                      Five-lane  L4
==========================  =========  ========
flat insertion, clk, SS     286.1 ps   298.7 ps
flat insertion, clk, FF     189.8 ps   193.5 ps
flat skew, clk, SS          20.6 ps    24.6 ps
flat skew, clk, FF          19.1 ps    25.4 ps
==========================  =========  ========

The Liberty views carry each clock's insertion as clock-tree arcs that
depend on the slew at the clock pin, so the chip balances its tree against
the view of the corner it times.


Port budgets
============

Each budget is the part of the cycle that the chip may use outside the
block, counted from the mean clock arrival at the block's port registers,
for inputs and outputs alike. An input may arrive at its pin up to the
budget after that edge, and an output leaves its pin in time to leave the
budget to the chip's path. Every input meets its first flip-flop near its
pin and every output leaves a flip-flop near its pin. Minimum delays are 0.
The budgets of both modes, the same in both products and at both grades,
are listed below, and per port in the Interface, section 1.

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
matches the hand-off netlist of its own product only.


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
the hand-off netlists (ulc_scan_chains.txt in the hand-off library of
release 4.1, 5f837ff) are listed below.

=============  ========  ==================================  =========  ======  ========
Chains         Clock     Flip-flops                          Five-lane  L4      Inverted
=============  ========  ==================================  =========  ======  ========
4r to 4r+3     clk       partition of row r (u_row0 to       946        772     no
                         u_row3)
16             clk       top                                 795        795     yes
17             clk       top                                 796        796     no
18             dl_clk    top, downlink stages                258        258     no
19             reg_clk   top, register port                  70         70      no
=============  ========  ==================================  =========  ======  ========

A full load takes 946 shift cycles in the five-lane block and 796 in L4,
whose longest chain is the top's chain 17. The ten flip-flops of the five
reset synchronizers are on no chain, and nor are the spare flip-flops, one
in each spare cluster, whose D and CLK are tied low.


Reserved M7 tracks
==================

Every fourth M7 track is left free for the chip's routing. M7 is vertical
with a track pitch of 0.064 um, and the first track of the block's M7 grid
lies 0.016 um from its lower-left corner. The reserved tracks are the
vertical lines x = 0.016 + k x 0.256 um over the full height. A line is
reserved only if a minimum M7 wire (0.032 um) centred on it lies inside the
block, which is also where the router's grid keeps a track. The floorplan,
the router's grid, the rule report, the abstract's count and
ulc_reserved_tracks.txt all give the same set, listed below for each
product.

===========================  ==========================  ==========================
Item                         Five-lane                   L4
===========================  ==========================  ==========================
reserved lines               1,312 (k = 0 to 1311)       1,236 (k = 0 to 1235)
last reserved line           x = 335.632 um              x = 316.176 um
M7 obstructed to the east    from x = 335.680 um         from x = 316.224 um
edge
lines, mirrored (MY)         x = 335.864 - k x 0.256 um  x = 316.424 - k x 0.256 um
===========================  ==========================  ==========================

The abstract states the tracks as macro properties (reservedTrackLayer
"M7", reservedTrackOrigin 0.016, reservedTrackPitch 0.256 and
reservedTrackCount, 1312 or 1236), and ulc_reserved_tracks.txt gives them
again from the database, which must agree with the abstract for the step to
pass. The abstract's M7 obstruction is cut into strips that leave each
reserved track and its spacing open. East of the last reserved line the
abstract obstructs M7 from the line's clearance to the east edge, and
ulc_reserved_tracks.txt says so in its line "east edge".

On L4 the next line of the rule, x = 316.432 um, lies 8 nm inside the east
edge, where a wire (0.032 um) would cross it. The router keeps no track
there, and the line is not reserved. L4's abstract names the blocked line
in a comment, and the chip keeps its M7 outside x = 316.44 um at that edge.

The block has no shape of any net on these tracks, neither wire, via, pin
nor supply landing, and the rule reports in the hand-off library of release
4.1 (5f837ff) count zero wire on the 1,312 and 1,236 tracks they examine.
The other M7 tracks over the block are obstructed. The chip may route M7
over the block on the reserved lines only, and its M7 grid must meet them.
At R0 this holds when the block's x origin plus 0.016 um falls on a chip M7
track. Mirrored about the vertical axis (MY), the reserved lines lie as in
the table above, from the placed block's left edge, and the blocked strip
lies at the west edge.


Timing models
=============

Liberty views
-------------

Each level has Liberty views at SS, TT and FF (LEVEL_slow.lib,
LEVEL_typical.lib, LEVEL_fast.lib), written from its routed layout in one
session a corner and from the constraints less their driving cells
(section 1.4). The partition's view is the timing model that the top's
sign-off reads, and the block's view is the chip's. Their clock arrivals,
from the views stage of make signoff at 5f837ff, are listed below. The
budgets of section 6 hold in both products, counted from each clock's mean
arrival.

===================================  =========  ========  ========  ========
Figure                               Product    SS        TT        FF
===================================  =========  ========  ========  ========
ulc_row, mean register arrival       five-lane  127.7 ps  98.5 ps   83.0 ps
ulc_row, mean register arrival       L4         123.1 ps  94.9 ps   79.8 ps
ulc_row, port registers' offset      five-lane  +0.4 ps   +1.1 ps   +1.6 ps
ulc_row, port registers' offset      L4         -1.1 ps   -1.4 ps   -1.3 ps
ulc, clk mean register arrival       five-lane  235.2 ps  182.4 ps  154.4 ps
ulc, clk mean register arrival       L4         243.2 ps  186.9 ps  156.3 ps
ulc, dl_clk mean register arrival    five-lane  97.7 ps   79.1 ps   69.2 ps
ulc, dl_clk mean register arrival    L4         93.6 ps   76.3 ps   67.2 ps
ulc, reg_clk mean register arrival   five-lane  37.3 ps   29.4 ps   25.3 ps
ulc, reg_clk mean register arrival   L4         41.1 ps   32.0 ps   27.2 ps
===================================  =========  ========  ========  ========

Port registers
--------------

The partition's views also carry, for each corner, the mean clock arrival
of the partition's port registers against the midpoint of its view's
clock-tree arcs (views/ulc_row_CORNER_ports.txt in the build). This is the
offset in the table above. The top balances its tree to the port
registers, so that a skewed register inside the partition cannot move the
boundary. Neither product uses useful skew.

Constraints by grade
--------------------

The hand-off SDC files of each grade are listed below. Each level has a
file of its own under each name, and LEVEL_shift.sdc serves every grade of
its product.

=========  =======  ==========  ===================
Product    Grade    clk, func   Hand-off constraints
=========  =======  ==========  ===================
five-lane  1.0 GHz  1.0 ns      LEVEL_func.sdc
five-lane  1.1 GHz  0.909 ns    LEVEL_func_1100.sdc
L4         1.0 GHz  1.0 ns      LEVEL_func.sdc
=========  =======  ==========  ===================

The two func constraint files of a five-lane level differ only in clk's
period. The chip times the block at its own grade with that grade's file,
and the Liberty views, abstract, netlist, SPEF and GDS serve both grades.
L4 has no 1.1 GHz grade and no func_1100 file.

Sign-off slacks
---------------

The worst slacks of the sign-off runs are listed below, setup at SS and
hold at FF.

==================  ================  ================  ================
Figure              Five-lane,        Five-lane,        L4
                    1.0 GHz           1.1 GHz
==================  ================  ================  ================
partition setup     +117.2 ps (S33)   +26.2 ps (S34)    +28.8 ps (S56)
partition hold      +14.7 ps (S33)    +14.7 ps (S34)    +14.7 ps (S56)
top setup           +151.1 ps (S67)   +60.1 ps (S68)    +77.2 ps (S69)
top hold            +12.3 ps (S67)    +12.3 ps (S68)    +10.7 ps (S69)
==================  ================  ================  ================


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
* Hold at FF is thin at the top's inputs: +12.3 ps in the five-lane top's
  sign-off (S67, S68) and +10.7 ps in L4's (S69). The worst hold path
  starts at an input port in both products, at scan_in[17] into
  u_gain.layer_add[2] in the five-lane top and at scan_in[16] into
  u_gain.lay_layer[1] in L4, as it started at samp_data in releases 1.0 to
  1.3 (section 13.1). The port budgets' minimum delay is 0, so a chip path that
  delivers an input sooner than the mean clock arrival at the block's port
  registers eats into that input's hold margin.
* The partition's DRC in sign-off runs on sampled windows. In release 1.2
  the weight buffer columns and every spare cluster were checked on clips
  as well.
* scan_out carries no meaning in functional mode, and the RTL ties it to 0,
  so a simulation of the RTL and one of the netlist differ there.
* The hand-off SDC names the kit's cells (the port driver) and the SRAM
  library cells (their derates), so a tool that reads it must load the
  libraries that the views were made with.


History of the views
====================

The five-lane block was first released as 1.0 (section 13.1). Release 1.1
changes the layer samples' saturation by an ECO on the routed 1.0 top
(section 13.2), and its runs are S12 to S16. Release 1.2 adds spare cells
to both levels by ECOs on the 1.0 partition and the 1.1 top (section 13.3),
and its runs are S17 to S20. Release 1.3 adds the register
OPTIONS.FULL_RANGE by a metal-only ECO on the 1.2 top, with the 1.2
partition (section 13.4), and its runs are S21 to S24.

Release 2.0 lays out both levels anew on a full new mask set and gates the
write clock of every weight buffer to lower the power (section 13.5). Its
ports, outline, pins, clocks, port budgets and resets are those of release
1.3. Release 3.0 lays both levels out again on one new mask set, closed at
1.1 GHz, and signs each layout off at two speed grades, 1.0 GHz and 1.1 GHz
(section 13.6). The figures of the release 2.0 layouts are given in the run
record "release 2.0, power recovery", and those of the release 3.0 layouts,
which release 4.0 keeps for the five-lane product, in the run records
"release 3.0" and "release 4.0, part two". Release 4.0 adds L4 (section
13.7). Release 4.1 mends two defects of the top's RTL and lays out the
tops of both products again, with the partitions of releases 3.0 and 4.0
(section 13.8). Every figure of this section up to section 13.7 is that of
the five-lane product.

Release 1.0
-----------

Runs S08 and S09 are the make signoff runs of the partition and the top at
the release 1.0 commit d731e9d, and S10 and S11 their release runs, all
recorded in the run table. The figures of the top's timing given below for
release 1.0 hold for 1.1 to 1.3 except where sections 13.2 to 13.4 say
otherwise.

The static drops of release 1.0, measured by sign-off with the macros at the
specification's power, are listed below.

=========  ======  =====  ========  ========
Level      Share   Run    VDD       VSS
=========  ======  =====  ========  ========
ulc_row    0.5%    S08    0.26%     0.25%
ulc        1.5%    S09    0.71%     0.52%
sum        2.0%           0.97%     0.77%
=========  ======  =====  ========  ========

On the figures of S08 and S09 a chip that held the whole path to 2% per
rail had 1.03% (VDD) and 1.23% (VSS) left for its own grid. The sign-off
power of the block was 209.9 mW in S09, the partitions included. It rests
on the SRAMs' typical-only models and is an estimate.

The flat clock check (make flat-clock) in the make signoff run of S08 and
S09 gave the figures below.

==========================  ========  ========
Figure                      SS        FF
==========================  ========  ========
flat insertion, clk         329.7 ps  212.0 ps
flat skew, clk              23.5 ps   16.7 ps
==========================  ========  ========

In S09 the top's own registers were clocked at 306.8 to 323.6 ps at SS and
the partitions' at 306.2 to 329.7 ps, since the top's tree places a balance
cell in front of each partition's clk pin (section 5.2).

Hold was thin at the samp_data port registers: +8.3 ps at FF in the top's
own sign-off (S09, and S18 for release 1.2) and +7.8 ps in flat timing
across the hierarchy (+7.9 ps on the 1.2 layouts). Both count from the port
budgets' minimum delay of 0. The rule report of S09 counted zero wire on the
1,312 reserved M7 tracks it examined.

The scan chains of releases 1.0 to 1.3, which are equal, are listed below.

=============  ========  ==================================  ======  ========
Chains         Clock     Flip-flops                          Length  Inverted
=============  ========  ==================================  ======  ========
4r to 4r+3     clk       partition of row r (u_row0 to       946     no
                         u_row3)
16, 17         clk       top                                 795     yes
18             dl_clk    top, downlink stages                258     no
19             reg_clk   top, register port                  70      no
=============  ========  ==================================  ======  ========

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
tree and reserved tracks of release 1.1 are those of release 1.0. Its 18
gates are placed between x = 158.9 and 163.5 um and y = 0.8 and 3.8 um,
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
summarized below (S17 and S18). Release 1.2 has 39 spare flip-flops in each
partition and 23 in the top.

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
(Specification, sections 12.4 and 12.5), and the partition is the release
1.2 partition. ``make handoff`` takes the partition's views from
build/ulc_row_spare/ and the top's from build/ulc_fullrange/, and the
manifest names both. The table below lists how the top's views compare
with release 1.2, as built in the release checkouts of S17 to S20 and S21
to S24. The partition's LEF, Liberty, netlist and scan chains are equal to
those of release 1.2, byte for byte, and its GDS differs only in the bytes
of the merge's time stamps.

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
given in the run record "release 2.0, power recovery". make
spare-map-ulc_row and spare-map-ulc write the spare map of each level. No
spare is used, since the release 1.1 and 1.3 functions are now part of the
RTL.

FULL_RANGE is now an ordinary register of the register file, cleared by
rst_n, and it is on one of the top's clk chains, so scan reaches it and the
saturation logic behind it. Release 2.0 is synthesized and stitched anew,
so its chain lengths differ from those of release 1.3. They are listed in
its hand-off's ulc_scan_chains.txt and in its run record, and those of
release 4.0 in section 9. The chains' assignment to scan_in and scan_out
and their clocks are unchanged. The spare flip-flops are still on no chain,
and the top's count of them follows its count of clusters.

Gating the write clocks lowers the power of each partition by about
13.2 mW on the sustained workload (Specification, section 13.7). Power is
the sign-off figure on the workload at the typical corner. The goals and
expected values of release 2.0 are listed below with the figures of release
1.3 and those measured on release 2.0 (the run record gives them by group
and unit).

=========  ===============  =============  ===============  ================
Level      Release 1.3      2.0, expected  2.0, goal        2.0, measured
=========  ===============  =============  ===============  ================
ulc_row    45.95 mW (S21)   32.8 mW        at most 33.5 mW  32.71 mW (S27)
ulc        209.9 mW (S22)   157 mW         at most 160 mW   156.9 mW (S28)
=========  ===============  =============  ===============  ================

The timing, clock and IR-drop figures of the release 2.0 layouts are given
in the run record. Its IR analysis counts the macros at the same figures as
release 1.0. Releases 1.0 to 1.3 can be rebuilt from the repository (make
old-releases, outside CI), which checks their final DEFs against the
released checksums.

Release 3.0
-----------

Release 3.0 adds a 1.1 GHz speed grade (Specification, section 14). One
layout of each level, on one new mask set, is signed off at both grades,
and nothing changes at the ports. Every port behaves as in release 2.0,
cycle for cycle, with the same latency of 12 cycles, the same block port
budgets in ns, clocks other than clk, resets and register map. The grades
differ only in clk's period (section 11.3). The table below lists how the
views compare with release 2.0.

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

From release 3.0 the partition's views carry its port registers' clock
arrival, to which the top balances its tree (section 11.2). Release 3.0
measures the power of its one layout at each grade against goals derived
before its first sign-off run (Specification, section 14.7), from expected
figures of 32.7 mW (ulc_row) and 156.9 mW (ulc) at 1.0 GHz and 35.4 mW and
168.6 mW at 1.1 GHz. The goals and the measured figures are those of
section 4.

Release 4.0
-----------

Release 4.0 adds L4 (section 1) and builds the five-lane library from the
layouts of release 3.0 (final DEFs af517d50 and 913d629c, rebuilt). Up to
release 3.0 the abstract left a strip of 40 nm at the east edge open,
narrower than a wire and its spacing. The five-lane views compare with
those of release 3.0 as listed below, and the run record "release 4.0,
part two, L4 closure and the release" gives the comparison file by file.

====================  ====================================================
View                  Five-lane product, release 4.0 against 3.0
====================  ====================================================
GDS                   the same layout at both levels (equal by KLayout's
                      layout comparison); the files differ only in the
                      write times of their headers, which release 4.0
                      no longer writes
LEF abstract, top     the property reservedTrackCount 1312, a comment
                      line, and the M7 obstruction closed from x =
                      335.840 um to the east edge (section 10)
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

Release 4.1
-----------

Release 4.1 mends two defects of the top's RTL (Specification, section 16)
and lays out the tops of both products again on the partitions of releases
3.0 and 4.0. Its views compare with those of release 4.0 as listed below,
for each product; the release 4.0 libraries were rebuilt for the comparison
by make handoff in a checkout of a230338, on the layouts that make
old-releases rebuilt from it (both tops equal to their released sums).

====================  ====================================================
View                  Release 4.1 against 4.0, both products
====================  ====================================================
Partition, every      equal, byte for byte
view
LEF abstract, top     equal, byte for byte: the same outline, pins,
                      obstructions and reserved tracks
Reserved tracks       equal, byte for byte
Scan chains           equal, byte for byte: the same chains and lengths
GDS, netlist, SPEF    the new top layouts
Liberty, SS/TT/FF     written from the new top layouts; the clock
                      arrivals of section 11.1
SDC, all modes        the same budgets and exceptions; each budget's
                      reference pin is the register clock pin nearest
                      the clock's mean arrival in the new tree
Rule report           the same counts (0, 0, 0) over the new layouts'
                      clock wire and listed cells
Manifest              the commit, the layouts' cell areas and the sums of
                      the files that changed
====================  ====================================================
