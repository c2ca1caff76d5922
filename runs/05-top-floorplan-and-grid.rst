=================================================
Run record: the top rebuilt clean, and its grid
=================================================

1. Run
======

R07 rebuilds the top from synthesis to GDS on the partition of R06 (commit
91e6df9). R05 had reached GDS only on a placed database from before a scan
rename, with three floorplan faults patched in the clock-tree stage.

2. Floorplan faults, moved to their source
==========================================

* Banks and the north partitions sat on the row grid but off the M4 track
  grid, and 2,476 block pins had no router access. The floorplan now places
  them without an exact location, which snaps their pins onto the tracks, and
  stops if any macro pin is off its track (it fired on 2,480 pins of the old
  floorplan).
* A bank's two RAMs abutted and broke the M4 wide-metal spacing; they now
  stand 0.096 um apart.
* Pins were placed before the grid, and 6 east-edge M6 pins lay under
  straps. Pins are now placed after the grid, with a guard (it fired on 39
  pins of the old floorplan).

A second clean build gave the same final DEF.

3. Static IR drop of the top
============================

The sign-off command feeds the top at its M9 pins and draws each partition's
whole current (46 mW) at its centre on each connected M6 row. The old mesh
joined M9 to M6 by single-cut stacks, and the M8 straps' 1 um clearance
left about two thirds of the partitions' M6 rows unjoined; the downlink
channel had no connection at all.

===============================================  ===================  ===================
Run                                              VDD                  VSS
===============================================  ===================  ===================
old grid, old partition grid                     12.0%, 84.1 mV       9.6%, 67.3 mV
old grid, R06 partition (trial)                  6.0%                 5.5%
new grid, R06 partition, --only power,ir         0.71%, 4.97 mV       0.62%, 4.33 mV
===============================================  ===================  ===================

The new grid has M9 straps 1.6 um wide at a pitch of 5.4 um a net, multi-cut
stacks at every crossing of an M6 strap or partition pin, on M7 tracks
between the reserved ones, and no M8 mesh. The limit is the top's 1.5%.

4. Figures
==========

Slack in ps, TNS 0 at every stage:

=============================  ========  =======  ========  =======  ===========
Stage                          Setup SS  Hold SS  Setup FF  Hold FF  Instances
=============================  ========  =======  ========  =======  ===========
place, ideal clocks            +9.7      +36.0    n/a       n/a      19,253
cts                            +67.4     +41.7    +296.0    +15.0    22,085
global route                   +56.3     +41.8    +299.0    +13.3
route and finish, extracted    +75.0     +41.0    +300.2    +11.7    22,101
=============================  ========  =======  ========  =======  ===========

Instances at placement count standard cells only (5,492 taps, 8 RAMs and 4
partitions apart); later rows count all but taps' fill. Global routing has
no overflow, detailed routing 0 violations. The rule report gives 0, 0, 0.
Flat clock from the own check: 238.2 to 284.0 ps at SS with 45.8 ps of skew,
149.1 to 188.0 ps at FF with 38.9 ps. Flat timing: setup +21.2 ps at SS,
inside the partitions; hold +12.5 ps at FF.

5. Open
=======

Hold at FF has 9.0 ps at the sign-off command's reading, on the samp_data
input ports. Flat timing lists 11 reg_wdata bits above the widest register
field as unconstrained endpoints: they reach no register.

Correction, from the review of release 1.1: of those 11 endpoints, 10 are
reg_wdata bits 22 to 31; the eleventh is the data pin of reg_rst_n's clk
synchronizer (u_register_reset_core.first), which the set_max_delay from
the reset ports bounds. Flat timing now names each with its reason
(constraints/ulc_unconstrained.tcl).
