=========================================
Run record: the mutant survivors
=========================================

1. Survivors
============

The mutant check of the sign-off command left two survivors at the top and
four in the partition. Their numbers were confirmed by running the check
again on the unchanged bench (`--only mutants`, default draw), which took
208 s at the top and 259 s in the partition with 2 cores each. The table
below gives each survivor as the check reports it and what it settles on.

=====  =======  =====================================================================  =====================
Level  Number   Change                                                                 Outcome
=====  =======  =====================================================================  =====================
ulc    103      u_reg_port.idle stuck at 1 in 'idle && request_q'                      caught, test=registers
ulc    96       u_factor_store.data_valid_q inverted in the logic of fbc_valid         open, no test or proof
row    105      collector done stages of lane 3 without their reset                    proved, see 4
row    99       lane 2 issues whenever its MAC index is valid, idle or not             proof not finished
row    19       u_expansion.weight_valid stuck at 1                                    open, no test or proof
row    108      u_expansion.operand_valid reset value stuck at 1                       open, no test or proof
=====  =======  =====================================================================  =====================

2. Register port and a slow host (ulc 103)
==========================================

With idle stuck at 1 the port raises its crossing request again as soon as
the synchronized acknowledge falls, whenever reg_req is still high. The
design waits for reg_req to fall after reg_ack, and the bench's host
dropped reg_req at the first edge that showed reg_ack, so the mutant was
never reached.

The interface's 4-phase rules let the host drop reg_req at any time after
it has seen reg_ack, and let it change reg_wr, reg_addr and reg_wdata from
the next cycle on. test=registers now holds reg_req high for 12 to 19
reg_clk edges after reg_ack on eight accesses (four reads, four GAIN
writes), with the address moved to another register and new data, and
leaves the port idle for 16 edges after each. The bench checks that reg_ack
stays high while reg_req is held, that reg_rdata keeps the read data, that
reg_ack falls within the limit and does not rise again without a request,
and then reads back every GAIN register. The mutant repeats the access
while reg_req is held, and three of the eight releases fall while its
repeated request is in flight:

.. code-block:: text

   ERROR REG_ACK_SPURIOUS at 9185.418 ns: reg_ack 1 with no request to answer
   ERROR REG_ACK_SPURIOUS at 9565.418 ns: reg_ack 1 with no request to answer
   ERROR REG_ACK_SPURIOUS at 11675.418 ns: reg_ack 1 with no request to answer

A request raised again while reg_ack is still high breaks rule 5 of the
4-phase handshake, and the interface gives no outcome for it, so the bench
does not try one.

3. Factor store broadcast (ulc 96)
==================================

The mutation makes the broadcast valid the inverse of data_valid_q outside
reset, and not a changed reset value. Each factor word then leaves one
cycle later than in the design, and while no read is in flight the last
word is broadcast again in every cycle that the factor store's clock runs.
From power-on that word is whatever the broadcast registers hold.

No port shows this under legal stimulus, as far as the RTL was read. A
repeated H word writes the weights that its first pass wrote, a repeated
V/P word writes the products that it wrote before, and every expansion
sends its four V/P words before any H word and writes all eight layers of
its half. A half is combined only after an expansion into it has completed
(weights_ready), the expansion always writes the half that the running
group does not read, and the one-cycle delay is far inside the margin
between the last weight write and its first read. The power-on word goes
into a half that the first expansion into it overwrites.

No test could be found for it, and no proof was written, because the
argument spans the factor store, the expansion unit, the weight buffers and
the top's schedule of halves. It stays a survivor of the top's check.

4. Proofs of the partition survivors
====================================

The folder formal/ holds one proof for each of 105 and 99, run by
formal/formal.mk (`make -f formal/formal.mk formal`). Each compares the RTL
module with a copy that formal/mutate.py makes from the current RTL at run
time, changing exactly the drawn instance (lane 3 of the collector, lane 2
of the MAC lanes), and fails if the line to change is no longer there. The
row sequencer is shared. The lane sums, weights and samples are free in
every step, and both copies start from the same power-on state. The legal
start is a reset of 9 or more clk edges, at power-on and at every later
reset, which is far below the interface's minimum for rst_n. The outputs
compared are psum_valid and psum_layer in every cycle and psum_data with
psum_valid, the only cycles in which the four-way adder uses it.

Both are k-inductions of 12 steps (6 clk cycles) in smtbmc with z3, with a
time-out of 30 minutes. The induction needs the inner state to be tied
down, so equalities of the two copies and a few facts of the schedule are
asserted beside the outputs and proved with them. The schedule facts hold for LANES = 5 only. The stale
state of each mutant is tracked by a flag in the harness, which is set
where the mutant loads what the design does not (lane 3's hold in reset,
lane 2's accumulator while idle) and cleared by the design's next load.

The table below gives the results. The lane's proof passed its base case
but its induction was still at step 3 of 12 when the time-out ended it, so
99 is not proved. The two copies of the lane's multipliers are the likely
cost, and the proof was not tried with abc pdr.

========================  =========================================================  ==============  ==========
Target                    Mutant copy                                                Result          Time
========================  =========================================================  ==============  ==========
formal-collector_reset    lane 3's done stages keep shifting in reset                PASS            7.9 min
formal-lane_issue         lane 2's issue_valid is mac_valid alone                    time-out        30 min
========================  =========================================================  ==============  ==========

Each proof was run once on a bad case, a change in the same logic that does
show at the outputs, judged on the outputs alone and searched for by bounded
model checking to 60 steps (`make -f formal/formal.mk formal-bad`, 6 s and
64 s).

========================  =========================================================  ===========================
Target                    Bad change                                                 Result
========================  =========================================================  ===========================
formal-collector_reset    lane 3's hold is loaded on every issue but its last MAC    FAIL at step 31, psum_data
formal-lane_issue         lane 2 never starts a layer afresh (mac_first 0)           FAIL at step 31, psum_data
========================  =========================================================  ===========================

Survivors 19 and 108 are argued equivalent in the same way as 96. With
weight_valid stuck at 1 the expansion unit writes its last weights again in
every cycle, and writes V/P products into the entries of layer 2j on the
V/P passes. With operand_valid set in reset one weight write of the held
pipeline follows the reset. Every such write goes to the half that is being
expanded or to a half that the next expansion into it overwrites before it
is read. No proof was written for either.

5. Bench and mutant runs
========================

The bench, coverage and mutant checks were run at both levels on the new
bench, both at once with 2 cores each, and each with --out set to a folder
of its own so that build/signoff was left as it was:

.. code-block:: text

   signoff run signoff/ulc.toml --only bench,coverage,mutants -j 2 --out FOLDER
   signoff run signoff/ulc_row.toml --only bench,coverage,mutants -j 2 --out FOLDER

=====  ================  ================  ================  =======================
Level  Bench             Coverage          Mutants           Survivors
=====  ================  ================  ================  =======================
ulc    16 of 16, 273 s   3 of 3, 274 s     3 of 3, 425 s     96
row    14 of 14, 263 s   3 of 3, 263 s     2 of 2, 492 s     19, 99, 105, 108
=====  ================  ================  ================  =======================

The whole runs took 7.1 and 8.2 minutes. test=registers now simulates
17 us instead of 13 us (0.12 s in Verilator). The mutant lines of the top:

.. code-block:: text

   96,control,survived,,"rtl/ulc_factor_store.sv:218: u_factor_store.data_valid_q inverted ..."
   103,control,caught,test=registers,"rtl/ulc_reg_port.sv:77: u_reg_port.idle stuck at 1 ..."

6. Open
=======

* ulc 96, row 19 and row 108 have neither a test nor a proof, and row 99
  has a proof that did not finish, so `make -f formal/formal.mk formal`
  fails. The sign-off command still lists all five, and 105, whose proof
  stands outside it.
* The proofs cover the collector with the sequencer, and for 99 one lane,
  and take the other lanes' sums as free inputs. Their schedule facts hold
  for LANES = 5 only, and they were not run on LANES = 4.
* The whole sign-off of either level was not run with the new bench.
