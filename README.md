# Phlogopite-ULC

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. It
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers, with weights expanded on the fly from horizontal, vertical and
polarization factors. It is built on ASAP7 as a top `ulc` with one partition
`ulc_row` placed four times, 5 MAC lanes per partition and 28 SRAMs, and is
signed off at two speed grades, 1.0 GHz and 1.1 GHz.

<img src="runs/ulc-3.0.png" width="450" alt="Routed top of release 3.0: four partitions at the corners, the factor banks and the top's logic in the spine, and the spare clusters as black squares">

The picture is the routed top of release 3.0 (layout R20, signed off in S35 and S36), made by `make
pictures`: partitions and SRAMs outlined, the top's registers coloured by
unit, M7 drawn and each spare-cell cluster as a black square;
runs/ulc_row-3.0.png shows the 3.0 partition. The pictures of earlier
releases stay with their run records.

## Status

Release 3.0 is commit 8f85d5e. It adds a 1.1 GHz speed grade on one new
mask set: the one layout of each level is signed off at the specification's
1.0 GHz grade (configurations ulc_row and ulc) and at the 1.1 GHz grade
(ulc_row_1100 and ulc_1100, clk at 0.909 ns), whose locked limits differ
only in clk's period. Function, ports, registers, schedule (latency 12
cycles), outline, macro places, pin places and floorplan are those of
release 2.0, and so is the RTL: every path closed by the constraints and
the flow (Specification, section 14). Each grade has its own func
constraints and design description, written by scripts/grade.py; both
levels are synthesized, placed and repaired at 0.909 ns.

The 28 ps difference between flat and partition timing that release 2.0
left open is traced: the layout tool's timer gave a delay for gate inputs
that switch together to gates drawn by instance path, so the same chain
read differently in the partition alone and in its copies at the top. The
term is off in every layout session (tools/README.rst, section 4); flat and
partition timing then agree within 0.01 ps, and the partition's setup
repair margin went from 40 to 10 ps, set from the 6.1 ps drift between the
tree's estimate and the routed extraction. The partition port budgets were
derived again for 0.909 ns from the release 2.0 flat paths (Specification,
section 14.3).

Both grades are signed off in the working build (make signoff THREADS=6
SIGNOFF_FLAGS=--record at 0174ecc, which wrote runs/signoff.csv):
SIGNOFF PASS for ulc_row (S33) and ulc_row_1100 (S34), then ulc (S35) and
ulc_1100 (S36). Setup at SS is +117.2 / +26.2 ps in the partition and
+138.0 / +47.0 ps at the top (1.0 / 1.1 GHz), and flat timing reads
+110.0 / +19.0 ps; hold at FF is +14.7, +12.6 and +14.5 ps. Power on
test=workload at TT (estimates, as the SRAM models are typical-only) is
32.89 / 35.57 mW a partition and 157.5 / 169.0 mW at the top, against
goals of 33.3 / 36.0 and 160.0 / 172.0 mW derived before the first run.
The run record "release 3.0, a 1.1 GHz speed grade" (runs/) gives the
trace, the worst paths by unit, the power tables at both grades beside
release 2.0's and what failed on the way; runs/S31-S36-release-3.0.txt
holds excerpts of the runs.

`make signoff` on a clean clone of 8f85d5e rebuilt both levels from RTL to
GDS (final DEFs af517d50 and 913d629c, byte for byte those of the working
build) and gave SIGNOFF PASS for all four configurations with the record
check (S37 to S40, figures equal to S33 to S36); every one of the
project's own checks passed in the same run (59.2 minutes). `signoff run
--release` passed for ulc_row and ulc_row_1100 (S41, S42) and then for ulc
and ulc_1100 (S43, S44), and make handoff built the 3.0 views of both
levels, with the func constraints of both grades and the rule reports;
runs/S37-S44-release-3.0.txt holds excerpts. The commits after the release
add the run record's release section, run table rows S37 to S44 and this
page's figures.

Closed for release 3.0: both grades' constraints, configurations and
descriptions, the timer difference traced and fixed at its cause, the
partition budgets re-derived, both levels closed at 0.909 ns without an RTL
change, the port-register balance of the top (finding 24), every release
2.0 target at both grades, the power goals at both grades, CI at the
1.1 GHz grade and the rebuild of release 2.0 beside releases 1.0 to 1.3
(below). tb/pending is empty.

Open, outside any check's verdict:

- The joint-input term is off in every layout session, which makes the
  flow's timer agree with itself across the hierarchy and with the
  sign-off timer, which has no such term. Whether the effect is physically
  real on these cells was not simulated; the release 1.2 record found
  +2.1 ps by circuit simulation on one AO331 cell where the tool gave
  +4.7 ps.
- No useful skew is used, so the top's balance by the partition's port
  registers (finding 24) is exercised only at offsets of +0.4 to +1.6 ps.
- The top's balance lets a partition trail the top's registers by up to
  15 ps (10 ps before), since one tree at 0.909 ns (R17) trailed by 17.9 ps
  at FF. The final tree trails by 9.4 to 10.4 ps at FF and leads by 2.2 to
  3.0 ps at SS; the top's repair and flat timing hold both.
- The sign-off command's bench may not bind to the design's modules, so
  its own bench and mutant runs go without the monitors; its mutant check
  (which passes) lists survivor 96 at the top and 19, 99, 104, 106 and 109
  in the partition. With the monitors only 99 and 106 survive, both proved
  to change no output (make formal).
- No fault count or test generator was run on the 3.0 netlists.
- Timing and power through the SRAMs rest on their typical-only models and
  are estimates. The sign-off command's DRC reads sampled windows; the
  layouts were not run through the deck whole.
- The write monitor pairs wclk edges with rclk edges by simulation time,
  which holds for zero-delay RTL and netlist simulation, not for a
  simulation with SDF delays; make gate-mutants covers the partition only.

### Releases 2.0 and earlier

Release 2.0 is commit 31532d6 (the weight buffers' write clocks gated, a
full mask set at 1.0 GHz, S25 to S30). Release 1.3 is commit 91106c9
(OPTIONS.FULL_RANGE as a metal-only ECO on the routed 1.2 top, S21 to S24),
release 1.2 is commit ffd8aba (spare-cell clusters at both levels, S17 to
S20), release 1.1 is commit e623de9 (symmetric saturation of the layer
samples, an ECO on the routed 1.0 top, S12 to S16) and release 1.0 is
commit d731e9d (S08 to S11). Releases are named by commit. `make
old-releases` (outside CI) extracts the trees of releases 1.3 and 2.0 with
git archive into build/releases/, each with a build folder of its own,
rebuilds their eight layouts from RTL at THREADS=6 (the releases' thread
count, at which the layouts repeat exactly) and compares each final DEF
with releases.sha256 by scripts/release_sums.py: ulc_row 895b03d2 and ulc
ab2a1d93 (1.0), ulc_symsat be0df315 (1.1), ulc_row_spare 3198b014 and
ulc_spare 37a61a39 (1.2), ulc_fullrange c85ca37a (1.3), ulc_row 2ee8bd55
and ulc 6cfe81f2 (2.0). Its first run with release 2.0 (commit 87b97f6,
10.5 minutes) found all eight the same; build/releases/sums.rpt holds the
table.

## RTL freeze

The RTL is frozen at commit ff82f9c: the bench passes every run, coverage is
100% of lines and branches, both levels' mutant checks pass, and both levels
route clean at 1.0 GHz. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message, and in
doc/design_review.rst when it touches the architecture. The RTL changes of
release 2.0 (commits 8d949f9 and a76631b) take their reason from the
release 1.3 sign-off power report (S21, S22). Release 3.0 changes no RTL.

## Targets and measured results

Figures name their run in the run table (runs/runs.rst). S33 to S36 are
make signoff THREADS=6 SIGNOFF_FLAGS=--record in the working build at
0174ecc; S37 to S40 are make signoff at the release commit 8f85d5e on a
clean clone, which gave the same figures, and S41 to S44 its release runs.
"make signoff" rows are the project's own checks in the run of S37 to S40,
whose reports equal those of the working build. Release 2.0 figures are from S27 and S28 at 31532d6. Both
grades of release 3.0 are signed off on the same layouts, so figures that
do not depend on clk's period are given once. Figures that rest on the
SRAMs' typical-only timing and power models are estimates.

| Target | Limit | Release 2.0 | Release 3.0, 1.0 GHz | Release 3.0, 1.1 GHz | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS with OCV | slack >= 0 at the grade's period | partition +54.0, top +84.4, flat +43.5 ps (1.0 GHz) | partition +117.2, top +138.0, flat +110.0 ps | partition +26.2, top +47.0, flat +19.0 ps | S33 to S36, make signoff (flat-timing) |
| Hold at FF | >= 0 | partition +14.3, top +15.0, flat +14.8 ps | partition +14.7, top +12.6, flat +14.5 ps | the same | S33 to S36, make signoff |
| Boundary paths, flat: into / out of the partitions | slack >= 0 | not listed | setup +223.9 / +179.1 ps at SS, hold +26.6 / +71.8 ps at FF | setup +132.9 / +88.1 ps, hold the same | make flat-timing at 8f85d5e |
| Power, test=workload at TT, partition | at most 33.3 mW (1.0 GHz), 36.0 mW (1.1 GHz) | 32.71 mW (estimate) | 32.89 mW (estimate) | 35.57 mW (estimate) | S33, S34 |
| Power, test=workload at TT, top | at most 160.0 mW (1.0 GHz), 172.0 mW (1.1 GHz) | 156.9 mW (estimate) | 157.5 mW (estimate) | 169.0 mW (estimate) | S35, S36 |
| Write gates: enable setup at SS, hold into the write pins at FF | >= 0 | +233.6 ps, +23.5 ps worst | +334.1 ps, +25.1 ps worst | +243.1 ps, +25.1 ps worst | make signoff (gate-paths) |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 cycles | 12 cycles | 12 cycles | S35, S36 bench |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 76.92 M/s | 76.92 M/s | 84.62 M/s | S35, S36 bench |
| Coverage of lines and branches | 100% | 100%, 100% | 100%, 100% at both levels | the same | S33 to S36 |
| Placed instances | about 120,000 | 127,324 routed | 130,185 routed (taps, fill, decaps and spares apart) | the same | S33, S35 |
| Spare cells (release 1.2 rules) | 1 to 2% of each level's cells, a cluster within 16 um (partition) and 28 um (top) of every register | partition 1.56%, 12.4 um; top 1.34%, 20.4 um | partition 1.38%, 12.6 um; top 1.30%, 20.9 um | the same | make signoff (spare-map) |
| SRAMs | 24 planned, 28 at LANES = 5 | 28 | 28 | 28 | S35 |
| Outline | 2:1 (1.99 to 2.01), at most 56,800 um2 | 335.88 x 167.94 um, 56,408 um2 | the same, all 753 pins at their 2.0 places | the same | S35 goals |
| Partition outline | at most 8,450 um2 | 8,402 um2 | 8,402 um2 | the same | S33 goals |
| Partition utilization | 54% (52 to 56% planned) | 54.13% planned, 58.75% routed | 55.58% planned, 59.92% routed | the same | make signoff (check-floorplan-final-ulc_row) |
| Plain channels | <= 12 um | 11.874 um | 11.874 um | the same | make signoff (check-floorplan-final-ulc) |
| Routing layers | partition M1-M6, top M1-M7 | as required | as required | the same | S33, S35 routing |
| SLVT share | <= 28% of cells | partition 12.2%, top 4.7% | partition 14.15%, top 8.8% | the same | make signoff (check-slvt) |
| Clock insertion, flat | <= 595 ps | 277.0 ps SS, 182.6 ps FF | 279.7 ps SS, 179.8 ps FF | the same | make signoff (flat-clock) |
| Clock skew, flat | <= 100 ps | 22.5 ps SS, 25.4 ps FF | 24.1 ps SS, 20.5 ps FF; gated wclk pins 2.5 to 10.5 ps (flat) and 2.7 to 12.0 ps (partition run) from their lane's flip-flops | the same | make signoff (flat-clock, gate-paths) |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.23 / 0.24%, top 0.53 / 0.55% (VDD / VSS) | partition 0.229%, top 0.596% (worst rail, estimates) | partition 0.251%, top 0.605% | S33 to S36 |
| Rule report: trunk below M5, unpadded cells, reserved M7 wire | 0, 0, 0 | 0, 0, 0 at both levels | 0, 0, 0 at both levels | the same | make signoff (rule-report) |
| Scan | every flip-flop but the synchronizers on a chain | clk chains 795, 796, 258, 70 | clk chains 795, 796, 258, 70; 16 partition chains of 946; shift passes through all 20 and the partition's 4 | the same | make signoff (scan-shift) |
| Sign-off command | SIGNOFF PASS at every configuration, --release passing | ulc_row and ulc PASS and pass --release | ulc_row and ulc PASS and pass --release | ulc_row_1100 and ulc_1100 PASS and pass --release | S33 to S44 |

The top's sign-off times each partition by its Liberty view, an abstract;
flat timing times the partitions whole. Earlier releases' figures are in
their run records and in the README of their commits.

## Building

The tools that the project needs are the sign-off command `signoff`, which
is the project's sign-off, and the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, which also says which tool
runs each step. ASAP7 is read from the installed flow's platform folder.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command (run by .ci/run), in groups side by side: model tests, sign-off of lock, design, bench, coverage and mutants at both levels, lock and design of the 1.1 GHz configurations, the bench with the interface monitors, the partition flow to placement at 0.909 ns with its floorplan check and equivalence, synthesis of the top, early sign-off of both levels at the 1.1 GHz grade, the grade files' check, and the bad cases of the own checks, the grade files, the hand-off SDC check and the old-release comparison |
| `make signoff` | both levels from RTL to GDS once, the sign-off command on ulc_row and ulc_row_1100 side by side, then on ulc and ulc_1100, then every own check with its bad case (signoff/own_checks.mk), at both grades where it depends on the period; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv from the same run (its four runs then go one after another) |
| `signoff run signoff/ulc_row.toml --release`, then `signoff/ulc.toml`, and the same for `ulc_row_1100` and `ulc_1100` | the release bars, after make signoff; each top's run reads its grade's partition run |
| `make grades`, `make grades-check` | write the 1.1 GHz grade's constraints and design descriptions from the 1.0 GHz files (scripts/grade.py), and check that the committed copies are as written |
| `make unit-paths-ulc_row UNIT_STAGE=place` | a stage's worst setup slack by register group |
| `make finish-ulc_row`, `make finish-ulc` | one level from synthesis to GDS and its views (stages redo only on changed content); the top's flow runs flat timing after its clock tree and after its ECO round |
| `make own-checks` | flat timing and flat clock with the gated pins, rule report, floorplan on the final layouts, scan shift through every chain, four-state simulation of RTL and netlists, SLVT, worst paths, spare map, write gate paths, power tables, the monitored bench and the gate mutants, each with a bad case |
| `make bench-monitors`, `make monitor-mutants`, `make gate-mutants` | the sign-off command's bench (and mutant) checks with the broadcast and weight-write monitors bound, and the monitored bench on three hand-made mutants of a write gate |
| `make power-table-<configuration>` | a sign-off run's power by group and unit, for ulc_row, ulc_row_1100, ulc and ulc_1100 |
| `make handoff` | the release 3.0 hand-off views of both levels in build/handoff/, with the func constraints of both grades, their rule reports and a manifest (doc/integration.rst) |
| `make old-releases` | rebuilds releases 1.0 to 1.3 from the release 1.3 tree and release 2.0 from its own, and compares their eight final DEFs with releases.sha256 (not in CI) |
| `make formal` | proofs that mutant survivors 99 and 106 change no output (formal/, not in CI) |
| `make pictures` | the layout pictures of release 3.0 in runs/ |

A full `make signoff` from a clean checkout takes about 59 minutes on 15
cores at the pinned 6 threads: both levels once, the four sign-off runs in
two pairs side by side, and the own checks. Each release run takes about
12 to 15 minutes. The top's runs read their grade's partition run, so the
partition's must finish first.

build/ holds every built file and is never committed.

## Documents

- doc/specification.rst: function, schedule, floorplan, clocking, power and the derived sizes
- doc/interface.rst: everything seen at the ports and registers
- doc/design_review.rst: the review table and the test or run that covers each finding
- doc/integration.rst: hand-off views and what a chip integrator needs
- runs/: the run table and a record of each run that decided something
