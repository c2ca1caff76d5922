# Phlogopite-ULC

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. It
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers, with weights expanded on the fly from horizontal, vertical and
polarization factors. It is built on ASAP7 as a top `ulc` with one partition
`ulc_row` placed four times, in two products from one RTL with the same
ports, registers and modes and a latency of 12 cycles: the five-lane
product (5 MAC lanes a partition, 28 SRAMs, ID 0x554C_0005, 1.0 and 1.1 GHz)
and L4 (4 lanes, 24 SRAMs, ID 0x554C_0004, 1.0 GHz).

<img src="runs/ulc-4.1.png" width="450" alt="Routed top of the five-lane product: four partitions at the corners, the factor banks and the top's logic in the spine, and the spare clusters as black squares">
<img src="runs/ulc_l4-4.1.png" width="424" alt="Routed top of L4: the same arrangement on a 316.44 x 158.22 um outline">

Routed tops of release 4.1, five-lane (R24) and L4 (R25), to one scale;
runs/ulc_row-3.0.png and runs/ulc_row_l4-4.0.png show the partitions.

## Targets and measured results

Runs are rows of runs/runs.rst, and "make signoff" names the project's own
checks in the release run of make signoff at 5f837ff. Figures through the
SRAMs' typical-only models are estimates. The top's sign-off times the
partitions by their Liberty views, an abstract, and flat timing times them
whole.

### Five-lane product

Partition of release 3.0 (R19, final DEF af517d50), signed off in S33 and
S34; top of release 4.1 (R24, 071c996f), signed off in S67 and S68 at
eb74286. The release runs S70, S71, S73 and S74 at 5f837ff gave the same
figures.

| Target | Limit | 1.0 GHz | 1.1 GHz | Run |
|---|---|---|---|---|
| Setup at SS with OCV | slack >= 0 | partition +117.2, top +151.1, flat +110.0 ps | partition +26.2, top +60.1, flat +19.0 ps | S33, S34, S67, S68, make signoff |
| Hold at FF | >= 0 | partition +14.7, top +12.3, flat +15.1 ps | the same | S33, S34, S67, S68, make signoff |
| Boundary paths, flat, into / out of the partitions | >= 0 | setup +246.0 / +157.3 ps, hold +27.1 / +68.5 ps | setup +155.0 / +66.3 ps, hold the same | make signoff |
| Power, workload at TT | partition 33.3 / 36.0, top 160.0 / 172.0 mW | partition 32.89, top 157.66 mW (estimates) | partition 35.57, top 169.15 mW (estimates) | S33, S34, S67, S68 |
| Write gates: enable setup SS, write pins hold FF | >= 0 | +334.1, +25.1 ps | +243.1, +25.1 ps | make signoff |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 | 12 | S67, S68 |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 76.92 M/s | 84.62 M/s | S67, S68 |
| Coverage, lines and branches | 100% | 100% at both levels | the same | S33, S34, S67, S68 |
| Placed instances | about 120,000 | 130,025 (taps, fill, decaps, spares apart) | the same | R19, R24 |
| Spare cells (release 1.2 rules) | 1 to 2% of a level's cells, a cluster within 16 um (partition) and 28 um (top) of every register | partition 1.38%, 12.6 um; top 1.25%, 15.6 um | the same | make signoff |
| SRAMs | 24 planned, 28 at LANES = 5 | 28 | 28 | S67 |
| Outline | 2:1, at most 56,800 um2; partition 8,450 um2 | 335.88 x 167.94 um, 56,408 um2; partition 8,402 um2 | the same | S33, S67 |
| Partition utilization | 54% (52 to 56% planned) | 55.58% planned, 59.92% routed | the same | make signoff |
| Plain channels | <= 12 um | 11.874 um | the same | make signoff |
| SLVT share | <= 28% | partition 14.15%, top 7.23% | the same | make signoff |
| Flat clock insertion, skew | <= 595, <= 100 ps | 286.1 SS, 189.8 FF; 20.6 / 19.1 ps | the same | make signoff |
| Static IR drop | partition 0.5%, top 1.5% | partition 0.229%, top 1.212% (estimates) | partition 0.251%, top 1.282% | S33, S34, S67, S68 |
| Rule report: trunk, pads, reserved M7 | 0, 0, 0 | 0, 0, 0 (1,312 lines) | the same | make signoff |
| Scan | every flip-flop but the ten of the five reset synchronizers | 16 partition chains of 946; top 795, 796, 258, 70; shift passes | the same | make signoff |
| Sign-off command | SIGNOFF PASS, --release | ulc_row, ulc: S64, S67; --release S70, S73 | ulc_row_1100, ulc_1100: S65, S68; --release S71, S74 | runs/runs.rst |

### L4

Partition of release 4.0 (R21, final DEF 4cd5ae43), signed off in S56; top
of release 4.1 (R25, d2686ae8), signed off in S69 at eb74286. The release
runs S72 and S75 at 5f837ff gave the same figures.

| Target | Limit | L4, 1.0 GHz | Run |
|---|---|---|---|
| Setup at SS with OCV | slack >= 0 | partition +28.8, top +77.2, flat +22.3 ps | S56, S69, make signoff |
| Hold at FF | >= 0 | partition +14.7, top +10.7, flat +11.7 ps | S56, S69, make signoff |
| Boundary paths, flat, into / out of the partitions | >= 0 | setup +239.1 / +89.6 ps, hold +20.4 / +68.8 ps | make signoff |
| Power, workload at TT | partition 26.6, top 132.0 mW | partition 25.38, top 126.79 mW (estimates) | S56, S69 |
| Write gates: enable setup SS, write pins hold FF | >= 0 | +463.9, +22.2 ps; gated wclk pins 4.5 to 10.9 ps from their lane's flip-flops | make signoff |
| Latency, throughput at 137 PRBs | <= 13 cycles, >= 46.1 M subcarriers/s | 12 cycles, 62.5 M/s | S69 |
| Coverage, lines and branches | 100% | 100% at both levels | S56, S69 |
| Placed instances | about 120,000 | 106,046 (taps, fill, decaps, spares apart) | R21, R25 |
| Spare cells (release 1.2 rules) | 1 to 2% of a level's cells, a cluster within 16 um (partition) and 28 um (top) of every register | partition 1.72%, 12.8 um; top 1.49%, 22.9 um | make signoff |
| SRAMs | 24 at LANES = 4 | 24 | S69 |
| Outline | 2:1, goal 50,400 um2; partition goal 6,870 um2 | 316.44 x 158.22 um, 50,066.6 um2; partition 93.312 x 73.170 um, 6,827.6 um2 | S56, S69 |
| Partition utilization | 54% (52 to 56% planned) | 53.81% planned, 58.73% routed | make signoff |
| Plain channels | <= 12 um | 11.838 um | make signoff |
| SLVT share | <= 28% | partition 15.76%, top 6.04% | make signoff |
| Flat clock insertion, skew | <= 595, <= 100 ps | 298.7 SS, 193.5 FF; 24.6 / 25.4 ps | make signoff |
| Static IR drop | partition 0.5%, top 1.5% | partition 0.207%, top 0.446% (estimates) | S56, S69 |
| Rule report: trunk, pads, reserved M7 | 0, 0, 0 | 0, 0, 0 (1,236 lines) | make signoff |
| Scan | every flip-flop but the ten of the five reset synchronizers | 4 partition chains of 772; top 795, 796, 258, 70; shift passes through all 20 and the partition's 4 | make signoff |
| Sign-off command | SIGNOFF PASS, --release | ulc_row_l4, ulc_l4: S66, S69; --release S72, S75 | runs/runs.rst |

## Status

Release 4.1 is commit 5f837ff. It mends two defects of the top's RTL (a
read cut by rst_n loaded reg_rdata; STATUS.ACTIVE_SLOT showed the next
symbol's slot on symbols of one group) and lays out the tops of both
products again; the partitions are those of releases 3.0 and 4.0. Every
configuration gives SIGNOFF PASS (S64 to S69) and passes `signoff run
--release` on a clean clone of 5f837ff (S70 to S75), every own check of
both products passes in that run, and both hand-off libraries are built
and checked. Later commits change records and documents only. tb/pending is
empty, and no locked limit was found to misstate the requirements.

Open items:

- L4 partition's control mutants in the sign-off command's run: 14 of 20, exactly at the bar, as that run has no monitors; 18, 101, 102 and the top's 96 are caught by the monitored bench, 99 by the psum monitor, and 6, 97, 103, 107 are proved (record "release 4.0, part two", "Control mutants of the L4 partition").
- Top hold at FF: +10.7 ps in L4 (S69; +8.8 ps in release 4.0) and +12.3 ps in the five-lane top (S67, S68), both at scan_in inputs.
- Five-lane top drop: 1.212% (S67; 1.282% at 1.1 GHz, S68), within 1.5% but up from 0.596% in release 4.0. The new clk tree put its first-level buffer at the centre strip's west end in the row under the downlink region, beside the downlink leaf buffers that L4's setting moves into the region; that setting stays off for the five-lane product, since release 4.1 changes the RTL alone, and the drop is not mended (Specification, 16.2; record "release 4.1", "Five-lane top drop"; drop map runs/ulc-drop-S67.png).
- L4 top drop: 0.446% (S69) at the centre strip's west end, 4.51 um short of its first VSS M5 strap, the same geometry in both products (Specification, 15.6; drop maps runs/ulc_l4-drop-S47.png and -S57.png of release 4.0).
- Gate mutant on another lane's enable: cannot fail at four lanes, so L4 runs the open, shut and psum gate mutants (record "release 4.0, part one", "Open and weak").
- make formal: outside CI (record "release 4.0, part two", "Open and weak").
- M7 reserve rule: in four scripts, the two flow copies not folded, to keep the released inputs (record "release 4.0, part two", "Review of the change").
- Joint-input timer term: off in every layout session, not simulated physically (Specification, 14.4; tools/README.rst, section 4).
- No useful skew: the balance by port registers is exercised only at offsets of +0.4 to +1.6 ps (Specification, 14.5).
- Trail limit: a partition may trail the top's registers by up to 15 ps (10 ps before release 3.0; Specification, 14.5).
- Sign-off command's bench and mutant runs: without the project's monitors (record "release 3.0", "Open and weak").
- No fault count and no test generator run (the same record and section).
- SRAM timing and power: typical-only models, so estimates (Integration Notes, "Known limits").
- Sign-off DRC: sampled windows (Integration Notes, "Known limits").
- Write monitor: pairs clock edges by simulation time (record "release 3.0", "Open and weak").

## Releases

Releases are named by commit; the run records hold their detail.

| Release | Commit | Change | Runs | Run record |
|---|---|---|---|---|
| 1.0 | d731e9d | five-lane block at 1.0 GHz | S08 to S11 | closure and release 1.0 |
| 1.1 | e623de9 | symmetric saturation, ECO on the routed 1.0 top | S12 to S16 | release 1.1 |
| 1.2 | ffd8aba | spare-cell clusters at both levels | S17 to S20 | release 1.2 |
| 1.3 | 91106c9 | OPTIONS.FULL_RANGE, metal-only ECO on the 1.2 top | S21 to S24 | release 1.3 |
| 2.0 | 31532d6 | write clocks of the weight buffers gated, full mask set | S25 to S30 | release 2.0 |
| 3.0 | 8f85d5e | 1.1 GHz grade on one new mask set | S33 to S44 | release 3.0 |
| 4.0 | a230338 | L4 added, five-lane layouts of 3.0 kept | S45 to S63 | release 4.0, parts one and two |
| 4.1 | 5f837ff | two mends in the top's RTL, both products' tops laid out again | S64 to S75 | release 4.1 |

make signoff fails unless the rebuilt layouts equal released.sha256 (the
partitions of releases 3.0 and 4.0, the tops of 4.1), and make old-releases
compares those of 1.0 to 2.0 and the tops that 4.1 replaced with
releases.sha256 (at 5f837ff: all ten the same in 21.8 minutes).
The ECO scripts and patches of releases 1.1 and 1.3 stand in the release
1.3 commit 91106c9, where make old-releases runs them. The RTL froze at
ff82f9c; release 2.0's changes (8d949f9, a76631b) take their reason from
the 1.3 sign-off power report (S21, S22), 3.0 and 4.0 change none, and
4.1's mends (2afdd73) follow two cases of the locked bench that failed on
the 4.0 RTL.

## Building

The project needs the sign-off command `signoff`, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools that
tools/README.rst names, step by step. ASAP7 is read from the installed
flow's platform folder. build/ is never committed. LANES=4 chooses L4.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command, run by .ci/run: model tests, early sign-off, lock, design, bench, coverage and mutants of both products, monitored bench, partition flows to placement with floorplan, constraints and equivalence checks, synthesis of both tops, and the bad cases of the own checks and of the constraints check |
| `make signoff` | both products from RTL to GDS, the released layouts against released.sha256, the six sign-off configurations (partitions, then tops) and every own check with its bad case; `SIGNOFF_FLAGS=--release` or `--record` |
| `signoff run signoff/CONFIG.toml` | one configuration's sign-off; a top reads its partition's run |
| `make finish-ulc_row`, `make finish-ulc` | one level to GDS and views; stages redo on changed content |
| `make own-checks` | a product's flat timing and clock, rule report, floorplan, scan shift, four-state simulation, SLVT, paths, spare map, write gates, power tables, monitored bench and gate mutants, each with a bad case |
| `make grades`, `make grades-check` | write and check the 1.1 GHz and L4 files derived from the 1.0 GHz ones |
| `make handoff` | a product's hand-off library (build/handoff/, build/handoff_l4/), checked against its own layouts |
| `make bench-monitors`, `monitor-mutants`, `gate-mutants` | the bench and mutants with the project's monitors, and hand-made gate mutants |
| `make power-table-CONFIG`, `make drop-map-CONFIG` | a sign-off run's power by unit, and its static drop as a picture (`DROP_WINDOW="x0 y0 x1 y1"` for one window) |
| `make unit-paths-ulc_row UNIT_STAGE=place` | a stage's worst setup slack by register group |
| `make formal`, `make formal-bad` | proofs that survivors 99, 106 (five lanes) and 6, 97, 103, 107 (L4) change no output, and their bad cases (not in CI) |
| `make old-releases` | releases 1.0 to 2.0 and the tops that 4.1 replaced, rebuilt and compared (not in CI) |
| `make pictures` | the layout pictures in runs/ |

`make signoff THREADS=6 SIGNOFF_FLAGS=--release` on a clean clone of
5f837ff took 136.8 minutes (layouts 8.5, sign-off 71.3, own checks 57.0),
with other runs beside it; alone, at a230338, it took 108.2.
Layouts repeat exactly at the pinned 6 threads.

## Documents

- doc/specification.rst: function, schedule, floorplan, clocking, power and the derived sizes
- doc/interface.rst: everything seen at the ports and registers
- doc/integration.rst: the hand-off libraries and what a chip integrator needs
- doc/design_review.rst: the review table and the test or run that covers each finding
- runs/: the run table and a record of each run that decided something
