==============================================
Run record: release 1.1, symmetric saturation
==============================================

1. Change
=========

From release 1.1 both halves of every layer sample saturate to
[-32767, 32767], so a rounded result of -32768 or below leaves as -32767
(Specification, section 1.4). Only bit 0 of each half changes, and only
when the 1.0 result is exactly 0x8000. The change was made as an ECO on the
routed 1.0 top, as make rebuilds it. rtl/, model/, tb/ and the 1.0 flow
scripts are unchanged; the RTL, model and bench changes are the patches
eco/symsat-rtl.patch, eco/symsat-model.patch and eco/symsat-bench.patch,
which make applies to a copy in build/ulc_symsat/src. The partitions are
the 1.0 layout.

The 1.0 databases still rebuild exactly. In the working build and in the
release checkout the final DEFs have the SHA-256 sums of the release 1.0
checkout:

.. code-block:: text

   build/ulc/final.def      ab2a1d93bf67b630658f36fffdec574c4fe12365ddb82ae310fae104b752a306
   build/ulc_row/final.def  895b03d26b7e773c1e5fcffe86459074ec482bf79beb8d29cecf131512976403

The GDS files carry the time they were written, so they are compared by
their DEF.

2. Patch and its goals
======================

The next state of lay_data bit 0 of each half becomes
D0 | (D15 & ~(D14 | ... | D1)), where Dk is the next-state net of bit k as
the 1.0 netlist has it. Every result at or below -32768 gives 0x8000 there,
since the register already holds the saturated value, so this is the whole
change. The design has no spare cells, so the change needs new cells and is
not metal-only.

The layer registers' next-state nets arrive 70 ps before the setup time at
SS (69.7 ps slack at bit 0 in 1.0). Three gate forms were timed in a trial
session on the 1.0 database with the gates at the register and no wire on
their nets:

=====================================================  =====  =========  ==========
Form                                                   Gates  RVT, ps    SLVT, ps
=====================================================  =====  =========  ==========
OR5, OR5, OR4, NOR3, AO21                              10     -75.3      -13.4
NOR3 x 4, NOR2, AND3 x 2, AO21                         14     -36.4      +4.0
NOR3 x 4, NOR2, NAND3 x 2, INV, OAI21 (the patch)      18     -17.2      +11.3
=====================================================  =====  =========  ==========

The NOR3's input load costs each next-state driver (an AO331x1) about
16 ps, and the non-inverting forms add a stage. The patch is the third
form in SLVT, 9 gates for each half, the fewest of these three that meet
setup. The goals of signoff/ulc_symsat.toml follow from it:

===============  =====  ===========================================================
Figure           Goal   Derivation
===============  =====  ===========================================================
cells_added      18     9 gates for I and 9 for Q; fill is not counted
cells_moved      0      every start cell is locked while the gates are legalized
nets_rerouted    50     16 next-state nets and 9 gate outputs, for I and for Q
===============  =====  ===========================================================

3. ECO stage
============

eco/symsat.tcl reads build/ulc/final.odb. It finds the 32 layer registers
by name, creates the gates and their nets, and moves bit 0's register to
the new net. Fill within 4 um of the two bit-0 registers is taken out, the
gates are legalized with every other cell locked, the fill that no gate
overlaps goes back with its name and place, and the filler step closes the
rest of each gap. The touched nets lose their wires and are routed by the
incremental global route and the detailed router. The stage then times the
result. It would stop on a setup miss at either corner or a hold slack
below the hold margin kept for timing across the hierarchy, since no repair
is scripted; none was needed. The 1.0 finish and views scripts write the
database, DEF, netlist, SPEF, abstract and Liberty, and the GDS is merged as
for 1.0.

The gates stand next to the layer registers at the south edge:

=========================  ======================  ===========  =========
Gate                       Cell                    x, um        y, um
=========================  ======================  ===========  =========
symsat_i_zero_1_3          NOR3x1_ASAP7_75t_SL     160.434      1.620
symsat_i_zero_4_6          NOR3x1_ASAP7_75t_SL     159.948      1.890
symsat_i_zero_7_9          NOR3x1_ASAP7_75t_SL     159.840      1.620
symsat_i_zero_10_12        NOR3x1_ASAP7_75t_SL     160.272      0.810
symsat_i_zero_13_14        NOR2x1_ASAP7_75t_SL     159.516      1.620
symsat_i_any_low           NAND3x1_ASAP7_75t_SL    159.678      0.810
symsat_i_any_high          NAND3x1_ASAP7_75t_SL    158.922      1.890
symsat_i_inverse_0         INVx1_ASAP7_75t_SL      158.976      1.080
symsat_i_data              OAI21x1_ASAP7_75t_SL    159.516      1.890
symsat_q_zero_1_3          NOR3x1_ASAP7_75t_SL     161.676      2.700
symsat_q_zero_4_6          NOR3x1_ASAP7_75t_SL     162.864      2.430
symsat_q_zero_7_9          NOR3x1_ASAP7_75t_SL     162.864      3.510
symsat_q_zero_10_12        NOR3x1_ASAP7_75t_SL     161.676      2.970
symsat_q_zero_13_14        NOR2x1_ASAP7_75t_SL     162.540      2.430
symsat_q_any_low           NAND3x1_ASAP7_75t_SL    162.270      2.700
symsat_q_any_high          NAND3x1_ASAP7_75t_SL    162.270      2.970
symsat_q_inverse_0         INVx1_ASAP7_75t_SL      162.702      3.510
symsat_q_data              OAI21x1_ASAP7_75t_SL    162.864      2.700
=========================  ======================  ===========  =========

Nineteen fill cells gave way and 16 new ones fill the gaps. The 50 nets
routed anew are the next-state nets of lay_data bits 0 to 15 and 16 to 31
(_04990_ to _05038_ and _05396_ to _05442_) and the 18 gate outputs. The
detailed router reported no violation and the stage took 5 s.

4. What failed on the way
=========================

- The first stage run found no layer register: the database's names carry
  escaped brackets (u_gain.lay_data\[0\]$_SDFF_PP0_). The query takes both
  spellings now, and the stage stops unless it finds 32.
- The first sign-off trial could not read the final netlist, since each new
  net had its gate's name and Verilog allows no cell and wire of one name.
  The nets are now named GATE_output.
- The same trial stopped the frozen check: the sign-off command's database
  reader is older than the layout tool's (schema 0.139 against 0.129), so
  [frozen] starts from the 1.0 final DEF.
- In that trial, power and drop stopped because the 1.0 bench fails on the
  ECO's netlist, as it must: the workload gives -32768 on layer 4.

.. code-block:: text

   ERROR LAYER_DATA FIRST_SYMBOL_AFTER_RESET at 2173.750 ns: subcarrier 1 layer 4:
         got 80018cfc, expected 80008cfc (of 1 gain choices, sum -64555589 -95440953)

The bench patch (test=saturation) and the new model fail in the same way
on the 1.0 RTL, every run with LAYER_DATA, for example
``got 7fff8000, expected 7fff8001``.

5. Timing before and after
==========================

The table below gives the worst slack of the top before the ECO (release
1.0, S09 and its make signoff) and after it (S14 and its make signoff). The
ECO stage's own figures are for the paths into lay_data bits 0 and 16.

=======================================  ==============  ==============
Figure                                   1.0             1.1
=======================================  ==============  ==============
Top sign-off, setup at SS                +42.0           +23.5
Top sign-off, hold at FF                 +8.3            +8.3
Flat timing, func, setup at SS           +19.9           +7.9
Flat timing, func, hold at FF            +7.8            +7.8
ECO stage, bit 0 / 16 setup at SS        +69.7 / +74.5   +7.9 / +14.8
ECO stage, bit 0 / 16 hold at FF         +72.3 / +72.5   +80.2 / +81.2
Flat clock skew, SS / FF                 23.5 / 16.7     23.5 / 16.7
Power, test=workload at TT (estimate)    209.9 mW        209.9 mW
IR drop, VDD / VSS (estimate)            0.71 / 0.52%    0.71 / 0.52%
=======================================  ==============  ==============

The worst setup paths of the top are now the two new ones, from the
multipliers' last stage into lay_data bit 0 and bit 16; samp_sos into
u_sequencer.prefetch_slot, the worst path of 1.0, follows at +42.4 ps. Flat
timing reads the new path 15.6 ps worse than the top's sign-off, as the
ECO stage does (+7.9 ps).

.. code-block:: text

   ulc, func, setup at SS (build/signoff/ulc_symsat/timing/func/SS/setup.rpt)
     +23.5  clk  u_gain.u_multiply_i.total[57]$_DFF_P_  u_gain.lay_data[0]$_SDFF_PP0_
     +25.0  clk  u_gain.u_multiply_q.total[57]$_DFF_P_  u_gain.lay_data[16]$_SDFF_PP0_
     +42.4  clk  samp_sos                               u_sequencer.prefetch_slot$_SDFFE_PP0P_
   flat, func, setup at SS (build/checks_symsat/ulc/flat_final/timing_func_slow_paths.rpt)
      +7.9  clk  u_gain.u_multiply_i.total[57]$_DFF_P_  u_gain.lay_data[0]$_SDFF_PP0_
     +14.8  clk  u_gain.u_multiply_q.total[57]$_DFF_P_  u_gain.lay_data[16]$_SDFF_PP0_

6. Release runs
===============

Release 1.1 is commit e623de9. It was cloned afresh into an empty build
folder, and the following ran in that checkout, in this order:

=====  ===========================================================  ================================
Run    Command                                                      Verdict
=====  ===========================================================  ================================
S12    make signoff THREADS=6 SIGNOFF_FLAGS=--record, ulc_row       SIGNOFF PASS, 28 checks
S13    the same make signoff, ulc (release 1.0 top)                 SIGNOFF PASS, 29 checks
S14    the same make signoff, ulc_symsat (the ECO)                  SIGNOFF PASS, 30 checks
--     the same make signoff, own checks on 1.0 and on the ECO      both: all passed
S15    signoff run signoff/ulc_row.toml --release                   SIGNOFF PASS, 29 checks
S16    signoff run signoff/ulc_symsat.toml --release, alone         SIGNOFF PASS, 31 checks
--     make handoff                                                 passed, 21 files
=====  ===========================================================  ================================

The first attempt at S16 ran beside S15 and failed: S15 empties
build/signoff/ulc_row as it starts, so the top's run found no run of the
partition on its GDS and no partition power. S16 was then run alone, after
S15, as make signoff orders the runs:

.. code-block:: text

   FAIL  levels   fail ulc_row: no run of its own has judged this GDS
   FAIL  record   fail power_mw: 26.079, recorded as 209.87 (within 4.2)

S16, run alone in 10.8 minutes with 14 cores, passed every check, and its
record check compared 18 figures with runs/signoff.csv and passed. S15
took 18.4 minutes. make signoff took 51.9 minutes from RTL to the last own
check. The record
that S12 to S14 wrote equals the committed runs/signoff.csv, which came
from a rehearsal of the three sign-off runs in the working build. The
frozen check and the goals of S14:

.. code-block:: text

   frozen  ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   goals   cells_added 18 (at most 18), cells_moved 0 (at most 0), nets_rerouted 50 (at most 50)
   S12  SIGNOFF PASS ulc_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   S13  SIGNOFF PASS ulc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   S14  SIGNOFF PASS ulc_symsat: 30 passed; not applicable: antenna, rebuilt, faults, record
        own-checks: all passed
        own-checks-symsat: all passed
        signoff: every level passed

The final DEFs of the release checkout: ulc and ulc_row have the 1.0
checksums of section 1, and the ECO's equals that of the working build
(be0df3151bbc39d61b1e9c41c562944e8bd50f60638c4faf571197c55597eeeb). The
mutant check of S14, on the patched RTL, caught 30 of 30 and 19 of 20 in
control logic (the same figures as the trial run on the patched copy);
its survivor is 96, which the monitored runs catch (run
record of the broadcast and weight-write monitors). The bench of S14 has 12
runs, test=saturation among them, and all passed.

CI (.ci/run with an empty HOME, in a fresh clone of e623de9, beside the
release run) passed its 17 steps in 18 minutes.

7. Not done or not checked
==========================

- The new path into lay_data bit 0 has +7.9 ps of setup slack in flat timing
  at SS, the thinnest in the block. No repair was run, since nothing
  missed.
- The gate forms were compared in a trial session without wires on the new
  nets; only the chosen form was routed.
- The 1.1 bench was not run with the interface monitors of the run record
  of the broadcast and weight-write monitors; the ECO changes neither
  interface.
- Timing through the SRAMs rests on their typical-only models, as in 1.0.
- After the release, the settings that signoff/ulc.toml and
  signoff/ulc_symsat.toml share were moved into signoff/ulc_top.toml. Lock,
  design, structure, crossings, macros, slack, constrained and exceptions
  were run again on both configurations and passed with the same item
  counts; the other checks were not run again.
