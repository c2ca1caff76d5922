# Phlogopite-ULC

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. It
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers, with weights expanded on the fly from horizontal, vertical and
polarization factors. It is built on ASAP7 as a top `ulc` with one partition
`ulc_row` placed four times, in two products from one RTL: the five-lane
product (5 MAC lanes per partition, 28 SRAMs, signed off at 1.0 GHz and
1.1 GHz, released as 3.0) and L4 (4 lanes per partition, 24 SRAMs, a
1.0 GHz part on a smaller outline, in work for release 4.0).

<img src="runs/ulc-3.0.png" width="450" alt="Routed top of release 3.0: four partitions at the corners, the factor banks and the top's logic in the spine, and the spare clusters as black squares">
<img src="runs/ulc_l4-4.0.png" width="424" alt="Routed top of L4's first pass: the same arrangement on a 316.44 x 158.22 um outline">

The pictures are the routed top of release 3.0 (layout R20, signed off in
S35 and S36) and the routed top of L4's first pass (R22, signed off in
S47), drawn to the same scale by `make pictures` and `make pictures
LANES=4`: partitions and SRAMs outlined, the top's registers coloured by
unit, M7 drawn and each spare-cell cluster as a black square;
runs/ulc_row-3.0.png and runs/ulc_row_l4-4.0.png show the partitions. The
pictures of earlier releases stay with their run records.

## Status

Release 3.0 (commit 8f85d5e, the five-lane product) is the released
product. L4 has passed its first full pass toward release 4.0 and is not
released (below, "L4, release 4.0 in work").

### Release 3.0, the five-lane product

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

### L4, release 4.0 in work

L4 is the RTL of release 3.0 built with ULC_LANES=4: four lanes and four
weight buffers a partition, 24 SRAMs, one subcarrier every 16 cycles
(62.5 M subcarriers/s at 1.0 GHz, latency 12 cycles), ID 0x554C_0004. It
is a 1.0 GHz part only, built from the same repository as the five-lane
product (make variable LANES=4, builds build/ulc_row_l4 and build/ulc_l4,
configurations ulc_row_l4 and ulc_l4), and no RTL was changed for it. Its
outline is fixed by its first pass (Specification, section 15.2): a
partition of 93.312 x 73.170 um (6,828 um2, core of 263 rows by 91.152 um
at 53.81% from its first scan netlist) and a top of 316.44 x 158.22 um
(50,067 um2, ratio 2.000), against 8,402 and 56,408 um2; the top's pins are
those of release 1.3 moved onto the new die on the same edges in the same
order. The locked limits of L4 carry no outline goal yet; they gain one
from these outlines.

First pass (run record "release 4.0, part one, the first full pass of
L4"): both L4 levels routed to GDS at 1.0 ns with the repair margins of
release 3.0 (R21, R22, the content of fdcdb3e), and the sign-off command
gave SIGNOFF PASS for ulc_row_l4 (S46) and ulc_l4 (S47), with --record, on
their first whole runs; S45, the partition's first run, failed only its
record check. Setup at SS is +28.8 ps in the partition and +88.6 ps at the
top, flat +22.3 ps; hold at FF +14.7, +10.1 and flat +12.4 ps. Power
(estimates) is 25.38 mW a partition and 126.93 mW at the top, against
goals of 26.6 and 132.0 mW derived by unit from release 3.0 before the
first run. Every own check ran at LANES=4 and passed with its bad case.
The five-lane layouts stay those of release 3.0: make signoff compares
their final DEFs with released.sha256 and fails on a difference.

`make signoff` THREADS=6 on a clean clone of e4d3683 built both products
from RTL to GDS (417 s), found the five-lane final DEFs equal to those of
release 3.0 (af517d50, 913d629c), rebuilt L4's byte for byte as in the
working build (4cd5ae43, 278b5016), gave SIGNOFF PASS for all six
configurations with the record check (S48 to S53: ulc_row, ulc_row_1100
and ulc_row_l4, then ulc, ulc_1100 and ulc_l4, every figure equal to S33
to S36, S46 and S47), and every own check of both products passed with its
bad case ("signoff: every level of both products passed", 112.6 minutes);
runs/S48-S53-l4-make-signoff.txt holds excerpts. The commits after it add
the psum monitor to the monitored bench (make bench-monitors and make
gate-mutants, rerun at both products in the working build and passed), the
proofs of L4's survivors and the records. CI (.ci/run with an empty HOME on
a fresh clone) passed its 29 steps, L4's among them, on d34ed7a in 9 min
56 s.

Closed for L4's first pass: the per-product flow and checks (findings 25
and 26), L4's outline, both L4 levels at GDS and SIGNOFF PASS, every own
check for L4, power goals met, CI with L4 (finding 27), the separate
hand-off libraries (finding 29) and the rule for L4 RTL changes held by
make signoff (finding 28). tb/pending is empty.

Open for L4, outside any check's verdict:

- L4 is not released: the lock has no outline goals for ulc_row_l4 and
  ulc_l4 yet, and no --release run or hand-off of L4 has been made for a
  release.
- The top's static IR drop rose to 0.817% (limit 1.5%, five-lane 0.596%)
  although its partitions draw less; the worst points lie at the downlink
  region's south-west corner, and the cause was not traced.
- The top's sign-off hold at FF is +10.1 ps (+12.6 ps in release 3.0).
- The sign-off command's mutant check passes at LANES = 4 (93.3% of all
  mutants in the partition, 100% at the top) with survivors 6, 18, 97, 99,
  101, 102, 103 and 107 in the partition and 96 at the top. Its control
  mutants in the partition stand at 14 of 20, exactly at the bar, so one
  more survivor fails L4. With the monitors, 18, 101, 102 and 96 are
  caught; 99 (the collector's psum gate left open, which changes psum_data
  between takes but no block port) is caught by the psum monitor; 6, 97,
  103 and 107 are proved to change no output at LANES = 4 (make formal).
  These four cost only power, since a clock that should be gated runs.
- At four lanes every lane's write enable equals weight_valid, so the
  gate mutant on another lane's enable cannot fail; L4 runs the open,
  shut and psum gate mutants. make formal, which holds L4's proofs, stays
  outside CI (about 19 minutes).
- The top's abstract leaves the strip at its last reserved M7 line
  (x = 316.432 um) open, where the router keeps no track.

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
whose reports equal those of the working build. Both grades of release
3.0 are signed off on the same layouts, so figures that do not depend on
clk's period are given once. L4's figures come from its first pass: R21
and R22 are its layouts (the content of fdcdb3e), S46 and S47 its sign-off
runs with --record in the working build, and its own-check figures are
make own-checks LANES=4 on those layouts and runs; S48 to S53 repeated all of them from a clean clone of e4d3683 with the same
figures. Release 2.0's
figures are in its run record. Figures that rest on the SRAMs'
typical-only timing and power models are estimates.

| Target | Limit | Release 3.0, 1.0 GHz | Release 3.0, 1.1 GHz | L4, first pass, 1.0 GHz | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS with OCV | slack >= 0 at the grade's period | partition +117.2, top +138.0, flat +110.0 ps | partition +26.2, top +47.0, flat +19.0 ps | partition +28.8, top +88.6, flat +22.3 ps | S33 to S36, make signoff (flat-timing); L4: S46, S47, own checks |
| Hold at FF | >= 0 | partition +14.7, top +12.6, flat +14.5 ps | the same | partition +14.7, top +10.1, flat +12.4 ps | S33 to S36, make signoff; L4: S46, S47 |
| Boundary paths, flat: into / out of the partitions | slack >= 0 | setup +223.9 / +179.1 ps at SS, hold +26.6 / +71.8 ps at FF | setup +132.9 / +88.1 ps, hold the same | setup +247.8 / +104.7 ps at SS, hold +19.8 / +63.6 ps at FF | make flat-timing at 8f85d5e; L4: own checks |
| Power, test=workload at TT, partition | at most 33.3 mW (1.0 GHz), 36.0 mW (1.1 GHz); L4 26.6 mW | 32.89 mW (estimate) | 35.57 mW (estimate) | 25.38 mW (estimate) | S33, S34, S46 |
| Power, test=workload at TT, top | at most 160.0 mW (1.0 GHz), 172.0 mW (1.1 GHz); L4 132.0 mW | 157.5 mW (estimate) | 169.0 mW (estimate) | 126.93 mW (estimate) | S35, S36, S47 |
| Write gates: enable setup at SS, hold into the write pins at FF | >= 0 | +334.1 ps, +25.1 ps worst | +243.1 ps, +25.1 ps worst | +463.9 ps, +22.2 ps worst | make signoff (gate-paths) |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 cycles | 12 cycles | 12 cycles | S35, S36 bench, S47 |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 76.92 M/s | 84.62 M/s | 62.5 M/s | S35, S36 bench, S47 |
| Coverage of lines and branches | 100% | 100%, 100% at both levels | the same | 100%, 100% at both levels | S33 to S36, S46, S47 |
| Placed instances | about 120,000 | 130,185 routed (taps, fill, decaps and spares apart) | the same | 106,391 routed | S33, S35, R21, R22 |
| Spare cells (release 1.2 rules) | 1 to 2% of each level's cells, a cluster within 16 um (partition) and 28 um (top) of every register | partition 1.38%, 12.6 um; top 1.30%, 20.9 um | the same | partition 1.72%, 12.8 um; top 1.46%, 21.1 um | make signoff (spare-map) |
| SRAMs | 24 planned, 28 at LANES = 5, 24 at LANES = 4 | 28 | 28 | 24 | S35, S47 |
| Outline | 2:1 (1.99 to 2.01), at most 56,800 um2 | 335.88 x 167.94 um, 56,408 um2, all 753 pins at their 2.0 places | the same | 316.44 x 158.22 um, 50,067 um2, ratio 2.000 (outline goal not yet locked) | S35 goals, S47 |
| Partition outline | at most 8,450 um2 | 8,402 um2 | the same | 6,828 um2 (goal not yet locked) | S33 goals, S46 |
| Partition utilization | 54% (52 to 56% planned) | 55.58% planned, 59.92% routed | the same | 53.81% planned, 58.73% routed | make signoff (check-floorplan-final-ulc_row) |
| Plain channels | <= 12 um | 11.874 um | the same | 11.838 um | make signoff (check-floorplan-final-ulc) |
| Routing layers | partition M1-M6, top M1-M7 | as required | the same | as required | S33, S35 routing, S46, S47 |
| SLVT share | <= 28% of cells | partition 14.15%, top 8.8% | the same | partition 15.76%, top 5.80% | make signoff (check-slvt) |
| Clock insertion, flat | <= 595 ps | 279.7 ps SS, 179.8 ps FF | the same | 295.9 ps SS, 189.1 ps FF | make signoff (flat-clock) |
| Clock skew, flat | <= 100 ps | 24.1 ps SS, 20.5 ps FF; gated wclk pins 2.5 to 10.5 ps (flat) and 2.7 to 12.0 ps (partition run) from their lane's flip-flops | the same | 34.6 ps SS, 22.9 ps FF; gated wclk pins 4.5 to 10.9 ps from their lane's flip-flops (partition run) | make signoff (flat-clock, gate-paths) |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.229%, top 0.596% (worst rail, estimates) | partition 0.251%, top 0.605% | partition 0.207%, top 0.817% (worst rail, estimates) | S33 to S36, S46, S47 |
| Rule report: trunk below M5, unpadded cells, reserved M7 wire | 0, 0, 0 | 0, 0, 0 at both levels | the same | 0, 0, 0 at both levels | make signoff (rule-report) |
| Scan | every flip-flop but the synchronizers on a chain | clk chains 795, 796, 258, 70; 16 partition chains of 946; shift passes through all 20 and the partition's 4 | the same | partition chains 4 x 772; clk chains 795, 796, 258, 70; shift passes through all 20 and the partition's 4 | make signoff (scan-shift) |
| Sign-off command | SIGNOFF PASS at every configuration, --release passing | ulc_row and ulc PASS and pass --release | ulc_row_1100 and ulc_1100 PASS and pass --release | ulc_row_l4 and ulc_l4 PASS (no --release run yet) | S33 to S44, S46, S47 |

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
| `scripts/ci.sh` | the test command (run by .ci/run), in groups side by side: model tests, sign-off of lock, design, bench, coverage and mutants at both levels of both products, lock and design of the 1.1 GHz configurations, the bench with the interface monitors, the five-lane partition flow to placement at 0.909 ns and L4's at 1.0 ns, each with its floorplan check and equivalence, synthesis of both tops (L4's with its floorplan check), early sign-off of both levels of both products, the grade and L4 files' check, and the bad cases of the own checks, the grade files, the hand-off SDC check and the old-release comparison |
| `make signoff` | both levels of both products from RTL to GDS once, the five-lane final DEFs against released.sha256, the sign-off command on ulc_row, ulc_row_1100 and ulc_row_l4 side by side, then on ulc, ulc_1100 and ulc_l4, then every own check with its bad case (signoff/own_checks.mk) for each product; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv from the same run (its six runs then go one after another) |
| `signoff run signoff/ulc_row.toml --release`, then `signoff/ulc.toml`, and the same for `ulc_row_1100` and `ulc_1100` | the release bars, after make signoff; each top's run reads its grade's partition run |
| `make grades`, `make grades-check` | write the 1.1 GHz grade's constraints and design descriptions and L4's descriptions from the 1.0 GHz files (scripts/grade.py) and L4's top pin list from release 1.3's (scripts/pin_list.py), and check that the committed copies are as written |
| `make unit-paths-ulc_row UNIT_STAGE=place` | a stage's worst setup slack by register group |
| `make finish-ulc_row`, `make finish-ulc`, add `LANES=4` for L4 | one level of a product from synthesis to GDS and its views (stages redo only on changed content); the top's flow runs flat timing after its clock tree and after its ECO round |
| `make own-checks`, `make own-checks LANES=4` | a product's flat timing and flat clock with the gated pins, rule report, floorplan on the final layouts, scan shift through every chain, four-state simulation of RTL and netlists, SLVT, worst paths, spare map, write gate paths, power tables, the monitored bench and the gate mutants, each with a bad case |
| `make bench-monitors`, `make monitor-mutants`, `make gate-mutants` | the sign-off command's bench (and mutant) checks with the broadcast, weight-write and psum monitors bound, and the monitored bench on hand-made mutants of the write gates and the collector's psum gate |
| `make power-table-<configuration>` | a sign-off run's power by group and unit, for ulc_row, ulc_row_1100, ulc, ulc_1100, ulc_row_l4 and ulc_l4 |
| `make handoff`, `make handoff LANES=4` | a product's hand-off views of both levels as a library of its own (build/handoff/, build/handoff_l4/), with the func constraints of its grades, its rule reports and a manifest naming product, LANES, ID and grades; fails if a view differs from its own product's layout (doc/integration.rst) |
| `make old-releases` | rebuilds releases 1.0 to 1.3 from the release 1.3 tree and release 2.0 from its own, and compares their eight final DEFs with releases.sha256 (not in CI) |
| `make formal` | proofs that mutant survivors change no output: 99 and 106 at LANES = 5, and 6, 97, 103 and 107 at LANES = 4 (formal/, not in CI; `make formal-bad` shows each proof refuse its bad case) |
| `make pictures`, `make pictures LANES=4` | the layout pictures of release 3.0 and of L4 in runs/ |

A full `make signoff` from a clean checkout takes about 113 minutes on 15
cores at the pinned 6 threads (S48 to S53): both products' layouts once
(7 minutes), the six sign-off runs in two groups of three side by side (64
minutes), and the own checks of each product (42 minutes). Each release run takes about
12 to 15 minutes. The top's runs read their grade's partition run, so the
partition's must finish first.

build/ holds every built file and is never committed.

## Documents

- doc/specification.rst: function, schedule, floorplan, clocking, power and the derived sizes
- doc/interface.rst: everything seen at the ports and registers
- doc/design_review.rst: the review table and the test or run that covers each finding
- doc/integration.rst: hand-off views and what a chip integrator needs
- runs/: the run table and a record of each run that decided something
