===============================================
Run record: broadcast and weight-write monitors
===============================================

1. Cause
========

Three mutant survivors of release 1.0 changed nothing at the block's ports
in any bench run: the top's 96 (u_factor_store.data_valid_q inverted) and
the partition's 19 (u_expansion.weight_valid stuck at 1) and 108
(operand_valid reset value stuck at 1). Their proofs of equivalence at the
outputs did not finish (19, 108) or were never written (96). Both the factor
broadcast into each partition (``fbc_*``) and each lane's weight-buffer write
port are interfaces of the design with rules of their own, and the bench
checked neither.

2. Fix
======

The specification (section 4.8) now gives the rules of both interfaces:
which word is due at which edge, the half bit, what an abandoned expansion
and a reset still send, idle and hold, and for the write port the address,
data and edge of every weight, once per expansion. Two monitors check them
at the failing edge, ulc_fbc_monitor bound to every ulc_row and
ulc_weight_write_monitor bound to every fakeregfile_32x46. The bench posts
each expansion and its factor words to the bench package, from which the
monitors take the expected traffic.

The sign-off command refuses a bench that binds to a module of the design,
even to its ports:

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design:
        tb/ulc_monitor_bind.sv:6 bind ulc_row, tb/ulc_monitor_bind.sv:19 bind fakeregfile_32x46

So design.json and designs/ulc_row.json keep the monitors out, and the
sign-off runs check only the ports, as before. scripts/monitored_design.py
writes a copy of each description with the monitors bound and +monitors on
every run, and the sign-off command's own bench and mutant checks run on
that copy (signoff/NAME.toml takes the description as the variable
design_file). make bench-monitors runs every bench run so at both levels
(in make signoff and in CI), and make monitor-mutants runs the mutant check
so. With +monitors the bench fails unless 4 broadcast and 4 x LANES write
monitors are in place and each checked traffic.

make monitors-bad drives both monitors around the expansion unit's RTL with
traffic that includes an abandoned expansion, a reset in mid-expansion and
a change of half, which must pass, and with 13 faults, each of which must
fail with its own message (FBC_VALID, FBC_MISSING, FBC_ORDER, FBC_HALF,
FBC_DATA, FBC_HOLD, WRITE_ADDRESS, WRITE_DATA, WRITE_MISSING and
WRITE_UNEXPECTED). It runs in own-checks-bad and so in CI.

3. Runs
=======

M03 is make monitor-mutants on commit 8aba333, default draw. The mutants
that survived before are caught in test=reset_dl:

.. code-block:: text

   ulc 96:      ERROR FBC_VALID at 1168.750 ns: row 0: fbc_valid 1 at edge 1168 with no word due (fbc_index 15)
   ulc_row 19:  ERROR WRITE_UNEXPECTED at 3.750 ns: row 0 lane 3: wen_in 1 at edge 3 to address 28 with no weight due
   ulc_row 108: ERROR WRITE_UNEXPECTED at 55.750 ns: row 0 lane 4: wen_in 1 at edge 55 to address 20 with no weight due

The table below compares the mutant checks of the plain bench (S08, S09)
with the monitored runs of M03.

=======  ====================  ====================  ==========================
Level    All, caught of 30     Control, of 20        Survivors
=======  ====================  ====================  ==========================
ulc      30 / 30               19 / 20 -> 20 / 20    96 -> none
ulc_row  29 / 30 -> 30 / 30    17 / 20 -> 18 / 20    19, 99, 105, 108 -> 99, 105
=======  ====================  ====================  ==========================

99 and 105 remain. Both are proved to change no output from a legal start
(make formal, run record of the mutant survivors, section 4), and neither
changes the broadcast or a weight write, so they stand as equivalent. The
unfinished proofs of 19 and 108 no longer serve and were removed with their
rows in signoff/pending. 19 writes the weight buffers during reset and 108
makes a stray write right after it, both overwritten before any read, which
is why no output showed them.

make bench-monitors passed at both levels on the same commit (ulc_row 14,
ulc 16 items, about 4.6 minutes together). The monitored bench also passed
the sign-off command's gate simulation of both levels' netlists in a trial
run made before the monitors' last change, a renamed variable; it was not
run again.

4. Not covered
==============

- The sign-off command's own mutant check, which counts for the release,
  still reports 96 at the top and 19, 99, 105 and 108 in the partition as
  survivors, since its bench runs without the monitors. Its bars pass with
  them.
- The half rule is checked against the ``seq_*`` pins, not against a model of
  the half bit of its own.
- No bad case aims at the s' + 3 edge of the abandon rule or the e + 3
  edge of a V/P word.
- The release 1.1 bench (eco/) is not run with the monitors, because the
  ECO changes neither the broadcast nor the partitions.
