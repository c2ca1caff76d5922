==========
Run table
==========

Every layout and sign-off run that decided something is listed below, with
its record. The Level column names the configuration or build of the run,
as listed in the table that follows. The configuration files marked 1.3
belong to the release 1.3 commit, 91106c9.

=========  ===============================  =========  =========================  =======  ========
Level      Configuration file               Product    Layouts                    Grade    From run
=========  ===============================  =========  =========================  =======  ========
ulc_row    signoff/ulc_row.toml             five-lane  release 1.0                1.0 GHz  R02
ulc        signoff/ulc.toml                 five-lane  release 1.0                1.0 GHz  R03
ulc_row    signoff/ulc_row.toml             five-lane  release 2.0                1.0 GHz  R09
ulc        signoff/ulc.toml                 five-lane  release 2.0                1.0 GHz  R08
ulc_row    signoff/ulc_row.toml             five-lane  releases 3.0 to 4.1        1.0 GHz  R11
ulc        signoff/ulc.toml                 five-lane  release 3.0 and 4.0        1.0 GHz  R15
ulc        signoff/ulc.toml                 five-lane  release 4.1                1.0 GHz  R24
both       signoff/ulc_row.toml, ulc.toml   five-lane  RTL of 1.0 and 1.1         1.0 GHz  M02
symsat     signoff/ulc_symsat.toml (1.3)    five-lane  release 1.1 top ECO        1.0 GHz  S14
rowspare   signoff/ulc_row_spare.toml       five-lane  release 1.2 partition      1.0 GHz  S17
           (1.3)
topspare   signoff/ulc_spare.toml (1.3)     five-lane  release 1.2 top            1.0 GHz  S18
fullrange  signoff/ulc_fullrange.toml       five-lane  release 1.3 top ECO        1.0 GHz  P01
           (1.3)
row1100    signoff/ulc_row_1100.toml        five-lane  releases 3.0 to 4.1        1.1 GHz  S32
ulc1100    signoff/ulc_1100.toml            five-lane  release 3.0 and 4.0        1.1 GHz  S36
ulc1100    signoff/ulc_1100.toml            five-lane  release 4.1                1.1 GHz  S68
ulc_row    build/ulc_row_l4 (LANES 4)       L4         releases 4.0 and 4.1       1.0 GHz  R21
ulc        build/ulc_l4 (LANES 4)           L4         first pass, release R23    1.0 GHz  R22
ulc        build/ulc_l4 (LANES 4)           L4         release 4.1                1.0 GHz  R25
row_l4     signoff/ulc_row_l4.toml          L4         releases 4.0 and 4.1       1.0 GHz  S45
ulc_l4     signoff/ulc_l4.toml              L4         first pass, release S57    1.0 GHz  S47
ulc_l4     signoff/ulc_l4.toml              L4         release 4.1                1.0 GHz  S69
=========  ===============================  =========  =========================  =======  ========

Rows with LANES 4 before R21 (R01) are a first placement of the partition
with four lanes, made before L4 was a product. The five-lane layouts of
release 3.0 were closed at 0.909 ns, so their R rows (R11 to R20) and the
rows of the 1.1 GHz configurations give slack at 0.909 ns. L4's top from
R23 on is the release layout, whose downlink clock's leaf buffers are
legalized in the downlink region. P01 is the release 1.3 probe (make
fullrange-probe), whose slack is the flow's estimate of the candidate.

Slack is in ps at SS unless a corner is named, hold is the worst of SS and
FF, overflow is global routing's, DRC is the router's count, and area is
standard-cell area in um2 (macros apart). A commit marked * was run with
one setting changed and not committed, as its record says.
runs/signoff.csv is written by the sign-off command's --record option,
last in S67 to S69 for the tops of release 4.1, in S56 for L4's partition
and in S33 and S34 for the five-lane partition.

=====  ========  =========  =====  ==============  ========  =====  ========  ========  =====  =======  ============================
Run    Commit    Level      LANES  Stage reached   WNS       TNS    Hold      Overflow  DRC    Area     Record
=====  ========  =========  =====  ==============  ========  =====  ========  ========  =====  =======  ============================
R01    84ab6c3   ulc_row    4      placement       +34.2     0      +29.6     n/a       n/a    3,213    01-first-placement.rst
R02    84ab6c3   ulc_row    5      placement       +36.7     0      +27.6     n/a       n/a    3,954    01-first-placement.rst
R03    a75d59b   ulc        5      placement       +22.0     0      +35.9     0         n/a    2,592    01-first-placement.rst
R04    c2259a1   ulc_row    5      GDS             +20.0     0      +15.1 FF  0         0      4,117    02-partition-route.rst
S01    c2259a1   ulc_row    5      sign-off        +26.1     0      +14.3 FF  0         0      4,078    03-partition-signoff.rst
R05    daf5ff7   ulc        5      GDS             +70.6     0      +14.6 FF  0         0      2,366    04-top-route-and-mutants.rst
M01    ff82f9c   ulc        5      mutants         n/a       n/a    n/a       n/a       n/a    n/a      04-top-route-and-mutants.rst
R06    e858846   ulc_row    5      GDS             +27.2     0      +13.5 FF  0         0      4,079    03-partition-signoff.rst
S02    e858846   ulc_row    5      SIGNOFF PASS    +27.2     0      +13.5 FF  0         0      4,079    03-partition-signoff.rst
R07    91e6df9   ulc        5      GDS             +75.0     0      +11.7 FF  0         0      2,192    05-top-floorplan-and-grid.rst
S03    91e6df9   ulc        5      sign-off        +83.1     0      +9.0 FF   0         n/a    2,192    06-top-signoff.rst
S04    0c5b5db   ulc_row    5      SIGNOFF PASS    +27.9     0      +13.3 FF  0         0      4,081    07-make-signoff.rst
S05    0c5b5db   ulc        5      SIGNOFF PASS    +70.9     0      +10.7 FF  0         0      2,203    07-make-signoff.rst
S06    1f7c6d2   ulc_row    5      SIGNOFF PASS    +27.9     0      +13.3 FF  0         0      4,081    07-make-signoff.rst
S07    1f7c6d2   ulc        5      SIGNOFF PASS    +70.9     0      +10.7 FF  0         0      2,203    07-make-signoff.rst
M02    180ba34   both       5      mutants         n/a       n/a    n/a       n/a       n/a    n/a      08-mutant-survivors.rst
S08    d731e9d   ulc_row    5      SIGNOFF PASS    +27.9     0      +13.3 FF  0         0      4,081    09-release-1.0.rst
S09    d731e9d   ulc        5      SIGNOFF PASS    +42.0     0      +8.3 FF   0         0      2,213    09-release-1.0.rst
S10    d731e9d   ulc_row    5      release PASS    +27.9     0      +13.3 FF  0         0      4,081    09-release-1.0.rst
S11    d731e9d   ulc        5      release PASS    +42.0     0      +8.3 FF   0         0      2,213    09-release-1.0.rst
E01    355593d*  ulc        5      slack only      +41.8     0      +10.7 FF  0         n/a    n/a      09-release-1.0.rst
E02    355593d*  ulc        5      slack only      +70.2     0      +22.8 FF  0         n/a    2,485    09-release-1.0.rst
M03    8aba333   both       5      mutants         n/a       n/a    n/a       n/a       n/a    n/a      10-interface-monitors.rst
S12    e623de9   ulc_row    5      SIGNOFF PASS    +27.9     0      +13.3 FF  0         0      4,081    11-release-1.1-eco.rst
S13    e623de9   ulc        5      SIGNOFF PASS    +42.0     0      +8.3 FF   0         0      2,213    11-release-1.1-eco.rst
S14    e623de9   symsat     5      SIGNOFF PASS    +23.5     0      +8.3 FF   0         0      2,215    11-release-1.1-eco.rst
S15    e623de9   ulc_row    5      release PASS    +27.9     0      +13.3 FF  0         0      4,081    11-release-1.1-eco.rst
S16    e623de9   symsat     5      release PASS    +23.5     0      +8.3 FF   0         0      2,215    11-release-1.1-eco.rst
S17    ffd8aba   rowspare   5      SIGNOFF PASS    +27.7     0      +13.3 FF  0         0      4,127    12-release-1.2-spares.rst
S18    ffd8aba   topspare   5      SIGNOFF PASS    +23.5     0      +8.3 FF   0         0      2,243    12-release-1.2-spares.rst
S19    ffd8aba   rowspare   5      release PASS    +27.7     0      +13.3 FF  0         0      4,127    12-release-1.2-spares.rst
S20    ffd8aba   topspare   5      release PASS    +23.5     0      +8.3 FF   0         0      2,243    12-release-1.2-spares.rst
P01    0bbafec   fullrange  5      probe           +7.1      0      n/a       n/a       n/a    2,242    13-release-1.3-fullrange.rst
S21    91106c9   rowspare   5      SIGNOFF PASS    +27.7     0      +13.3 FF  0         0      4,127    13-release-1.3-fullrange.rst
S22    91106c9   fullrange  5      SIGNOFF PASS    +22.6     0      +8.6 FF   0         0      2,242    13-release-1.3-fullrange.rst
S23    91106c9   rowspare   5      release PASS    +27.7     0      +13.3 FF  0         0      4,127    13-release-1.3-fullrange.rst
S24    91106c9   fullrange  5      release PASS    +22.6     0      +8.6 FF   0         0      2,242    13-release-1.3-fullrange.rst
R08    6ff6d65*  ulc        5      CTS (stopped)   -7.6      -15.2  +13.9 FF  n/a       n/a    n/a      14-release-2.0-power.rst
R09    6ff6d65   ulc_row    5      GDS             +44.7     0      +15.2 FF  0         0      4,174    14-release-2.0-power.rst
R10    6ff6d65   ulc        5      GDS             +73.8     0      +14.5 FF  0         0      2,423    14-release-2.0-power.rst
S25    31532d6   ulc_row    5      SIGNOFF PASS    +54.0     0      +14.3 FF  0         0      4,154    14-release-2.0-power.rst
S26    31532d6   ulc        5      SIGNOFF PASS    +84.4     0      +15.0 FF  0         0      2,263    14-release-2.0-power.rst
S27    31532d6   ulc_row    5      SIGNOFF PASS    +54.0     0      +14.3 FF  0         0      4,154    14-release-2.0-power.rst
S28    31532d6   ulc        5      SIGNOFF PASS    +84.4     0      +15.0 FF  0         0      2,263    14-release-2.0-power.rst
S29    31532d6   ulc_row    5      release PASS    +54.0     0      +14.3 FF  0         0      4,154    14-release-2.0-power.rst
S30    31532d6   ulc        5      release PASS    +84.4     0      +15.0 FF  0         0      2,263    14-release-2.0-power.rst
R11    76d64a0*  ulc_row    5      placement       -25.5     -347   +28.3     n/a       n/a    4,062    15-release-3.0-grade.rst
R12    76d64a0   ulc_row    5      placement       +22.4     0      +30.1     n/a       n/a    4,114    15-release-3.0-grade.rst
R13    76d64a0   ulc_row    5      finish (views)  -13.1     -19.5  +16.1 FF  0         0      4,304    15-release-3.0-grade.rst
R14    76d64a0*  ulc_row    5      GDS             +47.3     0      +15.5 FF  0         0      4,310    15-release-3.0-grade.rst
R15    76d64a0*  ulc        5      GDS             +54.4     0      +14.6 FF  0         0      2,411    15-release-3.0-grade.rst
R16    46553f3   ulc_row    5      GDS             +19.0     0      +15.1 FF  0         0      4,286    15-release-3.0-grade.rst
R17    46553f3*  ulc        5      CTS (stopped)   n/a       n/a    n/a       n/a       n/a    n/a      15-release-3.0-grade.rst
R18    46553f3   ulc        5      GDS             +39.9     0      +15.4 FF  0         0      2,391    15-release-3.0-grade.rst
S31    46553f3   ulc_row    5      sign-off        +117.2    0      +14.7 FF  0         0      4,247    15-release-3.0-grade.rst
S32    46553f3   row1100    5      sign-off        +26.2     0      +14.7 FF  0         0      4,247    15-release-3.0-grade.rst
R19    0174ecc   ulc_row    5      GDS             +19.0     0      +15.1 FF  0         0      4,286    15-release-3.0-grade.rst
R20    0174ecc   ulc        5      GDS             +41.7     0      +10.8 FF  0         0      2,381    15-release-3.0-grade.rst
S33    0174ecc   ulc_row    5      SIGNOFF PASS    +117.2    0      +14.7 FF  0         0      4,247    15-release-3.0-grade.rst
S34    0174ecc   row1100    5      SIGNOFF PASS    +26.2     0      +14.7 FF  0         0      4,247    15-release-3.0-grade.rst
S35    0174ecc   ulc        5      SIGNOFF PASS    +138.0    0      +12.6 FF  0         0      2,221    15-release-3.0-grade.rst
S36    0174ecc   ulc1100    5      SIGNOFF PASS    +47.0     0      +12.6 FF  0         0      2,221    15-release-3.0-grade.rst
S37    8f85d5e   ulc_row    5      SIGNOFF PASS    +117.2    0      +14.7 FF  0         0      4,247    15-release-3.0-grade.rst
S38    8f85d5e   row1100    5      SIGNOFF PASS    +26.2     0      +14.7 FF  0         0      4,247    15-release-3.0-grade.rst
S39    8f85d5e   ulc        5      SIGNOFF PASS    +138.0    0      +12.6 FF  0         0      2,221    15-release-3.0-grade.rst
S40    8f85d5e   ulc1100    5      SIGNOFF PASS    +47.0     0      +12.6 FF  0         0      2,221    15-release-3.0-grade.rst
S41    8f85d5e   ulc_row    5      release PASS    +117.2    0      +14.7 FF  0         0      4,247    15-release-3.0-grade.rst
S42    8f85d5e   row1100    5      release PASS    +26.2     0      +14.7 FF  0         0      4,247    15-release-3.0-grade.rst
S43    8f85d5e   ulc        5      release PASS    +138.0    0      +12.6 FF  0         0      2,221    15-release-3.0-grade.rst
S44    8f85d5e   ulc1100    5      release PASS    +47.0     0      +12.6 FF  0         0      2,221    15-release-3.0-grade.rst
R21    fdcdb3e   ulc_row    4      GDS             +22.3     0      +15.0 FF  0         0      3,393    16-release-4.0-l4-first-pass.rst
R22    fdcdb3e   ulc        4      GDS             +77.6     0      +12.4 FF  0         0      2,486    16-release-4.0-l4-first-pass.rst
S45    fdcdb3e   row_l4     4      sign-off        +28.8     0      +14.7 FF  0         0      3,360    16-release-4.0-l4-first-pass.rst
S46    fdcdb3e   row_l4     4      SIGNOFF PASS    +28.8     0      +14.7 FF  0         0      3,360    16-release-4.0-l4-first-pass.rst
S47    fdcdb3e   ulc_l4     4      SIGNOFF PASS    +88.6     0      +10.1 FF  0         0      2,321    16-release-4.0-l4-first-pass.rst
S48    e4d3683   ulc_row    5      SIGNOFF PASS    +117.2    0      +14.7 FF  0         0      4,247    16-release-4.0-l4-first-pass.rst
S49    e4d3683   row1100    5      SIGNOFF PASS    +26.2     0      +14.7 FF  0         0      4,247    16-release-4.0-l4-first-pass.rst
S50    e4d3683   row_l4     4      SIGNOFF PASS    +28.8     0      +14.7 FF  0         0      3,360    16-release-4.0-l4-first-pass.rst
S51    e4d3683   ulc        5      SIGNOFF PASS    +138.0    0      +12.6 FF  0         0      2,221    16-release-4.0-l4-first-pass.rst
S52    e4d3683   ulc1100    5      SIGNOFF PASS    +47.0     0      +12.6 FF  0         0      2,221    16-release-4.0-l4-first-pass.rst
S53    e4d3683   ulc_l4     4      SIGNOFF PASS    +88.6     0      +10.1 FF  0         0      2,321    16-release-4.0-l4-first-pass.rst
S54    1cdf437   row_l4     4      SIGNOFF PASS    +28.8     0      +14.7 FF  0         0      3,360    17-release-4.0-l4-closure.rst
S55    1cdf437   ulc_l4     4      SIGNOFF PASS    +88.6     0      +10.1 FF  0         0      2,321    17-release-4.0-l4-closure.rst
R23    ccf811d   ulc        4      GDS             +72.4     0      +10.3 FF  0         0      2,497    17-release-4.0-l4-closure.rst
S56    ccf811d   row_l4     4      SIGNOFF PASS    +28.8     0      +14.7 FF  0         0      3,360    17-release-4.0-l4-closure.rst
S57    ccf811d   ulc_l4     4      SIGNOFF PASS    +83.2     0      +8.8 FF   0         0      2,332    17-release-4.0-l4-closure.rst
S58    a230338   ulc_row    5      release PASS    +117.2    0      +14.7 FF  0         0      4,247    17-release-4.0-l4-closure.rst
S59    a230338   row1100    5      release PASS    +26.2     0      +14.7 FF  0         0      4,247    17-release-4.0-l4-closure.rst
S60    a230338   row_l4     4      release PASS    +28.8     0      +14.7 FF  0         0      3,360    17-release-4.0-l4-closure.rst
S61    a230338   ulc        5      release PASS    +138.0    0      +12.6 FF  0         0      2,221    17-release-4.0-l4-closure.rst
S62    a230338   ulc1100    5      release PASS    +47.0     0      +12.6 FF  0         0      2,221    17-release-4.0-l4-closure.rst
S63    a230338   ulc_l4     4      release PASS    +83.2     0      +8.8 FF   0         0      2,332    17-release-4.0-l4-closure.rst
R24    2afdd73   ulc        5      GDS             +49.5     0      +15.2 FF  0         0      2,376    18-release-4.1-top-mends.rst
R25    2afdd73   ulc        4      GDS             +69.9     0      +11.7 FF  0         0      2,462    18-release-4.1-top-mends.rst
S64    23acad2   ulc_row    5      SIGNOFF PASS    +117.2    0      +14.7 FF  0         0      4,247    18-release-4.1-top-mends.rst
S65    23acad2   row1100    5      SIGNOFF PASS    +26.2     0      +14.7 FF  0         0      4,247    18-release-4.1-top-mends.rst
S66    23acad2   row_l4     4      SIGNOFF PASS    +28.8     0      +14.7 FF  0         0      3,360    18-release-4.1-top-mends.rst
S67    eb74286   ulc        5      SIGNOFF PASS    +151.1    0      +12.3 FF  0         0      2,216    18-release-4.1-top-mends.rst
S68    eb74286   ulc1100    5      SIGNOFF PASS    +60.1     0      +12.3 FF  0         0      2,216    18-release-4.1-top-mends.rst
S69    eb74286   ulc_l4     4      SIGNOFF PASS    +77.2     0      +10.7 FF  0         0      2,297    18-release-4.1-top-mends.rst
S70    5f837ff   ulc_row    5      release PASS    +117.2    0      +14.7 FF  0         0      4,247    18-release-4.1-top-mends.rst
S71    5f837ff   row1100    5      release PASS    +26.2     0      +14.7 FF  0         0      4,247    18-release-4.1-top-mends.rst
S72    5f837ff   row_l4     4      release PASS    +28.8     0      +14.7 FF  0         0      3,360    18-release-4.1-top-mends.rst
S73    5f837ff   ulc        5      release PASS    +151.1    0      +12.3 FF  0         0      2,216    18-release-4.1-top-mends.rst
S74    5f837ff   ulc1100    5      release PASS    +60.1     0      +12.3 FF  0         0      2,216    18-release-4.1-top-mends.rst
S75    5f837ff   ulc_l4     4      release PASS    +77.2     0      +10.7 FF  0         0      2,297    18-release-4.1-top-mends.rst
=====  ========  =========  =====  ==============  ========  =====  ========  ========  =====  =======  ============================
