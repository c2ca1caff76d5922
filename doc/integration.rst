================================
Phlogopite-ULC Integration Notes
================================

.. sectnum::
   :suffix: .

Phlogopite-ULC is delivered as one hardened block, ``ulc``, of 335.88 x
167.94 um on ASAP7. It contains four copies of the row partition
``ulc_row``, the eight factor-bank SRAMs and the top's logic, and it
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers at 1.0 GHz. The block is built with LANES = 5. The ports and their
behaviour are given in the Phlogopite-ULC Interface and the design in the
Phlogopite-ULC Specification. Figures from the layout are from the routed
layout of 2026-12-25.


Hand-off views
==============

``make finish-ulc`` builds the block and its views. The partition is built
first and enters the top through its own views. The finish stage writes the
final database and the views, and each corner's Liberty is written in a
session of its own. The views are listed below, with their paths in the
checkout.

=================  ==================================  ============================================
View               Path                                Content
=================  ==================================  ============================================
GDS                build/ulc/views/ulc.gds             the block with the partitions' layout merged
                                                       in (a link to build/ulc/final.gds)
LEF abstract       build/ulc/views/ulc.lef             outline, pins, obstructions, reserved M7
                                                       tracks (section 4)
Liberty, SS        build/ulc/views/ulc_slow.lib        timing view at 0.63 V, 100 C
Liberty, FF        build/ulc/views/ulc_fast.lib        timing view at 0.77 V, 0 C
netlist            build/ulc/views/ulc.v               the top, with u_row0 to u_row3 as ulc_row
                                                       instances. Fill, decaps and taps left out
SPEF               build/ulc/views/ulc.spef            the top's extracted parasitics
SDC                build/ulc/views/ulc.sdc             the func constraints as applied to the
                                                       routed database
SDC of the views   build/ulc/views/ulc_views.sdc       the func constraints without port drivers,
                                                       from which the Liberty is written
=================  ==================================  ============================================

The partition's netlist, SPEF, abstract and Liberty lie under
build/ulc_row/views/ (ulc_row.v, ulc_row.spef, ulc_row.lef,
ulc_row_slow.lib and ulc_row_fast.lib), and are needed for a flat
simulation or flat timing of the block. The source constraints are
constraints/ulc_func.sdc and constraints/ulc_shift.sdc. The SRAM macros
have no layout in the kit, so they remain empty cells in the GDS.


Outline and pins
================

The outline is a rectangle of 335.88 x 167.94 um (aspect 2.000) with its
origin at the lower-left corner. The four partitions fill the corners, and
the spine between them holds the factor store and the top's logic. Every
signal pin is a minimum-width pin at the edge, placed as listed below.

=====  ==================================  ==========  =====================================
Edge   Ports                               Layers      Span
=====  ==================================  ==========  =====================================
north  samp_*, fac_*, reg_*, clk, rst_n    M5          x from 107.68 to 228.20 um
south  lay_*, scan_*                       M5          x from 107.68 to 228.20 um
west   dl_in_*, dl_clk, dl_rst_n           M4, M6      y from 78.03 to 89.91 um
east   dl_out_*                            M4, M6      y from 78.03 to 89.91 um
=====  ==================================  ==========  =====================================

The clock and reset pins are at the positions below (pin centres).

==========  =====  =====  ==================
Pin         Edge   Layer  Position
==========  =====  =====  ==================
clk         north  M5     x = 139.98 um
rst_n       north  M5     x = 157.84 um
reg_rst_n   north  M5     x = 158.22 um
reg_clk     north  M5     x = 167.15 um
dl_clk      west   M4     y = 84.97 um
dl_rst_n    west   M6     y = 85.26 um
==========  =====  =====  ==================

The block routes signals on M1 to M7 and uses M8 and M9 for power only. The
abstract obstructs every layer in use over the whole outline, except the
reserved M7 tracks.


Power
=====

The supply pins are the M9 straps of the block's M8 and M9 mesh. They run
the full height of the block, 1.6 um wide at a pitch of 10.8 um for each
net, 31 of each, with VSS centred on x = 2.0 + k x 10.8 um and VDD on
x = 7.4 + k x 10.8 um. The M8 straps run the full width at the same pitch
and offsets in y. The abstract also shows the ends of the rails and straps at the edges on
M1, M2, M6 and M8.

The mesh is joined inside the block to the M6 straps of the top and of each
partition. The static IR-drop limit of 2% per rail (12.6 mV at 0.63 V)
counts from the M9 pins, with 1.5% in the top and 0.5% inside a partition.
The IR analysis takes the macros at 1.0 mW for each of the 20 weight
buffers, 1.5 mW for each fakeram_256x64 and 2.5 mW for each
fakeram_256x128, 36 mW in all.


Reserved M7 tracks
==================

Every fourth M7 track is left free for the chip's routing. The reserved
tracks are the vertical lines x = 0.016 + k x 0.256 um from the block's
lower-left corner, k = 0 to 1311, over the full height. Their origin is the
first track of the block's M7 grid, which has a pitch of 0.064 um. The
abstract states them as macro properties: reservedTrackLayer "M7",
reservedTrackOrigin 0.016 and reservedTrackPitch 0.256. Its M7 obstruction
is cut into strips that leave each reserved track and its spacing open.

The block has no shape on these tracks, neither wire, via, pin nor supply
landing, and its rule report counts zero. All other M7 tracks over the block
are obstructed. The chip's M7 grid must meet the reserved tracks: at R0 this
holds when the block's x origin plus 0.016 um falls on a chip M7 track.


Clocks
======

The three clocks are asynchronous to each other and enter on the pins
listed below. The insertion delays are the late arrivals at the registers,
with the port driver of the constraints (BUFx4_ASAP7_75t_R) and 5 fF loads.

========  ===========  ==============  ==============  ===========================================
Clock     Period       Insertion, SS   Insertion, FF   Sinks
========  ===========  ==============  ==============  ===========================================
clk       1.0 ns       280 to 306 ps   176 to 192 ps   top registers, factor banks, and the
                                                       partitions' registers and weight buffers
dl_clk    1.01725 ns   133 to 138 ps   84 to 89 ps     the downlink stages and their reset
                                                       synchronizer
reg_clk   10 ns        69 to 70 ps     40 to 41 ps     the register port's reg_clk side
========  ===========  ==============  ==============  ===========================================

The clk figures join the top's report (its registers at 280 to 291 ps, the
partition pins at 121 to 124 ps at SS) with the partition's (166 to 183 ps
from its pin to its registers). The specification's limits across the
hierarchy are 595 ps of insertion delay and 100 ps of skew, and the sum
gives a skew of 27 ps at SS. The Liberty views carry each clock's insertion
as clock-tree-path arcs, which depend on the slew at the pin (clk 208 to
310 ps at SS over the table's slews). In shift every clock runs at 10 ns.


Port budgets
============

Each budget is the part of the cycle that the chip may use outside the
block, counted from the mean clock arrival at the block's port registers,
for inputs and outputs alike. An input may arrive at its pin up to the
budget after that edge, and an output leaves its pin in time to leave the
budget to the chip's path. Every input meets its first flip-flop near its
pin and every output leaves a flip-flop near its pin. Minimum delays are 0.
The budgets are listed below by interface, and per port in the Interface,
section 1.

=============  ============================  =========  ==============================
Interface      Ports                         Clock      Budget
=============  ============================  =========  ==============================
samples        samp_*                        clk        0.40 ns
factor write   fac_*                         clk        0.50 ns
layer output   lay_*                         clk        0.45 ns
register port  reg_req, reg_wr, reg_addr,    reg_clk    5.0 ns
               reg_wdata, reg_ack,
               reg_rdata
downlink       dl_in_*, dl_out_*             dl_clk     0.41 ns
test, shift    scan_in, scan_out, scan_en,   chain      5.0 ns
               scan_mode
test, func     scan_in, scan_out             chain      0.40 ns (clk), 0.41 ns
                                                        (dl_clk), 5.0 ns (reg_clk)
=============  ============================  =========  ==============================

The constraints take a BUFx4_ASAP7_75t_R driving every input and a load of
5 fF on every port. Setup uncertainty is 30 ps, hold uncertainty 8 ps, and
the derates are 5% early and late.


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
a reset at any time. The Interface, section 7, gives what each reset clears
and when each port accepts a transfer again.


Scan
====

The block has full scan with one chain kind per clock domain, on
scan_in[19:0] and scan_out[19:0] at the south edge. In shift, scan_en and
scan_mode are 1 and clk, dl_clk and reg_clk each run at 10 ns, and each
chain shifts on its own clock. scan_mode releases every synchronized reset
and opens every clock gate. In functional mode scan_en and scan_mode must be
held at 0, and scan_out then shows the last flip-flop of each chain. The
chains of the routed layout are listed below. A chain of odd length
delivers its data inverted.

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
synchronizers are on no chain.


Known limits
============

* The kit's SRAM models (fakeram_256x128, fakeram_256x64 and
  fakeregfile_32x46) have typical-corner Liberty only. Every timing figure
  of a path through an SRAM, in the layout reports and in the Liberty views
  at SS and FF, is an estimate. The constraints derate the SRAMs' delays by
  10% for this reason. The worst setup paths of the routed layout do not
  pass through an SRAM.
* The SRAMs have no layout, so the GDS holds them as empty cells and the
  chip must supply them.
* The flat clock and flat timing checks across the hierarchy have not yet
  run on the final netlists of this layout. The clk figures of section 5
  are sums of the two levels' reports.
* scan_out carries no meaning in functional mode, and the RTL ties it to 0,
  so a simulation of the RTL and one of the netlist differ there.
