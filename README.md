# Phlogopite-ULC

Phlogopite-ULC is the uplink MU-MIMO combiner of a 32T32R radio unit. It
combines the 32 antenna streams of half a 100 MHz carrier into 8 uplink
layers, with weights expanded on the fly from horizontal, vertical and
polarization factors. It is built on ASAP7 at 1.0 GHz as a top `ulc` with one
partition `ulc_row` placed four times, 5 MAC lanes per partition and 28 SRAMs.

![Routed top: four partitions at the corners, the factor banks and top logic in the spine, the downlink channel across the middle](runs/ulc.png)

The picture is the routed top of `make signoff` run S07 (M3, M4 and M7
drawn), made by `make pictures`.

## Status

Both levels give SIGNOFF PASS from a clean checkout: `make signoff` on
commit 1f7c6d2 rebuilt both to GDS and the sign-off command passed ulc_row
(S06, 28 checks) and ulc (S07, 30 checks). The design is not signed off as a
whole, because two of the project's own checks in the same run miss (both
stand in signoff/pending):

- Flat timing across the hierarchy: hold -1.7 ps at FF on the samp_data port
  registers. The top's own registers are clocked after the partitions' since
  the partition grid was last changed, and the port budgets count from the
  flat mean arrival; the top's own sign-off reads +10.7 ps.
- Rule report: 0.63 um of one dl_clk trunk net of the top runs below M5.

Both wait on a rebalanced top clock tree (runs/07-make-signoff.rst).

Also open, outside any check's verdict: two mutant survivors of the top and
four of the partition have no test that reaches them (runs/04 and runs/03
give each and why), the partition's DRC runs on sampled windows (the buffer
columns were checked on clips as well), and timing and power through the
SRAMs rest on their typical-only models.

## RTL freeze

The RTL is frozen at commit ff82f9c: the bench passes every run, coverage is
100% of lines and branches, both levels' mutant checks pass, and both levels
route clean at 1.0 GHz. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message, and in
doc/design_review.rst when it touches the architecture.

## Targets and measured results

Figures name the run of the run table (runs/runs.rst) and the commit it was
made from. Figures that rest on the SRAMs' typical-only timing models are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz, slack >= 0 | ulc_row +27.9 ps, ulc +70.9 ps, flat +19.9 ps | S06, S07, make signoff at 1f7c6d2 |
| Hold at FF | >= 0 | ulc_row +13.3 ps, ulc +10.7 ps, flat -1.7 ps (miss) | S06, S07 |
| Latency, last sample in to layer 0 out | <= 13 cycles | 12 cycles | S07 bench |
| Throughput at 137 PRBs | >= 46.1 M subcarriers/s | 76.92 M/s | S07 bench |
| Placed instances | about 120,000 | 122,558 at first placement; 126,929 routed (taps and fill apart) | R02 and R03; S06 and S07 |
| SRAMs | 24 planned, 28 at LANES = 5 | 28 | S07 |
| Outline | 2:1 (1.99 to 2.01) | 335.88 x 167.94 um, 2.000 | S07 goals |
| Partition utilization | 54% | 53.9% at the floorplan, 57.9% routed | S06 |
| Plain channels | <= 12 um | 11.88 um widest | R07 |
| Routing layers | partition M1-M6, top M1-M7 | as required | S06, S07 routing |
| SLVT share | <= 28% of cells | ulc_row 11.4%, ulc 4.2% | make signoff at 1f7c6d2 |
| Clock insertion, flat | <= 595 ps | 329 ps at SS, 214 ps at FF | make signoff at 1f7c6d2 |
| Clock skew, flat | <= 100 ps | 48.9 ps at SS, 29.5 ps at FF | make signoff at 1f7c6d2 |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | ulc_row 0.26% / 0.25%, ulc 0.71% / 0.66% (VDD / VSS) | S06, S07 |
| Rule report: trunk below M5, unpadded cells, reserved M7 wire | 0, 0, 0 | ulc_row 0, 0, 0; ulc 0.63 um (miss), 0, 0 | make signoff at 1f7c6d2 |
| Sign-off command | SIGNOFF PASS at both levels | ulc_row PASS, ulc PASS | S06, S07 |

The timing of paths through the SRAMs rests on their typical-only Liberty
(derated 10%) and is an estimate.

## Building

The tools that the project needs are the sign-off command `signoff`, which
is the project's sign-off, and the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, which also says which tool
runs each step. ASAP7 is read from the installed flow's platform folder.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command: model tests, sign-off of lock, design, bench and mutants at both levels, the partition flow to placement with its floorplan check and equivalence, early sign-off of both levels |
| `make finish-ulc_row`, `make finish-ulc` | one level from synthesis to GDS and hand-off views (stages redo only on changed content) |
| `make own-checks` | the project's own checks beside the sign-off command (signoff/own_checks.mk) |
| `signoff run signoff/ulc_row.toml`, then `signoff/ulc.toml` | sign-off of each level |
| `make pictures` | the layout pictures in runs/ |

build/ holds every built file and is never committed.

## Documents

- doc/specification.rst: function, schedule, floorplan, clocking, power and the derived sizes
- doc/interface.rst: everything seen at the ports and registers
- doc/design_review.rst: the review table and the test or run that covers each finding
- doc/integration.rst: hand-off views and what a chip integrator needs
- runs/: the run table and a record of each run that decided something
