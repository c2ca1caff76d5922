=======================================
Run record: the partition routed to GDS
=======================================

1. Run
======

R04 takes ulc_row (LANES = 5) from placement through the clock tree,
routing, one ECO round and finish (commit c2259a1). The whole flow, synthesis
to GDS, runs in about 1.5 minutes on 6 threads.

2. What failed on the way, and the fixes
========================================

* Detailed routing found no access to any of the 650 pins of the weight
  buffers (DRT-0073). The macros were placed with an exact location that
  left their M4 pins 6 nm off the M4 tracks. They are now placed without
  -exact, which snaps them onto the tracks.
* The rule report counted 27 clock-trunk shapes below M5 (18.5 um, mostly M4
  jogs at buffer outputs). The router takes a clock gate's clock pin as a
  leaf, so the nets into the gates routed on M2 to M4. A layout-tool hook now
  holds every non-leaf clock net to M5-M6 (tools/hooks/net_layers.tcl), and
  the count is 0.
* Eight scan-out nets carried no parasitics: the buffers were named
  scan_out[0]_buffer, which the parasitics read as a bus index. They are now
  named without brackets.
* Taking the weight buffers' clock pins off before the tree and hanging them
  on the nearest register leaf afterwards put them 120 to 340 ps from the
  registers, since most leaves beside them sit behind the lanes' clock gates.
  Left on the net, each pin gets its own leaf under the register trunk, 3 to
  7 ps after the register mean, so they stay on the register tree.

3. Figures
==========

Slack at each stage, in ps, with parasitics extracted from routing on (all TNS
are 0):

===========================  ========  ========  =======  =======  ==========  ==========
Stage                        Setup SS  Setup FF  Hold SS  Hold FF  Instances   Cell area
===========================  ========  ========  =======  =======  ==========  ==========
place (ideal clock)          +12.3     n/a       +27.8    n/a      27,138      3,956 um2
cts                          +26.2     +244.0    +33.1    +15.0    28,353      4,082 um2
route, extracted             +18.9     +237.2    +32.8    +13.1    28,461      4,087 um2
eco and finish               +20.0     +237.1    +36.4    +15.1    28,843      4,117 um2
===========================  ========  ========  =======  =======  ==========  ==========

Global routing ended with no overflow; detailed routing with 0 violations and
nothing above M6. The ECO round added 382 hold buffers, since 22 endpoints
were under 15 ps of hold at FF. Clock latency inside the partition is 161 ps
at SS (budget 230 ps), register skew 16 ps. SLVT is 11.8% of cells.

4. Open
=======

Setup has 20 to 26 ps at SS. The worst path is a ripple chain of full adders
in the lane multiplier, as synthesis built it. Paths through the weight
buffers rest on their typical-only model and are estimates.
