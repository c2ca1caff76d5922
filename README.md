# Phlogopite-ULC

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. It
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers, with weights expanded on the fly from horizontal, vertical and
polarization factors. It is built on ASAP7 at 1.0 GHz as a top `ulc` with one
partition `ulc_row` placed four times, 5 MAC lanes per partition and 28 SRAMs.

<img src="runs/ulc.png" width="450" alt="Routed top: four partitions at the corners, the factor banks and the top's logic in the spine, the downlink channel across the middle">

The picture is the routed top of release 1.0 (run S09), made by `make
pictures`: partitions and SRAMs outlined, the top's registers coloured by
unit, M7 drawn. runs/ulc_row.png shows the partition.

## Status

Release 1.0 is commit d731e9d (tag v1.0). `make signoff` on a clean clone of it rebuilt
both levels from RTL to GDS, and the sign-off command gave SIGNOFF PASS for
ulc_row (S08, 28 checks) and ulc (S09, 29 checks). Every one of the
project's own checks passed in the same run, and
`signoff run signoff/NAME.toml --release` passed at both levels (S10, 29
checks; S11, 30 checks).
At the release commit nothing stood in signoff/pending or tb/pending. Since
then signoff/pending holds two rows of the project's own, not of the
sign-off command: the proofs of partition mutants 19 and 108, which three
attempts have not closed (below). The design is signed off
at its targets, on the estimates that the SRAM models allow (below). The
run record "closure and release 1.0" in runs/ gives the runs and their
excerpts. The commits after the release tidy scripts and proofs and
add records; the top's final DEF and the hand-off netlists rebuilt from
them are unchanged.

Closed for this release: the top's clock tree is balanced to the
partitions' register latency, which the partitions' views give at build
time, and flat timing runs inside the top's flow (flat hold -1.7 ps before,
+7.8 ps now); the clock trunks keep off M1 to M4; the floorplan targets are
checked on the final layouts; the rule report states what it counted;
`make handoff` builds the hand-off views (doc/integration.rst).

Open, outside any check's verdict:

- Mutant survivors of the sign-off command's check (which passes at both
  levels): top 96 and partition 19, 99, 105 and 108. 99 and 105 are proved
  equivalent from a legal start (`make formal`, formal/). The proofs of 19
  and 108 did not finish in three attempts (pdr, then k-induction with
  invariants in two solvers), so `make formal` fails on them and they stand
  in signoff/pending; no legal stimulus was found that kills either. 96 has
  neither a test nor a proof. All three are argued equivalent in the run
  record of the mutant survivors. The top's 103 is
  killed by the slow-host case of test=registers.
- Timing and power through the SRAMs rest on their typical-only models and
  are estimates.
- The partition's DRC runs on the sign-off command's sampled windows; the
  weight-buffer columns were checked on clips as well.
- Hold at the samp_data port registers is thin: +8.3 ps in the top's
  sign-off and +7.8 ps flat, at FF.

## RTL freeze

The RTL is frozen at commit ff82f9c: the bench passes every run, coverage is
100% of lines and branches, both levels' mutant checks pass, and both levels
route clean at 1.0 GHz. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message, and in
doc/design_review.rst when it touches the architecture.

## Targets and measured results

Figures name their run in the run table (runs/runs.rst). S08 to S11 were
made from commit d731e9d in one clean checkout. Figures that rest on the
SRAMs' typical-only timing models are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz, slack >= 0 | ulc_row +27.9 ps, ulc +42.0 ps, flat +19.9 ps | S08, S09, make signoff |
| Hold at FF | >= 0 | ulc_row +13.3 ps, ulc +8.3 ps, flat +7.8 ps | S08, S09, make signoff |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 cycles | S09 bench |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 76.92 M/s | S09 bench |
| Placed instances | about 120,000 | 122,558 at first placement; 127,016 routed (taps, fill and decaps apart) | R02, R03; S08, S09 |
| SRAMs | 24 planned, 28 at LANES = 5 | 28 | S09 |
| Outline | 2:1 (1.99 to 2.01), at most 56,800 um2 | 335.88 x 167.94 um, 2.000, 56,408 um2 | S09 goals |
| Partition outline | at most 8,450 um2 | 8,402 um2 | S08 goals |
| Partition utilization | 54% | 53.92% at the floorplan, 57.85% routed | make signoff (check-floorplan-final-ulc_row) |
| Plain channels | <= 12 um | 11.874 um widest | make signoff (check-floorplan-final-ulc) |
| Routing layers | partition M1-M6, top M1-M7 | as required | S08, S09 routing; check-floorplan-final |
| SLVT share | <= 28% of cells | ulc_row 11.4%, ulc 4.3% | make signoff (check-slvt) |
| Clock insertion, flat | <= 595 ps | 329.7 ps at SS, 212.0 ps at FF | make signoff (flat-clock) |
| Clock skew, flat | <= 100 ps | 23.5 ps at SS, 16.7 ps at FF | make signoff (flat-clock) |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | ulc_row 0.26% / 0.25%, ulc 0.71% / 0.52% (VDD / VSS), estimates | S08, S09 |
| Power, test=workload at TT | none | 209.9 mW (estimate) | S09 |
| Rule report: trunk below M5, unpadded cells, reserved M7 wire | 0, 0, 0 | ulc_row 0, 0, 0; ulc 0, 0, 0 | make signoff (rule-report) |
| Sign-off command | SIGNOFF PASS at both levels, --release passing | ulc_row PASS, ulc PASS; both pass --release | S08 to S11 |

The "make signoff" rows are the project's own checks in the run of S08 and
S09. The timing of paths through the SRAMs rests on their typical-only
Liberty (derated 10%), and power and IR drop on the SRAMs' stated power, so
those figures are estimates. The top's sign-off times each partition by its
Liberty view, an abstract; flat timing times the partitions whole.

## Building

The tools that the project needs are the sign-off command `signoff`, which
is the project's sign-off, and the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, which also says which tool
runs each step. ASAP7 is read from the installed flow's platform folder.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command (run by .ci/run): model tests, sign-off of lock, design, bench and mutants at both levels, the partition flow to placement with its floorplan check and equivalence, the bad cases of the own checks and of the hand-off SDC check, synthesis of the top, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then every own check; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv from the same run |
| `signoff run signoff/ulc_row.toml --release`, then `signoff/ulc.toml` | the release bars of each level, after make signoff |
| `make finish-ulc_row`, `make finish-ulc` | one level from synthesis to GDS and its views (stages redo only on changed content); the top's flow runs flat timing after CTS and after the ECO round |
| `make own-checks` | the project's own checks beside the sign-off command (signoff/own_checks.mk), each with a bad case |
| `make handoff` | the hand-off views of both levels in build/handoff/, with a manifest (doc/integration.rst) |
| `make formal` | proofs that mutant survivors change no output (formal/, not in CI) |
| `make pictures` | the layout pictures in runs/ |

A full `make signoff` from a clean checkout takes about 30 minutes on 15
cores at the pinned 6 threads, and each release run about 11 minutes.

build/ holds every built file and is never committed.

## Documents

- doc/specification.rst: function, schedule, floorplan, clocking, power and the derived sizes
- doc/interface.rst: everything seen at the ports and registers
- doc/design_review.rst: the review table and the test or run that covers each finding
- doc/integration.rst: hand-off views and what a chip integrator needs
- runs/: the run table and a record of each run that decided something
