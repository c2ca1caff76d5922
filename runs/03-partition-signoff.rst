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
  typical corner).
* record: a clean run is recorded once the other items pass.

4. Grid redesign (R06)
======================

The check draws each weight buffer's current at the centres of its 11 M4
bars per net, 6.5 mW a buffer (its own Liberty power plus the 1.0 mW of the
specification). The east-column buffers met the grid through one 0.12 um M5
strap, 1.4 um from the bar centres, joined by two-cut vias. The grid now has
M5 strap pairs every 1.2 um over each buffer at 0.216 um, the one width that
takes the kit's wide V4 via, with no halo so that abutting buffers keep every
bar joined; M6 straps at 3.2 um instead of 6.4 um, which doubles the
supply pins to 24 a net; and an extra M5 pair at each keep-out edge, where
the buffers' leaf clock buffers sat at the end of 3 um of M1 rail.

=================================  ===================  ===================
Figure                             S01 (c2259a1)        R06
=================================  ===================  ===================
IR drop VDD                        2.877%, 20.1 mV      0.227%, 1.59 mV
IR drop VSS                        3.019%, 21.1 mV      0.211%, 1.48 mV
Average drop                       0.45 mV              0.22 mV
Setup slack SS                     +26.1 ps             +27.2 ps
Hold slack FF                      +14.3 ps             +13.5 ps
Router and sign-off routing        0 violations         0 violations
=================================  ===================  ===================

Routing, drc, lvs, grid and slack pass again with --only on R06. The sampled
DRC windows did not fall on the west buffer column in two draws; the deck was
run separately on clipped windows around both columns with no judged rule.

5. Sign-off pass (S02)
======================

On the layout of R06 the whole run passes: 28 checks passed and 6 had nothing
to judge (frozen, antenna, rebuilt, levels, goals, faults). The figures were
recorded in runs/signoff.csv by `signoff run signoff/ulc_row.toml --record`,
and the pending list is empty. Its verdict lines are in
runs/S02-ulc_row-signoff.txt.

.. code-block:: text

   PASS  ir           (VDD 0.227 %, VSS 0.211 %, at most 0.5)
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ulc_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The rtl check proves 10,728 of 11,966 compare points and rests the other
1,238 (partial products of the lane multipliers) on 20,000 random cycles.
Four mutants survive, all in logic whose change no output shows from a legal
start: a weight write repeated with the same address and data, a lane that
keeps issuing while idle (its accumulator is reloaded by the first MAC of the
next layer), and two reset branches whose registers are rewritten before
they are read.
