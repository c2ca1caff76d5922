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
row    99       lane 2 issues whenever its MAC index is valid, idle or not             proved, see 4
row    19       u_expansion.weight_valid stuck at 1                                    proof not finished
row    108      u_expansion.operand_valid reset value stuck at 1                       proof not finished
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

4.1 Collector and lane (105, 99)
--------------------------------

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
asserted beside the outputs and proved with them. The stale state of each
mutant is tracked by a flag in the harness, which is set where the mutant
loads what the design does not (lane 3's hold in reset, lane 2's
accumulator while idle) and cleared by the design's next load.

The first run of the lane's proof passed its base case, but its induction
was still at step 3 of 12 when the time-out ended it. Two changes closed
it. First, the mutant's partial products, complex products, accumulators
and psum_data load a free value wherever both copies clock them from equal
inputs, and that value is assumed to be the design's (Yosys's
abstract -state with a harness condition). Both copies compute these
registers with the same logic, so every real run stays in the model, and
the solver no longer has to prove two multipliers or adder trees equal.
With that change alone the induction ran 16 minutes and then failed at
step 0 on the drift assertion, from an unreachable start with the collector
at layer 0 in cycle 11. Second, the layer count is now tied to the
sequencer: the layers taken and the layers in the take pipeline add up to
the layers that the running subcarrier has closed, and to a whole number of
subcarriers while the sequencer is idle. This invariant is written for any
LANES, while the other schedule facts still hold for LANES = 5 only. An
earlier try with abc pdr on the unchanged lane harness was stopped after
16 minutes without a result.

4.2 Expansion unit (19, 108)
----------------------------

The proofs of 19 and 108 share the harness formal/expansion_weights.sv,
which compares ulc_expansion with its mutant at the contents of the weight
buffers. The harness follows one buffer word in each copy from the write
port. The lane, the address and row_id are free but constant through the
run, so the word stands for every word of the five buffers. The output is
the equality of the two copies of that word while its half is ready. A half
becomes ready 10 cycles after word 11 of an expansion into it, when the top
counts the weights as complete (EXPAND_TAIL), and stays ready until the
next word into that half. No half is ready after a reset, because the
contents of the lane buffers are not specified after rst_n (Interface,
section Resets, rst_n alone). The lanes read only ready halves
(Specification, sections Half bit and Expansion timing), so the claim "every
extra write lands in a half that is rewritten before it is read" becomes
this equality.

The factor broadcast is free within the rules below, each of which the
specification guarantees for the top's broadcast register. Resets follow
the same rule as in 4.1 with 3 or more edges.

====================================================================  ==================================================
Rule on fbc_valid, fbc_index and fbc_half                             Source
====================================================================  ==================================================
no word in reset and in the first 3 edges after the partition's       Specification, Broadcast order (word k at s + 4 + 2k)
release, because the partition's reset trails the top's by one edge   and Resets
words are 2 cycles apart or more                                      Specification, Broadcast order
an expansion is words 0 to 11 in order, exactly 2 cycles apart and    Specification, Broadcast order, and Factor-write
into one half                                                         collisions (expansions never wait)
a word 0 can come at any time and abandons the expansion in flight    Interface, Expansions
a word 0 into the other half comes 14 or more cycles after a word 11  Specification, Half bit and Expansion timing
                                                                      (weights complete at s + 36, next word 0 at s' + 4)
====================================================================  ==================================================

The product registers of both copies load a free value at every load. The
harness assumes only what equal operands give: the mutant's products are
the design's when both copies load from equal operands, and the design's
are those of its last load of the same pass when it loads those operands
again, as the frozen pipeline does with the first pass of an H word. The
factor selects' undefined bits beyond the word are made free as well
(setundef -anyseq after mapping the shifts), which the AIGER model of the
bad cases needs. These cuts only add behaviour, so a pass would stand for
the RTL. The first two attempts kept the design's multipliers wherever an
operand was new, and cut the mutant's products only where they were shared.

4.3 Results
-----------

The table below gives the proofs, each run once with
`make TARGET` (FORMAL_BUILD=build/formal).

========================  =========================================================  ==============  ==========
Target                    Mutant copy                                                Result          Time
========================  =========================================================  ==============  ==========
formal-collector_reset    lane 3's done stages keep shifting in reset                PASS            6.9 min
formal-lane_issue         lane 2's issue_valid is mac_valid alone                    PASS            26 s
formal-weight_valid       write_enable is hit alone (weight_valid stuck at 1)        time-out        30 min
formal-operand_reset      operand_valid is set in reset                              time-out        30 min
========================  =========================================================  ==============  ==========

The first two come from one run of `make -f formal/formal.mk formal -j 2`
(415 s), made before the expansion targets were added.

Both expansion proofs ran abc pdr for the whole 30 minutes and ended
without a result, still at frame 22, so 19 and 108 are not proved. A
bounded search of the two mutants with abc bmc3 and the same cuts was
stopped after about 4 minutes at step 79, the first step at which a half
can be ready, so it decided nothing either. The likely cost is the depth
of the claim: a half is ready only after a whole expansion and its tail,
39 clk cycles from reset, and an induction has to relate the frozen
pipeline to buffer words written that long before.

The third attempt replaced pdr with a k-induction of 16 steps (8 clk
cycles) in smtbmc with yices, on invariants that the harness now asserts
beside the output. The claim was widened to a covered entry: the watched
entry counts as settled from 6 cycles after the H word of its layer in an
expansion into its half, and while its half is ready. Entries that no
weight maps to (lane 4 of entry 12, entries 13 to 15) must stay equal in
every cycle. For 19, every register of the two copies is asserted equal,
because the mutant differs only at the write enable. Where the design does
not write and the target is settled, the weight stage must hold the word in
the buffer, the product stage must round to it, and a frozen pipeline must
hold the operands and products of its last load of the same pass. For 108,
a harness counter marks the copies as converged 4 cycles after the first
word since reset, from which all pipeline registers are asserted equal, and
a flag for each factor pair marks the row factors equal once that pair's
V/P word has reached the product stage. The cuts of 4.2 replaced the
earlier ones in this attempt. The harness for 108 leaves out the design's
repeated products, which its invariants do not need.

No induction ended within the hour given to this attempt, so 19 and 108
are still not proved. The table below gives each run and where it was when
it was stopped. The induction of smtbmc starts at the last step and adds
one step at a time towards step 0, and it ends with a pass at the first
step whose window has no counterexample to induction. "Induction at step
10" of a 12-step run therefore means that the windows that start at steps
12 and 11 had such counterexamples.

===========================================  =====================  =======================================  ========
Run                                          Engine                 Where it was stopped                     Time
===========================================  =====================  =======================================  ========
19, products cut as in the second attempt    smtbmc yices, 16       base case at step 2, induction at        7 min
                                                                    step 13
108, products cut as in the second attempt   smtbmc yices, 16       base case passed (2.4 min), induction    9 min
                                                                    at step 10
19, free products                            smtbmc yices, 16       base case at step 13, induction at       11 min
                                                                    step 14
108, free products                           smtbmc yices, 16       base case passed (2.1 min), induction    27 min
                                                                    at step 7
19, free products                            smtbmc yices, 12       base case passed (9.8 min), induction    31 min
                                                                    at step 10
19, free products, induction only            smtbmc z3, 12          induction at step 10                     15 min
108, free products, no repeated products,    smtbmc yices, 16       induction at step 2, reached at 18 min   27 min
induction only
108, the same harness, base case only        smtbmc yices, 16       passed, 16 steps                         51 s
19, free products, no mutant invariants      abc pdr                frame 22, time-outs from frame 22 on     2 min
108, free products, no mutant invariants     abc pdr                frame 23, time-outs from frame 22 on     5 min
===========================================  =====================  =======================================  ========

The free products removed the multipliers from the model, and with them
pdr reached frame 22 within a minute instead of 30, but it stalled there as
in the second attempt. The induction of 19 did not get past step 10 of 12
with either solver, which suggests that the queries on the watched
word, the rounding and the stored products are the hard part and not the
depth. The induction of 108 was at step 2 of 16 when it was stopped, and
a longer run may still end in a pass or in a counterexample to induction. At most four solver processes
ran at once, so the runs overlapped and their times are not those of a run
alone. Both bad cases were run again on the changed harness and still fail
at step 79 (84 s and 91 s).

No stimulus that the interface allows was found to show either mutant
at the block's ports. Both write only into a half that is not ready, or
write again what the buffer already holds, and the interface lets a group
start only when its weights are complete (Interface, sections Handshake
and pacing, and Expansions). In the RTL scan_out is tied to 0, so a scan test
cannot show 108's register state either.

Each proof was run on a bad case, a change in the same logic that does
show at the outputs, judged on the outputs alone and searched for by
bounded model checking (`make -f formal/formal.mk formal-bad`). The lane's
bad case keeps the cuts of 4.1, so they were seen not to hide a
difference. The expansion's bad cases keep the multipliers and run abc bmc3
to 110 steps.

========================  =========================================================  ===============================
Target                    Bad change                                                 Result
========================  =========================================================  ===============================
formal-collector_reset    lane 3's hold is loaded on every issue but its last MAC    FAIL at step 31, psum_data, 6 s
formal-lane_issue         lane 2 never starts a layer afresh (mac_first 0)           FAIL at step 31, psum_data, 114 s
formal-weight_valid       no write on the second pass of an H word                   FAIL at step 79, buffer word, 96 s
formal-operand_reset      operand_valid not set by the second pass                   FAIL at step 79, buffer word, 97 s
========================  =========================================================  ===============================

The reset assumption, first written out in each harness, was then moved
into one module (formal/legal_start.sv) that all four instantiate. With it,
formal-collector_reset and formal-lane_issue were proved again and the four
bad cases again ended in counterexamples (`make -j4`, 9.2 minutes for the
two proofs and two bad cases, 2.9 minutes for the other two). The two
expansion proofs were only elaborated in their proof form, not run again.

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

* ulc 96 has neither a test nor a proof. Rows 19 and 108 have proofs that
  did not finish in three attempts (4.3), so `make formal` fails on formal-weight_valid and formal-operand_reset. The
  targets now run the third attempt's k-induction, which no run has
  finished, and the invariants of 4.3 have not been seen to hold or fail.
  Both stand in signoff/pending as the project's own rows. The sign-off
  command still lists all five survivors, because the proofs of 105 and 99
  stand outside it.
* The lane's proofs cover the collector with the sequencer, and for 99 one
  lane, and take the other lanes' sums as free inputs. Their schedule facts
  other than the layer count hold for LANES = 5 only, and they were not run
  on LANES = 4.
* The expansion's proofs rest on the broadcast rules of 4.2, which were
  taken from the specification and the factor store's RTL and are not
  proved on the top. They cover the write ports of one partition's
  expansion unit and not the buffers' read timing.
* The new bench ran in the full sign-off of both levels in the release runs
  S08 to S11 (run record "closure and release 1.0"), with the same
  survivors.
