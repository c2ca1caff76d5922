============================
Phlogopite-ULC Specification
============================

.. sectnum::
   :suffix: .

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. Each of
the two instances in the baseband ASIC takes the 32 antenna streams of half a
100 MHz carrier and combines them into 8 uplink layers, with weights expanded
from horizontal, vertical and polarization factors by outer product. The
block is built on ASAP7 at 1.0 GHz in two levels: the top ``ulc`` and the
partition ``ulc_row``, hardened once and placed four times (u_row0 to
u_row3). Partition r owns antenna row r.

LANES, the number of MAC lanes in a partition, sets the size. The RTL supports
4 and 5, the package ``ulc_pkg`` sets 4, and a LANES = 5 build is made with
the define ULC_LANES=5. C = ceil(64 / LANES) is the number of cycles per
subcarrier, 16 at LANES = 4 and 13 at LANES = 5. Figures are for LANES = 4
unless a table gives both.

The ports, handshakes, register map, reset behaviour and the outcome of
requests that meet are given in the Phlogopite-ULC Interface. Figures marked
(estimate) rest on the SRAM macros' Liberty, which the kit gives for the
typical corner only, or on planning assumptions that the first synthesis and
placement replace.


Function and number formats
===========================

Function
--------

For subcarrier k and layer l the block computes

.. code-block:: text

   s[k][l] = sum over a = 0..31 of w[a][l] * x[k][a]
   y[k][l] = sat16( round_S( G[l] * s[k][l] ) )

where antenna a = 8r + h has horizontal position h (0 to 7) and row
r = 2v + p, with vertical position v and polarization p. The weight is the
outer product of three factors of the current 4-PRB group and slot:

.. code-block:: text

   c[l][r] = round12( V[l][v] * P[l][p] )
   w[a][l] = round12( H[l][h] * c[l][r] )

All products are complex. Weights are applied as given, so the host
conjugates the factors where it needs W^H x.

Number formats
--------------

Every quantity is held in one of the formats below. I and Q are handled
separately throughout.

=================================  =========  ==============================================
Quantity                           Bits       Format
=================================  =========  ==============================================
sample x                           16 + 16    two's complement integer
factor H, V, P                     12 + 12    two's complement, value / 2048 (Q1.11)
partial weight c, weight w         12 + 12    two's complement, value / 2048 (Q1.11)
product of two factors             24 bits    exact integer, before round12
MAC product x * w                  29 bits    exact integer
lane sum, psum, four-way sum s     40 bits    exact two's complement, cannot overflow
gain G                             16         unsigned integer
shift S                            6          unsigned integer, 0 to 63
gain product v = G * s             56 bits    exact two's complement
layer sample y                     16 + 16    two's complement integer
=================================  =========  ==============================================

Products, rounding and saturation
---------------------------------

A complex product of a and b is re = ar*br - ai*bi and im = ar*bi + ai*br,
computed exactly. The MAC product of a 16-bit sample and a 12-bit weight
never exceeds 134,184,960 in magnitude and fits 29 bits. The sum over 32
antennas stays below 2^33 in magnitude, so the 40-bit sums are exact.

The factor products are rounded per component by

.. code-block:: text

   round12(z) = sat12( (z + 1024) >>> 11 )

where >>> is an arithmetic shift (floor) and sat12 clamps to [-2048, 2047].
This rounds half up. The gain stage computes v = G * s and rounds by S:

.. code-block:: text

   r = v                            if S = 0
   r = (v + 2^(S-1)) >>> S          if S > 0
   y = sat16(r)                     sat16 clamps to [-32768, 32767]

The reset value G = 16384, S = 14 gives unity gain. The examples below fix
the rounding direction and the saturation.

===================  ================================  ==========
Operation            Input                             Result
===================  ================================  ==========
round12              z = 1023                          0
round12              z = 1024                          1
round12              z = -1024                         0
round12              z = -1025                         -1
round12              z = 2048 x 2048 = 4,194,304       2047
round12              z = -4,194,304                    -2048
gain, G = 8192       s = 5, S = 14                     3
gain, G = 8192       s = -5, S = 14                    -2
gain, G = 16384      s = 40,000, S = 14                32767
gain, G = 16384      s = -40,000, S = 14               -32768
gain, G = 3          s = 100, S = 0                    300
===================  ================================  ==========

The Python model implements these rules bit for bit and is the reference for
every layer sample.


Units and pipelines
===================

Units
-----

The units and their cell estimates are listed below. Macros, clock gates and
synchronizers sit behind the wrappers ``ulc_factor_ram``,
``ulc_weight_ram``, ``ulc_clock_gate``, ``ulc_sync`` and ``ulc_reset_sync``.

=========  ====================  ============================================================  =======
Level      Unit                  Function and pipeline                                         Cells
=========  ====================  ============================================================  =======
ulc        sample input          samp_* registers, beat counter, framing, row write strobes,   1,200
                                 beat-7 pacing
ulc        factor store          4 banks, write holding register and arbiter, read             2,500
                                 sequencer, read mux, 192-bit broadcast register
ulc        sequencer             subcarrier, group and symbol counters, NPRB read, slot          800
                                 select, half bit, seq_start and seq_half
ulc        partial-sum adder     four-way 40-bit complex sum, 4:2 compression and one          1,500
                                 carry-propagate adder, one register stage
ulc        gain and rounding     40 x 16 multiply in two stages, round, saturate, lay_*        3,000
                                 register
ulc        register port         4-phase handshake in reg_clk, register file in clk            2,000
ulc        downlink stages       two 129-bit register stages on dl_clk                           600
ulc_row    row buffer            two sets of 8 antenna samples, written by beat and read by    2,500
                                 cycle
ulc_row    expansion unit        fbc_* registers, c = V * P, w = H * c, round12, lane-buffer   4,000
                                 writes
ulc_row    MAC lane (x LANES)    weight read register, 16 x 12 complex multiply in two         4,000
                                 stages, 40-bit accumulator                                    each
ulc_row    lane collector        per-layer sum of the lane sums, psum_* register               1,500
=========  ====================  ============================================================  =======

The top's units add up to 11,600 cells against the estimate of 12,000. A
partition's units add up to 24,000 at LANES = 4, and clock gates, buffers and
hold buffers bring it to the estimate of 27,000 (31,000 at LANES = 5).

Memories
--------

The memories are kit macros, used as listed below.

=================  ===========  =====  ========  =================================================
Macro              Kind         Count  Level     Use
=================  ===========  =====  ========  =================================================
fakeram_256x128    1RW          4      ulc       factor bank j, fac_data[127:0], one per layer pair
fakeram_256x64     1RW          4      ulc       factor bank j, fac_data[191:128], same address
fakeregfile_32x46  1R1W         16     ulc_row   weight buffer, one per lane (20 at LANES = 5)
=================  ===========  =====  ========  =================================================

A factor bank (``ulc_factor_ram``) drives both macros with one address and
returns read data the cycle after the read. A weight buffer
(``ulc_weight_ram``) has rclk and wclk on clk, wmask all ones and ren held
at 1. Its 46-bit word holds the weight in bits [23:0] (I in [11:0], Q in
[23:12]) and 0 in bits [45:24].

Partition ports
---------------

The partition's ports are fixed as listed below. Every input except row_id
is registered at its pin inside the partition, where the row buffer's
write-enabled flip-flops serve as the sample port registers, and psum_*
come straight from flip-flops. The top connects all four partitions alike
except row_id, smp_we and the scan slices.

==============  ===  =====  ==================================================================
Port            Dir  Width  Meaning
==============  ===  =====  ==================================================================
clk             in   1      core clock
rst_n           in   1      the top's synchronized core reset, used as a synchronous reset
row_id          in   2      strap tied at the top (u_rowR gets R), v = row_id[1], p = row_id[0]
smp_we          in   1      write this beat into the row buffer's fill set (one per row)
smp_hi          in   1      0 for antennas h = 0 to 3 (beat 2r), 1 for h = 4 to 7 (beat 2r+1)
smp_data        in   128    the top's sample register, shared by the four rows
seq_start       in   1      start strobe, one cycle, the edge after the top accepted beat 7
seq_half        in   1      weight-buffer half of the next subcarrier to start
fbc_valid       in   1      factor broadcast word valid
fbc_index       in   4      0 to 3 V/P word of bank 0 to 3, 4 to 11 H word of layer index-4
fbc_half        in   1      half that this expansion writes
fbc_data        in   192    factor word
psum_valid      out  1      lane-collector sum valid
psum_layer      out  3      layer of the sum
psum_data       out  80     {Q[39:0], I[39:0]}
scan_en         in   1      scan enable
scan_mode       in   1      scan mode
scan_in         in   4      chain inputs
scan_out        out  4      chain outputs, tied to 0 in the RTL
==============  ===  =====  ==================================================================

The top changes seq_half only while no start is pending and at least 2
cycles before the seq_start that uses it.


Schedule and latency
====================

MAC order
---------

A partition performs 64 complex MACs per subcarrier, 8 antennas by 8 layers,
in C cycles. MAC i = 8l + h is issued layer by layer. Lane k takes every MAC
with i mod LANES = k, in cycle c = i div LANES, and reads weight-buffer entry
{half, c} for it. At LANES = 4 lane k takes antennas k and k+4 of layer l in
cycles 2l and 2l+1, as listed below.

=========  =====  ======  ======  ======  ======
Cycle      Layer  Lane 0  Lane 1  Lane 2  Lane 3
=========  =====  ======  ======  ======  ======
2l         l      h = 0   h = 1   h = 2   h = 3
2l + 1     l      h = 4   h = 5   h = 6   h = 7
=========  =====  ======  ======  ======  ======

At LANES = 5 the layers do not align with the cycles. Each entry below gives
layer/antenna, and lane 4 is idle in cycle 12.

=====  ======  ======  ======  ======  ======
Cycle  Lane 0  Lane 1  Lane 2  Lane 3  Lane 4
=====  ======  ======  ======  ======  ======
0      0/0     0/1     0/2     0/3     0/4
1      0/5     0/6     0/7     1/0     1/1
2      1/2     1/3     1/4     1/5     1/6
3      1/7     2/0     2/1     2/2     2/3
4      2/4     2/5     2/6     2/7     3/0
5      3/1     3/2     3/3     3/4     3/5
6      3/6     3/7     4/0     4/1     4/2
7      4/3     4/4     4/5     4/6     4/7
8      5/0     5/1     5/2     5/3     5/4
9      5/5     5/6     5/7     6/0     6/1
10     6/2     6/3     6/4     6/5     6/6
11     6/7     7/0     7/1     7/2     7/3
12     7/4     7/5     7/6     7/7     idle
=====  ======  ======  ======  ======  ======

The lane's accumulator loop is acc <= first ? p : acc + p, where first marks
the lane's first MAC of a layer. At the end of a layer the lane hands its sum
to the collector, which adds the LANES lane sums of that layer and registers
psum_*. Layer l ends in cycle c_l = floor((8l + 7) / LANES), which is 2l + 1
at LANES = 4 and 1, 3, 4, 6, 7, 9, 11, 12 for layers 0 to 7 at LANES = 5. At
LANES = 5 a lane can finish layer l+1 before the collector has taken layer l
(lane 4 ends layer 2 in cycle 3, when layer 1 is not yet summed), so the
collector holds up to two layer sums per lane.

Weight-buffer entries
---------------------

Each lane buffer has 32 entries, addressed {half, c[3:0]}. The expansion
writes weight (l, h) into lane (8l + h) mod LANES at entry
{half, (8l + h) div LANES}, the same place from which the schedule reads
it. Entries with c >= C are unused (13 to 15 in each half at LANES = 5).

Latency budget
--------------

Latency is counted in clk edges from the edge that accepts beat 7 of a
subcarrier (edge 0) to the edge at which the receiver samples its layer-0
output. The stages are listed below.

=====  ==========  =====================================================================
Edge   Where       Stage
=====  ==========  =====================================================================
0      top         sample register takes beat 7, start-strobe register set
1      u_row3      row buffer takes beat 7 (smp_we, smp_hi = 1), seq_start registered,
                   weight read of {half, 0} clocked
2      lanes       operands for cycle 0: sample from the read set, weight from the read
                   data register. The read of {half, c} is clocked at edge 1 + c
3, 4   lanes       16 x 12 complex multiply, two stages
5, 6   lanes       accumulate antenna k of layer 0 at edge 5, antenna k+4 at edge 6
7      collector   psum_* register for layer 0
8      top         four-way sum register
9, 10  top         gain multiply (the constant 2^(S-1) may be added in the product tree)
11     top         shift, saturate, lay_* register
12     receiver    samples layer 0
=====  ==========  =====================================================================

The planned latency is 12 cycles against the specification's limit of 13,
leaving one cycle. Layer l's psum_* register is loaded at edge 6 + c_l, its
four-way sum at 7 + c_l and its lay_* register at 10 + c_l. At LANES = 4 the
layers leave every other cycle. The latency does not depend on LANES, because
c_0 = 1 at both values.

The weight read of entry {half, 0} is clocked at edge 1, before seq_start has
reached the lanes' control. The read address therefore shows {seq_half_q, 0}
while the lanes are idle, where seq_half_q is seq_half registered at the
pin. Because the top sets seq_half at least 2 cycles before the seq_start
that uses it, the first read of every subcarrier comes from the right half.

Pacing and throughput
---------------------

The row buffer holds two sets of 8 antenna samples. smp_we writes a beat into
the fill set, with smp_hi choosing h = 0 to 3 or 4 to 7, and seq_start swaps
the sets, after which the lanes read the read set for C cycles. The top
accepts beats 0 to 6 of a subcarrier whenever they come, and beat 7 only when
the schedule can start at the next edge (the Interface, section 2.2). Starts
are thus at least C edges apart and the latency is constant.

At full rate the block combines one subcarrier every C cycles. The table
below compares this with the rate that 137 PRBs need, 137 x 12 x 28,000 =
46.03 M subcarriers/s, and with the specification's goal of 46.1 M/s.

==========  ===========  =======================  ===================
LANES       Cycles (C)   Subcarriers per second   Margin over 46.03 M
==========  ===========  =======================  ===================
4           16           62.5 M                   36%
5           13           76.9 M                   67%
==========  ===========  =======================  ===================


Factor store and expansion
==========================

Store map
---------

The factor store has four banks, one per layer pair. Bank j holds layers 2j
and 2j+1 and consists of a fakeram_256x128 for fac_data[127:0] and a
fakeram_256x64 for fac_data[191:128] at the same address. A factor write to
fac_addr = {bank, slot, entry} goes to RAM address {slot, entry} of its bank.
The entries of a group and the layout of the V/P word are given in the
Interface, section 3.1. At 168 PRBs, the largest legal value, groups run to
41 and entries to 125, so each slot has room to spare.

Broadcast order
---------------

An expansion of group g reads 12 words of one slot, one every 2 cycles, and
broadcasts each to all four partitions from the 192-bit broadcast register.
With start edge s, the sequencer registers the start at edge s + 1 and the
read of word k at edge s + 2 + 2k. The bank clocks that read at edge
s + 3 + 2k, and the word is loaded into the broadcast register at edge
s + 4 + 2k. It is driven on fbc_data for two
cycles with fbc_index = k and fbc_half, and fbc_valid is high in the first of
them. The order is listed below.

=====  ====  ==========  =========  ===================================
Word   Bank  Entry       fbc_index  Content
=====  ====  ==========  =========  ===================================
0      0     3g + 2      0          V/P of layers 0 and 1
1      1     3g + 2      1          V/P of layers 2 and 3
2      2     3g + 2      2          V/P of layers 4 and 5
3      3     3g + 2      3          V/P of layers 6 and 7
4      0     3g          4          H of layer 0
5      0     3g + 1      5          H of layer 1
6      1     3g          6          H of layer 2
7      1     3g + 1      7          H of layer 3
8      2     3g          8          H of layer 4
9      2     3g + 1      9          H of layer 5
10     3     3g          10         H of layer 6
11     3     3g + 1      11         H of layer 7
=====  ====  ==========  =========  ===================================

The V/P words come first because every weight of a layer needs that layer's
c. The pace of one word every 2 cycles matches the lane buffers, each of
which has one write port. An H word carries 8 weights, and 8 consecutive MAC
indices put at most 2 of them into any lane at LANES = 4 or 5.

Expansion in the partition
--------------------------

For V/P word j the expansion unit selects V[l][v] and P[l][p] of layers 2j
and 2j+1 by its row_id and computes c[l] = round12(V[l][v] * P[l][p]). For
the H word of layer l it computes w(l, h) = round12(H[l][h] * c[l]) for h = 0
to 7 and writes each into its lane and entry (section 3.2) in half
fbc_half. The last weight of a group lands in the lane buffers no later than
10 cycles after the broadcast register presents word 11 (EXPAND_TAIL = 10),
and the top counts the weights as complete from then.

Half bit
--------

Each lane buffer has two halves. A group is read from one half while the
next group is written into the other. The half bit toggles at every group
start, across symbols too and after an early samp_sos. A new expansion
writes the opposite of the half of the most recently started group. The top
sends the half of the next subcarrier to start on seq_half. It updates it in
the cycle after each start and when it takes a samp_sos, and never later than
2 cycles before the start that uses it.

The half cannot be taken from the parity of the group number. A 137-PRB
symbol has 35 groups, numbered 0 to 34. Group 0 of the next symbol is
expanded while group 34 is being combined, and both are even. With parity
halves, group 0's weights would overwrite those that group 34 is still
reading, and one to four PRBs of every symbol would be combined with wrong
weights. With an even number of groups, as at 136 PRBs, the fault does not
show.

Expansion timing
----------------

The next group's expansion starts at the edge that accepts beat 7 of the
first subcarrier of a group. When that group is the last of its symbol, the
next is group 0 of the next symbol (the prefetch), and the slot is taken
from CTRL.SLOT at that edge. Every other expansion takes the slot of the group
that starts, so a whole symbol uses the slot of its group 0. A samp_sos can also start an expansion of group
0 (the Interface, section 2.4). With bank reads at s + 3 + 2k, word 11 is
in the broadcast register from edge s + 26 and the weights are complete at
edge s + 36, which is the earliest edge that can accept a beat 7 waiting for
them. The Interface bounds this at 40 cycles.

The expansion must be complete before the next group's first subcarrier
starts. The shortest group is the last one of a 137-PRB symbol, one PRB or
12 subcarriers, and the next symbol's group 0 must be expanded within it.
The budget for an expansion is 128 cycles in the worst case, factor-write
collisions included, which holds at both values of LANES as shown below.

======================================  ===========  ===========
Item                                    LANES = 4    LANES = 5
======================================  ===========  ===========
cycles per subcarrier (C)               16           13
shortest group, 12 subcarriers          192          156
full group, 48 subcarriers              768          624
expansion budget                        128          128
margin of the budget to the shortest    64           28
planned expansion (s to s + 36)         36           36
margin of the plan to the shortest      156          120
======================================  ===========  ===========

Factor-write collisions
-----------------------

Reads win the banks. An expansion reads each bank three times per group and
never two cycles in a row, so a factor write to a bank that is read in the
same cycle waits in the write holding register, and fac_ready is low for at
most 2 cycles in a row. Expansions never wait for writes, so collisions cost
write bandwidth and never expansion time. In the worst case one write is
accepted every 3 cycles. A whole slot at 168 PRBs (42 groups of 12 words)
then takes 1,512 cycles, against 26,304 cycles for one 137-PRB symbol at
LANES = 4.

Accepted writes are performed exactly once and in order. A write into the
active slot is seen by a read of its entry more than 3 cycles after the
write was accepted, and a read within 3 cycles may see either word. The
host avoids the question by writing the inactive slot and moving CTRL.SLOT
before the last group of a symbol starts, so that the prefetch already uses
the new slot and no expansion is repeated.

Framing and slots
-----------------

samp_sos frames the block, and CTRL.SLOT is compared with the prefetched
group 0's slot at every expected samp_sos. If they differ, group 0 is
expanded again and beat 7 of subcarrier 0 waits for it, so a slot change
made between symbols is never missed. STATUS.ACTIVE_SLOT shows the slot in
use. The Interface, section 2.5, gives every case. NPRB is read at every
group start.


Floorplan
=========

Partition
---------

The partition is sized from its cells. Utilization is measured on the
floorplan after the scan swap and the tap cells, as standard-cell and macro
area over core area, and the core fills the partition's outline. The scan
flip-flops, taps and the hold buffers on the weight buffers' inputs add about
4 points over the plain netlist (estimate), so the core is sized from the
scan netlist. The derivation is listed below. The mean cell area of 0.0975 um2 (6.7 sites
of 0.054 x 0.270 um) is an estimate that the first synthesis replaces.

=========================================  ============  ============
Item                                       LANES = 4     LANES = 5
=========================================  ============  ============
cells after scan swap and taps (estimate)  27,000        31,000
standard-cell area (estimate)              2,633 um2     3,023 um2
weight buffers, 6.08 x 16.80 um each       409 um2 (4)   511 um2 (5)
core area at 54%                           5,632 um2     6,543 um2
height h (rows of 0.27 um)                 67.0 um       71.1 um
width w                                    84.0 um       92.1 um
=========================================  ============  ============

The height follows from the outline (section 5.2). At LANES = 4 the
partition is 84.0 x 67.0 um, or 1,556 sites by 248 rows.

The weight buffers sit in two facing columns with the lanes between them.
Each column has its pin edge facing the lanes, so in the partition's own
frame the west column is placed at MY and the east column at R0. Lanes 0 and
1 use the west column and lanes 2 and 3 the east column, each column 2 x
16.8 = 33.6 um tall. At LANES = 5 the columns hold 3 and 2 buffers, and the
taller is 50.4 um. One column of four (67.2 um plus halos) would not fit the
partition's height. The expansion unit lies next to the fbc_* pins and the
collector next to the psum_* pins.

All signal pins sit on the partition's pin edge, which is its west edge in
its own frame, on the horizontal layers M4 and M6. Along that edge the
smp_* pins lie toward the north end, the fbc_* and seq_* pins in the middle
and the psum_* pins toward the south end, following the top's data flow.
The clk pin is on M6 at mid-height.

Outline and spine
-----------------

The outline is a 2:1 rectangle with a partition at each corner. u_row0
(north-west) and u_row2 (south-west) are placed at MY, and u_row1
(north-east) and u_row3 (south-east) at R0, so every partition's pin edge
faces the spine in the middle.

The spine holds the factor store and the top's logic. Each bank is a
fakeram_256x128 over a fakeram_256x64, 16.72 um wide and 126 um tall.
Banks 0 and 1 stand on the west side of the spine, bank 0 outside, and banks
2 and 3 on the east side, bank 3 outside. Their pin edges face the spine's
centre, so the west banks are placed at MY and the east banks at R0. Each
outer bank's pins face a channel of 10 um in front of the inner bank. The
top's logic occupies the centre strip between the bank pairs, with the read
mux, the broadcast register and the downlink stages at mid-height, and two
strips above and below the banks. The sample input and the register port
lie in the north strip, and the four-way adder and the gain stage in the
south strip.

The main sizes are derived as follows.

* The outline's height H is the bank stack of 126 um plus a strip of about
  10 um at each end, 146 um. It also equals twice the partition's height plus
  the channel between the north and south partitions, and with that channel
  at its limit of 12 um the partition height is (146 - 12) / 2 = 67 um.
* The outline's width is W = 2H = 292 um.
* The partition's width follows from its area, 5,632 / 67 = 84 um.
* This leaves W - 2w = 124 um between the partitions' pin edges. The spine
  proper takes 110 um of it (two bank pairs of 2 x 16.72 um with their 10 um
  channels, and a centre strip of 23 um), and a channel of 7 um remains
  between each partition and its outer bank.

At LANES = 5 the same rules, with the spine's 124 um and the 12 um channel
held, give a partition of 92.1 x 71.1 um and an outline of 308 x 154 um.
The sizes at LANES = 4 are summarized below.

=======================================  ====================
Item                                     Size
=======================================  ====================
outline                                  292 x 146 um
partition                                84.0 x 67.0 um
channel, north to south partitions       12 um
spine between the pin edges              124 um
spine proper                             110 um
channel, partition to outer bank         7 um
channel, outer bank to inner bank        10 um
bank stack                               16.72 x 126 um
centre strip                             23 um
north and south strips                   10 um
=======================================  ====================

No plain channel is wider than 12 um. The downlink bus enters on the west
edge in the 12 um channel between the north and south partitions, runs
into the spine to its two stages at mid-height, and leaves on the east edge
through the other half of that channel. Across the banks it runs on M6,
above their M1 to M4 obstructions, where it shares tracks with the factor
and sample broadcasts.

Pins and layers
---------------

The block's pins are placed on the edges named in the Interface, section 1.
The north and south pins lie within the spine's width on M5. The downlink
pins lie in the 12 um channel on M4 and M6 (250 and 187 tracks for 131
pins on the west edge). Partitions route on M1 to M6 and the top on M1 to
M7. M8 and M9 carry power only.


Clocks and timing
=================

Clocks and corners
------------------

The three clocks are asynchronous to each other. Timing is signed off at SS
(0.63 V, 100 C) and FF (0.77 V, 0 C), for setup and hold at both corners,
with the figures listed below.

========  =============  =============  ========================================
Clock     Period, func   Period, shift  Source
========  =============  =============  ========================================
clk       1.0 ns         10 ns          core clock, 1.0 GHz
dl_clk    1.01725 ns     10 ns          downlink clock, 983.04 MHz
reg_clk   10 ns          10 ns          register port clock, 100 MHz
========  =============  =============  ========================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps for every clock. Early
and late derates are 5% on cells and wires.

Crossings and exceptions
------------------------

Only two kinds of crossing exist. The register port crosses between reg_clk
and clk with a 4-phase request and acknowledge, each passed through a
two-flip-flop synchronizer (``ulc_sync``), while the address, write data and
read data are held stable under them. The resets cross through reset
synchronizers. The downlink stages share nothing with the core. The
constraints hold these exceptions, each for the reason given.

* The three clocks form asynchronous clock groups, because no path between
  them is used without a synchronizer.
* The held buses between the register port's reg_clk registers and the clk
  register file (reg_wr, reg_addr, reg_wdata and the read data) get a
  datapath-only maximum delay of 1.0 ns, so that they settle within one clk
  cycle, before the request or acknowledge that qualifies them has passed
  its synchronizer.
* The reset inputs are not timed into the synchronizers that receive them,
  because each is asynchronous and released through its own synchronizer.
  The synchronizers' outputs are timed as ordinary paths.
* row_id is not timed inside the partition, because it is tied at the top
  and never changes.

Clock tree
----------

The core clock's insertion delay is at most 595 ps and its skew at most
100 ps, both measured flat across the hierarchy at SS and FF over every clk
sink (flip-flop and SRAM clock pins). The budget is split between the levels
as listed below.

===================================================  ==========
Part                                                 Budget
===================================================  ==========
clk pin of the block to the partitions' clk pins     330 ps
partition's clk pin to its sinks                     230 ps
total, the top's own sinks balanced to it            560 ps
margin to the limit of 595 ps                        35 ps
===================================================  ==========

The trunk runs from the north clk pin down the spine's centre on M5 to M7
and reaches each partition's clk pin on M6. Clock nets above the leaf level
route on M5 and up at both levels (section 8). The dl_clk and reg_clk trees
lie in the top only.

Block port budgets
------------------

The block's port budgets are the specification's and are given in the
Interface, section 1. They are counted from the mean clock arrival at the
port registers. Every input meets its first flip-flop near its pin, and every
output leaves a flip-flop near its pin.

Partition port budgets
----------------------

The partition's own port budgets split each boundary path between the two
levels. The partition registers every input at its pin and drives psum_*
from flip-flops, so the top takes the larger share of each path. Delays are
counted from the clock at the registers, as the block's budgets are. In the
partition's SDC this is done with a port clock whose latency equals the
partition's insertion delay (230 ps planned, the measured mean once known).
Each level applies the 30 ps uncertainty to its own share, which leaves
30 ps of the period as margin for the boundary in flat timing. The table
below gives, for each path, the top-side logic and wire, their estimate at
SS, and the resulting delay for the partition's func SDC. The estimates use
the kit's SS figures for RVT cells, about 0.10 ns from clock to output and
0.05 to 0.06 ns per buffer or full-adder stage. Minimum delays are 0.

================  ====  =============================================  ========  ==============
Ports             Dir   Top-side path                                  Estimate  Partition SDC
================  ====  =============================================  ========  ==============
smp_*             in    sample register and row strobes at the north   0.26 ns   input 0.50 ns
                        end, clock to output 0.10, up to 150 um of
                        buffered wire to four rows 0.16
seq_*             in    sequencer in the centre strip, 0.10 plus up    0.22 ns   input 0.55 ns
                        to 110 um to four rows 0.12
fbc_*             in    broadcast register at mid-height, 0.10 plus    0.27 ns   input 0.55 ns
                        up to 100 um through the shared channels 0.17
rst_n             in    core reset synchronizer, OR with scan_mode,    0.35 ns   input 0.55 ns
                        tree to the top's registers and four rows
scan_in           in    block port (0.40) and feed-through wire 0.12   0.52 ns   input 0.55 ns
psum_*            out   up to 150 um of wire 0.16, 4:2 compression     0.58 ns   output 0.75 ns
                        0.12, 40-bit carry-propagate adder 0.28,
                        setup 0.02
scan_out          out   feed-through wire 0.12 and block port (0.40)   0.52 ns   output 0.55 ns
row_id            in    tie cells                                      static    not timed
================  ====  =============================================  ========  ==============

The sample inputs get 0.50 ns rather than 0.55 ns because smp_we and smp_hi
drive the write enables of 512 row-buffer flip-flops inside the partition.
With an output delay of 0.75 ns, psum_* must leave the partition within
0.25 ns of the clock, less the partition's own uncertainty. The top's share
of 0.75 ns, less its 30 ps uncertainty, leaves 0.14 ns over the estimate, and
flat timing must also absorb up to 100 ps of skew between the partition's
launching and the top's capturing registers. This path and the partition's
230 ps clock budget are the two that close on estimate with a few tens of
picoseconds, and both are read from the first placement. In shift mode
scan_in, scan_en and scan_mode arrive at 5.5 ns and scan_out leaves by
4.0 ns (output delay 6.0 ns), and every other port keeps its func delays.

Modes
-----

There are two modes, set as listed below.

======  ========  ==========  ==========  ===============================================
Mode    scan_en   scan_mode   Clocks      Port budgets
======  ========  ==========  ==========  ===============================================
func    0         0           as above    the Interface, section 1, scan ports 0.40 ns
shift   1         1           all 10 ns   the same, scan ports 5.0 ns
======  ========  ==========  ==========  ===============================================

In func, scan_en and scan_mode are held at 0 by case analysis. In shift,
scan_mode releases the synchronized resets and opens every clock gate, and
scan_en drives the test enable of every clock gate and the scan enable of
every scan flip-flop.

SRAM paths (estimate)
---------------------

The SRAM Liberty gives 218 ps from clock to read data and 50 ps of setup and
of hold at every pin, the same at SS and FF because only the typical corner
exists. The paths that rest on these figures are listed below, and all of
their figures are estimates.

=========================================  ================================================
Path                                       Estimate at SS
=========================================  ================================================
weight buffer to weight read register      0.22 ns access, about 0.30 ns with wire and setup
factor bank to broadcast register          0.22 ns access, about 0.40 ns with the read mux
                                           and 40 um of wire
factor write data and address to a bank    held 50 ps after the edge, so hold buffers
weight write to a weight buffer            held 50 ps after the edge, so hold buffers, +0.9
                                           points of partition utilization
=========================================  ================================================


Power grid
==========

Grid
----

A partition has M1 and M2 rails on its rows and M5 and M6 straps at a
pitch of 5.4 um (M5 0.12 um and M6 0.288 um wide). Its supply pins are the
M6 straps. The weight buffers' M4 supply pins join the M5 straps over them.

The top has M5 and M6 straps over its own rows and over the banks, which
joins the banks' M4 supply pins. An M8 and M9 mesh covers the whole die, with
straps at a pitch of 10.8 um in both directions. Every M9 strap is joined to
each M6 strap that it crosses, in the partitions and in the top, through a
via stack with landings on M7 and M8. Because the M9 straps cross the M6
straps at right angles, the partitions need no alignment to the mesh. On M7
the top has only these short landings, each placed between the reserved
tracks (section 8).

IR budget and macro power
-------------------------

The static IR-drop limit of 2% per rail is shared between the levels,
because their drops add. The split is listed below, in millivolts at the SS
supply of 0.63 V.

=========  =====  ===========
Level      Share  At 0.63 V
=========  =====  ===========
ulc_row    0.5%   3.15 mV
ulc        1.5%   9.45 mV
total      2.0%   12.6 mV
=========  =====  ===========

The IR analysis counts each macro at the specification's figure below, in
place of the Liberty's typical-only power.

=================  ========  ==========================  ==========================
Macro              Each      Per level                   Block
=================  ========  ==========================  ==========================
fakeregfile_32x46  1.0 mW    4.0 mW per partition        16.0 mW (20.0 at LANES = 5)
fakeram_256x64     1.5 mW    6.0 mW in the top           6.0 mW
fakeram_256x128    2.5 mW    10.0 mW in the top          10.0 mW
all macros                                               32.0 mW (36.0 at LANES = 5)
=================  ========  ==========================  ==========================


Manufacturability rules
=======================

Rules
-----

Three rules, built by script from the installed kit, tighten it.

1. Non-leaf clock nets route on M5 and up.
2. Every listed cell gets one placement site (0.054 um) of padding on its
   left and on its right.
3. Every fourth M7 track stays free for the chip's routing.

A report from the routed top and partitions gives one count per rule, and
each count must be zero. The counts are defined below.

Clock trunk wire below M5
-------------------------

A clock net is a net on the path of clk, dl_clk or reg_clk from its port to
the clock pins of registers and macros, through buffers, inverters and clock
gates, as the timing tool traces it in func. A leaf net is a clock net that
drives at least one flip-flop, latch or SRAM clock pin. A partition's clk pin
is not a leaf, so the top's net to it is a trunk. Every other clock net is a
non-leaf net.

The count is the number of wire and via shapes of non-leaf nets on M1 to M4
and on the cut layers V1 to V4. Pin access is excepted: a shape that lies
wholly within 0.5 um of a pin shape on the same net (the driver's output,
a load's input, or a port) is not counted. This exception covers the via
stack down to the driving buffer's own pin as well as those to its loads.
The report also gives the total length of the counted wire.

Unpadded listed cells
---------------------

A listed cell is a combinational cell of the kit's Liberty with five or more
signal pins, where signal pins are the input, output and inout pins that are
not supply pins, and combinational means a cell without a flip-flop, latch,
state table or clock-gating function. The list covers every threshold
flavour in use and includes the full adder (A, B, CI, CON, SN) as well as
cells such as AOI22, AO222, AND5 and OR4.

A listed cell is unpadded when the site next to its left edge or next to its
right edge, in the same row, is covered by any cell other than a filler or a
decap cell. Fillers and decaps count as empty, because the fill step places
them into the padding after routing. Tap and end-cap cells and every other
cell count as occupied. A side that meets the end of a row counts as padded.
The count is the number of listed cells with at least one unpadded side.

Wire in the reserved tracks
---------------------------

M7 is vertical with a pitch of 0.064 um. The reserved tracks are the lines
x = x0 + 4k x 0.064 um for every integer k >= 0, where x0 is the first M7
track of the top's track grid, 0.016 um from the die's lower-left corner. The
abstract states x0 and the pitch.

The count is the number of shapes on M7 of any net, power and ground
included, whose x extent contains the centre line of a reserved track. This
covers routed wires, the M7 parts of V6 and V7 vias, pins and via landings.
A partition has no M7, so for a partition the count is the number of M7
shapes of any kind. The report also gives the total length of the counted
wire.


Test
====

Full scan uses one chain kind per clock domain, so no lockup latches are
needed. Flip-flops are swapped for scan flip-flops after the floorplan and
stitched by location after global placement. The chains are assigned as
listed below.

=============  ========  ===================================
Chains         Clock     Flip-flops
=============  ========  ===================================
4r to 4r+3     clk       partition of row r (u_row0 to u_row3)
16, 17         clk       top
18             dl_clk    top, downlink stages
19             reg_clk   top, register port
=============  ========  ===================================

The flip-flops of the four reset synchronizers (``ulc_reset_sync``) are left
out, because they hold asynchronous clears that the kit's scan flip-flops do
not have. These are the two stages each of rst_n in clk, rst_n in reg_clk,
reg_rst_n in reg_clk and dl_rst_n in dl_clk, eight flip-flops in all, all in
the top, and the scan report lists them. Every other flip-flop is scanned,
including the ordinary synchronizers (``ulc_sync``) and the clk copy of
reg_rst_n. No chain ends on the first stage of a synchronizer. A shift
simulation flushes every chain.

Every clock gate is the kit's ICG behind ``ulc_clock_gate``. Its test
enable is scan_en and its functional enable is ORed with scan_mode. Each
reset synchronizer's output is ORed with scan_mode, so the resets are
released while scan_mode is 1.


Resets
======

Each reset is active low, asserted asynchronously and released through its
own two-stage synchronizer. All other registers reset synchronously or not
at all. The synchronizers are listed below.

==========================  ==============  =========  ==================================================
Synchronizer                Input           Clock      Drives
==========================  ==============  =========  ==================================================
``ulc_reset_sync``          rst_n           clk        the top's clk logic, the partitions' rst_n,
                                                       the gates on samp_ready and fac_ready
``ulc_reset_sync``          rst_n           reg_clk    holds the reg_clk side of the handshake cleared,
                                                       the gate on reg_ack
``ulc_reset_sync``          reg_rst_n       reg_clk    reg_clk port registers, synchronizers,
                                                       reg_rdata, the gate on reg_ack
``ulc_sync``                reg_rst_n       clk        clears the clk side of the handshake
``ulc_reset_sync``          dl_rst_n        dl_clk     both valid flip-flops, the gate on dl_out_valid
==========================  ==============  =========  ==================================================

The clk copy of reg_rst_n passes an ordinary two-flip-flop synchronizer
rather than a reset synchronizer, so that its assertion is delayed as well.
A register write that the clk side has begun when reg_rst_n falls is then
completed, and none is torn. samp_ready, fac_ready, reg_ack and dl_out_valid
each pass through an AND gate with their domain's synchronized reset after
their flip-flop, so they fall with the reset and not one edge later. Both
sides of the register handshake are held cleared while either rst_n or
reg_rst_n is asserted.

A partition registers the top's synchronized core reset once at its pin and
uses it as a synchronous reset. The minimum length of each reset, what it
clears and when each port accepts a transfer again are given in the
Interface, section 7.


Sizes and margins
=================

The main sizes and margins at LANES = 4 are collected below, each with the
section that derives it.

=====================================  ====================  ====================  =======
Item                                   Value                 Limit or target       Section
=====================================  ====================  ====================  =======
latency                                12 cycles             13 cycles             3.3
throughput                             62.5 M/s              46.1 M/s              3.4
expansion                              36 cycles             128 cycles budget,    4.5
                                                             192 cycles group
partition                              84.0 x 67.0 um        54% utilization       5.1
outline                                292 x 146 um          2:1                   5.2
widest plain channel                   12 um                 12 um                 5.2
clk insertion delay                    560 ps                595 ps                6.3
psum_* path, top share (estimate)      0.58 ns               0.72 ns               6.5
IR drop                                0.5% + 1.5%           2%                    7.2
cells (estimate)                       4 x 27,000 + 12,000   about 120,000         2.1
                                       = 120,000
memories                               24                    24                    2.2
=====================================  ====================  ====================  =======

LANES is set at the first placement to the value whose placed-instance
count, buffers and clock gates included, comes nearest 120,000. At
LANES = 5 the estimate is 4 x 31,000 + 12,000 = 136,000 cells and 28
memories, and the partition and outline grow as given in section 5.
