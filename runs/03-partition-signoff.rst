=====================================
Run record: first sign-off of ulc_row
=====================================

1. Run
======

S01 is the first whole sign-off run of the partition, on the layout of R04
(commit c2259a1 with the configuration of commit 3f24788). It took 16.5
minutes.

2. Result
=========

25 checks passed, among them bench, coverage, mutants, gatesim, equiv, rtl,
crossings, slack (36 items, both modes, SS and FF), clocks, electrical,
routing, drc and lvs. Three failed:

.. code-block:: text

   FAIL  sdc   fail input_delay/shift: fbc_data[0], ... no [[timing.port]] gives input_ns
   FAIL  ir    fail drop/VDD: 2.8771 % (at most 0.5), 20.1 mV at g_lane[3].u_weights.u_regfile
               fail drop/VSS: 3.019 % (at most 0.5), 21.1 mV at g_lane[4].u_weights.u_regfile
   ERROR record  runs/signoff.csv has no row for ulc_row

Figures: setup slack +26.1 ps, hold slack +14.3 ps, power 45.9 mW at the
workload, 23,727 synthesized cells, die 8,402 um2.

3. Diagnosis and fixes
======================

* sdc: the partition's configuration gave its port budgets in func only, and
  none to the scan ports in func. The entries now cover both modes, with the
  scan ports at the functional budgets in func.
* ir: the average drop is 0.45 mV, but the weight buffers drop 20 mV. Their
  supply is M4 bars joined only where a core M5 strap happens to cross them,
  and the specification leaves the partition 0.5% of the rail (3.5 mV at the
  typical corner). The grid over the weight buffers is being redesigned.
* record: a clean run is recorded once the other items pass.
