============================
Phlogopite-ULC Specification
============================

.. sectnum::
   :suffix: .

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. Each of
the two instances in the baseband ASIC takes the 32 antenna streams of half a
100 MHz carrier and combines them into 8 uplink layers, with weights expanded
from horizontal, vertical and polarization factors by outer product. The
block is built on ASAP7 in two levels: the top ``ulc`` and the partition
``ulc_row``, hardened once and placed four times (u_row0 to u_row3).
Partition r owns antenna row r. One layout serves two speed grades, with the
core clock at 1.0 GHz or at 1.1 GHz (section 14.1).

LANES, the number of MAC lanes in a partition, sets the size. The RTL
supports 4 and 5. The first placement chose 5 (section 2.1), which is the
default of the package ``ulc_pkg``, and a LANES = 4 build is made with the
define ULC_LANES=4 (the testbench's file list tb/lanes4.f does so).
C = ceil(64 / LANES) is the number of cycles per subcarrier, 13 at LANES = 5
and 16 at LANES = 4. Figures are for LANES = 5 unless a table gives both.

The ports, handshakes, register map, reset behaviour and the outcome of
requests that meet are given in the Phlogopite-ULC Interface, and what a chip
needs to place the block in the Phlogopite-ULC Integration Notes. Figures
marked (estimate) rest on the SRAM macros' Liberty, which the kit gives for
the typical corner only, or on planning figures. Every figure taken from the
layout names the run of the run table that made it. Most come from the first
placement (R01 to R03) and from the closing make signoff run, which is S08
for the partition and S09 for the top.

This specification describes release 3.0. It keeps the function and ports
of release 2.0 and adds a 1.1 GHz speed grade, signed off on the same
layouts as the 1.0 GHz grade (section 14). Release 2.0 kept the function of
release 1.3 and gated the write clock of every weight buffer to lower the
power, on a full new mask set (section 13). Both levels have been laid out
anew in each of these releases, so the layout figures below, which name runs
of releases 1.0 to 1.3, describe those layouts. The figures of the release
2.0 layouts are given in the run record "Run record: release 2.0, power
recovery", and the run record of release 3.0 lists the sign-off figures of
release 3.0.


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
   y = sat16(r)                     clamps to [-32767, 32767] if FULL_RANGE = 0,
                                    to [-32768, 32767] if FULL_RANGE = 1

FULL_RANGE is bit 0 of the register OPTIONS and is 0 after reset. With
FULL_RANGE = 0 the range of sat16 is symmetric, so a rounded result of
-32768 or less leaves as -32767 (0x8001). With FULL_RANGE = 1 it is the
whole 16-bit two's-complement range, and such a result leaves as -32768
(0x8000). I and Q of one sample are always saturated with the same setting.
The reset value G = 16384, S = 14 gives unity gain. The examples below fix
the rounding direction and the saturation. The gain rows are at
FULL_RANGE = 0 and the full-range rows at FULL_RANGE = 1.

=====================  ================================  ==========
Operation              Input                             Result
=====================  ================================  ==========
round12                z = 1023                          0
round12                z = 1024                          1
round12                z = -1024                         0
round12                z = -1025                         -1
round12                z = 2048 x 2048 = 4,194,304       2047
round12                z = -4,194,304                    -2048
gain, G = 8192         s = 5, S = 14                     3
gain, G = 8192         s = -5, S = 14                    -2
gain, G = 16384        s = 40,000, S = 14                32767
gain, G = 16384        s = -32,767, S = 14               -32767
gain, G = 16384        s = -32,768, S = 14               -32767
gain, G = 8192         s = -65,535, S = 14               -32767
gain, G = 16384        s = -40,000, S = 14               -32767
gain, G = 3            s = 100, S = 0                    300
full range, G = 16384  s = 40,000, S = 14                32767
full range, G = 16384  s = -32,767, S = 14               -32767
full range, G = 16384  s = -32,768, S = 14               -32768
full range, G = 8192   s = -65,536, S = 14               -32768
full range, G = 16384  s = -40,000, S = 14               -32768
=====================  ================================  ==========

The Python model implements these rules bit for bit and is the reference for
every layer sample.

Changes from release 1.0
------------------------

Release 1.1 changes one function. In release 1.0 sat16 clamped to
[-32768, 32767], and a rounded result of -32768 or less left as -32768
(0x8000). In release 1.1 it clamps to [-32767, 32767] for I and Q of every
layer, so such a result leaves as -32767 (0x8001) and 0x8000 never appears
in lay_data. Positive saturation and every other result are unchanged. The
equalizer that takes the layer samples conjugates and negates them, and the
negation of -32768 does not fit 16 bits. Ports, registers, latency,
throughput and timing targets are those of release 1.0. From release 1.3
this range is the reset setting of an option (section 1.5).

Changes from release 1.1
------------------------

Release 1.2 changes no function. It adds the spare cells of section 12.

Release 1.3 adds one register and one range option. Some equalizers that
take the layer samples expect the range of release 1.0, so the host can
choose it again. The register OPTIONS takes word address 0x06, which was
unmapped until then, and its bit 0 is FULL_RANGE, read and write, reset 0.
Its other bits read 0 and ignore writes, and 0x07 and 0x10 to 0xFF stay
unmapped. With FULL_RANGE = 0 sat16 clamps to [-32767, 32767], as in
release 1.1, and with FULL_RANGE = 1 to [-32768, 32767], as in release 1.0
(section 1.3). The option is not a bit of CTRL, because host software
writes CTRL at every slot change and would clear it.

FULL_RANGE takes the write data at the clk edge after the register write is
performed, and rst_n clears it as it clears the other registers of the
register file (section 10). The gain unit uses it directly, with no register
of its own, at the edge that loads the lay_* register (edge 11 of section
3.3). A component therefore leaves as -32768 only if FULL_RANGE was 1 at the
edge that registered it, and I and Q of one sample, registered at one edge,
use one setting. The RTL states both edges as assertions in ulc_reg_file and
ulc_gain. At the ports a change in traffic is stated as for a GAIN write
(the Interface, section 8).

Every output still comes from a flip-flop. Ports, port budgets, latency,
throughput and timing targets are those of release 1.1. In release 1.3 the
change was made in metal alone from spare cells of the routed release 1.2
top (section 12.4), with the partition of release 1.2.

From release 2.0 the saturation of release 1.1 and the register OPTIONS of
release 1.3 are part of the RTL (ulc_gain and ulc_reg_file) and of the
Python model, and are no longer patches on a released design. Their
function is the one given above, and FULL_RANGE is an ordinary register of
the register file (section 13.6).


Units and pipelines
===================

Units
-----

The units and their planned cell estimates are listed below. Macros, clock
gates and synchronizers sit behind the wrappers ``ulc_factor_ram``,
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
partition's units add up to 28,000 at LANES = 5 (24,000 at LANES = 4), and
clock gates, buffers and hold buffers bring the estimate to 31,000
(27,000 at LANES = 4).

LANES is set to the value whose count of placed instances, buffers and clock
gates included and taps left out, comes nearest the specification's 120,000.
The first placement of both levels at both values (R01 to R03) gave the
counts below, so LANES is 5.

================================================  ===========  ===========
Item                                              LANES = 5    LANES = 4
================================================  ===========  ===========
partition, placed instances without taps          25,806       20,576
top, placed instances without taps                19,334       19,996
block, placed instances without taps              122,558      102,300
weight buffers                                    20           16
SRAM macros in all                                28           24
================================================  ===========  ===========

Memories
--------

The memories are kit macros, used as listed below.

=================  ===========  =====  ========  =================================================
Macro              Kind         Count  Level     Use
=================  ===========  =====  ========  =================================================
fakeram_256x128    1RW          4      ulc       factor bank j, fac_data[127:0], one per layer pair
fakeram_256x64     1RW          4      ulc       factor bank j, fac_data[191:128], same address
fakeregfile_32x46  1R1W         20     ulc_row   weight buffer, one per lane (16 at LANES = 4)
=================  ===========  =====  ========  =================================================

A factor bank (``ulc_factor_ram``) drives both macros with one address and
returns read data the cycle after the read. A weight buffer
(``ulc_weight_ram``) has rclk on clk, wmask all ones and ren held at 1. Its
wclk is clk passed by a clock gate of its own (u_write_gate), which is open
only in the cycles in which the lane writes (section 13.2). Up to release
1.3 wclk was on clk as well. Its 46-bit word holds the weight in bits
[23:0] (I in [11:0], Q in [23:12]) and 0 in bits [45:24].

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
cycles before the seq_start that uses it. row_id is static and not
registered, but the partition's netlist serves all four rows, so its
constraints time row_id as an input, with the short budget of a tie cell
beside each pin at the top (section 6.5).

psum_layer and psum_data change only at the edge that sets psum_valid,
since the collector loads them through a clock gate that each take opens.
The one exception is the first edge of the collector's reset, where a take
already in the pipeline still loads the register while psum_valid clears.
The top reads psum_data only with psum_valid, so a change at another edge
shows at no block port; the monitored testbench checks this rule at every
partition's pins.


Schedule and latency
====================

MAC order
---------

A partition performs 64 complex MACs per subcarrier, 8 antennas by 8 layers,
in C cycles. MAC i = 8l + h is issued layer by layer. Lane k takes every MAC
with i mod LANES = k, in cycle c = i div LANES, and reads weight-buffer entry
{half, c} for it. At LANES = 5 the layers do not align with the cycles. Each
entry below gives layer/antenna, and lane 4 is idle in cycle 12.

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

At LANES = 4 lane k takes antennas k and k+4 of layer l in cycles 2l and
2l+1, as listed below.

=========  =====  ======  ======  ======  ======
Cycle      Layer  Lane 0  Lane 1  Lane 2  Lane 3
=========  =====  ======  ======  ======  ======
2l         l      h = 0   h = 1   h = 2   h = 3
2l + 1     l      h = 4   h = 5   h = 6   h = 7
=========  =====  ======  ======  ======  ======

The lane's accumulator loop is acc <= first ? p : acc + p, where first marks
the lane's first MAC of a layer. At the end of a layer the lane hands its sum
to the collector, which adds the LANES lane sums of that layer and registers
psum_*. Layer l ends in cycle c_l = floor((8l + 7) / LANES), which is 1, 3,
4, 6, 7, 9, 11, 12 for layers 0 to 7 at LANES = 5 and 2l + 1 at LANES = 4. At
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
5, 6   lanes       accumulate layer 0's MACs of cycles 0 and 1 (at LANES = 4, antenna k
                   at edge 5 and antenna k+4 at edge 6)
7      collector   psum_* register for layer 0
8      top         four-way sum register
9, 10  top         gain multiply (the constant 2^(S-1) may be added in the product tree)
11     top         shift, saturate, lay_* register
12     receiver    samples layer 0
=====  ==========  =====================================================================

The latency is 12 cycles against the specification's limit of 13, leaving
one cycle, and every testbench run measures 12. Layer l's psum_* register is
loaded at edge 6 + c_l, its four-way sum at 7 + c_l and its lay_* register
at 10 + c_l. At LANES = 4 the layers leave every other cycle. The latency
does not depend on LANES, because c_0 = 1 at both values.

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
below compares this, at each speed grade, with the rate that 137 PRBs need,
137 x 12 x 28,000 = 46.03 M subcarriers/s, and with the specification's goal
of 46.1 M/s. The workload run of the testbench measures 76.92 M
subcarriers/s at LANES = 5 and 1.0 GHz.

======  ==========  ==================  ========  ==================  ========
LANES   Cycles (C)  At 1.0 GHz, per s   Margin    At 1.1 GHz, per s   Margin
======  ==========  ==================  ========  ==================  ========
5       13          76.9 M              67%       84.6 M              84%
4       16          62.5 M              36%       68.8 M              49%
======  ==========  ==================  ========  ==================  ========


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
from CTRL.SLOT at that edge. Every other expansion takes the slot of the
group that starts, so a whole symbol uses the slot of its group 0. A
samp_sos can also start an expansion of group 0 (the Interface, section
2.4). With bank reads at s + 3 + 2k, word 11 is
in the broadcast register from edge s + 26 and the weights are complete at
edge s + 36, which is the earliest edge that can accept a beat 7 waiting for
them. The Interface bounds this at 40 cycles.

The expansion must be complete before the next group's first subcarrier
starts. The shortest group is the last one of a 137-PRB symbol, one PRB or
12 subcarriers, and the next symbol's group 0 must be expanded within it.
The budget for an expansion is 128 cycles in the worst case, factor-write
collisions included, which holds at both values of LANES as shown below.

======================================  ===========  ===========
Item                                    LANES = 5    LANES = 4
======================================  ===========  ===========
cycles per subcarrier (C)               13           16
shortest group, 12 subcarriers          156          192
full group, 48 subcarriers              624          768
expansion budget                        128          128
margin of the budget to the shortest    28           64
expansion (s to s + 36)                 36           36
margin of the expansion to shortest     120          156
======================================  ===========  ===========

Factor-write collisions
-----------------------

Reads win the banks. An expansion reads each bank three times per group and
never two cycles in a row, so a factor write to a bank that is read in the
same cycle waits in the write holding register, and fac_ready is low for at
most 2 cycles in a row. Expansions never wait for writes, so collisions cost
write bandwidth and never expansion time. In the worst case one write is
accepted every 3 cycles. A whole slot at 168 PRBs (42 groups of 12 words)
then takes 1,512 cycles, against 21,372 cycles for one 137-PRB symbol at
LANES = 5 (26,304 at LANES = 4).

Accepted writes are performed exactly once and in order. A write into the
active slot is seen by a read of its entry more than 3 cycles after the
write was accepted, and a read within 3 cycles may see either word. The
host avoids the question by writing the inactive slot and moving CTRL.SLOT
before the last group of a symbol starts, so that the prefetch already uses
the new slot and no expansion is repeated. At NPRB of 4 or less group 0 is
the last group, so this holds only for a move between the samp_sos beat and
the first start. A later move makes the next samp_sos expand group 0 again.

Framing and slots
-----------------

samp_sos frames the block, and CTRL.SLOT is compared with the prefetched
group 0's slot at every expected samp_sos. If they differ, group 0 is
expanded again and beat 7 of subcarrier 0 waits for it, so a slot change
made between symbols is never missed. STATUS.ACTIVE_SLOT shows the slot in
use. The Interface, section 2.5, gives every case. NPRB is read at every
group start.

Broadcast and weight-write rules
--------------------------------

The factor broadcast into each partition and the write port of each lane
buffer follow exact rules, so that each can be verified on its own. Edges
are clk edges at the partition's pins, and s is the start edge of an
expansion (section 4.5). Word k of an expansion is due at edge s + 5 + 2k,
the edge after the broadcast register loads it (section 4.2). After
power-on the broadcast is specified from the second edge at which rst_n is
low, and the write port from the third. The rules of the broadcast are
listed below.

=======  ===========================================================================
Rule     Requirement
=======  ===========================================================================
Word     At each due edge fbc_valid is 1, fbc_index is k and fbc_data is word k of
         section 4.2, as the factor store holds it at the read (section 4.6). An
         expansion thus sends its 12 words in that order, 2 cycles apart, and each
         of them once.
Half     fbc_half is the same for all words of an expansion. It is the inverse of
         seq_half at the latest edge before word 0 at which seq_start was 1, or 1
         if no seq_start has come since rst_n.
Abandon  A new expansion with start edge s' ends the one in flight. Words of the
         old expansion that are due up to edge s' + 3 are still sent, because
         their bank reads were made by edge s', and no later ones.
Reset    At the first edge at which rst_n is low, a word that is due is still
         sent. No word of an earlier expansion follows that edge.
Idle     fbc_valid is 0 at every edge at which no word is due.
Hold     After a word, fbc_index, fbc_half and fbc_data keep that word at every
         edge at which fbc_valid is 0, until the next word or rst_n.
=======  ===========================================================================

The lane buffer's write port is the write side of its fakeregfile_32x46
behind ulc_weight_ram (wen_in, waddr_in, wdata_in and wmask_in, written at
the clk edge that the lane's write gate passes to wclk). A partition takes a
word at edge e when fbc_valid is 1 at e and rst_n is 1 at e and at e - 1.
The rules of the write port, for partition r, are listed below.

========  ==========================================================================
Rule      Requirement
========  ==========================================================================
V/P word  V/P word j taken at edge e writes nothing. It sets c[2j][r] and
          c[2j+1][r] for every H word taken at edge e + 3 or later.
H word    The H word of layer l taken at edge e writes w(l, h) at edge e + 4 for
          h = 0 to 3 and at edge e + 5 for h = 4 to 7. Weight (l, h) goes to lane
          (8l + h) mod LANES at address {fbc_half, (8l + h) div LANES}, with
          wdata_in[23:0] = w(l, h) from the latest c[l][r], wdata_in[45:24] = 0
          and wmask_in all ones.
Reset     At the first edge e at which rst_n is low, the writes and settings of c
          that are due at e and e + 1 are still made, and none due later.
Idle      wen_in is 0 at every edge at which no write is due, so also from the third
          edge of a reset on and while no expansion runs.
Clock     In func, wclk rises once at every clk edge at which wen_in is 1, and at no
          other time (from release 2.0).
========  ==========================================================================

Four consecutive MAC indices fall into four different lanes, so a lane gets
at most one write per edge. An expansion that runs to its end writes each
weight of its group once, into the half given by fbc_half. At LANES = 5
lanes 0 to 3 get 13 writes (entries 0 to 12) and lane 4 gets 12 (entries 0
to 11), and entries 13 to 15 are never written. At LANES = 4 every lane gets
16. The first write falls at edge s + 17 and the last at s + 32, inside the
tail of section 4.3. A group is written again only by a new expansion of it,
such as the one that a slot change at samp_sos starts (section 4.7).

Monitors bound to the four partitions and to every lane buffer check both
sets of rules in every testbench run of ``make bench-monitors``, which runs
the bench with the monitors at both levels. The sign-off command's own
bench runs leave them out, since its rules do not let a testbench bind to
the design's modules.

A write gate that stays open changes nothing at wen_in, waddr_in, wdata_in
or any port, and shows only in power. The write monitor of release 2.0
therefore counts edges on the free-running rclk and checks the clock rule
as well. It fails on a wclk edge at a clk edge at which wen_in is not 1, on
two wclk edges in one cycle, on a wclk edge away from every clk edge, and on
a due write that gets no wclk edge. ``make monitors-bad`` shows each of these
failures on a bad case (gate_open, gate_double, gate_inverted and
gate_closed), and
``make gate-mutants`` runs the monitored bench of the partition on three
mutants of lane 0's gate (enable tied to 1, taken from lane 1, tied to 0),
each of which must fail.


Floorplan
=========

Partition
---------

The partition is sized from its scan netlist. The floorplan step counts
every flip-flop at the area of its scan twin, adds the weight buffers and an
estimate of the taps, and makes a core of 54% utilization whose height is
0.72 times its width, in whole sites and rows. A margin of 1.08 um surrounds
the core. Utilization is the area of standard cells, taps and macros over
the core area, and the floorplan check holds it within 54 +- 2%. The
floorplan stage (make floorplan-ulc_row) gave the sizes below, at LANES = 5
in S08 and at LANES = 4 in the build of R01 (commit 84ab6c3, LANES=4 on the
make line).

=========================================  ====================  ====================
Item                                       LANES = 5             LANES = 4
=========================================  ====================  ====================
standard cells and taps after scan swap    3,805.7 um2           3,093.1 um2
weight buffers, 6.08 x 16.80 um each       510.7 um2 (5)         408.6 um2 (4)
taps                                       1,327                 1,133
scan flip-flops                            3,784                 3,088
core                                       105.516 x 75.870 um   90.180 x 72.090 um
partition outline                          107.676 x 78.030 um   92.340 x 74.250 um
utilization                                53.92%                53.86%
=========================================  ====================  ====================

Placement, the clock tree and timing repair add buffers afterwards, and the
routed partition of S08 reads 57.85%. The 54% target applies to the
floorplan.

The aspect ratio sets the spine's width (section 5.2). The spine must hold
four banks, their channels and a centre strip no narrower than a bank
channel, and it widens as the partition grows taller and narrower. At 0.72
the spine is 120.5 um and the centre strip 19.7 um, which leaves the top's
logic room between the bank pairs. A flatter partition would narrow the
strip toward the 10 um minimum.

The weight buffers sit in two facing columns with the lanes between them.
The macro has its pins on its west edge, so the west column is placed at MY
and the east column at R0, and each column faces the lanes. The west column
holds the buffers of lanes 0 to 2 (50.4 um tall) and the east column those
of lanes 3 and 4 (33.6 um). At LANES = 4 each column holds two. The west
column stands at the core's west edge, both columns start 12.7 um above the
core's south edge, which centres the taller one, and the east column stands
at 80% of the width that the two columns leave (80.78 um from the core's
west edge). A strip of 18.65 um remains between the east column and the pin
edge for the logic at the ports. One column of five buffers (84 um) would not
fit the partition's height.

Every partition pin is on the east edge, on M4. The fbc_* pins lie in the
northern 45% of the edge, next to the expansion unit, and the psum_* pins in
the southern 30%, next to the collector. The remaining pins, clk among them,
are placed by the pin placer along the same edge.

Outline and spine
-----------------

The outline is a 2:1 rectangle with a partition at each corner and the
spine between them. u_row1 (north-west) and u_row3 (south-west) are placed
at R0, and u_row0 (north-east) and u_row2 (south-east) at MY, so every
partition's pin edge faces the spine.

The spine holds the factor store and the top's logic. Each bank is a
fakeram_256x128 (84 um tall) over a fakeram_256x64 (42 um), 16.72 um wide
and 126 um tall. Banks 0 and 1 stand on the west side of the spine, bank 0
outside, and banks 2 and 3 on the east side, bank 3 outside. A bank's pins
are on its west edge at R0, so the west banks are placed at MY and the east
banks at R0, and every bank's pins face the centre strip. Each outer bank's
pins face the channel in front of the inner bank. The top's cells are placed
in the centre strip and in the strips north and south of the banks. A
placement region holds the downlink stages and their reset synchronizer in
the centre strip at the height of the downlink channel.

The sizes follow from the partition's, as derived below.

* The channel between the north and south partitions carries the downlink
  bus. It is the largest whole number of rows within the 12 um limit, 44
  rows or 11.88 um.
* The outline's height is twice the partition's height plus that channel,
  H = 2 x 78.030 + 11.88 = 167.94 um.
* The outline's width is W = 2H = 335.88 um, a whole number of site pairs.
* The spine between the partitions' pin edges is W - 2 x 107.676 =
  120.528 um.
* From west to east the spine holds a channel of 7.02 um, bank 0, a channel
  of 9.96 um, bank 1, the centre strip, bank 2, a channel of 10.01 um, bank
  3 and a channel of 6.99 um (the east side differs from the west by the
  snap of the banks to whole sites). With four banks of 16.72 um this leaves
  a centre strip of 19.68 um.
* Each bank stack is centred on the outline's height, from y = 20.832 um to
  146.928 um, with 0.096 um between its narrow and its wide RAM, since the
  two abutted break the M4 wide-metal spacing.

The floorplan snaps each RAM and partition onto the M4 track grid (off it,
the router reaches none of their pins) and places the pins after the power
grid, so that none lies under a strap, and it stops if either is broken.
The top's floorplan in S09 has the sizes below.

=======================================  ====================
Item                                     Size
=======================================  ====================
outline                                  335.88 x 167.94 um
partition                                107.676 x 78.030 um
channel, north to south partitions       11.88 um
spine between the pin edges              120.528 um
channel, partition to outer bank         7.02 um
channel, outer bank to inner bank        9.96 um
centre strip                             19.68 um
bank stack, y                            20.83 to 146.93 um
=======================================  ====================

At LANES = 4 the same derivation from the partition of R01 (92.340 x
74.250 um) gives an outline of 320.76 x 160.38 um and a spine of 136.080 um.
The other sizes of a top at LANES = 4 are not on record.

No plain channel is wider than 12 um. The centre strip is wider, but it
holds the top's logic. The downlink bus enters on the west edge in the
11.88 um channel between u_row1 and u_row3, runs into the spine to its two
stages, and leaves on the east edge through the channel between u_row0 and
u_row2. Across the banks it routes above their M1 to M4 obstructions, where
it shares tracks with the factor broadcast and the sample bus.

Pins and layers
---------------

The block's pins are placed on the edges named in the Interface, section 1.
The north and south pins lie within the spine's width (x from 107.68 to
228.20 um) on M5. The downlink pins and dl_clk and dl_rst_n lie within the
downlink channel (y from 78.03 to 89.91 um) on M4 and M6. Partitions route
on M1 to M6 and the top on M1 to M7, apart from the reserved M7 tracks
(section 8). M8 and M9 carry power only.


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
clk       1.0 ns         10 ns          core clock, 1.0 GHz grade
clk       0.909 ns       10 ns          core clock, 1.1 GHz grade
dl_clk    1.01725 ns     10 ns          downlink clock, 983.04 MHz
reg_clk   10 ns          10 ns          register port clock, 100 MHz
========  =============  =============  ========================================

Each grade has its own functional constraints, which differ only in clk's
period. Both levels are synthesized, placed and repaired at 0.909 ns, and
flat timing in the flow uses that period, so one layout meets both grades
(section 14.1).

Setup uncertainty is 30 ps and hold uncertainty 8 ps for every clock. Early
and late derates are 5% on cells and wires, and 10% on the SRAM macros
(section 6.7).

Crossings and exceptions
------------------------

Only two kinds of crossing exist. The register port crosses between reg_clk
and clk with a 4-phase request and acknowledge, each passed through a
two-flip-flop synchronizer (``ulc_sync``), while the address, write data and
read data are held stable under them. The resets cross through reset
synchronizers. The downlink stages share nothing with the core.

No clock groups are declared, so a path between two clocks that is not one
of the crossings below is timed, and fails. The constraints hold these
exceptions, each for the reason given.

* The paths into the first stage of the request and acknowledge
  synchronizers get a maximum delay of 1.0 ns, without clock latency and
  without a hold check, because the receiving edge is unrelated to the
  launching one. The bound is one clk period at 1.0 GHz and less than two
  at 1.1 GHz, and it is the same at both grades.
* The held buses, from the reg_clk registers of the write flag, address and
  write data to clk and from the clk read data register to reg_clk, get the
  same 1.0 ns maximum delay without a hold check. They are stable from the
  request until the acknowledge, and the other side reads them only after
  its synchronized request or acknowledge, two cycles later.
* The paths from the three reset ports get a maximum delay of 1.0 ns,
  without a hold or removal check, because each reset is asynchronous and
  enters its domains only at the first stages of synchronizers. The
  synchronizers' outputs are timed as ordinary paths.

Clock tree
----------

The core clock's insertion delay is at most 595 ps and its skew at most
100 ps, both measured flat across the hierarchy at SS and FF over every clk
sink (flip-flop and SRAM clock pins). The budget gives 330 ps to the top,
from the block's clk pin to the partitions' clk pins, and 230 ps to the
partition, with the top's own sinks balanced to the partitions' registers.

Each partition is a sink of the top's tree. Its view carries the partition's
own tree as clock tree paths from the clk pin, the minimum to its earliest
register and the maximum to its latest. The tree builder balances each
partition's clk pin by the latest register behind it, so a tree built that
way clocks the partitions' registers ahead of the top's by half their own
spread and more.

The top's clock tree stage therefore places a balance cell in front of each
partition's clk pin once the tree is built. The cell is picked by trial from
seven buffers of the R, L and SL flavours, and further cells are added while
each improves the balance, up to four a partition, until the partition's
register mean lies within 2 ps of the top's. The partition's register mean is
taken midway between its view's minimum and maximum clock tree paths at the
slew on its clk pin. From release 3.0 the offset of the partition's port
registers from that midpoint, which the partition writes beside each view,
is added to it, so that the balance holds the boundary (section 14.5). The
error weighs the offset at FF equally with the offset at SS scaled to FF by
the ratio of the top's register means at the two corners. The latencies are
read from the partition's views at build time, so a rebuilt partition is
rebalanced by the next build of the top. A delay cell cannot move a
partition's registers earlier, so a partition that trails the top's
registers gets no cell. A trail costs psum_* setup at SS and input hold at
FF, which the top's repair and flat timing both see. Up to 15 ps of error
(10 ps up to release 2.0) is accepted, and beyond it the flow stops.

The offsets of the partitions' register means from the top's in S09 are
listed below, positive where the partition's registers come first. Each
partition received one balance cell.

==========  ============  ============  ============  ============
Instance    Tree, SS      Tree, FF      Balanced, SS  Balanced, FF
==========  ============  ============  ============  ============
u_row0      +20.2 ps      +7.3 ps       -2.9 ps       -3.0 ps
u_row1      +29.2 ps      +11.0 ps      +4.3 ps       -2.9 ps
u_row2      +20.2 ps      +7.4 ps       -2.8 ps       -2.9 ps
u_row3      +30.0 ps      +11.8 ps      +5.1 ps       -2.2 ps
==========  ============  ============  ============  ============

The port budgets count from the mean arrival at the port registers, which
across the hierarchy is mostly the partitions'. The lead that the partitions
keep after the balance, taken as their mean offset at FF where it is
positive, is therefore added to the hold margin of the top's own repair,
15 ps in the clock tree stage and 10 ps in the ECO round. In S09 the
partitions trail the top by 2.7 ps at FF after the balance and by 2.3 ps
after routing, so nothing is added.

Flat timing and the flat clock check run inside the top's flow, after the
clock tree stage on estimated parasitics and after the ECO round on
extracted ones. Both read the top's netlist with the partition's final
views, in func at SS and FF, and a miss stops the flow ahead of routing or
of the finish. From release 3.0 the flow's flat timing uses the 0.909 ns
constraints. make flat-timing, in func at both grades and in shift, and
make flat-clock repeat them on the final layouts.

The late clock arrivals of S09 are listed below, measured flat from the
block's clk pin. The factor banks and the weight buffers are given against
their own level's register mean, the weight buffers from the partition's own
layout in S08.

=================================================  ==============  ==============
Part                                               SS (ps)         FF (ps)
=================================================  ==============  ==============
partitions' clk pins, balance cells included       167.5 to 173.7  108.2 to 111.3
top's registers                                    306.8 to 323.6  196.3 to 210.1
partitions' registers                              306.2 to 329.7  195.3 to 212.0
insertion delay, latest clk sink                   329.7           212.0
skew over all clk sinks                            23.5            16.7
factor banks' clock pins, from the top's mean      -4.1 to +2.9    -2.5 to +3.6
weight buffers' clock pins, from partition mean    +4.0 to +7.7    +3.0 to +5.6
=================================================  ==============  ==============

In its own layout (S08) the partition clocks its registers 168.6 to
186.6 ps at SS after its clk port, inside its share of 230 ps. In S09 flat
timing has 19.9 ps of setup slack at SS, inside the partitions, and 7.8 ps
of hold slack at FF, in func and shift. Before the balance (S07) the top's
registers were clocked at 312 to 329 ps at SS, after the partitions'
registers at 280 to 308 ps, the flat skew was 48.9 ps and flat hold missed
by 1.7 ps at FF (Phlogopite-ULC Design Review, section 1, finding 18).

The weight buffers' and the banks' clock pins stay on their clock nets while
the trees are built, so each gets a leaf within its level's register tree
and is clocked within a few picoseconds of the register mean. From release
2.0 each weight buffer's wclk is fed by its write gate, which stands beside
the pin, and the tree balances the gated pin with the flip-flops of its lane
(section 13.4). The dl_clk and reg_clk trees lie in the top only, with late
arrivals of 129.3 to 132.2 ps and 69.9 to 71.3 ps at SS in S09. Clock nets
above the leaf level route on M5 and up at both levels, and the top's route
stage pads the clock buffers on its trunks (section 8).

Block port budgets
------------------

The block's port budgets are the specification's and are given in the
Interface, section 1. They are counted from the mean clock arrival at the
port registers. Once the tree is built, the constraints refer each budget to
the register clock pin whose arrival lies nearest its clock's mean. Every
input meets its first flip-flop near its pin, and every output leaves a
flip-flop near its pin.

Partition port budgets
----------------------

The partition's port budgets split each boundary path between the two
levels. They are the project's own, kept in the partition's constraints and
sign-off configurations, and flat timing across the hierarchy holds the
whole path. Delays count from the mean clock arrival at the partition's
registers, as the block's budgets do, and each level applies the 30 ps
setup uncertainty to its own share.

The budgets below are those of release 3.0. They split the 0.909 ns period
of the 1.1 GHz grade, so they hold at both grades, and section 14.3 derives
them from the measured boundary paths of release 2.0. The partition
registers every input at its pin and drives psum_* from flip-flops, so the
top takes the larger share of every path. row_id is tied at the top, and
its budget is that of a tie cell beside each pin. Minimum delays are 0.

=====================================  ====  ===============  ===============
Ports                                  Dir   func             shift
=====================================  ====  ===============  ===============
smp_*, seq_*, fbc_*                    in    input 0.56 ns    input 0.56 ns
rst_n                                  in    input 0.64 ns    input 0.64 ns
row_id                                 in    input 0.10 ns    input 0.10 ns
scan_in                                in    input 0.56 ns    input 5.0 ns
psum_*                                 out   output 0.62 ns   output 0.62 ns
scan_out                               out   output 0.62 ns   output 5.0 ns
scan_en, scan_mode                     in    held at 0        held at 1
=====================================  ====  ===============  ===============

Up to release 2.0 the budgets were split for 1.0 ns from estimates. Every
input had 0.55 ns, for the top's launching register (0.10 ns) and up to
150 um of buffered wire over the spine (0.16 ns), and psum_* had 0.60 ns,
for the wire to the four-way adder, its 4:2 compression, its 40-bit
carry-propagate adder and setup (0.58 ns). With those budgets the top's
psum_* paths had 71.4 ps of setup slack at SS in the sign-off of S09, and
the ten worst clk setup paths of flat timing lay inside the partitions
(section 6.3).

Modes
-----

There are two modes, set as listed below.

======  ========  ==========  ==========  ===============================================
Mode    scan_en   scan_mode   Clocks      Port budgets
======  ========  ==========  ==========  ===============================================
func    0         0           as above    the Interface, section 1, scan ports at the
                                          budget of their chain's clock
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
exists. The constraints derate the macros' delays by 10%, twice the cells'
5%, for that reason. The paths that rest on these figures are listed below,
and all of their figures are estimates.

=========================================  ================================================
Path                                       Estimate at SS
=========================================  ================================================
weight buffer to weight read register      0.22 ns access, about 0.30 ns with wire and setup
factor bank to broadcast register          0.22 ns access, about 0.40 ns with the read mux
                                           and 40 um of wire
factor write data and address to a bank    held 50 ps after the edge, so hold buffers
weight write to a weight buffer            held 50 ps after the edge, so hold buffers
=========================================  ================================================

The worst setup paths at SS do not pass through an SRAM. In the top's own
sign-off of S09 the worst runs from samp_sos into u_sequencer.prefetch_slot
(42.0 ps of slack), and in the partition's own layout of S08 it lies in the
expansion unit's multiplier (19.9 ps).


Power grid
==========

Grid
----

A partition has M1 and M2 rails on its rows, M5 straps 0.12 um wide at a
pitch of 4.8 um and M6 straps 0.288 um wide at a pitch of 3.2 um, each pitch
holding one VDD and one VSS strap. Its supply pins are the M6 straps, 24 of
each net. Each weight buffer has its own M5 straps, 0.216 um wide in VSS and
VDD pairs every 1.2 um, which join every one of its M4 supply bars and every
M6 strap that crosses it. That width is the one that takes the kit's wide V4
via, placed with one cut a bar. Its M4 pad is trimmed from 96 nm to 72 nm
inside the bar, because a pad 4 minimum widths tall breaks rule M4.W.3 (the
buffer is an empty cell in the GDS, so the pad stands alone). An extra M5 pair stands at each keep-out edge, where the buffers' leaf
clock buffers would otherwise draw through a long stretch of M1 rail. With
the core straps alone a buffer met the grid through a single strap and the
partition dropped 2.9% (S01).

The top has the same rails and M5 and M6 straps over its own rows and over
the banks, whose M4 supply pins join the M5 straps. M9 straps 1.6 um wide,
in VDD and VSS pairs 1.1 um apart at a pitch of 5.4 um for each net (62 of
each), run the full height of the die and are the block's supply pins. Each
partition draws about 46 mW through its M6 rows, and most of the top's drop
lies along a row to the nearest stack of its net, so the straps stand at the
least pitch that their width allows. M8 carries only the stacks' pads.

Every M9 strap is joined to each M6 strap or partition supply pin of its net
that it crosses, by a stack of multi-cut V6, V7 and V8 arrays (cut pitches
0.078, 0.078 and 0.114 um, since the kit's stock arrays break the cut spacing
rules). The stacks stand on the M7 tracks between the reserved ones, two a
gap over the partitions and the middle one elsewhere, so that no supply shape
touches a reserved track (section 8). The top's floorplan in S09 has 5,060
stacks. With single-cut stacks and an M8 mesh whose clearance blocked two
thirds of the partitions' M6 rows, the drop had been 12.0% before R07.
Because the M9 straps cross the M6 straps at right angles, the partitions
need no alignment to the mesh. The stack pads are the top's only M7 supply
shapes.

IR budget and macro power
-------------------------

The static IR-drop limit of 2% per rail is shared between the levels,
because their drops add. The split is listed below, in millivolts at the
typical supply of 0.7 V at which the sign-off command judges it.

=========  =====  ===========
Level      Share  At 0.7 V
=========  =====  ===========
ulc_row    0.5%   3.5 mV
ulc        1.5%   10.5 mV
total      2.0%   14.0 mV
=========  =====  ===========

The IR analysis counts each macro at the specification's figure below, in
place of the Liberty's typical-only power.

=================  ========  ==========================  ==========================
Macro              Each      Per level                   Block
=================  ========  ==========================  ==========================
fakeregfile_32x46  1.0 mW    5.0 mW per partition        20.0 mW (16.0 at LANES = 4)
fakeram_256x64     1.5 mW    6.0 mW in the top           6.0 mW
fakeram_256x128    2.5 mW    10.0 mW in the top          10.0 mW
all macros                                               36.0 mW (32.0 at LANES = 4)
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

The layout keeps to them as follows. Both levels route clock nets on M5 and
up (M5 and M6 in a partition, M5 to M7 in the top). Before routing, every
non-leaf clock net also gets that layer range as a rule of its own, through
the layout tool's hook for net layers, so that the repairs and the router
keep it there. The placer pads every listed master. In the top, the route
stage also pads every clock buffer fed by a trunk by 8 sites on each side,
because the router had joined the inputs of two abutting buffers under one
drop from M5 and run M4 between them (0.63 um on a dl_clk trunk in S07).
Every reserved track of the top carries a full-height obstruction as wide as
a minimum wire.

A report from the routed top and partitions gives one count per rule, and
each count must be zero. The counts are defined below.

Clock trunk wire below M5
-------------------------

A clock net is a net reached from a clock port (clk in a partition, clk,
dl_clk and reg_clk in the top) through the inputs of combinational cells and
the clock pins of clock gates. A leaf net is a clock net that reaches at
least one clock pin of a flip-flop, latch or SRAM. A partition's clk pin is
not a leaf, so a top net that reaches only partitions is a trunk. Every
other clock net is a non-leaf net.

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
state table, memory or clock-gating function. The list covers every
threshold flavour in use, 246 masters, and includes the full adder (A, B,
CI, CON, SN) as well as cells such as AOI22, AO222, AND5 and OR4.

A listed cell is unpadded when the site next to its left edge or next to its
right edge, in the same row, is covered by any cell other than a filler or a
decap cell. Fillers and decaps count as empty, because the fill step places
them into the padding after routing. Tap and end-cap cells, macros and every
other cell count as occupied. A side that meets the end of a row counts as
padded. The count is the number of listed cells with at least one unpadded
side.

Wire in the reserved tracks
---------------------------

M7 is vertical with a pitch of 0.064 um. The reserved tracks are the lines
x = x0 + 4k x 0.064 um for every integer k >= 0, where x0 is the first M7
track of the top's track grid, 0.016 um from the die's lower-left corner,
so x = 0.016 + k x 0.256 um. The top has 1,312 of them. The abstract states
the layer, x0 and the step of 0.256 um as properties of the macro, and the
report checks that the routed top's M7 grid starts at x0 with a pitch of
0.064 um.

The count is the number of shapes on M7 of any net, power and ground
included, whose x extent contains the centre line of a reserved track. This
covers routed wires, the M7 parts of V6 and V7 vias, pins, fill and via
landings. A partition has no M7, so for a partition the count is the number
of M7 shapes of any kind. The report also gives the total length of the
counted wire.

Results
-------

The rule report (scripts/rule_report.py, make rule-report-ulc_row and
rule-report-ulc) of the final layouts of S08 and S09 gives the counts below,
with what each rule examined.

=========  ==========  ========  ========  ==================  ========  ==================
Level      Trunk wire  Unpadded  Reserved  Non-leaf clock      Listed    Reserved M7
           below M5    cells     M7 wire   nets and wire       cells     tracks
=========  ==========  ========  ========  ==================  ========  ==================
ulc_row    0           0         0         50, 2,153.8 um      9,119     none
ulc        0           0         0         38, 2,016.7 um      3,953     1,312, 220,337 um
=========  ==========  ========  ========  ==================  ========  ==================

In the top the report examined 7,906 padding sites, two for each listed cell.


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

In the release 1.0 layouts a partition has 3,784 scan flip-flops and the
top 1,918 of its own. The counts of release 2.0 are given in its run record.
Each chain shifts through the inverting output of every scan flip-flop, so a
chain of odd length delivers its data inverted. The lengths are given in the
Phlogopite-ULC Integration Notes. The last flip-flop of each chain drives
its scan_out pin through a buffer of its own. The buffer is named after the
port without brackets (scan_out_0__buffer), because a bracket in an instance
name reads as a bus index in the parasitics, which then miss the buffer's
nets. In func, scan_out therefore shows the state of a datapath flip-flop.

The flip-flops of the five reset synchronizers (``ulc_reset_sync``) are left
out, because they hold asynchronous clears that the kit's scan flip-flops do
not have. These are two stages each of u_core_reset and u_core_port_reset
(rst_n in clk), u_core_reset_register (rst_n in reg_clk), u_register_reset
(reg_rst_n in reg_clk) and u_downlink_reset (dl_rst_n in dl_clk), ten
flip-flops in all, all in the top, which stay plain flip-flops with an
asynchronous clear (DFFASRHQNx1). Every
other flip-flop is scanned, including the ordinary synchronizers
(``ulc_sync``) and the clk copy of reg_rst_n. The spare flip-flops of
release 1.2 (section 12.1) are in no chain. No chain ends on the first
stage of a synchronizer. A shift simulation flushes every chain.

In release 1.3 OPTIONS.FULL_RANGE was held in a spare flip-flop, outside
scan, and section 12.6 counts the faults that scan therefore did not reach.
Release 2.0 makes FULL_RANGE an ordinary register of u_reg_file, which is
swapped and stitched into one of the top's clk chains like any other
register. Scan reaches it, and the saturation logic behind it, again.

Every clock gate is the kit's ICG behind ``ulc_clock_gate``, the weight
buffers' write gates of release 2.0 included. Its test enable is scan_en
and its functional enable is ORed with scan_mode. Each reset synchronizer's
output is ORed with scan_mode, so the resets are released while scan_mode
is 1. The weight buffers are not scanned, and their contents after a scan
test are undefined.

A four-state simulation from power-up through the resets checks that no
control output is unknown after reset. The control outputs are samp_ready,
fac_ready, lay_valid, lay_sos, lay_layer, reg_ack and dl_out_valid. scan_out
is not one, because in func it shows the last flip-flop of a chain, which no
reset clears.


Resets
======

Each reset is active low, asserted asynchronously and released through
two-stage synchronizers. All other registers reset synchronously or not at
all. The synchronizers are listed below.

=========================  ==================  ==========  =========  ==============================================
Instance                   Kind                Input       Clock      Drives
=========================  ==================  ==========  =========  ==============================================
u_core_reset               ``ulc_reset_sync``  rst_n       clk        the top's clk logic and the partitions' rst_n
u_core_port_reset          ``ulc_reset_sync``  rst_n       clk        the gates on samp_ready and fac_ready
u_core_reset_register      ``ulc_reset_sync``  rst_n       reg_clk    holds the reg_clk side of the handshake
                                                                      cleared, the gate on reg_ack
u_register_reset           ``ulc_reset_sync``  reg_rst_n   reg_clk    reg_clk port registers, synchronizers,
                                                                      reg_rdata, the gate on reg_ack
u_register_reset_core      ``ulc_sync``        reg_rst_n   clk        clears the clk side of the handshake
u_downlink_reset           ``ulc_reset_sync``  dl_rst_n    dl_clk     both valid flip-flops, the gate on
                                                                      dl_out_valid
=========================  ==================  ==========  =========  ==============================================

u_core_port_reset is a second copy of the core reset synchronizer. It drives
only the two gates, so that the samp_ready and fac_ready
paths, with their 0.40 and 0.50 ns budgets, do not pass through the buffer
tree of the core reset.

The clk copy of reg_rst_n passes an ordinary two-flip-flop synchronizer
rather than a reset synchronizer, so that its assertion is delayed as well.
A register write that the clk side has begun when reg_rst_n falls is then
completed, and none is torn. samp_ready, fac_ready, reg_ack and dl_out_valid
each pass through an AND gate with their domain's synchronized reset after
their flip-flop, so they fall with the reset and not one edge later. Both
sides of the register handshake are held cleared while either rst_n or
reg_rst_n is asserted.

OPTIONS.FULL_RANGE is a register of the register file, and rst_n clears it
synchronously at the same clk edges as the other registers there. reg_rst_n
and dl_rst_n leave it alone. In release 1.3 it was held by a spare
flip-flop without a clear pin, whose next-state logic loaded 0 while the
core reset from u_core_reset was asserted (section 12.4), with the same
result.

The expansion unit's weight_valid is cleared by the partition's reset, so
after rst_n the enable of every weight buffer's write gate is known and no
unknown reaches wclk.

A partition registers the top's synchronized core reset once at its pin and
uses it as a synchronous reset. The minimum length of each reset, what it
clears and when each port accepts a transfer again are given in the
Interface, section 7.


Sizes and margins
=================

The main sizes and margins at LANES = 5 are collected below, each with the
section that derives it and, for a layout figure, the run that measured it.

=====================================  ===================  ====================  =======  ========
Item                                   Value                Limit or target       Section  Run
=====================================  ===================  ====================  =======  ========
latency                                12 cycles            13 cycles             3.3
throughput, 1.0 GHz                    76.9 M/s             46.1 M/s              3.4
throughput, 1.1 GHz                    84.6 M/s             46.1 M/s              3.4
expansion                              36 cycles            128 cycles budget,    4.5
                                                            156 cycles group
placed instances without taps          122,558              about 120,000         2.1      R02, R03
memories                               28                                         2.2
partition                              107.676 x 78.030 um  54 +- 2% utilization  5.1      S08
                                       at 53.92%
outline                                335.88 x 167.94 um   2:1 (1.99 to 2.01)    5.2      S09
widest plain channel                   11.88 um             12 um                 5.2
clk insertion delay, flat, SS          329.7 ps             595 ps                6.3      S09
clk skew, flat, SS                     23.5 ps              100 ps                6.3      S09
psum_* setup slack at the top, SS      71.4 ps              0 ps                  6.5      S09
IR drop shares                         0.5% + 1.5%          2%                    7.2
partition power, 1.0 GHz               32.71 mW             33.3 mW               14.7     S27
top power, 1.0 GHz                     156.9 mW             160.0 mW              14.7     S28
partition power, 1.1 GHz               35.4 mW (estimate)   36.0 mW               14.7
top power, 1.1 GHz                     168.6 mW (estimate)  172.0 mW              14.7
=====================================  ===================  ====================  =======  ========

Power is taken on test=workload at TT. The values at 1.0 GHz are those of
the release 2.0 layouts, and those at 1.1 GHz are expected from them
(section 14.7). The run record of release 3.0 lists the sign-off figures.


Spare cells
===========

Cluster
-------

From release 1.2 both levels carry spare cells, so that a later fix can be
made in metal alone. They stand in clusters of ten cells, listed below. The
mix covers the fixes that this block is likely to need: a changed compare,
select or saturation, a register bit, or one more pipeline register.

=====  ======================  ===========  ================================================
Kind   Cell                    Signal pins  Use
=====  ======================  ===========  ================================================
tie    TIELOx1_ASAP7_75t_SL    1            holds every input of the cluster low
nand2  NAND2x1_ASAP7_75t_SL    3            compare terms, gating
nor2   NOR2x1_ASAP7_75t_SL     3            compare terms, zero detect
inv    INVx1_ASAP7_75t_SL      2            polarity, with aoi22 a multiplexer
buf    BUFx2_ASAP7_75t_SL      2            load split, hold delay
aoi21  AOI21x1_ASAP7_75t_SL    4            saturation and carry terms
oai21  OAI21x1_ASAP7_75t_SL    4            saturation and carry terms
aoi22  AOI22x1_ASAP7_75t_SL    5            two-way select
xor2   XOR2x1_ASAP7_75t_SL     3            equality, sign and parity terms
dff    DFFHQNx1_ASAP7_75t_SL   3            register bit or pipeline stage
=====  ======================  ===========  ================================================

The spares are SLVT, because a metal-only fix cannot change a cell's
threshold later and the release 1.1 fix already needed SLVT gates to meet
setup. Every spare input is wired to the cluster's tie cell and every spare
output is left open, so a spare draws only leakage. An ECO cuts the tie
wire at the pins that it uses. AOI22x1 has five signal pins and is padded
like every listed cell (section 8.1).

The spare flip-flop has its D and CLK pins tied low. It is not part of the
clock tree and is in no scan chain, because a scan flip-flop would have to
join a chain at layout time. An ECO that uses it cuts the tie at CLK and
wires CLK to the nearest leaf net of the right clock branch, which the spare
map names (section 12.3). That leaf can be behind a clock gate, so the ECO
must check that the register's enable matches the gate, and then check the
leaf buffer's slew and the skew of the new sink. A register added this way
is outside the scan chains, and the test coverage drops by its faults.

Count and places
----------------

The clusters follow the registers of each level. The registers are grouped
by squares of a fixed pitch, and every square that holds enough registers
gets a cluster at their centroid. Units where late fixes land use a finer
pitch: in the top the gain and layer output (u_gain), the register port
(u_reg_port, u_reg_file) and the sequencer (u_sequencer), and in the
partition the expansion unit (u_expansion) and the lane control
(u_sequencer). Any register left farther than the reach from every centroid
then gets a cluster at its own place.

In release 1.2 the clusters were added to the routed layouts by an ECO.
Each spare was placed on fill within 12 um of its centroid, where no signal
wire of M1 or M2 passed over it and no listed cell needed the site as
padding, so that the tie wires were routed without moving any other cell or
wire. From release 2.0 the placement stage of each level adds the clusters
by the same rules, after the placement's repair and before the detailed
placement, which sets each spare in a free site near its centroid. The
spares and their tie nets are kept from repair, and the tie nets are routed
with the rest of the design. The partition gets 39 clusters of 390 cells, as
in release 1.2. The top's count is given in the run record of release 2.0.

The reach sets the longest wire from a spare to the logic that it joins.
At 13 um in the partition and 24 um in the top, that wire adds at most
about 3 and 5 fF, a load that the x1 cells drive with a few picoseconds of
delay. The settings and their results are listed below. The distance is
measured from every register to the nearest cluster's centre in the spare
maps of S17 and S18, and the limit in the last column allows for the spread
of a cluster's cells around its centroid.

=====================================  ================  ================
Item                                   ulc_row           ulc
=====================================  ================  ================
pitch, finer pitch                     20 um, 14 um      30 um, 20 um
registers for a square, finer squares  16, 4             16, 4
reach from a centroid                  13 um             24 um
clusters on the grid, for reach        35, 4             22, 1
spare cells                            390               230
share of the level's cells             1.42 %            1.36 %
farthest register from a cluster       12.6 um           20.4 um
limit                                  16 um             28 um
=====================================  ================  ================

The share lies within the usual 1 to 2 % at both levels. The spares are not
counted in the placed instances of section 2.1. The block holds 4 x 390 +
230 = 1,790 spare cells.

Spare map
---------

make writes a spare map of each level's routed layout (make
spare-map-ulc_row and spare-map-ulc, among the project's own checks from
release 2.0). The map lists every spare with its cell, cluster, place and
nearest unit, and for each spare flip-flop the leaf clock net and driver
of its nearest register. The map fails if a cluster lacks a kind, a spare
input is off its tie net, a spare output drives a net, a register lies
beyond the limit above, or the share falls outside 1 to 2 %.

Spares used by release 1.3
--------------------------

This section and sections 12.5 and 12.6 describe the release 1.3 top. The
make targets named in them belong to the release 1.3 commit. Release 2.0
uses no spare, since its RTL holds the function (section 13.6).

Release 1.3 builds OPTIONS.FULL_RANGE (section 1.5) from 16 spare cells of
the top and adds no cell. The register is the spare flip-flop of cluster
07, beside u_reg_file. Its next state is formed as below, where a write is
the clk side's write strobe of the register port and the core reset is the
output of u_core_reset ORed with scan_mode.

.. code-block:: text

   next FULL_RANGE = LOAD ? VALUE : FULL_RANGE
   LOAD            = (write and address = 0x06) or core reset asserted
   VALUE           = write data bit 0 and core reset released

The spare mix has no multiplexer. An AOI22 drives D from LOAD and the
inverse of VALUE (a NAND2) in one term, and from the inverse of LOAD (an
INV) and the flip-flop's QN, which holds ~FULL_RANGE, in the other. LOAD is
an OAI21 of two NAND2 terms, one for the upper address bits and one for the
write and the lower address bits, and of the core reset. An INV turns QN
into FULL_RANGE.

OPTIONS is read back through an OAI21 that sets read data bit 0 when the
address is 0x06 and FULL_RANGE is 1, and otherwise passes bit 0 of the
release 1.2 read multiplexer, which is 0 at 0x06. The OAI21 stands ahead of
the next-state cell of the capture register u_reg_port.access_rdata_q[0]
and shares the decode of address bits 7 to 3 with the write side.

Release 1.1 corrects bit 0 of each half after a full-range saturation
(gates symsat_i_* and symsat_q_*). Bit 0 becomes
D0 | (D15 & ~(D14 | ... | D1)), where Dk is the next state of bit k,
through five NOR terms, the NAND3 gates any_low and any_high, an inverter
and an OAI21, and D15 enters on pin C of any_high. With FULL_RANGE = 1 that
pin must be held low, so that any_high stays 1 and bit 0 keeps D0. The mix
has no AND2, so each half takes two cells: an INV on D15 and a NOR2 of the
INV's output and FULL_RANGE, which drives pin C. D15 passes one gate level
fewer than D1 to D14, which gives the site its setup slack. FULL_RANGE runs
about 91 um south from cluster 06 to a BUF in cluster 17, halfway down the
spine, and the BUF's net about 87 um on to clusters 02 and 04 beside the
layer registers.

The 16 spares and the nets that their outputs drive are listed below.

===============  ===================  ============================================================
Spare            Output net           Cell and inputs
===============  ===================  ============================================================
spare_c08_nand2  fullrange_page_n     NAND2 of address bits 7 to 4 all 0 and address bit 3 is 0
spare_c07_nand2  fullrange_write_n    NAND2 of write and address bits 2 to 0 are 6
spare_c07_oai21  fullrange_load       OAI21 of page_n, write_n and core reset released (LOAD)
spare_c07_inv    fullrange_hold       INV of LOAD
spare_c03_nand2  fullrange_value_n    NAND2 of write data bit 0 and core reset released
spare_c07_aoi22  fullrange_d          AOI22 of load and value_n, hold and q_n (next state)
spare_c07_dff    fullrange_q_n        flip-flop, QN = ~FULL_RANGE
spare_c06_inv    fullrange            INV of q_n (FULL_RANGE)
spare_c20_nand2  fullrange_read_n     NAND2 of FULL_RANGE and address bits 2 to 0 are 6
spare_c20_inv    fullrange_rdata_0_n  INV of read data bit 0 of release 1.2
spare_c20_oai21  fullrange_rdata_0    OAI21 of page_n, read_n and rdata_0_n (read data bit 0)
spare_c17_buf    fullrange_south      BUF of FULL_RANGE, towards u_gain
spare_c02_inv    fullrange_i_d15_n    INV of I next-state bit 15
spare_c02_nor2   fullrange_i_d15      NOR2 of i_d15_n and FULL_RANGE, to symsat_i_any_high pin C
spare_c04_inv    fullrange_q_d15_n    INV of Q next-state bit 15
spare_c04_nor2   fullrange_q_d15      NOR2 of q_d15_n and FULL_RANGE, to symsat_q_any_high pin C
===============  ===================  ============================================================

The spares come from eight of the top's 23 clusters, listed below with
their centres and nearest units in the spare map of S18.

=======  ================  ==============  ====================================
Cluster  Centre x, y (um)  Nearest unit    Spares used
=======  ================  ==============  ====================================
02       150.7, 9.3        u_gain          INV, NOR2 (I bit 15)
03       155.7, 151.3      u_sequencer     NAND2
04       168.2, 10.3       u_gain          INV, NOR2 (Q bit 15)
06       170.7, 139.1      u_reg_file      INV
07       169.7, 150.9      u_reg_file      NAND2, OAI21, INV, AOI22, flip-flop
08       168.1, 163.9      u_reg_port      NAND2
17       168.1, 79.2       u_downlink      BUF
20       162.9, 161.6      u_factor_store  NAND2, INV, OAI21
=======  ================  ==============  ====================================

Before release 1.3 the top held 230 spare cells in 23 clusters, one of each
kind a cluster. The spares left are listed below by kind. Every tie cell
still drives its cluster's tie net.

=====  ======  ====  ====
Kind   Before  Used  Left
=====  ======  ====  ====
tie    23      0     23
nand2  23      4     19
nor2   23      2     21
inv    23      5     18
buf    23      1     22
aoi21  23      0     23
oai21  23      2     21
aoi22  23      1     22
xor2   23      0     23
dff    23      1     22
all    230     16    214
=====  ======  ====  ====

Cluster 07 has given five of its nine spares and keeps its NOR2, BUF, AOI21
and XOR2. Every other cluster keeps at least six. The spare map of the
release 1.3 top (make spare-map-fullrange) reads the list of used spares
and accepts exactly these 16 off their tie nets, each driving the net
listed for it.

ECO of release 1.3
------------------

The ECO stage (make eco-ulc_fullrange) starts from the routed release 1.2
top. It cuts the tie connections of the 16 spares, gives each spare output
its new net and joins the spare inputs to nets of the release 1.2 netlist.
Synthesis names most of those nets afresh in every run, so the stage finds
each by its function rather than by its name. For each start net it holds
a Boolean function of named registers and ports, computes the truth table
of every net up to six cells forward of those registers from the cells'
Liberty functions, and keeps the nets whose table matches. Where more than
one is found, it takes, of those whose driver lies within 30 um of the
spare that reads it, the one whose wire keeps to the lowest layers (its old
wire goes when it is routed anew, so a net held below M5 leaves the upper
masks alone), and of those the nearest. The start nets found in the release
1.2 top are listed below.

==========================  ===================================================  =======  ==================
Start net                   Function                                             Found    Net
==========================  ===================================================  =======  ==================
address bits 7 to 4 all 0   NOR of u_reg_port.addr_q[7:4]                        1        _03744_
address bit 3 is 0          inverse of u_reg_port.addr_q[3]                      1        _00196_
address bits 2 to 0 are 6   u_reg_port.addr_q[2:0] = 6                           1        _03799_
write                       u_request_sync.q, not cross_acknowledge, both        1        _03930_
                            resets released, write_q
core reset released         u_core_reset.second or scan_mode                     10       _03059_
write data bit 0            u_reg_port.wdata_q[0]                                2        _03934_
clk leaf                    clock leaf of u_reg_file nearest the flip-flop       18       clknet_leaf_10_clk
read data bit 0             input of the capture cell whose cone holds           1        _03763_
                            CTRL.ENABLE, the register bit 0 reads at 0x01
I and Q bit 15              the nets on pin C of the two any_high gates          1 each   n/a
==========================  ===================================================  =======  ==================

The flip-flops of u_reg_file have no clock gate, so the spare flip-flop's
CLK joins the leaf of u_reg_file whose buffer lies nearest to it. That leaf
buffer now drives 22 sinks, with a slew of 43.9 ps at the new clock pin, and
the new sink is clocked 315.4 ps after the block's clk pin at SS, within
the spread of the top's registers (section 6.3).

No cell is added, removed, resized or moved, fill included, so only the
metal and via layers change. The stage routes only the changed nets, on M2
to M4, holds every other wire fixed, and stops if any other net's wire or
any cell's master, place or orientation has changed. The new wires use M1
to M4 and the vias between; M5 and V4 change only where the old wires of
the address and write nets, which reached M5, are taken up, so the masks
M1 to M5 and V1 to V4 change and M6 to M9 and V5 to V8 stay those of
release 1.2 (make eco-layers-fullrange compares the two DEFs). The 34 nets routed anew are the
16 spare outputs, the tie nets of the eight clusters used and 10 start nets
that gain or lose a pin: the four address and write terms, the core reset,
write data bit 0, the clk leaf, read data bit 0 and bit 15 of each half.
The router reported no violation and no antenna violation. The sign-off
configuration of the release 1.3 top holds the same as goals (no cell
added, removed, resized or moved, at most 34 nets rerouted) and keeps the
ports, pins, outline, placement, base layers and clock tree of the release
1.2 top, with the spare flip-flop's new clock pin excepted by name.

Before the first run the candidate was timed on the release 1.2 top with
the changed nets' wires estimated from a global route (make
fullrange-probe). The gate site kept positive slack in both timers. In the
flow's timer the setup paths through pin C of any_high had +238.1 ps (I)
and +241.3 ps (Q) at SS, and the paths into bits 0 and 16 lost 0.8 and
0.6 ps against the same estimate of the release 1.2 top (+5.9 to +5.1 ps
and +9.3 to +8.7 ps). The fallback of a multiplexer after the layer
register was therefore not needed, and every output still comes from a
flip-flop. The figures below come from the ECO stage's report (the flow's
timer on the extracted wires of each layout) and from the open timer on the
inputs of each top's sign-off run (make fullrange-signoff-paths), for the
runs S18 (release 1.2) and S22 (release 1.3).

================================================  ===============  ==================
Path                                              Release 1.2      Release 1.3
================================================  ===============  ==================
setup at SS, worst, into lay_data bit 0           +7.9 ps          +6.9 ps
setup at SS, into lay_data bit 16                 +14.8 ps         +13.9 ps
hold at FF, worst                                 +10.5 ps         +10.5 ps
setup at SS through pin C of any_high, I / Q      n/a              +238.2 / +249.2 ps
setup at SS into / from the FULL_RANGE flip-flop  n/a              +666.1 / +613.0 ps
hold at FF into / from the FULL_RANGE flip-flop   n/a              +23.8 / +23.8 ps
sign-off timer, setup at SS, bit 0 / bit 16       +23.5 / +25.0    +22.6 / +24.8 ps
sign-off timer, pin C of any_high, I / Q          +300.6 / +301.5  +254.2 / +263.4 ps
sign-off timer, FULL_RANGE setup into / from      n/a              +672.3 / +624.9 ps
sign-off timer, FULL_RANGE hold into / from       n/a              +23.5 / +23.5 ps
================================================  ===============  ==================

The path into bit 0 runs through any_low and reaches none of the new
cells. The 1.0 ps (0.9 ps in sign-off) that it lost was not traced. The worst setup path into
the flip-flop starts at the reg_clk address register and is timed under
the 1.0 ns maximum delay of the held buses (section 6.2).

Scan coverage of release 1.3
----------------------------

The spare flip-flop that holds FULL_RANGE is in no scan chain, so scan can
neither load FULL_RANGE nor capture its next state. The faults that scan no
longer reaches were counted from the netlist, not measured by a test
generator. Stuck-at-0 and stuck-at-1 were taken at every signal pin of the
16 spares and of the 18 gates of release 1.1, and each was judged in
three-valued logic with the flip-flop's state unknown in every pattern,
scan_mode holding the core reset released and every other start net set by
scan. The counts are listed below.

==================================  =====  ===============  ===================
Cells                               Pins   Stuck-at faults  Not reached by scan
==================================  =====  ===============  ===================
16 spares used by release 1.3       46     92               80
18 gates of release 1.1             66     132              110
==================================  =====  ===============  ===================

The next-state cells (the NAND2, OAI21, INV and AOI22 of cluster 07 and the
NAND2 of cluster 03) reach only the flip-flop's D, so none of their faults
can be seen. The address NAND2 of cluster 08 also feeds the read-back OAI21,
but that input passes only while FULL_RANGE is 1. FULL_RANGE, its INV and
its BUF cannot be set. The bit-15 NOR2 passes D15 only while FULL_RANGE is
0, so scan can set pin C of any_high to 0 but never to a known 1. The output
of any_high can then never be set to 0, so any_low cannot be seen through
the release 1.1 OAI21. The five NOR terms and any_low of each half therefore
lose all their faults and any_high all but two. In release 1.2 scan reached
all 132 faults of these 18 gates. The read-back INV of cluster 20 and the
path from D0 through the release 1.1 inverter remain fully tested. A test
generator that runs two capture cycles could write FULL_RANGE through the
register port's scan flip-flops and reach part of these faults, which was
not tried.

These counts apply to release 1.3 alone. In release 2.0 FULL_RANGE is a
scan flip-flop and the saturation is synthesized from the RTL, so scan
reaches both (section 13.6).


Release 2.0: power recovery
===========================

Reason
------

Release 1.3 signs off at 209.9 mW on test=workload at the typical corner
(S22), and each partition draws 45.95 mW (S21). In the partition's power
report 26.9 mW of this is internal power on the clock pins of its five
fakeregfile_32x46. Both rclk and wclk of every buffer take the free-running
clk and draw 1.345 pJ at each edge, while wen_in is high in only 2.06% of the
workload's cycles. Release 2.0 gates the write clocks on a full new mask
set. Its function, ports, clocks, modes, limits, outline and floorplan are
those of release 1.3, and every port behaves as in release 1.3, cycle for
cycle.

Write clock gates
-----------------

In each lane's ``ulc_weight_ram``, wclk passes through a clock gate of its
own, u_write_gate, a ``ulc_clock_gate``. Its functional enable is the lane's
write_enable ORed with scan_mode, and its test enable is scan_en.
write_enable also stays on wen_in, so the buffer sees the same writes as in
release 1.3, and in func the gate passes exactly the clk edges at which
wen_in is 1. The enable is the expansion unit's lane decode of its
registered weight_valid, so it settles in the cycle before the edge that it
gates. At LANES = 5 a lane takes 13 writes a group (lane 4 takes 12), and its wclk
toggles in those cycles alone. The write rules of section 4.8, the clock
rule included, are unchanged by the gate.

Read clock
----------

rclk stays on the free-running clk, and ren_in stays at 1. The read of
entry {half, 0} is clocked at edge 1, the edge at which the partition
registers seq_start (section 3.3), and no partition flip-flop knows of the
start at edge 0. A read gate enabled from the lane's issue would therefore
be closed at edge 1. rdata_out would keep the last read of the previous
subcarrier (w[7][4] in lane 0 at LANES = 5), and layer 0 of every subcarrier
would be combined with layer-7 weights, or with unknown ones after power-up.
Registering the start or reading one edge later would move every layer
output by one cycle. A read gate that stays open in every idle cycle could
skip only lane 4's unused entry 12, about 0.2 mW per partition, which does
not justify the risk (Phlogopite-ULC Design Review, section 3, findings 18
and 19).

Clock tree and placement
------------------------

The placement stage moves each write gate onto its buffer's wclk pin after
the placement's repair and before the detailed placement, which then sets
the gate in the nearest free site beside the macro. The gated net is thus a
short stub at the leaf. The stage stops unless it finds one gate for every
weight buffer, and it also stops if a gated net has any load other than the
buffer's wclk pin. The clock tree balances each gated pin with the
flip-flops of its lane. rclk and the factor banks' clock pins stay on their
clock nets as before (section 6.3).

The flat clock check (make flat-clock) reports each gated wclk pin against
the flip-flops of its lane across the hierarchy, and fails if the two lie
further apart than the skew limit of 100 ps. The gated pins also count as
clk sinks in the flat insertion delay and skew.

Timing
------

Every release 1.3 target holds: setup and hold at SS and FF with OCV at each
level and flat, skew and insertion delay across the hierarchy, IR drop, SLVT
share, channels, routing layers and the three manufacturability rules. The
gates add the two checks below.

* Clock gating setup at SS, from write_enable to the enable pin of each
  write gate. The gate stands at the leaf, so its clock arrives earlier than
  the lane's flip-flops' by its own delay, and the path is timed to that
  earlier arrival. No deeper decode is placed on write_enable, so the path
  stays the registered weight_valid and the lane decode.
* Hold at FF from the expansion unit's product registers, which drive the
  write address and data, to the gated write pins (wen_in, waddr_in and
  wdata_in). The gated pin is balanced with the lane's flip-flops, and the
  hold buffers of section 6.7 stay on these pins. The macros' 50 ps hold
  figure is an estimate.

The gate paths check (make gate-paths) reads the partition's sign-off run
with the open timer at SS and at FF. For each of the five gates it reports
the gated pin's clock arrival against the lane's flip-flops, the setup and
hold slack at the gate's enable, and the setup and hold slack at the write
pins. It fails if a gate, pin or path cannot be found, and the sign-off
command judges the slack. The read side is unchanged.

Test and reset
--------------

The write gates follow the rule of section 9. Their functional enable is
ORed with scan_mode and their test enable is scan_en, so every write gate is
open in shift, and the buffers' write pins are timed in shift as in release
1.3. The buffers are not scanned, and their contents after a scan test stay
undefined. After rst_n the cleared weight_valid makes every enable known, so
no unknown reaches wclk. The four-state simulation (make xcheck on the RTL,
make xcheck-netlist on the netlists) covers this.

The release 1.1 saturation and the release 1.3 register OPTIONS are written
in the RTL (ulc_gain and ulc_reg_file) and the Python model. FULL_RANGE is an
ordinary register of u_reg_file with the register file's synchronous reset
from the core reset. It is swapped for a scan flip-flop and stitched into one
of the top's clk chains, so scan reaches it and the saturation logic behind
it again. In release 1.3 it was a spare flip-flop cleared through its D
input and outside scan (sections 9 and 12.6). The chain lengths of release
2.0 therefore differ from those of release 1.3. They are traced in the
hand-off view of the scan chains and given in the run record.

Power goals
-----------

Power is the sign-off command's power_mw on test=workload at TT. Its power
settings are unchanged, so the stated macro powers of section 7.2 stay in
the figures. In release 1.3 each clock pin of a weight buffer draws
1.345 pJ at each of its two edges a cycle. With the write clock gated, wclk
toggles only in the cycles with wen_in at 1, and the goals are derived as
follows.

.. code-block:: text

   saving per partition  = 5 buffers x 2 edges x 1.345 pJ x 1 GHz
                           x (1 - 0.0206)                          = 13.2 mW
   partition, expected   = 45.95 - 13.2                            = 32.8 mW
   top, expected         = 4 x 32.8 + 18.6 (factor banks)
                           + 7.4 (top logic)                       = 157 mW

The goals are listed below. The partition's goal needs at least 12.45 mW of
the 13.2 mW, so a single buffer left ungated (2.63 mW) misses it. The top's
configuration takes each partition at the figure of the partition's own run.

=========  ===============  =============  ===============
Level      Release 1.3      2.0, expected  2.0, goal
=========  ===============  =============  ===============
ulc_row    45.95 mW (S21)   32.8 mW        at most 33.5 mW
ulc        209.9 mW (S22)   157 mW         at most 160 mW
=========  ===============  =============  ===============

These figures are estimates, because the SRAMs' power model is typical-only.
The measured figures of release 2.0, with the power table by unit and cell
group of its sign-off runs (make power-table-ulc_row and
power-table-ulc), are given in the run record "Run record: release 2.0,
power recovery". Any further change for power is made only after that table
names its group and its figure.

Layout
------

Every layer changes, so both levels are synthesized, placed and routed
anew. The partition keeps the release 1.0 core of 105.516 x 75.870 um, and
its floorplan's utilization only checks that core. The top places every
signal pin at its release 1.3 position from a list (constraints/ulc_pins.txt,
which scripts/pin_list.py writes from the release 1.3 top's final DEF). The
floorplan stops on a port that is not listed, on a listed pin that is no
port, and on a pin that is off its edge. Both outlines and the block's pins
are therefore those of release 1.3. The spare clusters are placed by the flow
(section 12.2).

Old releases
------------

The repository builds release 2.0. make old-releases, which runs outside
CI, rebuilds the six released layouts of releases 1.0 to 1.3 from the tree
of the release 1.3 commit, which holds the release 1.0 flow and the ECOs of
releases 1.1 to 1.3. It compares the SHA-256 of each final DEF with the one
released, and fails on any difference or missing layout.

Changes from release 1.3
------------------------

Release 2.0 differs from release 1.3 as listed below.

=====================  ==================================================  ==================================================
Item                   Release 1.3                                         Release 2.0
=====================  ==================================================  ==================================================
weight buffer wclk     free-running clk                                    clk through the lane's own clock gate, open
                                                                           while write_enable is 1 or scan_mode is 1
weight buffer rclk     free-running clk, ren_in at 1                       unchanged
saturation, OPTIONS    ECO patches on the released RTL and model           part of the RTL and the Python model
FULL_RANGE register    spare flip-flop of the top, cleared through D,      register of u_reg_file with its synchronous
                       outside scan                                        reset, on a clk scan chain
spare clusters         added to the routed layouts by ECO                  placed by the flow at placement, by the same rules
layouts                1.0 partition with spares, 1.2 top with a           both levels anew on a full mask set, with the
                       metal-only ECO                                      partition core and top pins of release 1.3
testbench              release 1.0 bench with the 1.1 and 1.3 patches      the same bench, locked, with the write monitor
                                                                           adapted to the gated clock
power goals            none                                                partition at most 33.5 mW, top at most 160 mW
=====================  ==================================================  ==================================================

Ports, their behaviour cycle for cycle, the register map, the clocks, the
modes, the locked limits, the outline and the floorplan are those of release
1.3.


Release 3.0: a 1.1 GHz speed grade
==================================

Speed grades
------------

Release 2.0 signs off at 1.0 GHz with setup slack of +54.0 ps in the
partition (S27), +84.4 ps at the top (S28) and +43.5 ps in flat timing.
Release 3.0 adds a grade with the core clock at 1.1 GHz (0.909 ns), and the
two grades share one mask set. Both levels are synthesized, placed and
repaired at 0.909 ns, and the one layout of each level is signed off at
both grades, as listed below.

=========  ==========  ======================  =====================================
Grade      clk, func   Configurations          Functional constraints
=========  ==========  ======================  =====================================
1.0 GHz    1.0 ns      ulc_row, ulc            constraints/ulc_row_func.sdc,
                                               constraints/ulc_func.sdc
1.1 GHz    0.909 ns    ulc_row_1100, ulc_1100  constraints/ulc_row_func_1100.sdc,
                                               constraints/ulc_func_1100.sdc
=========  ==========  ======================  =====================================

The locked limits of the two grades differ only in clk's period in func,
and so do their functional constraints. Both grades use the same shift
constraints.
The sign-off command times each mode by its constraints, and its power
check needs the testbench to run within 1% of their period. The design
description sets the testbench's period, so the 1.1 GHz configurations also
take descriptions with clk at 0.909 ns (designs/ulc_row_1100.json,
designs/ulc_1100.json). scripts/grade.py writes the 1.1 GHz constraints and
descriptions from the 1.0 GHz files (make grades), and make grades-check
fails while a written copy is stale.

Function and limits
-------------------

Release 3.0 keeps the function, ports, registers, outline, macro places,
pin places and floorplan of release 2.0, and every port behaves as in
release 2.0, cycle for cycle. The RTL is that of release 2.0, because every
path closed through the constraints and the flow (section 14.6). The
latency stays 12 cycles at both grades. The limit of 13 leaves one cycle,
but a register spent on it would move every layer output by one edge,
which the locked testbench fails (Phlogopite-ULC Design Review, section 4,
finding 21).

At both grades dl_clk (983.04 MHz), reg_clk (100 MHz), the shift mode
(10 ns), the uncertainty, the derates, the block's port budgets in ns, the
throughput goal, the clock tree's skew and insertion limits, IR drop, the
SLVT share, utilization, channels, routing layers and the three
manufacturability rules are those of release 2.0. The crossings keep their
bound of 1.0 ns (section 6.2).

Partition port budgets
----------------------

At 0.909 ns every boundary path has 909 - 30 = 879 ps for the shares of the
two levels. The split of release 2.0 was made for 1.0 ns from estimates
(section 6.5), so release 3.0 splits each path again from measured shares.
These come from flat timing of the release 2.0 final netlists at SS, over
the four partition copies. For an input the top's share runs from its
launching register's clock to the partition pin, and the partition's share
from the pin to the capturing register, setup included. For psum_* the
partition's share runs from its register's clock to the pin, and the top's
from the pin to the four-way adder's register. The largest shares of each
group are listed below.

=======  ===============  ====================
Ports    Top share used   Partition share used
=======  ===============  ====================
smp_*    353.6 ps         175.7 ps
seq_*    369.3 ps         162 ps
fbc_*    456 ps           172 ps
rst_n    607.5 ps         161 ps
psum_*   606.5 ps         234 ps
=======  ===============  ====================

The smp_* share of the partition ends at the enable of the row buffer's
clock gate, which has 45 ps of setup. The psum_* share of the partition is
the register's clock to output (106.6 ps), an inverter and the output
buffer, and the top's share includes the adder register's setup of
20.7 ps.

The budgets of release 3.0, which hold at both grades, are listed below.
Each is counted from the mean clock arrival at the partition's registers,
and the partition's share is 879 ps less the budget.

===================  ==========  ===============  =======  =========  ========
Ports                Budget      Partition share  Used     Top share  Used
===================  ==========  ===============  =======  =========  ========
smp_*, seq_*, fbc_*  in 560 ps   319 ps           176 ps   560 ps     456 ps
rst_n                in 640 ps   239 ps           161 ps   640 ps     607.5 ps
row_id               in 100 ps   779 ps                    100 ps
psum_*               out 620 ps  259 ps           234 ps   620 ps     606.5 ps
===================  ==========  ===============  =======  =========  ========

In func scan_in takes the budget of smp_* and scan_out that of psum_*. In
shift every functional port keeps its budget and the scan ports have
5.0 ns (section 6.5).

The inputs are split by group because one budget does not fit them all. The
first budgets gave every input 640 ps, the figure that rst_n needs, and the
first partition layout at 0.909 ns then missed by 13.1 ps on smp_we into
the row buffer's clock gate enable (R13). That gate is clocked at the root
of the partition's tree, ahead of the registers from whose mean the budget
counts, and has 85 ps of setup. smp_*, seq_* and fbc_* use at most 456 ps
at the top, so they take 560 ps and leave the partition 319 ps. rst_n keeps
640 ps. With these budgets the partition read +47.3 ps (R14).

row_id is tied at the top by a tie cell beside each pin, so it needs only a
tie cell's budget. With 640 ps its paths into the expansion unit's operands
read -20.6 ps at placement, in a partition whose worst path read -25.5 ps
(R11), and synthesis relaxed its timing of the whole clock for them. With
100 ps the placement read +22.4 ps (R12).

Timer difference and repair margins
-----------------------------------

In release 2.0 flat timing read lane 3's accumulator path about 28 ps
slower than the partition's own timer on the same cells, slews and loads.
The cause was not traced, and the partition's setup repair margin was
raised from 10 to 40 ps. At 0.909 ns such a margin costs 4.4% of the
period in upsizing and power, so release 3.0 traced the difference to its
cause.

The layout tool's timer adds a delay for gate inputs that switch together
(the joint-input term) to a share of gates that it draws by instance path.
The same gate in two copies of the partition can therefore be timed with
the term in one and without it in the other. On the release 2.0 layout at
SS, lane 3's path from acc_i[0] to acc_i[39] read +68.75 ps in the
partition alone and +44.27 ps in the flat copies u_row1 and u_row2,
24.48 ps apart. The flat session added the term to three FAx1 stages,
7.7 ps each before derate, at equal slew, load, delay table and derate and
with identical wire models. Renaming the partition's instance, and nothing
else, moved the path between +44.27 ps (as u_row1 or u_row2) and +75.70 ps
(as u_row3). The libraries (the same 15 SS Liberty files in the same order
in both sessions), the derates of 0.95 and 1.05, clock reconvergence
pessimism, the clock slew and the parasitics were ruled out.

With the term on, the worst flat endpoint read 38.25 ps below the partition
alone (u_row0, g_lane[1].acc_q[39]). With it off, flat and partition timing
agree within 0.01 ps on every register endpoint of all four copies at SS
and FF. The sign-off timer has no such term. On the release 2.0 layout it
read every endpoint with less than 100 ps of setup slack 3.65 ps or more
better than the flow with the term off (worst +54.0 ps against +48.3 ps),
and hold at FF up to 5.77 ps below the flow. A hook of the tool layer
(tools/) therefore turns the term off in every layout session, flat timing
included.

The partition's repair margins are set from these figures, as listed below.

======================  ===========  ===========  ===============================================
Margin                  Release 2.0  Release 3.0  Derivation
======================  ===========  ===========  ===============================================
setup repair            40 ps        10 ps        6.1 ps of drift from the estimated (tree) to
                                                  the extracted (routed) parasitics of release
                                                  2.0, and 0.01 ps between flat and partition
                                                  timing, rounded up
hold repair             15 ps        15 ps        covers the sign-off timer's hold at FF, up to
                                                  5.8 ps below the flow's
======================  ===========  ===========  ===============================================

Useful skew and the boundary
----------------------------

No useful skew is used in release 3.0. A later change may use it only on
registers that are not port registers, only with its figure, and within
the skew limit of 100 ps, in which it counts. The port registers are those
reached from a data input of the partition or reaching a data output, scan
ports left out, 893 in the final partition.

The top's balance cells and hold lead (section 6.3) take the partition's
clock arrival from its port registers. The partition's views stage writes
the port registers' mean clock arrival beside each corner's view
(views/ulc_row_<corner>_ports.txt), with its offset from the view's
midpoint, and the top's clock tree stage adds that offset to the midpoint.
With the midpoint alone, a skewed inner register would move the boundary.
A 40 ps delay on the lane accumulators moves the midpoint by 20 ps while
the port registers stay, so the balance would clock them about 20 ps early
at SS. Every input path into the partition would lose 20 ps, and hold from
psum_* into the top about 13 ps at FF (Phlogopite-ULC Design Review,
section 4, finding 24). In the final partition (R19) the offsets are
+0.4 ps, +1.1 ps and +1.6 ps in the slow, typical and fast views. Flat
timing after the tree and at sign-off shows any shift of the boundary.

The balance's trail limit rises from 10 to 15 ps. The first tree at
0.909 ns (R17) left the partitions' registers 0.8 to 6.0 ps behind the
top's at SS and 12.6 to 17.9 ps at FF, against 2.0 to 4.4 and 11.2 to
13.8 ps in release 2.0. The final tree (R20) leaves them 2.2 to 3.0 ps
ahead at SS and 9.4 to 10.4 ps behind at FF.

Closure at 0.909 ns
-------------------

Both levels closed at 0.909 ns through the budgets, the timer setting and
the margins above, with no change to the RTL. The flow's runs are listed
below, with the worst setup slack at SS in the flow's timer.

=====  ========================  ================================================  =========
Run    Level and stage           Settings                                          Setup
=====  ========================  ================================================  =========
R11    partition, placement      inputs and row_id at 640 ps                       -25.5 ps
R12    partition, placement      inputs at 640 ps, row_id at 100 ps                +22.4 ps
R13    partition, layout         term on, setup margin 40 ps, inputs at 640 ps     -13.1 ps
R14    partition, layout         term on, setup margin 40 ps, inputs at 560 ps     +47.3 ps
R16    partition, layout         term off, setup margin 10 ps                      +19.0 ps
R18    top, layout               term off, port-register balance                   +39.9 ps
R19    partition, final layout   R16 with the ECO round's limit repair             +19.0 ps
R20    top, final layout         on R19                                            +41.7 ps
=====  ========================  ================================================  =========

The final layouts of the flow give the figures below. The run record of
release 3.0 lists the sign-off figures.

=========================================  =================  =================
Figure                                     Partition (R19)    Top (R20)
=========================================  =================  =================
setup at SS                                +19.0 ps           +41.7 ps
hold at FF                                 +15.1 ps           +10.8 ps
psum_* setup at the top, SS                                   +87.2 ps
flat timing at 0.909 ns, setup / hold                         +19.0 / +14.5 ps
flat clock skew, SS / FF                                      24.1 / 20.5 ps
flat insertion delay, SS / FF                                 279.7 / 179.8 ps
SLVT share (release 2.0)                   14.15% (12.2%)     8.8% (4.7%)
spare cells and their share                390, 1.38%         220, 1.30%
farthest register from a cluster (limit)   12.6 um (16 um)    20.9 um (28 um)
=========================================  =================  =================

The partition's worst path runs in the expansion unit's g_product block
(real_qi, from operand_b). The lanes' part_qi_high (+20.7 ps), the
collector's psum_data (+21.0 ps), the acc_q loop (+21.5 ps) and acc_i
(+23.6 ps) follow.

Power goals
-----------

Power is the sign-off command's power_mw on test=workload at TT, with the
power settings unchanged. The goals of the two levels are derived together,
so that four partitions at their goal leave the top room for its own
repair. The parts come from the power tables of release 2.0 (S27 for the
partition, S26 for the top).

At 1.0 GHz the partition drew 32.71 mW. Its goal allows 0.59 mW for the
repair at 0.909 ns, 4.5% of its logic's 13.26 mW. The top keeps the goal of
160 mW, which leaves 0.69 mW for the top's own repair. At 1.1 GHz internal
and switching power scale by 1.1, while leakage and the stated SRAM power
do not, and the allowances are those of the 1.0 GHz grade scaled by 1.1
(0.65 and 0.76 mW). The goals are derived as follows.

.. code-block:: text

   1.0 GHz
   partition, goal  = 32.71 + 0.59 (repair)                        = 33.3 mW
   top, goal        = 4 x 33.3 + 18.64 (factor banks)
                      + 7.47 (top logic) + 0.69 (repair)           = 160.0 mW

   1.1 GHz
   partition        = 13.72 x 1.1 (weight buffers, internal)
                      + 0.67 (their leakage and switching)
                      + 5.0 (stated) + 13.26 x 1.1 (logic)
                      + 0.04 (cell leakage)                        = 35.4 mW
   partition, goal  = 35.4 + 0.65 (repair)                         = 36.0 mW
   top              = 4 x 35.4 + 16.0 (factor banks, stated)
                      + 1.61 x 1.1 (factor banks, internal)
                      + 1.03 (factor banks, leakage)
                      + 7.47 x 1.1 (top logic)                     = 168.6 mW
   top, goal        = 4 x 36.0 + 18.80 (factor banks)
                      + 8.22 (top logic) + 0.76 (repair)           = 171.8 mW

The top's goal at 1.1 GHz is 171.8 mW rounded up to 172.0 mW. The goals of
the four configurations are listed below, and the expected figures at
1.0 GHz are those of release 2.0.

==============  =======  ================  ================
Configuration   Grade    Expected          Goal
==============  =======  ================  ================
ulc_row         1.0 GHz  32.71 mW (S27)    at most 33.3 mW
ulc             1.0 GHz  156.9 mW (S28)    at most 160.0 mW
ulc_row_1100    1.1 GHz  35.4 mW           at most 36.0 mW
ulc_1100        1.1 GHz  168.6 mW          at most 172.0 mW
==============  =======  ================  ================

These figures are estimates, because the SRAMs' power models are
typical-only. The run record of release 3.0 lists the sign-off figures,
with the power tables by group and unit of all four configurations (make
power-table-ulc_row, power-table-ulc_row_1100, power-table-ulc and
power-table-ulc_1100).

Sign-off and old releases
-------------------------

make signoff builds both levels once and runs the sign-off command on
ulc_row and ulc_row_1100, then on ulc and ulc_1100. The project's own
checks run at both grades where they depend on the period: flat timing in
func at 1.0 and 0.909 ns and in shift, the write gate paths on both
partition runs, and the worst paths and power tables on all four runs. The
hand-off gives the functional constraints of both grades beside those of
shift. The run record of release 3.0 lists the sign-off figures.

make old-releases also rebuilds release 2.0 from its commit and compares
its two final DEF sums (ulc_row 2ee8bd55, ulc 6cfe81f2) with those
released, besides the six layouts of releases 1.0 to 1.3.

Changes from release 2.0
------------------------

Release 3.0 differs from release 2.0 as listed below.

=======================  ======================================  ==================================================
Item                     Release 2.0                             Release 3.0
=======================  ======================================  ==================================================
speed grades             1.0 GHz                                 1.0 GHz and 1.1 GHz, from one layout
sign-off configurations  ulc_row, ulc                            ulc_row, ulc, ulc_row_1100, ulc_1100
functional constraints   one set, clk at 1.0 ns                  one set per grade, differing only in clk's period
layout period            1.0 ns                                  0.909 ns
partition port budgets   inputs 0.55 ns, outputs 0.60 ns         by group (section 14.3)
joint-input term         on in the layout tool's timer           off in every layout session
partition setup margin   40 ps                                   10 ps
top's balance            partition's register midpoint           partition's port registers
balance trail limit      10 ps                                   15 ps
power goals              partition 33.5 mW, top 160 mW           33.3 and 160.0 mW at 1.0 GHz, 36.0 and 172.0 mW
                                                                 at 1.1 GHz
old releases             1.0 to 1.3                              1.0 to 2.0
=======================  ======================================  ==================================================

Ports, their behaviour cycle for cycle, the register map, the RTL, the
latency, the locked limits of the 1.0 GHz grade, the outline and the
floorplan are those of release 2.0.

Release 4.0: the four-lane derivative L4
========================================

Product
-------

L4 is the RTL of release 3.0 built with the define ULC_LANES=4, for a
baseband variant with a smaller area budget. Ports, registers, modes,
clocks, resets and the schedule are those that the Phlogopite-ULC Interface
gives for LANES = 4, and ID reads 0x554C_0004. A subcarrier takes C = 16
cycles, so L4 combines 62.5 M subcarriers/s at 1.0 GHz against the 46.1 M
needed, with a latency of 12 cycles. Each partition holds four lanes and
four weight buffers, and the block holds 24 SRAMs. L4 is a 1.0 GHz part
only. The five-lane product is built from the same repository. In release
4.0 it stays as released in 3.0, layout for layout; release 4.1 lays out
the tops of both products again for two RTL mends (section 16).

The two products are compared below.

==================  ===============================  ===============================
Item                Five-lane product                L4
==================  ===============================  ===============================
LANES, ID           5, 0x554C_0005                   4, 0x554C_0004
grades              1.0 GHz and 1.1 GHz              1.0 GHz
configurations      ulc_row, ulc, ulc_row_1100,      ulc_row_l4, ulc_l4
                    ulc_1100
layout period       0.909 ns                         1.0 ns
repair margins      setup 10 ps, hold 15 ps          the same
SRAMs               28                               24
outline             335.88 x 167.94 um, 56,408 um2   316.44 x 158.22 um, 50,067 um2
partition outline   107.676 x 78.030 um, 8,402 um2   93.312 x 73.170 um, 6,828 um2
==================  ===============================  ===============================

The make variable LANES chooses the product (5 by default). Each level's
sizes and places of a product are settings of their own
(flow/ulc_row/product/lanesN.tcl and flow/ulc/product/lanesN.tcl), and L4
builds into build/ulc_row_l4 and build/ulc_l4. Every rule of sections 5
to 12 holds for L4, with its own sizes as derived below. The port budgets,
the constraints of the 1.0 GHz grade and the repair margins are those of
release 3.0 (section 14).

No RTL change is made for L4. One would need a reason from a report of L4
and would have to leave the LANES = 5 netlist and layouts as released,
since synthesis of both products starts again on any change of a shared RTL
file. make signoff fails if a final DEF differs from its released sum
(released.sha256: five-lane ulc_row af517d50 of release 3.0; ulc 913d629c
in release 4.0, 071c996f from release 4.1).

Outline
-------

The top's height is set by the bank stack, and its width by the 2:1 ratio,
so L4's partition is made as tall as that height allows and as wide as its
area needs. The derivation is given below.

* The die's height must hold the bank stack of 126.096 um with strips of at
  least 16 um north and south for the top's logic and pins, so H >= 158.1 um.
* H is twice the partition's height plus the downlink channel of 44 rows
  (11.88 um), and the partition's die is its core plus 1.08 um on each
  side, so the core must be at least 70.95 um high. 263 rows give a core of
  71.010 um, a partition of 73.170 um and H = 158.22 um.
* The partition's width follows from its first scan netlist at 54%
  utilization: 3,074.5 um2 of cells and taps and 408.6 um2 of weight
  buffers over a core 71.010 um high give 91.152 um (53.81%), a partition
  of 93.312 um.
* W = 2H = 316.44 um, and the spine between the partitions' pin edges is
  W - 2 x 93.312 = 129.816 um.
* The spine holds the four banks (66.88 um) with channels of 7.02 and
  9.96 um on each side, as in the five-lane product, which leaves a centre
  strip of 28.96 um for the top's logic, against 19.68 um in the five-lane
  product. Its north and south strips are 15.94 and 16.19 um, against 20.83
  and 21.01 um. The area left for the top's logic, the spine without the
  banks and the downlink channel between the partitions, is about
  14,320 um2 against 14,370 um2.

A flatter partition would lower the die's height below the bank stack's
need, and a taller one would raise both sides of the 2:1 outline. The
partition's core and the die are fixed from here, as the five-lane core is;
the core keeps its 263 rows and 91.152 um whatever later netlists need.

The sizes of L4's floorplan and of its routed layouts (R21, R22) are listed
below beside the five-lane product's.

=======================================  ======================  ======================
Item                                     Five-lane product       L4
=======================================  ======================  ======================
partition core                           105.516 x 75.870 um     91.152 x 71.010 um
partition utilization, floorplan         55.58%                  53.81%
partition utilization, routed            59.92%                  58.73%
weight buffers, per column               3 and 2                 2 and 2
partition pins on the east edge          428                     428
outline                                  335.88 x 167.94 um      316.44 x 158.22 um
ratio                                    2.0000                  2.0000
spine between the pin edges              120.528 um              129.816 um
channel, partition to outer bank         7.02 um                 7.02 um
channel, outer bank to inner bank        9.96 um                 9.96 um
centre strip                             19.68 um                28.96 um
bank stack, y                            20.83 to 146.93 um      15.94 to 142.03 um
downlink channel, y                      78.03 to 89.91 um       73.17 to 85.05 um
widest plain channel                     11.874 um               11.838 um
M9 straps, VDD and VSS                   62 and 62               58 and 58
=======================================  ======================  ======================

Both columns of weight buffers hold two buffers (33.6 um), and the west
column stands at the core's west edge, the east column at 80% of the width
that the columns leave, as in section 5.1.

Pins and grid
-------------

The partition's pins keep their edge and regions (section 5.1). The top's
753 signal pins are those of release 1.3 on the same edges in the same
order, moved onto L4's die by scripts/pin_list.py (constraints/ulc_l4_pins.txt,
written by make grades and checked by make grades-check). The north and
south pins move 9.6 um west, two pitches of the M5 straps, which keeps them
near the spine's centre (x from 98.22 to 218.51 um within the spine from
93.31 to 223.13 um). The west and east pins move 4.8 um south with the
downlink channel, on the M4 and M6 track pitches (y from 73.36 to 80.84 um
within the channel from 73.17 to 85.05 um). None lies within a strap's
spacing, which the floorplan checks.

The power grid keeps its straps, widths and pitches (section 7): the M9
mesh at 5.4 um from 2.0 um, the M6 straps of the top at 6.4 um and of the
partition at 3.2 um. On L4's outline they give 58 M9 straps of each net,
against 62. Their pitch was set by the drop along a partition's M6 rows to
the nearest stack, which does not depend on the outline. The first pass
read a drop of 0.207% in the partition (S46, 0.229% in the five-lane
product) and 0.817% at the top (S47, 0.596%); section 15.6 traces the top's
rise and gives the release figure. The M7 tracks reserved for the chip
start from the die's first M7 track as before: 1,236 lines on L4's die and
1,312 on the five-lane die (section 15.7).

Timing
------

L4 is synthesized, placed and repaired at 1.0 ns with the repair margins of
release 3.0. The first placement's worst setup paths by register group
(make unit-paths-ulc_row LANES=4) are listed below.

==========================================  ==========  =========  ========================================
Endpoint group                              Worst, ps   Endpoints  Worst path from
==========================================  ==========  =========  ========================================
u_expansion.g_product.real_qi               +48.5       34         u_expansion.operand_b
g_lane.u_lane.part_qi_low                   +49.2       17         g_lane.u_lane.operand_sample
g_lane.u_lane.part_qq_low                   +52.9       18         g_lane.u_lane.operand_sample
g_lane.u_lane.product_i                     +53.1       31         g_lane.u_lane.part_qq_low
u_collector.psum_data                       +74.9       21         g_lane.u_lane.acc_i
g_lane.u_lane.acc_q                         +79.0       31         g_lane.u_lane.acc_q
psum_data (output port)                     +131.5      12         u_collector.psum_data
==========================================  ==========  =========  ========================================

They are the groups that bound the five-lane product at 0.909 ns (section
14.6). The flow's figures through the stages are listed below.

==========================  ==============  ==============
Stage                       Partition       Top
==========================  ==============  ==============
placement, setup at SS      +48.0 ps        +18.1 ps
clock tree, setup at SS     +33.1 ps        +67.1 ps
routed, setup at SS         +22.3 ps        +77.6 ps
routed, hold at FF          +15.0 ps        +12.4 ps
flat, setup at SS           +22.3 ps        (same session)
flat, hold at FF            +12.4 ps        (same session)
==========================  ==============  ==============

The top's flat timing after its ECO round reads the boundary paths into the
partitions at +247.8 ps (setup, SS) and +19.8 ps (hold, FF), and out of
them at +104.7 and +63.6 ps.

Power goals
-----------

Power is the sign-off command's power_mw on test=workload at TT. L4's goals
are derived from release 3.0's power tables at 1.0 GHz (S33, S35) by unit,
before L4's first sign-off run. Synthesis flattens the lanes' logic into
the partition's level, so scripts/power_split.py first shares each
flattened cell's power among the units whose registers it feeds. At C = 16
the workload combines one subcarrier in 16 cycles against 13, so units
whose activity follows the subcarrier rate are scaled by 13/16. The lanes
and weight buffers work every cycle in both products (16 antennas in 16
cycles against 12.8 in 13), so they are not scaled.

.. code-block:: text

   partition, release 3.0, 1.0 GHz                                  32.885 mW
     weight buffers            4 x 3.883                           = 15.533
     lanes, registers          4 x 0.782                           =  3.126
     lanes, flattened logic    4 x 1.225                           =  4.899
     clock tree                1.518 x 3,088 / 3,784 registers     =  1.239
     collector                 1.218 x 4/5 x 13/16                 =  0.792
     row buffer                0.295 x 13/16                       =  0.240
     expansion unit            0.218 x 13/16                       =  0.177
     psum ports                0.118 x 13/16                       =  0.096
     sequencer and rest                                            =  0.064
   partition, expected                                             = 26.17 mW
   partition, goal             26.17 + 0.43 (4% of the logic)      = 26.6 mW

   top, release 3.0, 1.0 GHz                                       157.54 mW
     partitions                4 x 26.6 (goal)                     = 106.4
     factor banks              16.0 stated + 1.031 leakage
                               + (1.607 reads + 0.306 store) x 13/16 =  18.586
     clock tree                unchanged                           =  1.019
     gain, psum adder, sample input, broadcast into the partitions,
     layer outputs             4.774 x 13/16                       =  3.879
     downlink, register file and port, sequencer, resets, leakage
                               unchanged                           =  1.272
   top, expected (partitions at their goal)                        = 131.16 mW
   top, goal                   131.16 + 0.69 (repair, as in 3.0)   = 132.0 mW

The figures are estimates, because the SRAMs' power models are
typical-only. The sign-off runs measured 25.38 mW in the partition (S46),
0.79 mW or 3% under the expected figure, and 126.93 mW at the top (S47),
which is 4 x 25.38 mW of partitions and 25.41 mW of the top's own, against
24.76 mW expected for the top's own share. The top's share came 0.65 mW
over, within the 0.69 mW left for its repair.

Drop at the top
---------------

The first pass's L4 top read 0.817% of static drop (S47, 5.72 mV on VSS)
against 0.596% in the five-lane top (S35), although L4's partitions and its
own logic draw less (126.93 against 157.54 mW). The drop map of S47 (make
drop-map-ulc_l4, scripts/drop_map.py on the sign-off run's instance
voltages) puts every point above 3 mV on one pair of rails: the VSS rail at
y = 72.90 um and the VDD rail at 73.17 um, across the whole centre strip
(x = 144.83 to 171.61 um), in the row just under the downlink region. The
rails above and below it read 1.2 to 2.5 mV. Each candidate named for the
rise was measured as below.

=========================================  ======================  ======================
Candidate                                  Five-lane top (S35)     L4 top (S47)
=========================================  ======================  ======================
M9 straps, count and rule                  62 a net, 5.4 um from   58 a net, the same rule
                                           2.0 um
M9 strap over the worst point              VSS 163.7 to 165.3 um   VSS 145.1 to 146.7 um,
                                                                   over the point
partitions' supply pins (drop at the       1.21 and 2.60 mV        2.69 and 0.99 mV
instance, west and east copies, VSS)
M6 to M9 stacks                            5,060                   4,305
M6 straps in the downlink channel          y = 83.86 (VSS) and     y = 77.46, 83.86 (VSS)
                                           84.24 um (VDD)          and 77.84, 84.24 um
                                                                   (VDD)
centre strip's west end to the first       4.55 um                 4.51 um
VSS M5 strap over its rows
power in the worst row of the strip        0.143 mW (9 dl_clk      0.239 mW (11 dl_clk
                                           buffers)                buffers)
worst drop                                 4.17 mV (VSS)           5.72 mV (VSS)
=========================================  ======================  ======================

The grid is the same on both outlines, and the drop over the partitions and
at the channel's stacks lies below the worst. What differs is the current
in one row. The downlink region admits only its members, and the tree
builder puts the downlink tree's leaf buffers where each branch enters the
region, at its south edge; the legalizer then places them in the first row
outside it. In L4 eleven of the twelve downlink clock buffers (BUFx12f to
BUFx4 at about 14 to 25 uW each) stood in that one row, 0.239 mW on rails
of 18 nm that reach an M5 strap only every 4.8 um. In the five-lane top
nine of them stood there and four in the row above the region, 0.143 mW.
The cause lies in the placement of the clock tree, not in the grid's
design or the smaller outline.

The fix (flow/ulc/cts.tcl, chosen by the product setting
downlink_leaves_in_region, on for L4): after the tree is built, every
clock buffer whose loads are all members of the downlink region joins the
region and starts from its loads' centroid, so that the legalizer places
it among its registers. The eleven leaf buffers then stand on six rails
from y = 74.52 to 78.30 um. The five-lane product keeps the setting off,
as in release 3.0, where the same mechanism gives its 0.596%; its release
4.1 top reads 1.212% there (section 16). L4's release 4.1 top, laid out
again with the setting on, reads 0.446% (VDD, S69).

==============================  ================  ================
Figure                          Before (S47)      After (S57)
==============================  ================  ================
worst drop, VDD                 4.46 mV, 0.638%   3.54 mV, 0.505%
worst drop, VSS                 5.72 mV, 0.817%   3.22 mV, 0.461%
worst point                     dl_clk leaf       downlink
                                buffer row under  registers at the
                                the region        strip's west end
power in the worst strip row    0.239 mW          0.111 mW
==============================  ================  ================

The drop maps of both runs are runs/ulc_l4-drop-S47.png and
runs/ulc_l4-drop-S57.png (1 um bins, colour from 0 to 6 mV, the worse of
VDD and VSS). The remaining worst points lie at the centre strip's west
end, whose rows start 0.29 um east of a VSS M5 strap and so reach the next
one 4.51 um in; that geometry is the same in the five-lane top.

Reserved lines at the east edge
-------------------------------

The rule of section 8 reserves every fourth M7 track from the die's first
M7 track. On L4's die the next line after x = 316.176 um falls at
x = 316.432 um, 8 nm inside the east edge. A minimum M7 wire (0.032 um) on
it would cross the edge, and the router keeps no track there, so the rule
report and the router's grid counted 1,236 lines. The floorplan, however,
reserved every line up to the edge (1,237), and the abstract left that
line's strip open. A line is now reserved only where its minimum wire lies
inside the die (flow/ulc/tracks.tcl), and the abstract obstructs M7 from
the last reserved line's clearance to the east edge and states the count
(reservedTrackCount), which the hand-off step checks against the router's
grid. The floorplan, the router's grid, the rule report, the abstract and
ulc_reserved_tracks.txt now give the same 1,236 lines for L4 and 1,312 for
the five-lane die, whose obstructions do not change; the five-lane
abstract gains the count and closes a 40 nm strip at its own east edge.

GDS without write times
-----------------------

scripts/merge_gds.py writes each level's GDS without the write time in its
library and structure headers, so a rebuilt GDS repeats byte for byte, and
release 4.0 lists the GDS files' sums beside the final DEFs' in
released.sha256. The five-lane GDS files of release 4.0 hold the same
layout as those of release 3.0 (scripts/gds_compare.py: equal by KLayout's
layout comparison) and differ from them only in their write times, 233
records in the partition's file and 274 in the top's.


Release 4.1: two mends in the top's RTL
=======================================

Release 4.1 mends two defects of the top's RTL, both outside the
partition, and lays out the tops of both products again. Ports, registers,
modes, clocks, limits, outlines, pins and the floorplan stay those of
release 4.0, and so do both partitions, layout for layout.

Mends
-----

* Read data and rst_n. ulc_reg_port loads reg_rdata only while the
  register handshake is out of reset (handshake_rst_n), as reg_ack is
  qualified. Before, a read cut by rst_n between the edge at which the
  acknowledge leaves its synchronizer and the edge of reg_ack still loaded
  its data (Interface, sections 5.1, 7.2 and 8).
* Active slot. ulc_sequencer loads STATUS.ACTIVE_SLOT at the first start of
  each symbol (symbol_first) only. Before, it loaded it at every start of
  group 0, and when group 0 is the last group (NPRB of 4 or less) its first
  start had already loaded PREFETCH_SLOT for the next symbol, so the later
  starts showed the next symbol's slot (Interface, sections 2.5 and 5.2).

The locked bench checks both (test=reset_core, REG_RDATA_HOLD; test=framing,
ONE_GROUP_SLOT_STATUS), and both checks fail on the RTL of release 4.0.

Layout and sign-off
-------------------

The mends move the tops' netlists, so each top is laid out again by the
flow of release 4.0 with the same settings, on the partitions' released
views (five-lane ulc 071c996f, L4 ulc_l4 d2686ae8). An ECO on the released
tops was not chosen: a new run of the flow rebuilds from the repository as
every other layout does, and needs no patch or frozen copy. Every
configuration of both products is signed off again at its limits (five-lane
at 1.0 and 1.1 GHz, L4 at 1.0 GHz), and released.sha256 holds the new tops
beside the partitions of releases 3.0 and 4.0. The replaced tops join make
old-releases (ulc 913d629c of releases 3.0 and 4.0, ulc_l4 85f4bd44 of
release 4.0), built from the release 4.0 commit.

The five-lane top keeps release 3.0's setting for the downlink leaf buffers
(section 15.6). Its new tree puts the first-level clk buffer in the row
under the downlink region, beside seven downlink leaf buffers, and its
worst drop rises from 0.596% to 1.212% (1.282% at 1.1 GHz), within the
1.5% limit of the top. The run record "release 4.1, two mends in the top's
RTL" gives the figures of every run.
