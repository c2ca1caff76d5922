# Phlogopite-ULC

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. It
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers, with weights expanded on the fly from horizontal, vertical and
polarization factors. It is built on ASAP7 at 1.0 GHz as a top `ulc` with one
partition `ulc_row` placed four times, 5 MAC lanes per partition and 28 SRAMs.

<img src="runs/ulc_spare.png" width="450" alt="Routed top of release 1.2: four partitions at the corners, the factor banks and the top's logic in the spine, the downlink channel across the middle, spare clusters as black squares">

The picture is the routed top of release 1.2 (run S18), made by `make
pictures`: partitions and SRAMs outlined, the top's registers coloured by
unit, M7 drawn, and each spare-cell cluster as a black square. The 18 gates
that release 1.1 adds at the south edge are too small to show at this
scale. runs/ulc_row_spare.png shows the partition with its clusters, and
runs/ulc.png and runs/ulc_row.png the 1.0 layouts.

## Status

Release 1.3 adds the register OPTIONS at address 0x06, whose bit 0,
FULL_RANGE, restores the [-32768, 32767] range of release 1.0 to the layer
samples, built in metal alone from 16 of the top's release 1.2 spare cells
on the routed 1.2 top (Interface, sections 4, 5.2 and 8; Specification,
sections 1.5 and 12.4 to 12.6). `make signoff` now builds and signs off the
1.2 partition and the 1.3 top (signoff/ulc_fullrange.toml); in the working
build it passed with SIGNOFF PASS at both and every own check on the 1.3
top. The release runs from a clean checkout, and this page's figures for
1.3, follow in the run record "release 1.3, OPTIONS.FULL_RANGE in metal".
Until then the status and figures below are those of release 1.2.

Release 1.2 is commit ffd8aba. It adds clusters of spare cells to both
levels (Specification, section 12), so that the next fix can be made in
metal alone: 39 clusters (390 cells) in each partition and 23 clusters (230
cells) in the top, 1,790 in the block, by scripted ECO stages on the routed
1.0 partition and the routed 1.1 top. No start cell moved and no start net
was rerouted. `make signoff` on a clean clone of it rebuilt 1.0, 1.1 and
1.2 from RTL to GDS, and the sign-off command gave SIGNOFF PASS for
ulc_row_spare (S17) and ulc_spare (S18); every one of the project's own
checks passed on the 1.2 layouts in the same run. `signoff run --release`
passed for ulc_row_spare (S19) and ulc_spare (S20), and make handoff built
the 1.2 views. signoff/pending and tb/pending are empty. The run record
"release 1.2, spare-cell clusters" gives the clusters' derivation, the
goals, the runs, the comparison of the two timers on the lay_data bit 0
path, and what failed on the way. The commits after the release add the
records and a DRC check on clips of every spare cluster (make
spare-clips-ulc_row, spare-clips-ulc), run on the release's layouts.

Release 1.1 is commit e623de9 (symmetric saturation of the layer samples,
an ECO on the routed 1.0 top, S12 to S16), and release 1.0 is commit
d731e9d (S08 to S11). make still rebuilds their databases exactly: the
final DEFs have the checksums of their releases. Their configurations
(signoff/ulc_row.toml, ulc.toml, ulc_symsat.toml) run by name; after the
shared settings moved for 1.2, all three were run in full on those
layouts and passed (run record of release 1.2, section 1). Releases are
named by commit.

Closed for release 1.2: the spare clusters at both levels with their spare
maps, the 1.2 sign-off configurations with [frozen] tables against the
layouts they modify, the shared ECO rules (make runs without warnings), the
named list of flat timing's unconstrained endpoints, and the timer
comparison of the lay_data bit 0 path (+23.5 ps in sign-off is the figure
of record; the flow's +7.9 ps comes from its own extraction and
joint-input model).

Open, outside any check's verdict:

- The sign-off command's bench may not bind to the design's modules, so
  its own bench and mutant runs go without the monitors, and its mutant
  check (which passes) still lists 96 at the top and 19, 99, 105 and 108 in
  the partition. With the monitors (make monitor-mutants, M03) only 99 and
  105 survive, both proved to change no output (make formal).
- The lay_data bit 0 path reads +7.9 ps of setup slack in flat timing at
  SS, the thinnest in the block by the flow's timer. Hold at the samp_data
  port registers is thin too: +8.3 ps in the top's sign-off and +7.9 ps
  flat, at FF.
- The spare flip-flops are outside the scan chains, so a register built
  from one later is not covered by scan.
- Timing and power through the SRAMs rest on their typical-only models and
  are estimates.
- The sign-off command's DRC reads sampled windows; the spare clusters and
  the weight-buffer columns were checked on clips as well. The new markers
  on the clips are the spare masters' own, four line ends in a rule that
  the start clips break too, and one waived stack of eleven GATE.S.1
  markers at a top-row abutment that the 1.0 layout also has (run record,
  section 7).

## RTL freeze

The RTL is frozen at commit ff82f9c: the bench passes every run, coverage is
100% of lines and branches, both levels' mutant checks pass, and both levels
route clean at 1.0 GHz. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message, and in
doc/design_review.rst when it touches the architecture.

## Targets and measured results

Figures name their run in the run table (runs/runs.rst). S17 to S20 were
made from the release 1.2 commit in one clean checkout; "partition" is
ulc_row_spare and "top" ulc_spare, and "make signoff" rows are the
project's own checks in the same run. Figures that rest on the SRAMs'
typical-only timing models are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz, slack >= 0 | partition +27.7 ps, top +23.5 ps, flat +7.9 ps | S17, S18, make signoff |
| Hold at FF | >= 0 | partition +13.3 ps, top +8.3 ps, flat +7.9 ps | S17, S18, make signoff |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 cycles | S18 bench |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 76.92 M/s | S18 bench |
| Layer sample range (since 1.1) | [-32767, 32767] | test=saturation and every other run pass | S18 bench |
| Placed instances | about 120,000 | 122,558 at first placement; 127,034 routed (taps, fill, decaps and spares apart), and 1,790 spare cells | R02, R03; S12, S14; S17, S18 |
| Spare cells (release 1.2) | 1 to 2% of each level's cells, a cluster near every register | partition 1.42%, farthest register 12.6 um (limit 16); top 1.36%, 20.4 um (limit 28) | make signoff (spare-map) |
| SRAMs | 24 planned, 28 at LANES = 5 | 28 | S18 |
| Outline | 2:1 (1.99 to 2.01), at most 56,800 um2 | 335.88 x 167.94 um, 2.000, 56,408 um2 | S18 goals |
| Partition outline | at most 8,450 um2 | 8,402 um2 | S17 goals |
| Partition utilization | 54% | 53.92% at the floorplan, 58.42% routed with the spares | make signoff (check-floorplan-final-ulc_row) |
| Plain channels | <= 12 um | 11.874 um widest | make signoff (check-floorplan-final-ulc) |
| Routing layers | partition M1-M6, top M1-M7 | as required | S17, S18 routing; check-floorplan-final |
| SLVT share | <= 28% of cells | partition 12.6%, top 5.7% | make signoff (check-slvt) |
| Clock insertion, flat | <= 595 ps | 329.7 ps at SS, 212.0 ps at FF | make signoff (flat-clock) |
| Clock skew, flat | <= 100 ps | 23.5 ps at SS, 16.7 ps at FF | make signoff (flat-clock) |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 0.26% / 0.25%, top 0.71% / 0.52% (VDD / VSS), estimates | S17, S18 |
| Power, test=workload at TT | none | 209.9 mW (estimate) | S18 |
| Rule report: trunk below M5, unpadded cells, reserved M7 wire | 0, 0, 0 | partition 0, 0, 0; top 0, 0, 0 | make signoff (rule-report) |
| ECO: cells added, moved, nets rerouted | partition 390, 0, 39; top 230, 0, 23 (derived in the run record) | the same; frozen ports, pins, pin order, outline, clock tree (spare flip-flops excepted) and placement unchanged | S17, S18 goals and frozen |
| Sign-off command | SIGNOFF PASS at every configuration, --release passing | ulc_row_spare and ulc_spare PASS and pass --release | S17 to S20 |

The top's sign-off times each partition by its Liberty view, an abstract;
flat timing times the partitions whole. The timing of paths through the
SRAMs rests on their typical-only Liberty (derated 10%), and power and IR
drop on the SRAMs' stated power, so those figures are estimates. The
figures of release 1.1 (S12 to S16) differ only in the partition's setup
slack (+27.9 ps), flat hold (+7.8 ps), the partition's routed utilization
(57.85%) and the SLVT shares (11.4% and 4.4%); release 1.0 (S08 to S11)
also had the top's setup at +42.0 ps and flat setup at +19.9 ps.

## Building

The tools that the project needs are the sign-off command `signoff`, which
is the project's sign-off, and the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, which also says which tool
runs each step. ASAP7 is read from the installed flow's platform folder.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command (run by .ci/run): model tests, sign-off of lock, design, bench and mutants at both levels, the bench with the interface monitors, the release 1.1 patched copy with its model tests and its lock, design and bench, the lock and design of the release 1.2 configurations, the partition flow to placement with its floorplan check and equivalence, the bad cases of the own checks and of the hand-off SDC check, synthesis of the top, early sign-off of both levels |
| `make signoff` | both 1.0 levels from RTL to GDS, the top's release 1.1 ECO and both release 1.2 ECOs, the sign-off command on ulc_row_spare and ulc_spare, then the own checks' bad cases, the monitored bench, the placed partition's equivalence and every own check on the 1.2 layouts; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv from the same run |
| `signoff run signoff/ulc_row_spare.toml --release`, then `signoff/ulc_spare.toml` | the release bars of release 1.2, after make signoff; the 1.0 and 1.1 configurations run by name |
| `make finish-ulc_row`, `make finish-ulc` | one 1.0 level from synthesis to GDS and its views (stages redo only on changed content); the top's flow runs flat timing after CTS and after its ECO round |
| `make finish-ulc_symsat` | the release 1.1 ECO: the patched copy of the sources (`make symsat-source`, eco/*.patch), its synthesis as the equivalence reference, and the scripted stage eco/symsat.tcl on the routed 1.0 top, then the 1.0 finish and views |
| `make finish-ulc_row_spare`, `make finish-ulc_spare` | the release 1.2 ECOs: eco/spares.tcl on the routed 1.0 partition and on the routed 1.1 top (with the 1.2 partition's views), then each level's finish and views |
| `make spare-map-ulc_row`, `make spare-clips-ulc_row` (and `-ulc`) | the spare map of a 1.2 layout, and the DRC deck on clips of every spare cluster against the start layout |
| `make own-checks`, `make own-checks-symsat`, `make own-checks-spare` | the project's own checks beside the sign-off command (signoff/own_checks.mk), each with a bad case, on the 1.0 layouts, the 1.1 top and the 1.2 layouts |
| `make bench-monitors`, `make monitor-mutants` | the sign-off command's bench and mutant checks at both levels with the broadcast and weight-write monitors bound |
| `make handoff` | the release 1.2 hand-off views of both levels in build/handoff/, with a manifest (doc/integration.rst) |
| `make formal` | proofs that mutant survivors 99 and 105 change no output (formal/, not in CI) |
| `make pictures` | the layout pictures in runs/ |

A full `make signoff` from a clean checkout takes about 37 minutes on 15
cores at the pinned 6 threads, and each release run about 12 to 19 minutes. The
top's release run reads the partition's last run, so the partition's must
finish first.

build/ holds every built file and is never committed.

## Documents

- doc/specification.rst: function, schedule, floorplan, clocking, power and the derived sizes
- doc/interface.rst: everything seen at the ports and registers
- doc/design_review.rst: the review table and the test or run that covers each finding
- doc/integration.rst: hand-off views and what a chip integrator needs
- runs/: the run table and a record of each run that decided something
