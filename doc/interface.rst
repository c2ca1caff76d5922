========================
Phlogopite-ULC Interface
========================

.. sectnum::
   :suffix: .

Phlogopite-ULC combines the 32 antenna streams of half a 100 MHz carrier into
8 uplink layers. Samples and factor words enter on valid/ready ports, layer
samples leave on a valid-only port, and a 4-phase register port sets the
block up. All of these run on the core clock clk except the register port,
which runs on reg_clk. The downlink precoder's bus passes through two register
stages on dl_clk and shares nothing with the rest of the block.

This document gives everything that can be seen at the ports and registers
in release 4.0. Sections 10 to 13 list what changed from earlier releases.
The arithmetic behind each layer sample is given in the Phlogopite-ULC
Specification, section 1, and the internal schedule in its section 3. The
same RTL is built as two products, the five-lane product (LANES = 5) and L4
(LANES = 4), which differ only in LANES (section 1.1). LANES is read from the
ID register. C = ceil(64 / LANES) is 13 at LANES = 5 and 16 at LANES = 4.

Edges are rising clock edges. A transfer on a valid/ready port takes place at
an edge where valid and ready are both high. Edge numbers in this document
count from the edge that accepts beat 7 of a subcarrier (edge 0) unless a
section says otherwise.


Ports
=====

The block's ports are listed below by interface. The budget is the external
delay at the port in nanoseconds, counted from the clock edge at the port's
registers, and applies to inputs and outputs alike. Its minimum is 0.

=============  ============  ===  =====  =======  =====  ======  ===========================================
Interface      Port          Dir  Width  Clock    Edge   Budget  Meaning
=============  ============  ===  =====  =======  =====  ======  ===========================================
Samples        samp_valid    in   1      clk      north  0.40    sample beat offered
Samples        samp_ready    out  1      clk      north  0.40    beat accepted at this edge if valid
Samples        samp_sos      in   1      clk      north  0.40    beat is beat 0 of subcarrier 0 of a symbol
Samples        samp_data     in   128    clk      north  0.40    four antenna samples
Factor write   fac_valid     in   1      clk      north  0.50    factor write offered
Factor write   fac_ready     out  1      clk      north  0.50    write accepted at this edge if valid
Factor write   fac_addr      in   10     clk      north  0.50    {bank[1:0], slot, entry[6:0]}
Factor write   fac_data      in   192    clk      north  0.50    factor word
Layer output   lay_valid     out  1      clk      south  0.45    layer sample valid (no ready)
Layer output   lay_sos       out  1      clk      south  0.45    layer 0 of a subcarrier that began a symbol
Layer output   lay_layer     out  3      clk      south  0.45    layer index 0 to 7
Layer output   lay_data      out  32     clk      south  0.45    {Q[15:0], I[15:0]}
Register port  reg_req       in   1      reg_clk  north  5.0     4-phase request
Register port  reg_wr        in   1      reg_clk  north  5.0     1 for a write
Register port  reg_addr      in   8      reg_clk  north  5.0     word address
Register port  reg_wdata     in   32     reg_clk  north  5.0     write data
Register port  reg_ack       out  1      reg_clk  north  5.0     4-phase acknowledge
Register port  reg_rdata     out  32     reg_clk  north  5.0     read data
Downlink       dl_in_valid   in   1      dl_clk   west   0.41    downlink word valid
Downlink       dl_in_data    in   128    dl_clk   west   0.41    downlink word
Downlink       dl_out_valid  out  1      dl_clk   east   0.41    downlink word valid, two stages later
Downlink       dl_out_data   out  128    dl_clk   east   0.41    downlink word, two stages later
Clock, reset   clk           in   1               north          core clock, 1.0 or 1.1 GHz (section 1.1)
Clock, reset   rst_n         in   1      async    north          core reset, active low
Clock, reset   reg_clk       in   1               north          register port clock, 100 MHz
Clock, reset   reg_rst_n     in   1      async    north          register port reset, active low
Clock, reset   dl_clk        in   1               west           downlink clock, 983.04 MHz
Clock, reset   dl_rst_n      in   1      async    west           downlink reset, active low
Test           scan_en       in   1               south  5.0     scan enable, 0 in functional mode
Test           scan_mode     in   1               south  5.0     scan mode, 0 in functional mode
Test           scan_in       in   20     chain    south  5.0     scan chain inputs
Test           scan_out      out  20     chain    south  5.0     scan chain outputs
=============  ============  ===  =====  =======  =====  ======  ===========================================

The test ports' budget of 5.0 ns applies in shift mode, in which all three
clocks run at 10 ns. In functional mode scan_en and scan_mode are held at 0,
and scan_in and scan_out take the budget of their chain's clock, so that no
port is left unconstrained: 0.40 ns for chains 0 to 17 (clk), 0.41 ns for
chain 18 (dl_clk) and 5.0 ns for chain 19 (reg_clk). The chains are listed
in section 9.

Every input is registered in the block at its first flip-flop, and every
output comes from a flip-flop. samp_ready, fac_ready, reg_ack and
dl_out_valid each pass through one AND gate with their domain's synchronized
reset after the flip-flop, so they fall as soon as that reset is asserted.

Products and speed grades
-------------------------

The block is delivered as two products built from the same RTL. They differ
only in LANES, which sets the ID value, the throughput and the schedule of
the layer samples (section 4), and each has a layout and outline of its
own. Ports, registers, modes, clocks and resets are the same in both. The
products are listed below with their outlines.

=========  =====  ===========  ==================  ===================  ===============
Product    LANES  ID           Block outline       Partition outline    Grades
=========  =====  ===========  ==================  ===================  ===============
five-lane  5      0x554C_0005  335.88 x 167.94 um  107.676 x 78.030 um  1.0 and 1.1 GHz
L4         4      0x554C_0004  316.44 x 158.22 um  93.312 x 73.170 um   1.0 GHz only
=========  =====  ===========  ==================  ===================  ===============

The five-lane product is built in two speed grades from one layout. They
differ only in the period of clk in functional mode. L4 is a 1.0 GHz part
only, and no figure at 1.1 GHz is given for it. The grades are listed below
with the sign-off configurations and the functional constraints of each.

=========  =======  ==========  ==============================  ===============================
Product    Grade    clk period  Configurations                  Constraints, functional mode
=========  =======  ==========  ==============================  ===============================
five-lane  1.0 GHz  1.0 ns      ulc, partition ulc_row          constraints/ulc_func.sdc
five-lane  1.1 GHz  0.909 ns    ulc_1100, partition             constraints/ulc_func_1100.sdc
                                ulc_row_1100
L4         1.0 GHz  1.0 ns      ulc_l4, partition ulc_row_l4    constraints/ulc_func.sdc
=========  =======  ==========  ==============================  ===============================

dl_clk, reg_clk, the shift mode, the port budgets in ns, every handshake and
the latency in cycles are the same at every grade of both products.


Sample input
============

Beat format
-----------

A subcarrier arrives as 8 beats in antenna order. Beat b (0 to 7) holds
antennas 4b to 4b+3, and antenna 4b+j lies in samp_data[32j+31:32j]. Within
that field, I is in bits [15:0] and Q in bits [31:16], both 16-bit two's
complement.

Handshake and pacing
--------------------

A beat is transferred at an edge where samp_valid and samp_ready are both
high. samp_data and samp_sos are read only at such an edge. The block does
not require an offered beat to be held, so the host may withdraw or change a
beat that has not been accepted. samp_ready comes from a flip-flop that is
computed one cycle ahead. It may depend on samp_valid, but never on
samp_sos.

samp_ready is low in reset and while CTRL.ENABLE is 0. Otherwise it is high,
except when the next beat is beat 7 of a subcarrier and beat 7 cannot yet be
accepted. Beats 0 to 6 are therefore accepted at every edge at which
samp_valid is high. samp_ready follows a write to CTRL.ENABLE within 2 clk
edges after the write is performed, and so before that write's reg_ack
rises. A beat accepted before samp_ready falls is handled as with ENABLE =
1, so a beat 7 among them starts its subcarrier.

Beat 7 starts the combination of its subcarrier (the start). It is accepted
at the first edge at which samp_valid is high and both of these hold.

* The previous start was at least C edges earlier.
* If the subcarrier is the first of a 4-PRB group, that group's weights are
  complete.

The weights of a group are complete at most 40 edges after their expansion
starts. Section 2.4 says when expansions start. A beat that the block
expects as beat 7 is accepted under these conditions even if it carries
samp_sos, and is then handled as an early samp_sos.

With samp_valid held high and the weights ready, starts are exactly C edges
apart. One subcarrier is combined every C cycles. The five-lane product
(C = 13) combines 76.9 M subcarriers/s at 1.0 GHz and 84.6 M subcarriers/s
at 1.1 GHz. L4 (C = 16) is a 1.0 GHz part only and combines 62.5 M
subcarriers/s, and no figure at 1.1 GHz is given for it. Both products are
above the 46.1 M subcarriers/s that 137 PRBs need.

Symbols and groups
------------------

A symbol has NSC = 12 x NPRB subcarriers, numbered 0 to NSC-1, and NG =
ceil(NPRB / 4) groups of 48 subcarriers. The last group holds
12 x (NPRB - 4 x (NG - 1)) subcarriers, which is 12 at the reset value of
137 PRBs. NPRB is read at every group start (the edge that accepts beat 7
of the group's first subcarrier), where it fixes that group's size and
whether the group is the last of its symbol. A group whose number is NG - 1
or more at its start is the last of its symbol. A write to NPRB therefore
takes effect at the next group start (section 8), and a host that changes
the size of whole symbols writes NPRB while the block is not framed.

Expansions
----------

An expansion reads one group's factors from the factor store and writes that
group's weights into the lane buffers. The block starts one in these cases,
and the edge named is the start edge s.

* The edge that accepts beat 7 of the first subcarrier of a group starts the
  expansion of the next group, with the slot of the group that starts. When
  that group is the last of the symbol, the next one is group 0 of the next
  symbol (the prefetch), which takes its slot from CTRL.SLOT at s.
* The edge that accepts a samp_sos beat that frames the block, or that comes
  early, starts the expansion of group 0 with the slot from CTRL.SLOT at s.
* The edge that accepts an expected samp_sos beat starts the expansion of
  group 0 again if CTRL.SLOT at s differs from the slot of the prefetch.

Every group of a symbol thus uses the slot of the symbol's group 0. A new
expansion abandons the one in flight, if any. Only weights that the
block will use are ever combined, so abandoned work cannot be seen at the
ports.

An expansion reads word k (k = 0 to 11) of its group from the factor store at
edge s + 3 + 2k, in the order given in section 3.2. The time of each read
decides which factor words it sees (section 8).

Framing by samp_sos
-------------------

The block is not framed after rst_n, after CTRL.ENABLE changes from 0 to 1,
and while CTRL.ENABLE is 0. samp_sos is read on every accepted beat. The
outcome of each beat depends on the framing state and on the beat's place,
as listed below. The expected place is beat 0 of subcarrier 0, which follows
beat 7 of subcarrier NSC-1 of the previous symbol.

==========  ========  ========  ==========================================================
State       Place     samp_sos  Outcome
==========  ========  ========  ==========================================================
Not framed  any       0         The beat is accepted and discarded.
Not framed  any       1         The beat frames the block and is taken as beat 0 of
                                subcarrier 0. Group 0 is expanded with the slot from
                                CTRL.SLOT, and beat 7 waits for it. The beat is not
                                counted as early.
Framed      expected  1         Expected. If CTRL.SLOT differs from STATUS.PREFETCH_SLOT,
                                group 0 is expanded again with CTRL.SLOT and beat 7 waits
                                for it. Otherwise the prefetched group 0 is used.
Framed      expected  0         Missing. SOS_MISSING counts it. The subcarrier is combined
                                as subcarrier 0 of the next symbol with the prefetched
                                group 0, and its lay_sos is 0.
Framed      other     1         Early. SOS_EARLY counts it. A partly received subcarrier
                                is discarded, the beat is taken as beat 0 of subcarrier 0,
                                group 0 is expanded with the slot from CTRL.SLOT, and beat
                                7 waits for it. Subcarriers already started finish and
                                their outputs appear.
Framed      other     0         Normal beat.
==========  ========  ========  ==========================================================

A symbol's group 0 therefore always uses the value that CTRL.SLOT has at the
edge that accepts the symbol's samp_sos beat, except after a missing
samp_sos, where it uses the prefetched slot. STATUS.ACTIVE_SLOT shows the
slot in use from the start of the first subcarrier of group 0.

Clearing CTRL.ENABLE drops samp_ready, discards a partly received subcarrier
and leaves the block not framed. Subcarriers already started finish and
their outputs appear.


Factor write port
=================

Address and word formats
------------------------

fac_addr holds {bank[1:0], slot, entry[6:0]}. Bank j holds layers 2j and
2j+1, and slot selects one of two copies of the factor set. For group g the
entries of a bank are used as follows.

==========  =====================================================
Entry       Content
==========  =====================================================
3g          H word of layer 2j
3g+1        H word of layer 2j+1
3g+2        V/P word of layers 2j and 2j+1
==========  =====================================================

Groups run from 0 to 41 at the largest NPRB of 168, so entries up to 125 are
used. Entries 126 and 127 can be written and are never read.

A factor is 24 bits, with I in bits [11:0] and Q in bits [23:12], both
12-bit two's complement with 11 fraction bits. An H word holds H[l][h] for
h = 0 to 7 in bits [24h+23:24h]. The V/P word of bank j is laid out as
follows.

============  ==============
fac_data      Factor
============  ==============
[23:0]        V[2j][0]
[47:24]       V[2j][1]
[71:48]       P[2j][0]
[95:72]       P[2j][1]
[119:96]      V[2j+1][0]
[143:120]     V[2j+1][1]
[167:144]     P[2j+1][0]
[191:168]     P[2j+1][1]
============  ==============

Order of the words read by an expansion
---------------------------------------

An expansion of group g reads 12 words of one slot. Words 0 to 3 are the V/P
words (entry 3g+2) of banks 0, 1, 2 and 3. Words 4 to 11 are the H words of
layers 0 to 7, where layer l is read from bank l >> 1 at entry 3g + (l & 1).

Handshake and ordering
----------------------

A write is accepted at an edge where fac_valid and fac_ready are both high.
fac_ready is low in reset. Outside reset it is low for at most 2 cycles in a
row, which happens when a write must wait for an expansion's read of its
bank. Every accepted write is performed exactly once, and writes are
performed in the order in which they were accepted.

The host normally writes the slot that CTRL.SLOT does not select. Writes to
a slot that no expansion reads never disturb anything. The outcome of a
write into the slot being read is given in section 8.


Layer output
============

lay_data holds {y_Q[15:0], y_I[15:0]}, both 16-bit two's complement. When
lay_valid is 0, lay_sos, lay_layer and lay_data are all 0. There is no ready,
so the receiver takes every sample. Subcarriers leave in the order in which
they started, each as 8 samples in layer order 0 to 7. lay_sos is 1 only
with layer 0 of a subcarrier whose beat 0 carried a samp_sos that the block
took (framing, expected or early).

Each half of lay_data is saturated to the range that OPTIONS.FULL_RANGE
selects (Phlogopite-ULC Specification, section 1.3), as listed below. I and
Q of one sample always use the same setting.

==========  ================  =============================================
FULL_RANGE  Range             A result of -32768 or less
==========  ================  =============================================
0 (reset)   [-32767, 32767]   leaves as -32767 (0x8001), so neither half is
                              ever 0x8000
1           [-32768, 32767]   leaves as -32768 (0x8000)
==========  ================  =============================================

Section 8 gives which samples use the new setting when FULL_RANGE is
written while samples flow.

The receiver samples layer l of a subcarrier at edge 11 + c_l, where
c_l = floor((8l + 7) / LANES). The lay_* register is loaded one edge earlier.
The latency from the edge that accepts beat 7 to the edge that samples
layer 0 is 12 cycles at both values of LANES, against the specification's
limit of 13. The edges are listed below.

=====  =================  =================
Layer  Edge, LANES = 5    Edge, LANES = 4
=====  =================  =================
0      12                 12
1      14                 14
2      15                 16
3      17                 18
4      18                 20
5      20                 22
6      22                 24
7      23                 26
=====  =================  =================

Subcarriers that start C edges apart give no overlap, since layer 0 of the
next subcarrier is sampled at edge C + 12.


Register port
=============

Four-phase handshake
--------------------

The register port uses a 4-phase handshake on reg_clk with these rules.

1. The host raises reg_req with reg_wr, reg_addr and, for a write, reg_wdata
   valid, and holds all four stable until it sees reg_ack high.
2. The block performs the access in clk and then raises reg_ack. reg_ack
   rises within 8 reg_clk cycles of the edge that first samples reg_req
   high.
3. The host drops reg_req. It may change reg_wr, reg_addr and reg_wdata from
   the cycle after it saw reg_ack high.
4. The block drops reg_ack within 8 reg_clk cycles of the edge that first
   samples reg_req low.
5. The host raises the next request only after it has seen reg_ack low.

A write is performed in clk before reg_ack rises. A read completes at the
reg_clk edge at which its reg_ack rises, and reg_rdata takes its data at
that edge. After a read, reg_rdata holds the data while reg_ack is high and
keeps it until the next read completes. A write does not change reg_rdata.
reg_rdata is 0 after reg_rst_n.

Register map
------------

Addresses are word addresses. Unmapped addresses (0x07 and 0x10 to 0xFF)
read 0 and ignore writes. Bits not listed read 0 and ignore writes. A
write to a read-only register is acknowledged and has no effect, apart from
the clearing writes noted in the table.

=========  ===========  ===========  ===========  ===========================================================
Address    Name         Access       Reset        Fields
=========  ===========  ===========  ===========  ===========================================================
0x00       ID           RO           0x554C_0000  [31:16] 0x554C, [15:0] LANES
                                     + LANES
0x01       CTRL         RW           0x0000_0000  [0] ENABLE, [1] SLOT (slot for the next group-0 expansion)
0x02       NPRB         RW           0x0000_0089  [7:0] PRBs per symbol, 1 to 168 (reset 137). A write of 0
                                                  or above 168 is ignored
0x03       STATUS       RO           0x0000_0000  [0] ACTIVE_SLOT, [1] FRAMED, [2] PREFETCH_SLOT
0x04       SOS_EARLY    RO, write    0x0000_0000  [15:0] count of early samp_sos, saturating at 0xFFFF
                        clears
0x05       SOS_MISSING  RO, write    0x0000_0000  [15:0] count of missing samp_sos, saturating at 0xFFFF
                        clears
0x06       OPTIONS      RW           0x0000_0000  [0] FULL_RANGE, range of the layer samples (section 4)
0x08+l     GAIN0 to     RW           0x000E_4000  [15:0] G[l], unsigned. [21:16] S[l], 0 to 63
           GAIN7
=========  ===========  ===========  ===========  ===========================================================

ID reads 0x554C_0005 in the five-lane product and 0x554C_0004 in L4. The
reset value of GAIN is unity gain (G = 16384, S = 14). FULL_RANGE
selects the range of the layer samples (section 4). Only a write to OPTIONS
changes it, so the CTRL writes of a slot change leave it as it is. The
status bits are defined as follows.

* ACTIVE_SLOT is the slot of the group being combined. It is loaded at the
  start of the first subcarrier of each group 0.
* FRAMED is 1 from the edge that accepts a framing samp_sos until the block
  is no longer framed.
* PREFETCH_SLOT is the slot of the latest group-0 expansion, whether a
  prefetch or one started by a samp_sos.

A write of any value to SOS_EARLY or SOS_MISSING clears it. A marker at
the edge that performs the clearing write is counted, so the count then
reads 1.
A read returns the value at the edge at which it is performed.


Downlink bus
============

The downlink bus passes through two register stages on dl_clk. Stage 1
loads its valid flip-flop from dl_in_valid at every edge and its data when
dl_in_valid is 1. Stage 2 loads its valid from stage 1's valid at every edge
and its data when stage 1's valid is 1. dl_out_valid is stage 2's valid, and
dl_out_data is stage 2's data, which holds its value across gaps.

A word presented with dl_in_valid at edge e is output with dl_out_valid in
the cycle after edge e+1, and the receiver samples it at edge e+2. Every word
leaves exactly once and in order, whatever the pattern of gaps.


Resets
======

Release and minimum length
--------------------------

Each reset is active low, is asserted asynchronously and is released through
its own two-stage synchronizer. The logic behind a port leaves reset at the
third edge of the port's clock after the reset input rises, and no port
accepts a transfer before then. In simulation a reset should be released away
from the clock's rising edge, because a release close to an edge may add one
cycle.

Each reset must last at least three periods of the slowest clock that must
see it plus one period for its synchronizer. The minimum lengths are listed
below.

=========  =======  =======  ======================================================
Reset      Length   Domain   Derivation
=========  =======  =======  ======================================================
rst_n      40 ns    clk      must reach the reg_clk side, 3 x 10 ns + 10 ns
reg_rst_n  40 ns    reg_clk  3 x 10 ns + 10 ns
dl_rst_n   6 ns     dl_clk   4 x 1.017 ns = 4.07 ns, given 6 ns with margin
=========  =======  =======  ======================================================

rst_n alone
-----------

rst_n clears all clk state: framing, counters, the register file (CTRL, NPRB,
STATUS, counters, OPTIONS, GAIN), the pipelines, the broadcast and all
expansions. Subcarriers in flight are lost, and so is a factor write that was
accepted but not yet performed. The contents of the factor store and of the
lane buffers are not cleared, but they are not specified after rst_n, so the
host writes the factors again. The reg_clk side of the register handshake is
held cleared through a synchronizer of rst_n in reg_clk. The downlink bus is
not affected.

The ports and OPTIONS behave as follows during and after rst_n.

================  ================================  ========================================================
Port or register  During rst_n                      After the release
================  ================================  ========================================================
samp_ready        falls at once, stays 0            stays 0 until CTRL.ENABLE is written 1 (section 2.2).
                                                    The block is then not framed
fac_ready         falls at once, stays 0            rises at the third clk edge after the release, so the
                                                    first write can be accepted at the fourth
lay_*             0 from the next clk edge          0 until a subcarrier started after the reset completes
OPTIONS           0 from the next clk edge          0 until written, so layer samples saturate to
                                                    [-32767, 32767]
reg_ack           falls at once, stays 0            a request that is high at the first reg_clk edge of
                                                    the reset is served only after reg_req has been seen
                                                    low. Any other request, also one raised during the
                                                    reset, is served once the port leaves reset
reg_rdata         keeps its value                   keeps its value until the next read completes
dl_*              not affected                      not affected
================  ================================  ========================================================

reg_rst_n alone
---------------

reg_rst_n clears the reg_clk port registers and synchronizers and sets
reg_rdata to 0. The clk side of the handshake is cleared through an ordinary
two-flip-flop synchronizer of reg_rst_n in clk, which delays the assertion
by two clk edges as well as the release. A write that the clk side has begun
is therefore completed, and one that it has not begun is never started. The
register file, OPTIONS included, is not reset, and the sample, factor, layer
and downlink ports are not affected.

================  ================================  ========================================================
Port or register  During reg_rst_n                  After the release
================  ================================  ========================================================
reg_ack           falls at once, stays 0            a request that is high at the first reg_clk edge of
                                                    the reset is served only after reg_req has been seen
                                                    low. Any other request, also one raised during the
                                                    reset, is served once the port leaves reset
reg_rdata         0 from the next reg_clk edge      0 until the next read completes
OPTIONS           keeps its value. A write that     keeps its value
                  the clk side has begun is
                  performed
other ports       not affected                      not affected
================  ================================  ========================================================

dl_rst_n alone
--------------

dl_rst_n clears both valid flip-flops of the downlink stages. The data
registers keep their value, and a word in the stages is lost. No other port
and no register is affected.

================  ================================  ========================================================
Port or register  During dl_rst_n                   After the release
================  ================================  ========================================================
dl_out_valid      falls at once, stays 0            0 until the first word that passes reaches stage 2
dl_out_data       may take the data of a lost word  holds its value until a word reaches stage 2
dl_in_*           words are dropped                 a word presented at the third dl_clk edge after the
                                                    release or later passes. Words at earlier edges are
                                                    dropped
OPTIONS           keeps its value                   keeps its value
================  ================================  ========================================================

Resets together
---------------

When resets overlap, each acts as it does alone. The register port waits for
the later of the rst_n and reg_rst_n releases. In the rule for reg_req of
sections 7.2 and 7.3, the first reg_clk edge of the reset is then the first
edge at which either reset is asserted.


Requests that meet
==================

This section gives the outcome wherever two requests meet on one address or
resource. Edge a is the edge that accepts a factor write, and edge r is the
edge at which an expansion reads a word (section 2.4).

===================================  ============================================================================
Case                                 Outcome
===================================  ============================================================================
Write and read of one bank           The read goes first and the write waits, with fac_ready low for at most 2
                                     cycles in a row. The write is performed once, in order.
Two writes to one entry              Both are performed, in the order accepted. The later word remains.
Write into the slot being read       A read of the same entry at r > a + 3 sees the new word. A read at a <= r <=
                                     a + 3 may see either word (the order is free). A read at r < a sees the old
                                     word.
Write into the other slot            No effect on any expansion or output.
CTRL.SLOT write near a symbol start  The symbol's group 0 uses CTRL.SLOT as it is at the edge that accepts its
                                     samp_sos beat. A write whose reg_ack rose before that edge applies to this
                                     symbol. One whose reg_req rose after that edge applies from the next symbol.
                                     Otherwise either symbol may be the first (the order is free).
CTRL.SLOT write within a symbol      Applies from the next symbol, through the next prefetch and the check at the
                                     next expected samp_sos.
Slot change during the prefetch      The prefetch finishes with the old slot. At the expected samp_sos the slots
                                     differ, so group 0 is expanded again and beat 7 of subcarrier 0 waits for
                                     it, at most 40 edges after the samp_sos beat.
samp_sos early or missing            As in section 2.5. An early one abandons the expansion in flight, and a
                                     missing one uses the prefetched group 0.
NPRB write                           Read at the next group start. A write performed near that edge may apply
                                     to that group or the next (the order is free).
GAIN write while samples flow        A layer sample output after reg_ack of the write rose uses the new G and S.
                                     A sample output before reg_req rose uses the old ones. A sample between the
                                     two may use the old or the new value of each field.
OPTIONS write while samples flow     A layer sample output after reg_ack of the write rose uses the new
                                     FULL_RANGE. A sample output before reg_req rose uses the old value. A sample
                                     between the two may use either, and its I and Q halves use the same one.
Counter clear and a marker           As in section 5.2.
CTRL.ENABLE cleared in traffic       samp_ready falls within 2 clk edges after the write is performed. A partly
                                     received subcarrier is discarded, and started ones finish.
Register access cut by rst_n         reg_ack falls at once and the access is not completed. The register file is
                                     reset anyway, so a write has no lasting effect. A read leaves reg_rdata
                                     unchanged. The host drops reg_req and repeats the access if it needs it.
Register access cut by reg_rst_n     reg_ack falls at once. A write that had reached the clk side is performed
                                     exactly once, otherwise not at all, and the host reads back to tell which. A
                                     read leaves reg_rdata at 0. The host drops reg_req.
Transfer as a reset asserts          samp_ready, fac_ready and reg_ack fall at once, so no transfer is accepted
                                     at the next edge. A beat or write accepted at an earlier edge is either lost
                                     with the state behind it or performed. A downlink word presented at the
                                     first edge in reset is dropped, and words in the stages are lost.
===================================  ============================================================================


Test ports
==========

In functional mode scan_en and scan_mode are 0. In shift mode both are 1 and
clk, dl_clk and reg_clk run at 10 ns. scan_mode releases every synchronized
reset and opens every clock gate, and scan_en is the test enable of every
clock gate. The 20 chains are assigned as follows.

==============  =========  =====================================
scan_in bits    Clock      Flip-flops
==============  =========  =====================================
4r to 4r+3      clk        partition of row r (u_row0 to u_row3)
16, 17          clk        top
18              dl_clk     top, downlink stages
19              reg_clk    top, register port
==============  =========  =====================================

scan_out has the same assignment. It is tied to 0 in the RTL, and the chains
are stitched in the layout. In the layout each scan_out pin is driven by the
last flip-flop of its chain, so in functional mode it follows that
flip-flop's state and carries no meaning. The chain lengths, and which
chains deliver their data inverted, are given in the Phlogopite-ULC
Integration Notes.


Changes from release 1.2
========================

Release 1.3 adds one register and one range option. OPTIONS at address
0x06, which read 0 and ignored writes in earlier releases, holds FULL_RANGE
(section 5.2). At its reset value of 0 the block behaves as release 1.2,
and with FULL_RANGE = 1 the layer samples take the range of release 1.0
(section 4). A host that never writes 0x06 sees no difference. The ports,
their budgets, the handshakes, the latency, the throughput and the other
registers are those of release 1.2.

The releases differ at the ports and registers as listed below.

=======  ======================================================================
Release  Change
=======  ======================================================================
1.0      first release. Layer samples saturate to [-32768, 32767]
1.1      layer samples saturate to [-32767, 32767], so neither half is ever
         0x8000
1.2      no change at the ports or registers. Spare cells are added for later
         fixes in metal
1.3      OPTIONS.FULL_RANGE at 0x06 selects [-32768, 32767] when set to 1
2.0      no change at the ports or registers. The weight buffers' write clocks
         are gated, which lowers the power
3.0      no change at the ports or registers. A speed grade with clk at 1.1 GHz
         is added (section 1.1)
4.0      no change at the ports or registers of the five-lane product. L4, the
         same RTL at LANES = 4 with ID 0x554C_0004, is added at 1.0 GHz only
         (section 1.1)
=======  ======================================================================


Changes from release 1.3
========================

Release 2.0 lowers the block's power and changes nothing that can be seen at
the ports or registers. Every port behaves as in release 1.3, cycle for
cycle, so a host or testbench written for release 1.3 needs no change. The
items below are those of release 1.3.

* The ports, their widths, edges and budgets (section 1).
* The handshakes, the latency and the throughput (sections 2 to 4).
* The register map, with OPTIONS.FULL_RANGE at 0x06 and its reset value of
  0, and the outcome of a change in traffic (sections 5 and 8).
* The resets, their minimum lengths and what each clears (section 7).
* The clocks, the test ports and the scan chain assignment (section 9).
* The position of every pin on the outline.

Inside the block each weight buffer's write clock is now gated, so the
buffers draw clock power only in the cycles in which they are written. The
power goals on the sustained workload at the typical corner are at most
33.5 mW for each partition and at most 160 mW for the block (the
Phlogopite-ULC Specification, section 13.7). These are estimates, and the
measured figures are given in the run record "Run record: release 2.0,
power recovery". As in release 1.3, a scan test leaves the weight buffers'
contents undefined. The chain lengths change, because FULL_RANGE is now on
a scan chain, and the Phlogopite-ULC Integration Notes say where they are
listed.


Changes from release 2.0
========================

Release 3.0 adds a speed grade with clk at 1.1 GHz (section 1.1) and changes
nothing that can be seen at the ports or registers. At both grades every
port behaves as in release 2.0, cycle for cycle, so a host or testbench
written for release 2.0 needs no change other than the period of clk. The
items below are those of release 2.0.

* The ports, their widths, edges and budgets in ns (section 1).
* The handshakes, the schedule and the latency of 12 cycles (sections 2 to
  4).
* The register map, with its reset values, and the outcome of a change in
  traffic (sections 5 and 8).
* The resets, their minimum lengths and what each clears (section 7).
* dl_clk, reg_clk, the test ports, the shift mode and the scan chain
  assignment (section 9).
* The position of every pin on the outline.

The throughput scales with clk, and the latency in time with its period.
The throughputs at each grade are listed below, with the latency of 12
cycles.

=======  ======================  ==============================  ========
Grade    LANES = 5               LANES = 4 (L4)                  Latency
=======  ======================  ==============================  ========
1.0 GHz  76.9 M subcarriers/s    62.5 M subcarriers/s            12 ns
1.1 GHz  84.6 M subcarriers/s    none, L4 is a 1.0 GHz part      10.9 ns
                                 only
=======  ======================  ==============================  ========

The power goals on the sustained workload at the typical corner are at most
33.3 mW for each partition and 160.0 mW for the block at 1.0 GHz, and at
most 36.0 mW and 172.0 mW at 1.1 GHz (the Phlogopite-ULC Specification,
section 14.7). These are estimates, and the run record of release 3.0 lists
the sign-off figures.


Changes from release 3.0
========================

Release 4.0 adds L4, the RTL of release 3.0 built with LANES = 4 on a
smaller outline, and leaves the five-lane product as it was released in
3.0. A host or testbench written for release 3.0 needs no change for the
five-lane product, and for L4 none beyond taking LANES from the ID register.
L4 differs from the five-lane product only in the items below.

* ID reads 0x554C_0004 (section 5.2).
* One subcarrier is combined every 16 cycles, 62.5 M subcarriers/s at
  1.0 GHz. L4 is a 1.0 GHz part only, and no figure at 1.1 GHz is given for
  it (sections 1.1 and 2.2).
* Layer l is sampled at the edges of the LANES = 4 column of section 4, with
  the same latency of 12 cycles.
* The outline is 316.44 x 158.22 um (section 1.1). The pins are those of the
  five-lane product on the same edges and in the same order, with the north
  and south pins 9.6 um further west and the west and east pins 4.8 um
  further south, counted from the lower-left corner.

The items below are the same in both products and as in release 3.0.

* The ports, their widths, edges and budgets in ns (section 1).
* The handshakes and the latency of 12 cycles (sections 2 to 4).
* The register map with its reset values, ID apart, and the outcome of a
  change in traffic (sections 5 and 8).
* The resets, their minimum lengths and what each clears (section 7).
* dl_clk, reg_clk, the test ports, the shift mode and the scan chain
  assignment (section 9).


Changes from release 4.0
========================

Release 4.1 changes no port, register or rule of this document. It mends
two cases in which the blocks of release 4.0, both products alike,
departed from the rules above.

* A read cut by rst_n at the reg_clk edge at which its reg_ack would have
  risen loaded its data into reg_rdata although reg_ack stayed low. In
  release 4.1 reg_rdata keeps the last completed read (sections 5.1, 7.2
  and 8).
* On symbols of one group (NPRB of 4 or less), STATUS.ACTIVE_SLOT showed
  CTRL.SLOT as it was at the symbol's first start, the slot of the next
  symbol's prefetch, from the second subcarrier on. In release 4.1 it shows
  the slot of the group being combined (sections 2.5 and 5.2).

A host that does not read reg_rdata after a cut read, and does not read
ACTIVE_SLOT on such symbols, sees no difference.
