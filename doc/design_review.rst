============================
Phlogopite-ULC Design Review
============================

.. sectnum::
   :suffix: .

Findings
========

The plan of Phlogopite-ULC was reviewed before the design work, by reviewers
who had no part in it, and the corrected plan was reviewed again. Every
finding was shown with a concrete failing case, and the plan was fixed where
the table gives a fix. Findings 1 to 14 come from the first review and 15 to
17 from the second. Finding 18 was found in closure, by the flat timing check
of the make signoff run S07. The reviews of releases 1.3, 2.0, 3.0 and 4.0
are kept in sections 2 to 5.

Each finding is covered by a testbench run, named by its argument (test=),
by one of the project's own checks, named by its make target, or by a
sign-off run of the partition (signoff/ulc_row.toml) or the top
(signoff/ulc.toml), from release 3.0 also of their 1.1 GHz grade
(signoff/ulc_row_1100.toml, signoff/ulc_1100.toml), and from release 4.0
of L4's levels (signoff/ulc_row_l4.toml, signoff/ulc_l4.toml). The
testbench runs at LANES = 5, and the same bench is built at LANES = 4 from
the file list tb/lanes4.f. Runs are named as in the run table. The findings
are listed below.

===  ==============================================  ========  ============================================  ========================================
No.  Failing case                                    Severity  Fix or reason for none                        Covered by
===  ==============================================  ========  ============================================  ========================================
1    A 137-PRB symbol has 35 groups, so its last     serious   A half bit toggles at every group start,      test=workload at 137 PRBs over several
     group (34) and the next symbol's group 0 are              across symbols too, travels on seq_half and   symbols, at LANES = 5 and in the bench
     both even. With the weight-buffer half taken              selects both reads and writes                 built at LANES = 4 (tb/lanes4.f)
     from the group's parity, the prefetch of group            (Specification, section 4.4).
     0 overwrites the half that group 34 is still
     reading, and the last PRBs of every symbol are
     combined with wrong weights. At 136 PRBs the
     fault does not show.
2    A burst of ten downlink words followed by a     serious   Stage 1 data is loaded on dl_in_valid, stage  test=downlink with random gaps,
     gap. With both data stages loaded on                      2 data on stage 1's valid, and the valid      test=reset_dl
     dl_in_valid, the ninth word leaves twice and              flip-flops are not gated (Interface, section
     the tenth is lost.                                        6).
3    rst_n alone falls just after the clk side has   serious   rst_n is synchronized into reg_clk and        test=reset_core, test=reset_reg,
     raised its acknowledge. The reg_clk side sees             reg_rst_n into clk, both sides of the         test=reset_all, each cutting an access
     a pulse of about 1 ns and either acknowledges             handshake are held cleared while either       in every phase and then making a new one
     a cleared write or repeats the access, and                reset is asserted, each reset lasts at least
     every later access is then acknowledged by the            40 ns, and the outcome of a cut access is
     one before it.                                            stated (Interface, sections 7 and 8).
4    The first symbol after rst_n, or a samp_sos at  serious   samp_sos frames the block. The first one      test=framing, test=reset_core,
     subcarrier 1,000 of 1,644. Group 0 was                    after reset or enable, and an early one,      test=reset_all
     expanded only when the previous symbol's last             abandon the expansion in flight and start
     group started, so samp_ready stayed low for               group 0, and two counters report early and
     good, or the new symbol was combined with the             missing markers (Interface, section 2.5).
     old groups.
5    rst_n falls 0.5 ns before an edge while         moderate  samp_ready, fac_ready, reg_ack and            test=reset_core, test=reset_reg,
     samp_ready or fac_ready is high. The                      dl_out_valid each pass an AND gate with       test=reset_dl, test=reset_all, each
     registered ready is still 1 at that edge, so              their domain's synchronized reset after the   asserting the reset in the cycle before
     the host completes a transfer that the reset              flip-flop, so they fall with the reset        an accepting edge
     discards, and a lost factor word leaves a                 (Specification, section 10).
     stale entry for the rest of the slot.
     dl_out_valid and reg_ack behave the same way.
6    Four weight buffers of 16.8 um in one column    serious   The weight buffers sit in two facing          scripts/check_floorplan.py at both
     need 67.2 um plus halos in a 67 um partition,             columns, of 3 and 2 buffers and 50.4 um tall  levels (make check-floorplan-ulc_row and
     and 84 um at LANES = 5. The outline as first              at LANES = 5 (2 and 2, 33.6 um, at LANES =    check-floorplan-ulc), for macros,
     stated also left a 15 um channel against the              4). The outline is derived from the built     channels and pin sides
     limit of 12 um.                                           partition as twice its height plus a channel
                                                               of 11.88 um, 335.88 x 167.94 um
                                                               (Specification, section 5).
7    On synthesized cells LANES = 5 came nearer      moderate  LANES is chosen on placed instances at the    the first placement's counts at both
     120,000, but synthesized cells are not placed             first placement, with both counts recorded,   values (Specification, section 2.1),
     instances, and at LANES = 5 the shortest group            and is 5 (Specification, section 2.1). The    test=workload and test=factor_collide at
     of 156 cycles left little over an expansion               expansion budget is 128 cycles, so both       LANES = 5 and in the bench built at
     budget of 150.                                            values work, and the expansion takes 36       LANES = 4 (tb/lanes4.f), the run record
                                                               cycles (Specification, section 4.5).          of the first placement (R01 to R03)
8    A core sized to 54% from the plain netlist      moderate  Utilization is measured after the scan swap   scripts/check_floorplan.py (make check-
     reads about 58% after the scan swap (+2.7                 and the taps, and the core is sized from the  floorplan-ulc_row)
     points), the taps (+0.3) and the hold buffers             scan netlist (Specification, section 5.1).
     on the weight buffers' inputs (+0.9).
9    The locked register-port budget matched         moderate  The locked entry names the six register-port  the port budget check of the top's sign-
     reg_clk and reg_rst_n by prefix and gave them             signals.                                      off run (signoff/ulc.toml)
     a 5 ns input delay.
10   137 PRBs need 137 x 12 x 28,000 = 46.03 M       moderate  The locked goal is 46.1 M/s, and the          test=workload, which prints the
     subcarriers/s, more than the 45.9 M/s of an               workload runs at 137 PRBs.                    sustained rate, and the goal of the
     even split of the carrier.                                                                              top's sign-off run
11   A top of 292 x 170 um passed every check,       moderate  A locked goal holds the die's width over      the die_aspect goal of the top's sign-
     although the outline must be 2:1.                         height between 1.99 and 2.01.                 off run, scripts/check_floorplan.py at
                                                                                                             the top (make check-floorplan-ulc)
12   The cell ceilings are twice each level's        moderate  No change. The ceiling only stops a runaway   the first placement's counts
     estimate (54,000 and 24,000), and the size                synthesis. The size is held by the placed-    (Specification, section 2.1), the size
     check allows 1.5 times that.                              instance count against 120,000, the 54%       check of both levels' sign-off runs,
                                                               utilization and, from RTL freeze, a goal on   scripts/check_floorplan.py
                                                               die area.
13   The partition's port budgets and its            moderate  No change. The budgets are the project's own  the partition's sign-off run
     utilization are not among the locked limits.              split of each boundary path (Specification,   (signoff/ulc_row.toml), make flat-
                                                               section 6.5), kept in the partition's         timing, scripts/check_floorplan.py
                                                               configuration and held by flat timing.
                                                               Utilization is measured by the project's
                                                               script, because the sign-off figure counts
                                                               the bounding box.
14   psum_* into the four-way adder and the          note      No change to the plan. Both are read from     S09 (psum_* slack 71.4 ps at SS) and S08
     partition's 230 ps clock budget close only on             the layouts, and the split of the psum_*      (the partition's tree 168.6 to 186.6 ps
     estimate, with 20 to 40 ps of margin.                     path is stated (Specification, sections 6.3   at SS), make flat-timing, make
                                                               and 6.5).                                     flat-clock
15   CTRL.SLOT is written after the prefetch of      serious   At every expected samp_sos CTRL.SLOT is       test=framing, test=workload
     group 0 has started and before the next                   compared with the prefetched group 0's slot,
     samp_sos. The prefetch keeps the old slot, so             and group 0 is expanded again if they
     the whole next symbol is combined from the old            differ. STATUS shows the slot in use
     slot.                                                     (Interface, section 2.5).
16   reg_rst_n asserted asynchronously into the      serious   The clk copy of reg_rst_n that clears the     test=reset_reg, test=reset_all
     running clk domain clears the clk side of the             handshake passes an ordinary two-flip-flop
     handshake in the middle of a register write,              synchronizer, which delays its assertion
     which can then be torn.                                   too, so a write that has begun is completed
                                                               (Specification, section 10).
17   The weight read of entry {half, 0} is clocked   serious   seq_half carries the next subcarrier's half   test=workload, test=gaps, at LANES = 5
     one edge after the start, before seq_start has            at least 2 cycles ahead, and the idle read    and in the bench built at LANES = 4
     reached the lanes, so the first weight read of            address is {seq_half, 0} (Specification,      (tb/lanes4.f)
     every group came from the previous group's                section 3.3).
     half.
18   The top's tree balanced each partition's clk    serious   A balance cell in front of each partition's   the partition offsets in the top's clock
     pin by the latest register behind it, not by              clk pin, picked by trial in the top's clock   tree and ECO stage reports, flat timing
     the partition's register mean. After a                    tree stage from the partition's views at      and flat clock inside the top's flow
     partition rebuild the top's registers moved               build time, brings the partition's register   (build/ulc/cts_flat.rpt, eco_flat.rpt),
     from before to after the partitions' registers            mean to the top's. The remaining lead is      make flat-timing, make flat-clock, run
     (312 to 329 ps against 280 to 308 ps at SS),              added to the top's hold margin, and flat      S09
     and flat hold missed by 1.7 ps at FF on                   timing and the flat clock run inside the
     samp_data into u_sample_input, while the top's            top's flow after the tree and after the ECO
     own sign-off read +10.7 ps.                               round and stop it on a miss (Specification,
                                                               section 6.3).
===  ==============================================  ========  ============================================  ========================================


Findings 9 to 11 were fixed in the locked limits rather than in the design.
Findings 12 to 14 led to no change, for the reasons given, and remain
covered by the runs named. The figures of finding 14 are those of S08 and
S09, since no run record holds the figures first given there (87 ps and
166 to 183 ps). Finding 18 changed the top's flow and not the RTL.


Release 1.3
===========

The plan of release 1.3, the OPTIONS.FULL_RANGE option built in metal from
the top's spare cells, was reviewed before the work began. That review
numbers its findings on from the plan's first review, so its findings 15
to 17 below are not rows 15 to 17 of section 1. Its bench runs are those of
the release 1.3 configuration (signoff/ulc_fullrange.toml of the release
1.3 commit), whose bench was the release 1.0 bench with the release 1.1 and
1.3 patches applied, and the checks are named as in the bench. From release
2.0 that bench is the locked bench of the repository, so the same tests
still run. The runs S21 to S24 are those of the run
record "release 1.3, OPTIONS.FULL_RANGE in metal".

===  ==============================================  ========  ============================================  ========================================
No.  Failing case                                    Severity  Fix or reason for none                        Covered by
===  ==============================================  ========  ============================================  ========================================
15   The option in CTRL is cleared at every slot     serious   FULL_RANGE is bit 0 of a new register         test=registers (REG_RESET_VALUE,
     change: the host sets CTRL = 0x5, then writes             OPTIONS at 0x06, until then unmapped; CTRL    REG_OPTIONS_FIELDS with 0xFFFF_FFFF and
     CTRL = {SLOT, ENABLE} = 0x3 at the next slot,             is not touched, and 0x07 and 0x10 to 0xFF     0xFFFF_FFFE, REG_CTRL_FIELDS with
     so -32768 leaves as 0x8001 again without                  stay unmapped (Interface, section 5.2).       0xFFFF_FFFC at either setting,
     notice, and a host that writes ones into                                                                REG_UNMAPPED at 0x07, 0x10, 0x86, 0xFF
     unlisted CTRL bits sets it by accident.                                                                 and random 0x10 to 0xFF);
                                                                                                             test=saturation (FULL_RANGE_SLOT_CHANGE,
                                                                                                             a CTRL write at a slot change with
                                                                                                             FULL_RANGE = 1)
16   The gate's site cannot suppress the             serious   The site is pin C (D15) of each half's        test=saturation (FULL_RANGE_VECTOR: the
     correction: the cone is                                   release 1.1 any_high NAND3, through an        1.1 vector of workload subcarrier 1,
     D0 | (D15 & ~|D14..D1), so with a result of               inverter and a NOR2 with FULL_RANGE, timed    layer 4, Q, gives 0x8000 at FULL_RANGE =
     -32768 bit 0 is 1 whatever D0's branch                    in both timers before the first run; the      1 and 0x8001 at 0; FULL_RANGE_LOWEST);
     carries, and the spare mix has no AND2, OR2               flow's timer kept +7.1 ps at bit 0, so the    equiv of S22 (the ECO netlist against
     or NOR3.                                                  fallback was not needed (Specification,       the synthesized 1.3 RTL); the probe and
                                                               section 12.4).                                the before and after paths into bits 0
                                                                                                             and 16 in both timers (run record,
                                                                                                             sections 2 and 6)
17   The first sample of a new setting cannot be     serious   The Interface states the change from the      test=saturation (FULL_RANGE_WINDOW,
     checked at the ports: reg_ack rises 20 to 30              ports as for a GAIN write (section 8); the    FULL_RANGE_IQ: four changes while
     clk edges after the internal write, and the               exact edge is two assertions in the RTL       -32768 results flow, with samples
     edge moves with the phase of the                          (ulc_reg_file, ulc_gain).                     between request and acknowledge at both
     asynchronous clocks in the netlist                                                                      settings); the window check in every
     simulation.                                                                                             run; the RTL assertions in every RTL run
===  ==============================================  ========  ============================================  ========================================


Release 2.0
===========

The plan of release 2.0, which gates the weight buffers' clocks to lower
the power on a full new mask set, was reviewed with the released RTL and the
measured power of release 1.3. One serious and two moderate faults were
found, and the plan was fixed for each. The review recomputed the power
estimates (32.8 mW a partition, 157 mW for the block) and found both goals
within reach and not loose, since the partition's goal is missed if a single
buffer's write clock stays ungated. Its findings are numbered on from
those of the release 1.3 review, so findings 18 to 20 below are not row 18
of section 1. The bench is the locked release 1.3 bench, whose runs are named
by test= as before. The figures of every run and check named below are
given in the run record "Run record: release 2.0, power recovery".

===  ==============================================  ========  ============================================  ========================================
No.  Failing case                                    Severity  Fix or reason for none                        Covered by
===  ==============================================  ========  ============================================  ========================================
18   A gate on the read clock, enabled from the      serious   rclk stays on the free-running clk with       every run of the locked bench at both
     lane's issue, is still closed at edge 1, where            ren_in at 1, and only wclk is gated.          levels, which checks layer 0 of every
     the read of entry {half, 0} is clocked and the            Registering the start or reading one edge     subcarrier, with a weight from every
     partition registers seq_start, because no                 later would move every layer output by one    lane, against its model; the four-state
     partition flip-flop knows of the start at                 cycle (Specification, section 13.3).          bench on the RTL and the netlists (make
     edge 0. At LANES = 5 rdata_out then keeps the                                                           xcheck, make xcheck-netlist)
     last read (w[7][4] in lane 0), so layer 0 of
     every subcarrier is combined with layer-7
     weights, and after power-up layer 0 is
     unknown.
19   The plan put the read gate's saving at 0.5 mW   moderate  The read gate is dropped (finding 18), the    the power table by unit and cell group of
     a partition. Lanes 0 to 3 make all 13 reads               claim is removed, and the power goals rest    the first 2.0 sign-off runs (make
     of a subcarrier and lane 4 all but entry 12,              on the write gates alone (Specification,      power-table-ulc_row, make
     so with the idle reads kept the gate saves                section 13.7).                                power-table-ulc)
     2.69 mW x 0.961 / 13 = 0.20 mW a partition on
     the workload, and less at the product's load.
20   A mutant that ties lane 0's write gate enable   moderate  The adapted write monitor also fails on       the monitored bench at both levels (make
     to 1 leaves wen_in, waddr_in, wdata_in and                every wclk edge at which wen_in is not 1      bench-monitors); the bad cases gate_open,
     every port as in release 1.3. The locked bench            (Specification, section 4.8).                 gate_double, gate_closed and
                                                                                                             gate_inverted of make
     and a monitor that keeps only its old checks                                                            monitors-bad; the monitored mutant run
     pass, and only the power shows it (about                                                                over the new gate logic (make
     35.4 mW against the goal of 33.5 mW, an                                                                 gate-mutants, lane 0's gate enable tied
     estimate).                                                                                              to 1, taken from lane 1 and tied to 0),
                                                                                                             besides the drawn mutants of make
                                                                                                             monitor-mutants (104: scan_mode inverted
                                                                                                             in lane 1's gate enable, caught by the
                                                                                                             write monitor alone)
===  ==============================================  ========  ============================================  ========================================

None of the three findings changed a port, a locked limit or the locked
bench.


Release 3.0
===========

The plan of release 3.0, which adds a 1.1 GHz speed grade signed off on the
layouts of one mask set, was reviewed with the released design, its locked
bench and its sign-off configurations. Two serious and two moderate faults
were found, and the plan was fixed for each. The review recomputed the
period arithmetic, the expected power at 1.1 GHz (35.4 mW a partition,
168.6 mW for the block), IR drop at that power (about 0.26% and 0.59%
against shares of 0.5% and 1.5%), the SLVT share, skew, insertion delay and
the crossings' bound of 1.0 ns, which stays below two periods at 0.909 ns,
and found them consistent. Its findings are numbered on from those of the
release 2.0 review. The bench is the locked bench of release 2.0, whose
runs are named by test= as before. Sign-off runs are named by their
configuration, and the run record of release 3.0 lists their figures.

===  ==============================================  ========  ============================================  ========================================
No.  Failing case                                    Severity  Fix or reason for none                        Covered by
===  ==============================================  ========  ============================================  ========================================
21   The locked bench expects layer l of a           serious   The latency stays 12 cycles and every port    the locked bench at both grades,
     subcarrier at beat 7's edge + 11 + c_l and                keeps the schedule of release 2.0. A path     test=workload with its SCHEDULE check,
     fails SCHEDULE at any other edge. A register              that needs an RTL fix is restructured, or     in the sign-off runs of
     added between beat 7 and layer 0 puts                     its logic moves between existing stages.      signoff/ulc_row.toml and
     layer 0 at edge 13, within the limit of 13                No register was added, since release 3.0      signoff/ulc.toml at 1.0 ns and of
     cycles, yet fails SCHEDULE for all 8 layers               changes no RTL (Specification, section        signoff/ulc_row_1100.toml and
     of every subcarrier at both grades.                       14.2).                                        signoff/ulc_1100.toml at 0.909 ns;
                                                                                                             the latency of 12 cycles in each
                                                                                                             sign-off run's bench figure
22   Every configuration's func mode names one SDC   serious   Each grade has its own functional             the sdc, slack and power checks of the
     with clk at 1.0 ns. A 1.1 GHz configuration               constraints, named by its configurations      four configurations' sign-off runs at
     that keeps it fails the sdc check, being                  and differing only in clk's period. The       their grade's period, with each run's
     looser than the locked 0.909 ns, and runs its             1.1 GHz configurations also take a design     period_ns figure; make grades-check,
     bench 10% away from the SDC's period, so the              description with clk at 0.909 ns. The flow    which fails unless every grade file is
     power check fails. An SDC moved to 0.909 ns               and flat timing use the 0.909 ns set          as written from its base and so differs
     for the flow instead makes the 1.0 GHz                    (Specification, section 14.1).                only in clk's period; make grades-bad
     configuration take its power at 1.1 GHz,
     about 35.4 mW a partition against its goal.
23   At 1.0 GHz four partitions at 33.5 mW, the      moderate  The goals of both levels are derived          the power goals of the four
     factor banks' 18.64 mW and the top's logic at             together and leave the top an allowance for   configurations' sign-off runs; make
     7.47 mW make 160.1 mW against the top's goal              its own repair, 0.69 mW at 1.0 GHz (goals     power-table-ulc_row,
     of 160 mW, before the top's own repair for                33.3 and 160.0 mW) and 0.76 mW at 1.1 GHz     power-table-ulc_row_1100,
     91 ps. At 1.1 GHz 4 x 36.3 + 18.80 + 8.22 =               (36.0 and 172.0 mW) (Specification,           power-table-ulc and
     172.2 mW against 172 mW. Partitions that meet             section 14.7).                                power-table-ulc_1100
     their goals would fail the top's.
24   The top's balance and hold lead take the        moderate  Useful skew is allowed only on registers      flat timing after the top's tree and at
     partition's arrival midway between its view's             that are not port registers, and only with    sign-off (make flat-timing, modes func,
     clock paths (168.6 to 186.6 ps at SS in S08).             its figure. The partition writes its port     func_1100 and shift, at SS and FF); the
     A 40 ps delay on the lane accumulators moves              registers' mean clock arrival beside each     port-register figures written beside
     that midpoint by 20 ps while the port                     view, and the top's balance and hold lead     the partition's views
     registers stay, so the balance clocks them                take the partition's arrival from it.         (views/ulc_row_<corner>_ports.txt) and
     about 20 ps early at SS. Every input into the             Release 3.0 uses no useful skew               read by the top's balance
     partition loses 20 ps, and hold from psum_*               (Specification, section 14.5).                (flow/ulc/clock.tcl); no useful skew
     into the top about 13 ps at FF.                                                                         in release 3.0
===  ==============================================  ========  ============================================  ========================================

None of the four findings changed a port, the RTL or the locked bench.
Finding 22 changed the constraints and configurations, finding 23 the power
goals and finding 24 the top's flow.


Release 4.0
===========

The plan of release 4.0, which adds L4, the same RTL built at LANES = 4 on
a smaller outline, was reviewed with the released five-lane design, its
locked limits and its sign-off configurations. Two serious and three
moderate faults were found, and the plan was fixed for each. The review
recomputed the outline (about 46,700 to 51,400 um2, with strips of 16 um
north and south of the bank stacks), the pins on the top's north edge (414
pins in 40 um of a spine at least 110 um wide) and on the partition's pin
edge (428 pins in 41 um of 73 um), the latency (layer l at edge 12 + 2l),
the throughput of 62.5 M subcarriers/s, the weight-buffer and expansion
budgets at LANES = 4 and the power (about 28.2 mW a partition and 138.9 mW
for the block at the five-lane activity), and found them consistent. Power
goals taken at the five-lane activity would be loose, because the
workload's rate falls by 19% at C = 16, so L4's goals are scaled by that
rate. Its findings are numbered on from those of the release 3.0 review.
The bench is the locked bench, which reads LANES from the ID register.
Sign-off runs are named by their configuration, own checks by their make
target and CI steps by their name in the CI summary.

===  ==============================================  ========  ============================================  ========================================
No.  Failing case                                    Severity  Fix or reason for none                        Covered by
===  ==============================================  ========  ============================================  ========================================
25   The partition's floorplan took the five-lane    serious   The core size, macro places, pin list and     the floorplan check of the L4 partition
     core of 105.516 x 75.870 um from its settings             top outline are settings of each product      in CI (make check-floorplan-ulc_row
     in both products. At LANES = 4 that puts                  (flow/ulc_row/product/lanesN.tcl,             LANES=4); check-floorplan-final at both
     3,093 um2 of cells and taps and 409 um2 of                flow/ulc/product/lanesN.tcl), chosen by       L4 levels in make signoff; make
     weight buffers on 8,006 um2, 43.7% against                LANES. The five-lane values are unchanged.    signoff's comparison of the five-lane
     54 +- 2%, so the floorplan check fails, and               L4's partition is 93.312 x 73.170 um and its  final DEF sums (released.sha256, ulc_row
     the top keeps the outline of                              top 316.44 x 158.22 um, with release 1.3's    af517d50, ulc 071c996f); make
     335.88 x 167.94 um from the partition's                   pins moved onto that die in                   grades-check for L4's pin list
     abstract. With the core alone resized, the                constraints/ulc_l4_pins.txt, written by
     top's pin list still puts dl_out_* at x =                 scripts/pin_list.py --list (Integration
     335.838 um and the north pins at y = 167.898              Notes, section 2).
     um, outside a die of about 316 x 158 um.
                                                                                                             at release 4.0: the outline goals in S54 to
                                                                                                             S57 and the release runs of a230338 (S60,
                                                                                                             S63); make signoff at a230338
                                                                                                             at release 4.1: make signoff at 5f837ff
26   The own checks, the hand-off and the Interface  serious   Every item that depends on the product is     make own-checks LANES=4 in make signoff
     assume five lanes and the 1.1 GHz grade. The              chosen by LANES: the modes of flat timing     (flat-timing, gate-paths, bench-monitors
     gate-path check stops unless it finds exactly             (func and shift for L4, func, func_1100 and   and gate-mutants on
     five gated buffers. Flat timing and the                   shift for five lanes), the four gated         designs/ulc_row_l4.json and
     hand-off take func_1100 for every product, and            weight-buffer clocks that the gate-path       designs/ulc_l4.json,
     L4, repaired at 1.0 ns with a 10 ps margin,               check expects at L4, L4's descriptions for    power-table-ulc_row_l4,
     reads about -47 ps at 0.909 ns, so make                   the monitored bench and the gate mutants,     power-table-ulc_l4); L4's hand-off
     signoff fails. With that mode dropped from the            the power tables of ulc_row_l4 and ulc_l4,    constraints, func and shift only; the
     checks alone, the hand-off still writes an L4             and the hand-off constraints (func and shift  grade tables of the Interface, sections
     func_1100 SDC and the Interface still gives               for L4). The Interface states that L4 is a    1.1 and 12
     68.8 M/s at 1.1 GHz for LANES = 4, a grade                1.0 GHz part only (section 1.1).
     that no sign-off covers. The monitored bench
     and the gate mutants read the five-lane
     description and would pass L4 on the five-lane
     RTL.
                                                                                                             at release 4.0: make signoff at a230338,
                                                                                                             own checks of both products
27   CI ran coverage and mutants at LANES = 5 only.  moderate  CI runs L4's lock, design, bench, coverage    the CI steps signoff-row-l4 and
     LANES = 4 elaborates other logic (the                     and mutants at both levels, its partition     signoff-top-l4 (lock, design, bench,
     collector's held-sum block is not generated               flow through placement with the floorplan     coverage, mutants), place-row-l4,
     and mac_valid is constant in every lane), and             check and equivalence, the L4 top's           floorplan-row-l4, equiv-row-l4,
     the proofs that survivors 99 and 106 change no            synthesis and floorplan check, and early      synth-top-l4, floorplan-top-l4,
     output hold at LANES = 5 alone. A landing that            sign-off of both L4 levels. L4's survivors    early-row-l4 and early-top-l4; make
     drops L4 below its mutant bar would first be              get tests or proofs of their own at           formal for L4's survivors
     seen outside CI.                                          LANES = 4 in make formal.
                                                                                                             at release 4.0: CI on a230338 and on the
                                                                                                             commits after it
28   The plan allowed an RTL change for a reason     moderate  An RTL change made for L4 must leave the      make signoff's comparison of the
     found in L4's reports, but synthesis starts               LANES = 5 netlist and layouts as released.    five-lane final DEF sums
     again when any shared RTL file changes. A fix             One that moves them is a new five-lane        (released.sha256)
     in the collector re-synthesizes the five-lane             release with its own sign-off. Release 4.0
     product, and make signoff then fails its own              changes no RTL. Release 4.1 mends the top's
     DEF comparison unless the new netlist is byte             RTL, which moves both products' tops, and is
     for byte the released one.                                a release of both with its own sign-off.
                                                                                                             at release 4.0: make signoff at a230338
                                                                                                             (released.sha256, eight sums)
                                                                                                             at release 4.1: make signoff at 5f837ff
29   Both products hand off a macro ulc, a Liberty   moderate  Each product's views are a library of their   make handoff's check of every view
     cell ulc_row and modules ulc and ulc_row, with            own (build/handoff for five lanes,            against its own product's layout, with a
     different sizes, pins and contents (about                 build/handoff_l4 for L4) and are never        bad case that puts a five-lane view into
     316 x 158 um against 335.88 x 167.94 um at the            merged. The manifest names the product,       the L4 library
     top). Read into one library or merged into one            LANES, ID value and grades, and make handoff
     GDS, the cell read second replaces the first              fails if a view's outline, pin count or cell
     without notice, and LVS or timing then reads              area differs from its own product's layout
     the wrong product.                                        (Integration Notes, sections 1.1, 1.2).
                                                                                                             at release 4.0: make handoff and make
                                                                                                             handoff LANES=4 at a230338
                                                                                                             at release 4.1: make handoff and make
                                                                                                             handoff LANES=4 at 5f837ff
===  ==============================================  ========  ============================================  ========================================

None of the five findings changed a port, the RTL or the locked bench.
Finding 25 changed the flow's settings and the top's pin list, finding 26
the own checks, the hand-off's constraints and the Interface's grades,
finding 27 CI and the proofs of make formal, finding 28 the rule for RTL
changes, held by make signoff, and finding 29 the hand-off.
