# Phlogopite-ULC

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. It
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers, with weights expanded on the fly from horizontal, vertical and
polarization factors. It is built on ASAP7 at 1.0 GHz as a top `ulc` with one
partition `ulc_row` placed four times, 5 MAC lanes per partition and 28 SRAMs.

<img src="runs/ulc.png" width="450" alt="Routed top: four partitions at the corners, the factor banks and the top's logic in the spine, the downlink channel across the middle">

The picture is the routed top of release 1.0 (run S09), made by `make
pictures`: partitions and SRAMs outlined, the top's registers coloured by
unit, M7 drawn. The 18 gates that release 1.1 adds at the south edge are too
small to show at this scale. runs/ulc_row.png shows the partition.

## Status

Release 1.2 is made from this commit. It adds clusters of spare cells to
both levels (Specification, section 12), 390 in each partition and 230 in
the top, by scripted ECO stages on the routed 1.0 partition and the routed
1.1 top; no start cell moved and no start net was rerouted. A rehearsal in
the working build gave SIGNOFF PASS for signoff/ulc_row_spare.toml and
signoff/ulc_spare.toml and wrote their rows of runs/signoff.csv, and every
own check passed on the 1.2 layouts. The release runs from a clean
checkout, and the README's figures for 1.2, follow in the commits after
this one. Until then the figures below are those of release 1.1.

Release 1.1 is commit e623de9. It makes both halves of every layer sample
saturate to [-32767, 32767] (Specification, section 1.4), by an ECO on the
routed 1.0 top: 18 gates beside the layer registers, no cell moved, the
partitions unchanged. `make signoff` on a clean clone of it rebuilt both
1.0 levels from RTL to GDS and the ECO on the top, and the sign-off command
gave SIGNOFF PASS for ulc_row (S12), the 1.0 top ulc (S13) and the ECO's
configuration ulc_symsat (S14). Every one of the project's own checks
passed in the same run, on the 1.0 layouts and on the ECO's. `signoff run
--release` passed for ulc_row (S15) and ulc_symsat (S16). signoff/pending
and tb/pending are empty. The run record "release 1.1, symmetric
saturation" gives the patch, its goals, the runs and what failed on the
way. The commits after the release add its records and move the top's
sign-off settings that both configurations share into
signoff/ulc_top.toml; the checks that read those settings were run again on
both configurations and passed with the release's item counts, and the full
sign-off was not repeated.

Release 1.0 is commit d731e9d, signed off in S08 to S11 (run record
"closure and release 1.0"). make still rebuilds its databases exactly: the
final DEFs of both levels have the 1.0 checksums. Releases are named by
commit.

Closed for release 1.1: the saturation ECO, its sign-off configuration
signoff/ulc_symsat.toml with a [frozen] table against the 1.0 top, and its
own checks; monitors of the factor broadcast into each partition and of
every weight-buffer write (Specification, section 4.8), which catch the
former mutant survivors 96, 19 and 108 (run record of the broadcast and
weight-write monitors).

Open, outside any check's verdict:

- The sign-off command's bench may not bind to the design's modules, so
  its own bench and mutant runs go without the monitors, and its mutant
  check (which passes) still lists 96 at the top and 19, 99, 105 and 108 in
  the partition. With the monitors (make monitor-mutants, M03) only 99 and
  105 survive, both proved to change no output (make formal).
- The new path into lay_data bit 0 has +7.9 ps of setup slack in flat
  timing at SS, the thinnest in the block. Hold at the samp_data port
  registers is thin too: +8.3 ps in the top's sign-off and +7.8 ps flat, at
  FF.
- Timing and power through the SRAMs rest on their typical-only models and
  are estimates.
- The partition's DRC runs on the sign-off command's sampled windows; the
  weight-buffer columns were checked on clips as well.

## RTL freeze

The RTL is frozen at commit ff82f9c: the bench passes every run, coverage is
100% of lines and branches, both levels' mutant checks pass, and both levels
route clean at 1.0 GHz. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message, and in
doc/design_review.rst when it touches the architecture.

## Targets and measured results

Figures name their run in the run table (runs/runs.rst). S12 to S16 were
made from the release 1.1 commit in one clean checkout; "top" is the top
with the ECO (ulc_symsat), "make signoff" rows are the project's own checks
in the same run. Figures that rest on the SRAMs' typical-only timing models
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz, slack >= 0 | ulc_row +27.9 ps, top +23.5 ps, flat +7.9 ps | S12, S14, make signoff |
| Hold at FF | >= 0 | ulc_row +13.3 ps, top +8.3 ps, flat +7.8 ps | S12, S14, make signoff |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 cycles | S14 bench |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 76.92 M/s | S14 bench |
| Layer sample range (release 1.1) | [-32767, 32767] | test=saturation and every other run pass | S14 bench |
| Placed instances | about 120,000 | 122,558 at first placement; 127,034 routed (taps, fill and decaps apart) | R02, R03; S12, S14 |
| SRAMs | 24 planned, 28 at LANES = 5 | 28 | S14 |
| Outline | 2:1 (1.99 to 2.01), at most 56,800 um2 | 335.88 x 167.94 um, 2.000, 56,408 um2 | S14 goals |
| Partition outline | at most 8,450 um2 | 8,402 um2 | S12 goals |
| Partition utilization | 54% | 53.92% at the floorplan, 57.85% routed | make signoff (check-floorplan-final-ulc_row) |
| Plain channels | <= 12 um | 11.874 um widest | make signoff (check-floorplan-final-ulc, on the ECO's layout) |
| Routing layers | partition M1-M6, top M1-M7 | as required | S12, S14 routing; check-floorplan-final |
| SLVT share | <= 28% of cells | ulc_row 11.4%, top 4.4% | make signoff (check-slvt) |
| Clock insertion, flat | <= 595 ps | 329.7 ps at SS, 212.0 ps at FF | make signoff (flat-clock, on the ECO's layout) |
| Clock skew, flat | <= 100 ps | 23.5 ps at SS, 16.7 ps at FF | make signoff (flat-clock, on the ECO's layout) |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | ulc_row 0.26% / 0.25%, top 0.71% / 0.52% (VDD / VSS), estimates | S12, S14 |
| Power, test=workload at TT | none | 209.9 mW (estimate) | S14 |
| Rule report: trunk below M5, unpadded cells, reserved M7 wire | 0, 0, 0 | ulc_row 0, 0, 0; top 0, 0, 0 | make signoff (rule-report) |
| ECO: cells added, moved, nets rerouted | 18, 0, 50 (derived in the run record) | 18, 0, 50; frozen ports, pins, pin order, outline, clock tree and placement unchanged | S14 goals and frozen |
| Sign-off command | SIGNOFF PASS at every configuration, --release passing | ulc_row, ulc and ulc_symsat PASS; ulc_row and ulc_symsat pass --release | S12 to S16 |

The top's sign-off times each partition by its Liberty view, an abstract;
flat timing times the partitions whole. The timing of paths through the
SRAMs rests on their typical-only Liberty (derated 10%), and power and IR
drop on the SRAMs' stated power, so those figures are estimates. Release
1.0's figures (S08 to S11) differ only in the top's setup slack, +42.0 ps
(S09) and +19.9 ps flat.

## Building

The tools that the project needs are the sign-off command `signoff`, which
is the project's sign-off, and the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, which also says which tool
runs each step. ASAP7 is read from the installed flow's platform folder.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command (run by .ci/run): model tests, sign-off of lock, design, bench and mutants at both levels, the bench with the interface monitors, the release 1.1 patched copy with its model tests and its lock, design and bench, the partition flow to placement with its floorplan check and equivalence, the bad cases of the own checks and of the hand-off SDC check, synthesis of the top, early sign-off of both levels |
| `make signoff` | both 1.0 levels from RTL to GDS and the top's release 1.1 ECO, the sign-off command on ulc_row, ulc and ulc_symsat, then every own check on the 1.0 layouts and on the ECO's; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv from the same run |
| `signoff run signoff/ulc_row.toml --release`, then `signoff/ulc_symsat.toml` | the release bars of release 1.1, after make signoff |
| `make finish-ulc_row`, `make finish-ulc` | one 1.0 level from synthesis to GDS and its views (stages redo only on changed content); the top's flow runs flat timing after CTS and after its ECO round |
| `make finish-ulc_symsat` | the release 1.1 ECO: the patched copy of the sources (`make symsat-source`, eco/*.patch), its synthesis as the equivalence reference, and the scripted stage eco/symsat.tcl on the routed 1.0 top, then the 1.0 finish and views |
| `make own-checks`, `make own-checks-symsat` | the project's own checks beside the sign-off command (signoff/own_checks.mk), each with a bad case; the second runs the top's checks on the ECO's layout |
| `make bench-monitors`, `make monitor-mutants` | the sign-off command's bench and mutant checks at both levels with the broadcast and weight-write monitors bound |
| `make handoff` | the release 1.1 hand-off views in build/handoff/, the partition's from 1.0 and the top's from the ECO, with a manifest (doc/integration.rst) |
| `make formal` | proofs that mutant survivors 99 and 105 change no output (formal/, not in CI) |
| `make pictures` | the layout pictures in runs/ |

A full `make signoff` from a clean checkout takes about 52 minutes on 15
cores at the pinned 6 threads, and each release run about 19 minutes. The
top's release run reads the partition's last run, so the partition's must
finish first.

build/ holds every built file and is never committed.

## Documents

- doc/specification.rst: function, schedule, floorplan, clocking, power and the derived sizes
- doc/interface.rst: everything seen at the ports and registers
- doc/design_review.rst: the review table and the test or run that covers each finding
- doc/integration.rst: hand-off views and what a chip integrator needs
- runs/: the run table and a record of each run that decided something
