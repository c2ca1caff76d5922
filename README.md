# Phlogopite-ULC

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. It
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers, with weights expanded on the fly from horizontal, vertical and
polarization factors. It is built on ASAP7 at 1.0 GHz as a top `ulc` with one
partition `ulc_row` placed four times, 5 MAC lanes per partition and 28 SRAMs.

<img src="runs/ulc_fullrange.png" width="450" alt="Routed top of release 1.3: four partitions at the corners, the factor banks and the top's logic in the spine, spare clusters as black squares, and the release 1.3 ECO in red: the FULL_RANGE wire from the register file down the spine to the layer registers">

The picture is the routed top of release 1.3 (run S22), made by `make
pictures`: partitions and SRAMs outlined, the top's registers coloured by
unit, M7 drawn, each spare-cell cluster as a black square, and in red the
34 nets that release 1.3 routed anew with the 16 spares they join, among
them the FULL_RANGE wire from the register file at the north edge down the
spine to the layer registers at the south edge. runs/ulc_spare.png and
runs/ulc_row_spare.png show the 1.2 layouts, and runs/ulc.png and
runs/ulc_row.png the 1.0 layouts.

## Status

Release 1.3 is commit 91106c9. It adds the register OPTIONS at
address 0x06, whose bit 0, FULL_RANGE, restores the two's-complement range
[-32768, 32767] of release 1.0 to the layer samples (0 after rst_n keeps the
symmetric range of 1.1), built in metal alone from 16 of the top's release
1.2 spare cells on the routed 1.2 top (Interface, sections 4, 5.2 and 8;
Specification, sections 1.5 and 12.4 to 12.6). No cell was added, removed,
resized or moved, fill included: 34 nets were routed anew, and the masks
M1 to M5 and V1 to V4 change. `make signoff` on a clean clone of it rebuilt
1.0 to 1.3 from RTL to GDS, and the sign-off command gave SIGNOFF PASS for
ulc_row_spare (S21) and the 1.3 top ulc_fullrange (S22); every one of the
project's own checks passed on the 1.3 top with the 1.2 partitions in the
same run. `signoff run --release` passed for ulc_row_spare (S23) and
ulc_fullrange (S24), and make handoff built the 1.3 views. signoff/pending
is empty. The run record "release 1.3, OPTIONS.FULL_RANGE
in metal" gives the gate site and its timing in both timers before the
first run, the goals' derivation, the frozen result, the masks changed, the
spares used and left, timing before and after, the DRC of the rerouted
nets on clips, and what failed on the way. The commits after the release
add that record, the run table rows P01 and S21 to S24, the sign-off
excerpts runs/S21-S24-release-1.3.txt and this page's figures; CI passed
on the release commit in 6 min 20 s, its steps in groups side by side.

Release 1.2 is commit ffd8aba (spare-cell clusters at both levels, S17 to
S20), release 1.1 is commit e623de9 (symmetric saturation of the layer
samples, an ECO on the routed 1.0 top, S12 to S16), and release 1.0 is
commit d731e9d (S08 to S11). make still rebuilds their databases exactly:
the final DEFs have the checksums of their releases (run record of release
1.3, section 9). Their configurations (signoff/ulc_row.toml, ulc.toml,
ulc_symsat.toml, ulc_row_spare.toml, ulc_spare.toml) run by name. Releases
are named by commit.

Closed for release 1.3: OPTIONS.FULL_RANGE in RTL (a patch on the 1.1
copy), model and bench (reset value, fields, unlisted bits, the slot
change, the 1.1 vector at both settings, a change in traffic with the
window and I/Q checks, each reset alone, the first access after each reset,
the unmapped addresses), the metal-only ECO stage with its probe, the 1.3
sign-off configuration with [frozen] against the 1.2 top (ports, pins, pin
order, outline, placement, base layers, clock tree) and goals 0, 0, 0, 0
and 34 met, the spare map that accepts exactly the listed spares, the
check that only the listed nets and metal changed, the clip DRC of every
rerouted net, the four-state simulation with OPTIONS and lay_data, and flat
timing and flat clock with the new register.

Open, outside any check's verdict:

- Scan: the FULL_RANGE flip-flop is a spare flip-flop and in no scan
  chain, so scan controls neither it nor observes its next-state gates. By
  a count on the netlist (not a test generator), 80 of the 92 stuck-at
  faults of the 16 spares and 110 of the 132 of the 18 release 1.1 gates
  are out of reach of scan, since FULL_RANGE is unknown to it
  (Specification, section 12.6).
- The sign-off command's bench may not bind to the design's modules, so
  its own bench and mutant runs go without the monitors, and its mutant
  check (which passes) lists survivor 97 at the 1.3 top (a reset-branch
  inversion in ulc_factor_store that the 1.0 and 1.1 draws list too) and
  19, 99, 105 and 108 in the partition. With the monitors (M03) only 99
  and 105 survive in the partition, both proved to change no output (make
  formal).
- The lay_data bit 0 path reads +6.9 ps of setup slack in flat timing at
  SS (the flow's timer and extraction) against +22.6 ps in sign-off. Hold
  at the samp_data port registers is thin: +8.6 ps in the top's sign-off
  and +7.8 ps flat, at FF.
- Timing and power through the SRAMs rest on their typical-only models and
  are estimates.
- The sign-off command's DRC reads sampled windows. The spare clusters,
  the weight-buffer columns and every net that release 1.3 rerouted were
  checked on clips as well (no new marker from the 1.3 wires); the layouts
  were not run through the deck whole.

## RTL freeze

The RTL is frozen at commit ff82f9c: the bench passes every run, coverage is
100% of lines and branches, both levels' mutant checks pass, and both levels
route clean at 1.0 GHz. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message, and in
doc/design_review.rst when it touches the architecture.

## Targets and measured results

Figures name their run in the run table (runs/runs.rst). S21 to S24 were
made from the release 1.3 commit in one clean checkout; "partition" is
ulc_row_spare (the 1.2 partition, S21) and "top" ulc_fullrange (the 1.3
top, S22), and "make signoff" rows are the project's own checks in the same
run. Figures that rest on the SRAMs' typical-only timing models are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz, slack >= 0 | partition +27.7 ps, top +22.6 ps, flat +6.9 ps | S21, S22, make signoff |
| Hold at FF | >= 0 | partition +13.3 ps, top +8.6 ps, flat +7.8 ps | S21, S22, make signoff |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 cycles | S22 bench |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 76.92 M/s | S22 bench |
| Layer sample range, OPTIONS.FULL_RANGE = 0 (reset, as 1.1) | [-32767, 32767] | -32768 leaves as 0x8001 (1.1 vector: 0x80018CFC) | S22 bench (test=saturation) |
| Layer sample range, OPTIONS.FULL_RANGE = 1 (as 1.0) | [-32768, 32767] | -32768 leaves as 0x8000 (1.1 vector: 0x80008CFC) | S22 bench (test=saturation) |
| OPTIONS register (1.3) | 0x06 bit 0, reset 0, others read 0; 0x07, 0x10-0xFF unmapped | as required; kept by CTRL writes, reg_rst_n and dl_rst_n, cleared by rst_n | S22 bench (test=registers, test=reset_*) |
| Placed instances | about 120,000 | 122,558 at first placement; 127,034 routed (taps, fill, decaps and spares apart), and 1,790 spare cells, 16 of them used by 1.3 | R02, R03; S12, S14; S17, S18; S22 |
| Spare cells (release 1.2) | 1 to 2% of each level's cells, a cluster near every register | partition 1.42%, farthest register 12.6 um (limit 16); top 1.36%, 20.4 um (limit 28); 214 of the top's 230 left after 1.3 | make signoff (spare-map) |
| SRAMs | 24 planned, 28 at LANES = 5 | 28 | S22 |
| Outline | 2:1 (1.99 to 2.01), at most 56,800 um2 | 335.88 x 167.94 um, 2.000, 56,408 um2 | S22 goals |
| Partition outline | at most 8,450 um2 | 8,402 um2 | S21 goals |
| Partition utilization | 54% | 53.92% at the floorplan, 58.42% routed with the spares | make signoff (check-floorplan-final-ulc_row, 1.2 run) |
| Plain channels | <= 12 um | 11.874 um widest | make signoff (check-floorplan-final-ulc) |
| Routing layers | partition M1-M6, top M1-M7 | as required | S21, S22 routing; check-floorplan-final |
| SLVT share | <= 28% of cells | partition 12.6%, top 5.7% | make signoff (check-slvt) |
| Clock insertion, flat | <= 595 ps | 329.7 ps at SS, 212.0 ps at FF | make signoff (flat-clock) |
| Clock skew, flat | <= 100 ps | 23.5 ps at SS, 16.7 ps at FF; the 1.3 register 0.8 ps from its leaf's other sinks, 43.9 ps slew | make signoff (flat-clock) |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 0.26% / 0.25%, top 0.71% / 0.52% (VDD / VSS), estimates | S21, S22 |
| Power, test=workload at TT | none | 209.9 mW (estimate) | S22 |
| Rule report: trunk below M5, unpadded cells, reserved M7 wire | 0, 0, 0 | partition 0, 0, 0; top 0, 0, 0 | make signoff (rule-report) |
| ECO of 1.3: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; 34 (derived in the run record before the first run) | 0, 0, 0, 0; 34; frozen ports, pins, pin order, outline, placement, base layers and clock tree unchanged (the FULL_RANGE flip-flop's clock pin excepted) | S22 goals and frozen |
| Metal only | no base layer changed | every cell, pin and supply net equal to 1.2; masks M1-M5 and V1-V4 changed | make signoff (eco-layers-fullrange) |
| Sign-off command | SIGNOFF PASS at every configuration, --release passing | ulc_row_spare and ulc_fullrange PASS and pass --release | S21 to S24 |

The top's sign-off times each partition by its Liberty view, an abstract;
flat timing times the partitions whole. The timing of paths through the
SRAMs rests on their typical-only Liberty (derated 10%), and power and IR
drop on the SRAMs' stated power, so those figures are estimates. Release
1.2 (S17 to S20) had the top's setup at +23.5 ps, its hold at +8.3 ps and
flat setup and hold at +7.9 ps; release 1.1 (S12 to S16) differs from 1.2
only in the partition's setup slack (+27.9 ps), flat hold (+7.8 ps), the
partition's routed utilization (57.85%) and the SLVT shares (11.4% and
4.4%); release 1.0 (S08 to S11) also had the top's setup at +42.0 ps and
flat setup at +19.9 ps, and the [-32768, 32767] range without an option.

## Building

The tools that the project needs are the sign-off command `signoff`, which
is the project's sign-off, and the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, which also says which tool
runs each step. ASAP7 is read from the installed flow's platform folder.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command (run by .ci/run), in groups side by side: model tests, sign-off of lock, design, bench, coverage and mutants at both levels, the bench with the interface monitors, the release 1.1 and 1.3 patched copies with their model tests and their configurations' lock, design and bench, the lock and design of the release 1.2 configurations, the partition flow to placement with its floorplan check and equivalence, the bad cases of the own checks and of the hand-off SDC check, synthesis of the top, early sign-off of both levels |
| `make signoff` | both 1.0 levels from RTL to GDS, the top's release 1.1 ECO, both release 1.2 ECOs and the release 1.3 ECO, the sign-off command on ulc_row_spare and ulc_fullrange, then the own checks' bad cases, the monitored benches (1.0 and 1.3), the placed partition's equivalence and every own check on the 1.3 top with the 1.2 partitions; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv from the same run |
| `signoff run signoff/ulc_row_spare.toml --release`, then `signoff/ulc_fullrange.toml` | the release bars of release 1.3, after make signoff; the 1.0 to 1.2 configurations run by name |
| `make finish-ulc_row`, `make finish-ulc` | one 1.0 level from synthesis to GDS and its views (stages redo only on changed content); the top's flow runs flat timing after CTS and after its ECO round |
| `make finish-ulc_symsat` | the release 1.1 ECO: the patched copy of the sources (`make symsat-source`, eco/symsat-*.patch), its synthesis as the equivalence reference, and the scripted stage eco/symsat.tcl on the routed 1.0 top, then the 1.0 finish and views |
| `make finish-ulc_row_spare`, `make finish-ulc_spare` | the release 1.2 ECOs: eco/spares.tcl on the routed 1.0 partition and on the routed 1.1 top (with the 1.2 partition's views), then each level's finish and views |
| `make fullrange-probe`, `make finish-ulc_fullrange` | the release 1.3 ECO: the patched copy (`make fullrange-source`, the 1.1 patches then eco/fullrange-*.patch), its synthesis as the equivalence reference, the candidate timed with estimated wires, and the metal-only stage eco/fullrange.tcl with the spares of eco/fullrange_spares.txt on the routed 1.2 top, then the top's finish and views |
| `make spare-map-ulc_row`, `make spare-clips-ulc_row` (and `-ulc`), `make spare-map-fullrange`, `make fullrange-clips`, `make eco-layers-fullrange` | the spare map of a 1.2 layout and of the 1.3 top (with its used spares), the DRC deck on clips of every spare cluster and of every net that 1.3 rerouted, and the DEF comparison that shows the 1.3 ECO metal only |
| `make fullrange-signoff-paths` | the 1.3 paths (bits 0 to 31, the gate site, the new register) in the open timer on a sign-off run's own inputs |
| `make own-checks`, `make own-checks-symsat`, `make own-checks-spare`, `make own-checks-fullrange` | the project's own checks beside the sign-off command (signoff/own_checks.mk), each with a bad case, on the 1.0 layouts, the 1.1 top, the 1.2 layouts and the 1.3 top |
| `make bench-monitors`, `make bench-monitors-fullrange`, `make monitor-mutants` | the sign-off command's bench (and mutant) checks with the broadcast and weight-write monitors bound, at both 1.0 levels and on the 1.3 copy |
| `make handoff` | the release 1.3 hand-off views (the 1.2 partition, the 1.3 top) in build/handoff/, with a manifest (doc/integration.rst) |
| `make formal` | proofs that mutant survivors 99 and 105 change no output (formal/, not in CI) |
| `make pictures` | the layout pictures in runs/ |

A full `make signoff` from a clean checkout takes about 56 minutes on 15
cores at the pinned 6 threads, and each release run about 10 to 20 minutes. The
top's release run reads the partition's last run, so the partition's must
finish first.

build/ holds every built file and is never committed.

## Documents

- doc/specification.rst: function, schedule, floorplan, clocking, power and the derived sizes
- doc/interface.rst: everything seen at the ports and registers
- doc/design_review.rst: the review table and the test or run that covers each finding
- doc/integration.rst: hand-off views and what a chip integrator needs
- runs/: the run table and a record of each run that decided something
