# Phlogopite-ULC

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. It
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers, with weights expanded on the fly from horizontal, vertical and
polarization factors. It is built on ASAP7 as a top `ulc` with one partition
`ulc_row` placed four times, in two products from one RTL:

- the five-lane product: 5 MAC lanes a partition, 28 SRAMs, a
  335.88 x 167.94 um block signed off at 1.0 GHz and 1.1 GHz
  (76.9 and 84.6 M subcarriers/s), ID 0x554C_0005;
- L4: 4 MAC lanes a partition, 24 SRAMs, a 316.44 x 158.22 um block signed
  off at 1.0 GHz (62.5 M subcarriers/s), ID 0x554C_0004.

Both have a latency of 12 cycles and the same ports, registers and modes.
Release 4.0 releases both: the five-lane product with the layouts of
release 3.0, and L4 for the first time.

<img src="runs/ulc-3.0.png" width="450" alt="Routed top of the five-lane product: four partitions at the corners, the factor banks and the top's logic in the spine, and the spare clusters as black squares">
<img src="runs/ulc_l4-4.0.png" width="424" alt="Routed top of L4: the same arrangement on a 316.44 x 158.22 um outline">

The pictures are the routed tops of the five-lane product (layout R20,
signed off in S35 and S36, unchanged in release 4.0) and of L4 (layout
R23, signed off in S57), drawn to the same scale by `make pictures` and
`make pictures LANES=4`: partitions and SRAMs outlined, the top's
registers coloured by unit, M7 drawn and each spare-cell cluster as a black
square; runs/ulc_row-3.0.png and runs/ulc_row_l4-4.0.png show the
partitions. runs/ulc_l4-drop-S47.png and runs/ulc_l4-drop-S57.png are L4's
drop maps before and after its closure.

## Status

Release 4.0 is commit a230338. It releases both products, and every
configuration of both gives SIGNOFF PASS and passes `signoff run
--release` on a clean clone of that commit (S58 to S63), with every own
check of both products passing.

### Release 4.0

L4 is the RTL of release 3.0 built with ULC_LANES=4 (make variable
LANES=4; builds build/ulc_row_l4 and build/ulc_l4; configurations
ulc_row_l4 and ulc_l4). No RTL was changed for it. Its outlines were fixed
by its first pass (run record "release 4.0, part one") and are locked as
goals: the partition is 93.312 x 73.170 um (6,827.6 um2, goal at most
6,870) and the top 316.44 x 158.22 um (50,066.6 um2, goal at most 50,400,
ratio 2.000). The five-lane product keeps its release 3.0 layouts: make
signoff rebuilds them and fails unless their final DEFs are af517d50 and
913d629c.

Part two (run record "release 4.0, part two, L4 closure and the release")
ran both L4 levels whole against the new goals (S54, S55, SIGNOFF PASS)
and closed what the first pass left open:

- Top drop. L4's top read 0.817% (S47), against 0.596% in the five-lane
  top. The drop map put it all on one rail pair under the downlink region,
  where the legalizer had put eleven of the downlink clock tree's buffers
  (0.24 mW in one row), since the region admits only its members. The grid
  and the outline were measured and are not the cause (Specification,
  section 15.6). L4's flow now lets the downlink leaf buffers join the
  region at their loads' centroid: 0.505% (S57). The five-lane product
  keeps its layout and its 0.596%.
- Reserved M7 line at the east edge. The floorplan reserved 1,237 lines on
  L4's die, one of them 8 nm inside the edge where no wire fits, while the
  router and the rule report counted 1,236 and the abstract left that strip
  open. A line is now reserved only where its wire lies inside the die;
  floorplan, router grid, rule report, floorplan check, abstract
  (reservedTrackCount) and track file give 1,236 lines, and the abstract
  blocks M7 from the last line's clearance to the edge (Integration Notes,
  sections 4 and 10).
- GDS write times. The GDS files are written without write times and
  repeat byte for byte; released.sha256 lists their sums and L4's final
  DEFs beside the five-lane DEFs, and make signoff compares all eight. The
  five-lane GDS files hold the same layout as release 3.0's and differ only
  in their write times (scripts/gds_compare.py).
- The partition's control mutants in the sign-off command's own run stand
  at 14 of 20, exactly at its bar; see "Open" below.

Release runs: make signoff THREADS=6 SIGNOFF_FLAGS=--release on a
clean clone of a230338, with the lock beside it, rebuilt both products from
RTL to GDS, found all eight released layouts equal to released.sha256 (the
five-lane DEFs af517d50 and 913d629c of 3.0; L4's DEFs 4cd5ae43 and
85f4bd44 and both products' GDS files of 4.0), passed `signoff run
--release` on ulc_row (S58), ulc_row_1100 (S59) and ulc_row_l4 (S60), then
ulc (S61), ulc_1100 (S62) and ulc_l4 (S63), every figure equal to the
working build's, and every own check of both products passed with its bad
case ("signoff: every level of both products passed", 108.2 minutes);
runs/S58-S63-release-4.0.txt holds the lines. make handoff and make
handoff LANES=4 in the same clone built both libraries (build/handoff/,
build/handoff_l4/), each checked against its own layouts with its bad
case, and the five-lane views differ from those of release 3.0 only as the
Integration Notes, section 1.9, list. CI (.ci/run with an empty HOME on a
fresh clone) passed its 29 steps on a230338 in 9 min 42 s. The commits
after the release add the records, this page and the review table's runs.

### Closed

Both products signed off and released at their grades; L4's outline goals;
L4's top drop traced to its cause and fixed; one set of reserved M7 lines in
every view; GDS files that repeat; every own check of both products with
its bad case, the drop map's among them; both hand-off libraries built and
checked against their own layouts, the five-lane views compared with
release 3.0's; CI with both products. tb/pending is empty, and no locked
limit was found to misstate the requirements.

### Open

Outside any check's verdict:

- The sign-off command's mutant check passes at LANES = 4 with the
  partition's control mutants at 14 of 20, exactly at its bar: its draw
  lands on clock-gate enables and reset values (survivors 97, 99, 101, 102,
  103, 107), which its bench, reading only the ports and run without the
  project's monitors, cannot see. One more control survivor would fail L4's
  partition. Each survivor keeps its disposition of the first pass: with
  the project's monitors, 18, 101 and 102 and the top's 96 are caught by
  the monitored bench and 99 by the psum monitor (make bench-monitors), and
  6, 97, 103 and 107 are proved to change no output at LANES = 4 (make
  formal).
- L4's top hold at FF in sign-off is +8.8 ps (S57; +10.1 ps before the
  leaf buffers moved, +12.6 ps in the five-lane top).
- L4's remaining worst drop (0.505%) lies at the centre strip's west end,
  whose rows start 4.51 um short of their first VSS M5 strap, in both
  products; the five-lane top keeps the buffer row that L4 fixed, at
  0.596%, since its layout is that of release 3.0.
- At four lanes every lane's write enable equals weight_valid, so the gate
  mutant on another lane's enable cannot fail; L4 runs the open, shut and
  psum gate mutants. make formal stays outside CI (about 19 minutes).
- Carried from release 3.0: the joint-input term is off in every layout
  session and was not simulated physically; no useful skew is used, so the
  top's balance by port registers is exercised only at small offsets; the
  top's balance lets a partition trail by up to 15 ps; the sign-off
  command's bench and mutant runs go without the monitors; no fault count
  or test generator was run; timing and power through the SRAMs rest on
  typical-only models and are estimates; the sign-off DRC reads sampled
  windows; the write monitor pairs clock edges by simulation time.

## Targets and measured results

Figures name their run in the run table (runs/runs.rst). Figures that rest
on the SRAMs' typical-only timing and power models are estimates.

### Five-lane product

The five-lane layouts of release 4.0 are those of release 3.0 (R19, R20;
final DEFs af517d50 and 913d629c), so its figures are those of release
3.0: S33 to S36 are make signoff THREADS=6 SIGNOFF_FLAGS=--record in the
working build at 0174ecc, and S58, S59, S61 and S62, the release runs of
4.0 on a clean clone of a230338, gave the same figures. "make signoff" rows
are the project's own checks, in release 3.0's run and again in that of
a230338. Both grades are signed off on the same layouts, so figures that do
not depend on clk's period are given once.

| Target | Limit | 1.0 GHz | 1.1 GHz | Run |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | slack >= 0 at the grade's period | partition +117.2, top +138.0, flat +110.0 ps | partition +26.2, top +47.0, flat +19.0 ps | S33 to S36, make signoff (flat-timing) |
| Hold at FF | >= 0 | partition +14.7, top +12.6, flat +14.5 ps | the same | S33 to S36, make signoff |
| Boundary paths, flat: into / out of the partitions | slack >= 0 | setup +223.9 / +179.1 ps at SS, hold +26.6 / +71.8 ps at FF | setup +132.9 / +88.1 ps, hold the same | make signoff (flat-timing) |
| Power, test=workload at TT | partition at most 33.3 / 36.0 mW, top 160.0 / 172.0 mW | partition 32.89, top 157.5 mW (estimates) | partition 35.57, top 169.0 mW (estimates) | S33 to S36 |
| Write gates: enable setup at SS, hold into the write pins at FF | >= 0 | +334.1 ps, +25.1 ps worst | +243.1 ps, +25.1 ps worst | make signoff (gate-paths) |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 cycles | 12 cycles | S35, S36 bench |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 76.92 M/s | 84.62 M/s | S35, S36 bench |
| Coverage of lines and branches | 100% | 100%, 100% at both levels | the same | S33 to S36 |
| Placed instances | about 120,000 | 130,185 routed (taps, fill, decaps and spares apart) | the same | S33, S35 |
| Spare cells (release 1.2 rules) | 1 to 2% of each level's cells, a cluster within 16 um (partition) and 28 um (top) of every register | partition 1.38%, 12.6 um; top 1.30%, 20.9 um | the same | make signoff (spare-map) |
| SRAMs | 24 planned, 28 at LANES = 5 | 28 | 28 | S35 |
| Outline | 2:1 (1.99 to 2.01), at most 56,800 um2; partition at most 8,450 um2 | 335.88 x 167.94 um, 56,408 um2; partition 8,402 um2 | the same | S33, S35 goals |
| Partition utilization | 54% (52 to 56% planned) | 55.58% planned, 59.92% routed | the same | make signoff (check-floorplan-final-ulc_row) |
| Plain channels | <= 12 um | 11.874 um | the same | make signoff (check-floorplan-final-ulc) |
| SLVT share | <= 28% of cells | partition 14.15%, top 8.8% | the same | make signoff (check-slvt) |
| Clock insertion and skew, flat | <= 595 ps, <= 100 ps | 279.7 ps SS, 179.8 ps FF; skew 24.1 / 20.5 ps | the same | make signoff (flat-clock) |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.229%, top 0.596% (estimates) | partition 0.251%, top 0.605% | S33 to S36 |
| Rule report: trunk below M5, unpadded cells, reserved M7 wire | 0, 0, 0 | 0, 0, 0 at both levels (1,312 reserved lines) | the same | make signoff (rule-report) |
| Scan | every flip-flop but the synchronizers on a chain | clk chains 795, 796, 258, 70; 16 partition chains of 946; shift passes | the same | make signoff (scan-shift) |
| Sign-off command | SIGNOFF PASS at every configuration, --release passing | ulc_row and ulc: PASS (S33, S35), --release PASS (S41, S43; S58, S61) | ulc_row_1100 and ulc_1100: PASS (S34, S36), --release PASS (S42, S44; S59, S62) | runs/runs.rst |

### L4

L4's layouts are R21 (partition, final DEF 4cd5ae43) and R23 (top, final
DEF 85f4bd44). Its sign-off figures are S56 and S57, --record in the
working build at ccf811d; S60 and S63, its release runs on a clean clone
of a230338, gave the same figures. "make signoff" rows are make own-checks
LANES=4 in the make signoff run of a230338. The first pass's figures (R22,
S47) are in its run record.

| Target | Limit | L4, 1.0 GHz | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | slack >= 0 at 1.0 ns | partition +28.8, top +83.2, flat +22.3 ps | S56, S57, make signoff (flat-timing) |
| Hold at FF | >= 0 | partition +14.7, top +8.8, flat +10.3 ps | S56, S57, make signoff |
| Boundary paths, flat: into / out of the partitions | slack >= 0 | setup +252.1 / +92.3 ps at SS, hold +19.7 / +60.1 ps at FF | make signoff (flat-timing) |
| Power, test=workload at TT | partition at most 26.6 mW, top 132.0 mW | partition 25.38, top 126.96 mW (estimates) | S56, S57 |
| Write gates: enable setup at SS, hold into the write pins at FF | >= 0 | +463.9 ps, +22.2 ps worst; gated wclk pins 4.5 to 10.9 ps from their lane's flip-flops | make signoff (gate-paths) |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 cycles | S57 bench |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 62.5 M/s | S57 bench |
| Coverage of lines and branches | 100% | 100%, 100% at both levels | S56, S57 |
| Placed instances | about 120,000 | 106,530 routed (taps, fill, decaps and spares apart) | R21, R23 |
| Spare cells (release 1.2 rules) | 1 to 2% of each level's cells, within 16 um (partition) and 28 um (top) of every register | partition 1.72%, 12.8 um; top 1.45%, 21.1 um | make signoff (spare-map) |
| SRAMs | 24 at LANES = 4 | 24 | S57 |
| Outline | 2:1 (1.99 to 2.01), goal at most 50,400 um2 | 316.44 x 158.22 um, 50,066.6 um2, ratio 2.000 | S57 goals |
| Partition outline | goal at most 6,870 um2 | 93.312 x 73.170 um, 6,827.6 um2 | S56 goals |
| Partition utilization | 54% (52 to 56% planned) | 53.81% planned, 58.73% routed | make signoff (check-floorplan-final-ulc_row) |
| Plain channels | <= 12 um | 11.838 um | make signoff (check-floorplan-final-ulc) |
| SLVT share | <= 28% of cells | partition 15.76%, top 4.33% | make signoff (check-slvt) |
| Clock insertion and skew, flat | <= 595 ps, <= 100 ps | 299.6 ps SS, 193.3 ps FF; skew 34.9 / 23.1 ps | make signoff (flat-clock) |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.207%, top 0.505% (0.817% before the closure; estimates) | S56, S57 |
| Rule report: trunk below M5, unpadded cells, reserved M7 wire | 0, 0, 0 | 0, 0, 0 at both levels (1,236 reserved lines) | make signoff (rule-report) |
| Scan | every flip-flop but the synchronizers on a chain | partition chains 4 x 772; clk chains 795, 796, 258, 70; shift passes through all 20 and the partition's 4 | make signoff (scan-shift) |
| Sign-off command | SIGNOFF PASS, --release passing | ulc_row_l4 and ulc_l4: PASS (S56, S57), --release PASS (S60, S63) | runs/runs.rst |

The top's sign-off times each partition by its Liberty view, an abstract;
flat timing times the partitions whole. Earlier releases' figures are in
their run records and in the README of their commits.

## Earlier releases

Release 3.0 is commit 8f85d5e: the five-lane product with a 1.1 GHz speed
grade on one new mask set, each layout signed off at 1.0 GHz (ulc_row,
ulc) and 1.1 GHz (ulc_row_1100, ulc_1100). The 28 ps difference between
flat and partition timing that release 2.0 left open was traced to a
joint-input delay term of the layout tool's timer, which is off in every
layout session (tools/README.rst, section 4); the partition budgets were
derived again for 0.909 ns, and both levels closed at 0.909 ns without an
RTL change. make signoff on a clean clone of 8f85d5e gave SIGNOFF PASS at
all four configurations (S37 to S40), and `signoff run --release` passed
for all four (S41 to S44). The run record "release 3.0, a 1.1 GHz speed
grade" gives the trace, the paths by unit and the power tables.

L4's first full pass (run record "release 4.0, part one, the first full
pass of L4"; layouts R21 and R22, runs S45 to S53) fixed its outline from
its first scan netlist and signed both L4 levels off; make signoff on a
clean clone of e4d3683 passed for both products in 112.6 minutes.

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
10.5 minutes) found all eight the same.

## RTL freeze

The RTL is frozen at commit ff82f9c: the bench passes every run, coverage is
100% of lines and branches, both levels' mutant checks pass, and both levels
route clean at 1.0 GHz. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message, and in
doc/design_review.rst when it touches the architecture. The RTL changes of
release 2.0 (commits 8d949f9 and a76631b) take their reason from the
release 1.3 sign-off power report (S21, S22). Releases 3.0 and 4.0 change
no RTL.

## Building

The tools that the project needs are the sign-off command `signoff`, which
is the project's sign-off, and the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, which also says which tool
runs each step. ASAP7 is read from the installed flow's platform folder.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command (run by .ci/run), in groups side by side: model tests, sign-off of lock, design, bench, coverage and mutants at both levels of both products, lock and design of the 1.1 GHz configurations, the bench with the interface monitors, the five-lane partition flow to placement at 0.909 ns and L4's at 1.0 ns, each with its floorplan check and equivalence, synthesis of both tops (L4's with its floorplan check), early sign-off of both levels of both products, the grade and L4 files' check, and the bad cases of the own checks, the grade files, the hand-off SDC check and the old-release comparison |
| `make signoff` | both levels of both products from RTL to GDS once, every released layout against released.sha256 (the five-lane final DEFs of release 3.0, L4's final DEFs and both products' GDS files of release 4.0), the sign-off command on ulc_row, ulc_row_1100 and ulc_row_l4 side by side, then on ulc, ulc_1100 and ulc_l4, then every own check with its bad case (signoff/own_checks.mk) for each product; `SIGNOFF_FLAGS=--release` applies the release bars in the same run, and `SIGNOFF_FLAGS=--record` writes runs/signoff.csv (its six runs then go one after another) |
| `signoff run signoff/ulc_row_l4.toml`, then `signoff/ulc_l4.toml` (and the same for the other four configurations) | one configuration's sign-off, with `--release` for the release bars; each top's run reads its product's and grade's partition run |
| `make grades`, `make grades-check` | write the 1.1 GHz grade's constraints and design descriptions and L4's descriptions from the 1.0 GHz files (scripts/grade.py) and L4's top pin list from release 1.3's (scripts/pin_list.py), and check that the committed copies are as written |
| `make unit-paths-ulc_row UNIT_STAGE=place` | a stage's worst setup slack by register group |
| `make finish-ulc_row`, `make finish-ulc`, add `LANES=4` for L4 | one level of a product from synthesis to GDS and its views (stages redo only on changed content); the top's flow runs flat timing after its clock tree and after its ECO round |
| `make own-checks`, `make own-checks LANES=4` | a product's flat timing and flat clock with the gated pins, rule report, floorplan on the final layouts, scan shift through every chain, four-state simulation of RTL and netlists, SLVT, worst paths, spare map, write gate paths, power tables, the monitored bench and the gate mutants, each with a bad case |
| `make bench-monitors`, `make monitor-mutants`, `make gate-mutants` | the sign-off command's bench (and mutant) checks with the broadcast, weight-write and psum monitors bound, and the monitored bench on hand-made mutants of the write gates and the collector's psum gate |
| `make power-table-<configuration>` | a sign-off run's power by group and unit, for ulc_row, ulc_row_1100, ulc, ulc_1100, ulc_row_l4 and ulc_l4 |
| `make drop-map-<configuration>` | a sign-off run's static drop as a picture of the die (1 um bins, the worse of VDD and VSS) and the worst points, with `DROP_WINDOW="x0 y0 x1 y1"` the worst drop on each rail row of a window (scripts/drop_map.py) |
| `make handoff`, `make handoff LANES=4` | a product's hand-off views of both levels as a library of its own (build/handoff/, build/handoff_l4/), with the func constraints of its grades, its rule reports and a manifest naming product, LANES, ID and grades; fails if a view differs from its own product's layout (doc/integration.rst) |
| `make old-releases` | rebuilds releases 1.0 to 1.3 from the release 1.3 tree and release 2.0 from its own, and compares their eight final DEFs with releases.sha256 (not in CI); the five-lane layouts of release 3.0 are rebuilt by make signoff |
| `make formal` | proofs that mutant survivors change no output: 99 and 106 at LANES = 5, and 6, 97, 103 and 107 at LANES = 4 (formal/, not in CI; `make formal-bad` shows each proof refuse its bad case) |
| `make pictures`, `make pictures LANES=4` | the layout pictures of the five-lane product and of L4 in runs/ |

A full `make signoff THREADS=6 SIGNOFF_FLAGS=--release` from a clean
checkout of a230338 took 108.2 minutes on 15 cores at the pinned 6
threads (S58 to S63): both products' layouts once (9 minutes), the six
sign-off runs in two groups of three side by side (54 minutes), and
the own checks of each product (45 minutes). The top's runs read their
product's partition run, so the partitions' runs finish first.

build/ holds every built file and is never committed.

## Documents

- doc/specification.rst: function, schedule, floorplan, clocking, power and the derived sizes
- doc/interface.rst: everything seen at the ports and registers
- doc/design_review.rst: the review table and the test or run that covers each finding
- doc/integration.rst: hand-off views and what a chip integrator needs
- runs/: the run table and a record of each run that decided something
