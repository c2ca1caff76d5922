=================================================
Run record: the top routed, and its mutant check
=================================================

1. Top routed to GDS
====================

R05 takes the top (LANES = 5) from placement through the clk, dl_clk and
reg_clk trees, routing, the ECO round and finish, on the partition's final
views (commit daf5ff7). Figures in ps, TNS 0 throughout:

=====================  ========  ========  =======  =======  =============================
Stage                  Setup SS  Setup FF  Hold SS  Hold FF  Note
=====================  ========  ========  =======  =======  =============================
place, ideal clocks    +6.4      n/a       +35.6    n/a      ``psum_*`` is the worst path
cts                    +65.8     +302.8    +35.2    +15.0    701 hold buffers
global route           +56.6     +304.9    +34.8    +15.2    no overflow
routed, extracted      +70.6     +303.5    +35.1    +14.6    0 router violations
=====================  ========  ========  =======  =======  =============================

Repair on the global routes had added 7,709 buffers with no limit broken,
since the repair buffers nets that run over the blocks. It now runs only when
a slew, capacitance or fanout limit fails; the instances fell from 29,463 to
22,441 (16,939 standard cells, 5,490 taps, 12 macros) and timing did not move.

Flat clock figures from the layout reports, clk pin to every sink:

======  ===========================  ===========  ==========================  ===================
Corner  Insertion (limit 595 ps)     Skew (100)   Partition registers (ps)    Partition clk pins
======  ===========================  ===========  ==========================  ===================
SS      296.1 ps                     38.4 ps      257.7 to 277.1              120 to 124 ps
FF      191.7 ps                     26.4 ps      165 to 180                  77 to 80 ps
======  ===========================  ===========  ==========================  ===================

The rule report gives 0 clock-trunk wire below M5, 0 unpadded cells and 0
wire in the reserved M7 tracks.

Open: the clock-tree stage moves banks and the north partitions onto the M4
track grid, opens a 0.096 um gap between the RAMs of a bank and moves pins
from under supply straps; these belong in the floorplan stage, where they
are being moved, since a clean build from synthesis does not yet pass.

2. Mutants of the top
=====================

The first mutant run of the top failed before any mutant was drawn: with no
mutant on, test=workload failed on the RTL as the mutant check reads it,
with layers 1, 3, 4, 5 and 7 of the first symbol reading 0:

.. code-block:: text

   error run: with no mutant on, run test=workload of ulc_tb does not pass on the RTL as Yosys reads it:
   ERROR LAYER_DATA FIRST_SYMBOL_AFTER_RESET at 2156.750 ns: subcarrier 0 layer 1: got 00000000, expected 000903a0

Each top module was read the same way and simulated alone in the bench. Only
ulc_reg_file failed, and only in Verilator (the four-state simulator passed
the same reading). Its gain and shift registers were written through one
variable part-select; they are now one register per layer with a decoded
write enable (commit ff82f9c). The partition is kept as written in
the top's mutant run, since the partition's own configuration mutates it.

After the fix: 3 of 3 items pass, with three survivors, all in control logic:

* 34, u_reg_port.armed with '!reg_req' stuck at 1: shows only when reg_req
  rises at the very reg_clk edge at which a reset asserts.
* 96, data_valid_q inverted in the factor store's reset branch: gives one
  stray broadcast word as reset ends, into the half that the next framing
  expansion overwrites before any read.
* 103, u_reg_port.idle stuck at 1: shows only when the host raises reg_req
  while reg_ack is still high, which the 4-phase rule forbids.

None of the three is reached by a test yet. The first wants a bench case that
raises reg_req at the reset's first edge; the other two are not reachable by a
host that keeps the interface's rules, so no test is written for them. The
partition's run leaves four survivors (u_expansion.weight_valid stuck at 1,
a lane's issue stuck at 1, and two reset branches of the collector and the
expansion unit), which also wait for better tests.
