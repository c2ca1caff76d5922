# Phlogopite-ULC

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. It
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers, with weights expanded on the fly from horizontal, vertical and
polarization factors. It is built on ASAP7 at 1.0 GHz as a top `ulc` with one
partition `ulc_row` placed four times, 5 MAC lanes per partition and 28 SRAMs.

<img src="runs/ulc-2.0.png" width="450" alt="Routed top of release 2.0: four partitions at the corners, the factor banks and the top's logic in the spine, and the spare clusters as black squares">

The picture is the routed top of release 2.0 (run S26), made by `make
pictures`: partitions and SRAMs outlined, the top's registers coloured by
unit, M7 drawn and each spare-cell cluster as a black square;
runs/ulc_row-2.0.png shows the 2.0 partition. The pictures of releases 1.0
to 1.3 (runs/ulc.png, ulc_row.png, ulc_spare.png, ulc_row_spare.png,
ulc_fullrange.png) stay with their run records.

## Status

Release 2.0 is commit 31532d6. It lowers the power on a full new
mask set: each weight buffer's write clock passes its own clock gate,
enabled by the lane's write (Specification, section 13). The reason is the
release 1.3 power report (S21, S22): 26.9 mW of each partition's 45.95 mW
was internal power on the clock pins of its five register-file buffers,
both on the free-running clock, while a buffer is written in 2.06 % of the
workload's cycles. The read clock stays free-running (Design Review,
section 3, findings 18 and 19). Function, ports, registers, clocks, modes,
locked limits, outline and pins are those of release 1.3, cycle for cycle;
the release 1.1 saturation and the release 1.3 OPTIONS register are now in
the RTL, FULL_RANGE on a scan chain, and the spare clusters of release 1.2
are placed by the flow. The bench is the locked release 1.3 bench.

Power on test=workload at TT (estimates, as the SRAM models are
typical-only): partition 45.95 -> 32.71 mW, top 209.9 -> 156.9 mW, against
goals of 33.5 and 160 mW derived before the first run (run record "release
2.0, power recovery", section 2).

`make signoff` on a clean clone of 31532d6 rebuilt both levels from RTL to
GDS (final DEFs byte for byte those of the working build), and the
sign-off command gave SIGNOFF PASS for ulc_row (S27) and ulc (S28); every
one of the project's own checks passed in the same run (52.6 minutes).
`signoff run --release` passed for ulc_row (S29) and then ulc (S30), and
make handoff built the 2.0 views with their rule reports. The run record
"release 2.0, power recovery" gives the power goals' derivation, power by
group and unit before and after, timing and clock figures before and
after, the write gates' paths, the scan change and what failed on the
way; runs/S25-S30-release-2.0.txt holds excerpts of the runs. The commits
after the release add that record, the run table rows R08 to R10 and S25
to S30, and this page's figures.

Closed for release 2.0: the write clock gates in RTL, both levels laid out
anew on the 1.0 outline with the 1.3 pins, the gates placed beside their
pins and balanced with their lanes, spare clusters placed by the 1.2 rules
at both levels, the power goals, every 1.3 timing, clock, IR, SLVT,
channel, layer and rule target, the write monitor that fails on a wclk edge
without a write, the monitored mutant run over the gate logic, the power
table by unit and group, and the rebuild of releases 1.0 to 1.3 (below).
tb/pending is empty.

Open, outside any check's verdict:

- The top's flat timing read lane 3's accumulator path 28 ps slower than
  the partition's own timer, on the same cells, slews and loads; the cause
  was not traced. The partition's setup repair margin was raised to 40 ps
  to cover it (run record, section 4).
- The sign-off command's bench may not bind to the design's modules, so
  its own bench and mutant runs go without the monitors; its mutant check
  (which passes) lists survivor 96 at the top and 19, 99, 104, 106 and 109
  in the partition. With the monitors only 99 and 106 survive, both proved
  to change no output (make formal).
- No fault count or test generator was run on the 2.0 netlist; FULL_RANGE
  is on a chain, so the 1.3 reason for unreachable faults is gone.
- Timing and power through the SRAMs rest on their typical-only models and
  are estimates. The sign-off command's DRC reads sampled windows; the
  layouts were not run through the deck whole.
- The write monitor pairs wclk edges with rclk edges by simulation time,
  which holds for zero-delay RTL and netlist simulation, not for a
  simulation with SDF delays.

### Releases 1.0 to 1.3

Release 1.3 is commit 91106c9 (OPTIONS.FULL_RANGE as a metal-only ECO on
the routed 1.2 top, S21 to S24), release 1.2 is commit ffd8aba (spare-cell
clusters at both levels, S17 to S20), release 1.1 is commit e623de9
(symmetric saturation of the layer samples, an ECO on the routed 1.0 top,
S12 to S16) and release 1.0 is commit d731e9d (S08 to S11). Releases are
named by commit. Their ECO patches, stage scripts and configurations left
main with release 2.0, whose RTL holds their function; the tree of release
1.3 still builds all six of their layouts. `make old-releases` (outside CI)
extracts that tree into build/releases/tree with a build folder of its own,
rebuilds the six layouts from RTL at THREADS=6 (the releases' thread count,
at which the layouts repeat exactly) and compares each final DEF with
releases.sha256: ulc_row 895b03d2 and ulc ab2a1d93 (1.0), ulc_symsat
be0df315 (1.1), ulc_row_spare 3198b014 and ulc_spare 37a61a39 (1.2),
ulc_fullrange c85ca37a (1.3). Its first run (commit 87d7a97, 6.4 minutes)
found all six the same; build/releases/sums.rpt holds the table.

## RTL freeze

The RTL is frozen at commit ff82f9c: the bench passes every run, coverage is
100% of lines and branches, both levels' mutant checks pass, and both levels
route clean at 1.0 GHz. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message, and in
doc/design_review.rst when it touches the architecture. The RTL changes of
release 2.0 (commits 8d949f9 and a76631b) take their reason from the
release 1.3 sign-off power report (S21, S22).

## Targets and measured results

Figures name their run in the run table (runs/runs.rst). S27 to S30 were
made from the release 2.0 commit 31532d6 in one clean checkout; S25 and
S26, in the working build, gave the same figures and wrote
runs/signoff.csv. "make signoff" rows are the project's own checks in the
run of S27 and S28, at 31532d6. A later commit (4fb2ae5) reworded the top
floorplan's pin checks and rebuilt the top to the same final DEF. Figures
that rest on the SRAMs' typical-only timing and power models are
estimates. Release 1.3 figures are from S21 (partition) and S22 (top), at
commit 91106c9.

| Target | Limit | Release 1.3 | Release 2.0 | Run |
|---|---|---|---|---|
| Power, test=workload at TT, partition | at most 33.5 mW (release 2.0 goal) | 45.95 mW (estimate) | 32.71 mW (estimate) | S21; S27 |
| Power, test=workload at TT, top | at most 160 mW (release 2.0 goal) | 209.9 mW (estimate) | 156.9 mW (estimate) | S22; S28 |
| Weight buffers' internal power, a partition | none | 26.90 mW | 13.72 mW | power-table, S21; S27 |
| Core clock, setup at SS with OCV | 1.0 GHz, slack >= 0 | partition +27.7, top +22.6, flat +6.9 ps | partition +54.0, top +84.4, flat +43.5 ps | S27, S28, make signoff |
| Hold at FF | >= 0 | partition +13.3, top +8.6, flat +7.8 ps | partition +14.3, top +15.0, flat +14.8 ps | S27, S28, make signoff |
| Write gates: enable setup at SS, hold into the write pins at FF | >= 0 | n/a | +233.6 ps, +23.5 ps worst | make signoff (gate-paths) |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 cycles | 12 cycles | S28 bench |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 76.92 M/s | 76.92 M/s | S28 bench |
| Layer sample range, OPTIONS.FULL_RANGE = 0 / 1 | [-32767, 32767] / [-32768, 32767] | as required | as required | S28 bench (test=saturation) |
| OPTIONS register | 0x06 bit 0, reset 0 by rst_n | as required | as required, and on a scan chain | S28 bench (test=registers, test=reset_*); scan-shift |
| Placed instances | about 120,000 | 127,038 routed | 127,324 routed (taps, fill, decaps and spares apart) | make signoff layouts |
| Spare cells (release 1.2 rules) | 1 to 2% of each level's cells, a cluster within 16 um (partition) and 28 um (top) of every register | partition 1.42%, 12.6 um; top 1.36%, 20.4 um | partition 1.56%, 12.4 um; top 1.34%, 20.4 um | make signoff (spare-map) |
| SRAMs | 24 planned, 28 at LANES = 5 | 28 | 28 | S28 |
| Outline | 2:1 (1.99 to 2.01), at most 56,800 um2 | 335.88 x 167.94 um, 56,408 um2 | the same; all 753 pins at their 1.3 places | S28 goals |
| Partition outline | at most 8,450 um2 | 8,402 um2 | 8,402 um2 | S27 goals |
| Partition utilization | 54% | 53.92% planned, 58.42% routed | 54.13% planned, 58.75% routed | make signoff (check-floorplan-final-ulc_row) |
| Plain channels | <= 12 um | 11.874 um | 11.874 um | make signoff (check-floorplan-final-ulc) |
| Routing layers | partition M1-M6, top M1-M7 | as required | as required | S27, S28 routing |
| SLVT share | <= 28% of cells | partition 12.6%, top 5.7% | partition 12.2%, top 4.7% | make signoff (check-slvt) |
| Clock insertion, flat | <= 595 ps | 329.7 ps SS, 212.0 ps FF | 277.0 ps SS, 182.6 ps FF | make signoff (flat-clock) |
| Clock skew, flat | <= 100 ps | 23.5 ps SS, 16.7 ps FF | 22.5 ps SS, 25.4 ps FF; gated wclk pins 4.5 to 9.3 ps (flat) and 4.7 to 9.9 ps (partition run) from their lane's flip-flops | make signoff (flat-clock, gate-paths) |
| Static IR drop | 0.5% partition, 1.5% top, per rail | partition 0.26 / 0.25%, top 0.71 / 0.52% | partition 0.23 / 0.24%, top 0.53 / 0.55% (VDD / VSS, estimates) | S27, S28 |
| Rule report: trunk below M5, unpadded cells, reserved M7 wire | 0, 0, 0 | 0, 0, 0 at both levels | 0, 0, 0 at both levels | make signoff (rule-report) |
| Scan | every flip-flop but the synchronizers on a chain | FULL_RANGE outside scan | FULL_RANGE on a chain (clk chains 795, 796, 258, 70) | make signoff (scan-shift) |
| Sign-off command | SIGNOFF PASS at every configuration, --release passing | PASS, --release passing | ulc_row and ulc PASS and pass --release | S27 to S30 |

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
| `scripts/ci.sh` | the test command (run by .ci/run), in groups side by side: model tests, sign-off of lock, design, bench, coverage and mutants at both levels, the bench with the interface monitors, the partition flow to placement with its floorplan check and equivalence, synthesis of the top, early sign-off of both levels, and the bad cases of the own checks, the hand-off SDC check and the old-release comparison |
| `make signoff` | both levels from RTL to GDS, the sign-off command on ulc_row and then ulc, then every own check with its bad case (signoff/own_checks.mk); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv from the same run |
| `signoff run signoff/ulc_row.toml --release`, then `signoff/ulc.toml` | the release bars, after make signoff; the top's run reads the partition's |
| `make finish-ulc_row`, `make finish-ulc` | one level from synthesis to GDS and its views (stages redo only on changed content); the top's flow runs flat timing after its clock tree and after its ECO round |
| `make own-checks` | flat timing and flat clock with the gated pins, rule report, floorplan on the final layouts, scan shift through every chain, four-state simulation of RTL and netlists, SLVT, worst paths, spare map, write gate paths, power tables, the monitored bench and the gate mutants, each with a bad case |
| `make bench-monitors`, `make monitor-mutants`, `make gate-mutants` | the sign-off command's bench (and mutant) checks with the broadcast and weight-write monitors bound, and the monitored bench on three hand-made mutants of a write gate |
| `make power-table-ulc_row`, `make power-table-ulc` | the sign-off run's power by group and unit |
| `make handoff` | the release 2.0 hand-off views of both levels in build/handoff/, with their rule reports and a manifest (doc/integration.rst) |
| `make old-releases` | rebuilds releases 1.0 to 1.3 from the release 1.3 tree and compares their six final DEFs with releases.sha256 (not in CI) |
| `make formal` | proofs that mutant survivors 99 and 106 change no output (formal/, not in CI) |
| `make pictures` | the layout pictures of release 2.0 in runs/ |

A full `make signoff` from a clean checkout takes about 53 minutes on 15
cores at the pinned 6 threads, and each release run about 10 to 20
minutes. The top's runs read the partition's last run, so the partition's
must finish first.

build/ holds every built file and is never committed.

## Documents

- doc/specification.rst: function, schedule, floorplan, clocking, power and the derived sizes
- doc/interface.rst: everything seen at the ports and registers
- doc/design_review.rst: the review table and the test or run that covers each finding
- doc/integration.rst: hand-off views and what a chip integrator needs
- runs/: the run table and a record of each run that decided something
