=================================================
Run record: release 2.0, power recovery
=================================================

.. sectnum::
   :suffix: .

Change
======

Release 1.3 signs off at 209.9 mW on test=workload at TT (S22). 202.4 mW
of it is in macros, and each partition draws 45.95 mW (S21). In the
partition's power report 26.9 mW of the 45.95 mW is internal power of its
five fakeregfile_32x46, whose rclk and wclk both take the free-running clk
at 1.345 pJ an edge on each pin, while wen_in is high in 2.06 % of the
workload's cycles.

Release 2.0 gates each weight buffer's write clock on a new full mask set.
Function, ports, clocks, modes, locked limits, outline and floorplan are
those of release 1.3. Since every layer changes:

- the release 1.1 saturation and the release 1.3 OPTIONS register are
  written into rtl/ and model/ (they were ECO patches), FULL_RANGE an
  ordinary register of u_reg_file with the register file's reset, on a scan
  chain;
- the spare clusters of release 1.2 are placed by the flow, by the same
  rules;
- the release 1.3 bench is the bench of release 2.0.

rclk stays on clk with ren_in at 1: the read of entry {half, 0} is clocked
at the edge that registers seq_start, before any partition flip-flop knows
of the start, so a read gate would lose layer 0 of every subcarrier (design
review, finding 18).

Power goals, derived before the first run
=========================================

The goals were written into signoff/ulc_row.toml and signoff/ulc.toml
(commit a76631b) before the first 2.0 layout was signed off. [power] is
unchanged, so the stated SRAM powers (1.0, 1.5 and 2.5 mW) stay in the
figures.

Partition. In release 1.3 each clock pin of a buffer draws 1.345 pJ on
each of its two edges a cycle: 5 buffers x 2 pins x 2 edges x 1.345 pJ x
1 GHz = 26.9 mW, as reported. With the write clock gated, wclk toggles only
in the cycles with wen_in at 1:

.. code-block:: text

   saving    = 5 x 2 x 1.345 pJ x 1 GHz x (1 - 0.0206)  = 13.2 mW
   expected  = 45.95 - 13.2                             = 32.8 mW
   goal      = power_mw at most 33.5 mW

The goal needs at least 12.45 mW of the 13.2 mW: one buffer left ungated
(2.63 mW) misses it.

Top. The partitions enter at their own run's figure:

.. code-block:: text

   expected  = 4 x 32.8 (partitions) + 18.6 (factor banks) + 7.4 (top logic)
             = 157 mW
   goal      = power_mw at most 160 mW

These figures are estimates: the SRAM models are typical-only.
