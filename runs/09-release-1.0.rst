=======================================
Run record: closure and release 1.0
=======================================

1. Runs
=======

Release 1.0 is commit d731e9d. It was cloned afresh into an empty build
folder, and the following ran in that checkout, in this order:

=====  =========================================================  ================================
Run    Command                                                    Verdict
=====  =========================================================  ================================
S08    make signoff THREADS=6 SIGNOFF_FLAGS=--record, ulc_row     SIGNOFF PASS, 28 checks
S09    the same make signoff, ulc                                 SIGNOFF PASS, 29 checks
--     the same make signoff, own checks                          own-checks: all passed
S10    signoff run signoff/ulc_row.toml --release, 11.7 minutes   SIGNOFF PASS, 29 checks
S11    signoff run signoff/ulc.toml --release, 8.3 minutes        SIGNOFF PASS, 30 checks
--     make handoff, make pictures                                both passed
=====  =========================================================  ================================

make signoff took 30.1 minutes from RTL to the own checks. S08 and S09 wrote
runs/signoff.csv (the record was not compared in them), and S10 and S11
compared their figures with it and passed. The written record equals the
one committed before the run. The verdict lines are below.

.. code-block:: text

   S08  SIGNOFF PASS ulc_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   S09  SIGNOFF PASS ulc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   S10  SIGNOFF PASS ulc_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S11  SIGNOFF PASS ulc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
        own-checks: all passed
        signoff: every level passed

The same steps ran once before on commit d1ed95a, which differs from the
release only in the bench's slow-host case, the proofs, the cleared
signoff/pending and the Makefile's SIGNOFF_FLAGS. Both layouts came out
bit for bit the same as in the working build, and again in the release
checkout (the same DEF checksums in all three), and both levels passed make
signoff and --release there too.

The mutant checks of S08 and S09 left the survivors below, each described
in the run record of the mutant survivors. The top's 103 is now killed by
test=registers.

.. code-block:: text

   ulc      survivor 96 (control): rtl/ulc_factor_store.sv:218: u_factor_store.data_valid_q inverted
   ulc_row  survivor 19 (all): rtl/ulc_expansion.sv:231: u_expansion.weight_valid stuck at 1
   ulc_row  survivor 99 (control): rtl/ulc_mac_lane.sv:41: g_lane[0].u_lane.issue stuck at 1
   ulc_row  survivor 105 (control): rtl/ulc_lane_collector.sv:103: reset_n stuck at 1 (proved equivalent)
   ulc_row  survivor 108 (control): rtl/ulc_expansion.sv:96: operand_valid reset value stuck at 1

make handoff in the same checkout wrote 21 files into build/handoff/ from a
clean work tree. The head of its manifest:

.. code-block:: text

   Phlogopite-ULC hand-off views

   commit      d731e9ded25ce37dc65923888850d78ef4718016
   work tree   clean
   files       21

   file                                    bytes  sha256
   ulc_row/ulc_row.gds                  36596286  2d72dbcd00fda9c19182ec8cb947f48f0ea8c162b17f26c54245aec4376c2f58
   ulc_row/ulc_row.lef                     70262  357bc5998dff364c81f63a90925a88202368539b9b55af34f4cf95078d95a1e3
   ulc_row/ulc_row_slow.lib              1108470  d81dd21553a2fa7dd54663e32d9216f520e2e587288ace7d6d8e98955e882138
   ulc_row/ulc_row_typical.lib           1104388  0d3fec128d9703a5b7610692adf26cb6e84d59e1354b6aff903e1f60b6858f4e
   ulc_row/ulc_row_fast.lib              1109302  33b5a9789df95ae3a651ebdd655d2c8b1c2c0c8b92a8415330203442c19385b6

2. Clock balance across the hierarchy
=====================================

In S07 flat timing missed hold by 1.7 ps at FF on samp_data into
u_sample_input.smp_data, while the top's own sign-off read +10.7 ps. The
tree builder balances each partition's clk pin by the latest register
behind it (the max clock tree path of the partition's view), so the
partitions' registers come ahead of the top's by half their own spread and
more. The port budgets count from the mean clock arrival, which across the
hierarchy is mostly the partitions', so the top's sample registers, clocked
late, missed hold in flat timing only.

The fix is in the top's clock tree stage, with no change to the RTL or the
constraints. One delay cell in front of each partition's clk pin, picked by
trial, brings the partition's register mean (midway between its view's min
and max clock tree paths at the pin's slew) to the top's register mean. The
partitions' remaining lead, if any, is added to the top's hold margin in the
clock tree stage and the ECO round. Flat timing (func, SS and FF) and the
flat clock check now run inside the top's flow after the tree and after
the ECO round, and a miss stops the flow. One attempt closed it.

The offsets of the partitions' register means from the top's, in the clock
tree stage of S09 (positive where the partition comes first):

==========  ============  ============  ============  ============
Instance    Tree, SS      Tree, FF      Balanced, SS  Balanced, FF
==========  ============  ============  ============  ============
u_row0      +20.2 ps      +7.3 ps       -2.9 ps       -3.0 ps
u_row1      +29.2 ps      +11.0 ps      +4.3 ps       -2.9 ps
u_row2      +20.2 ps      +7.4 ps       -2.8 ps       -2.9 ps
u_row3      +30.0 ps      +11.8 ps      +5.1 ps       -2.2 ps
==========  ============  ============  ============  ============

The flat register latency of the clk tree by block, from make flat-clock in
the run of S08 and S09:

.. code-block:: text

   corner                                         slow
   sinks of clk                                  16758
     ulc                                   306.8-323.6 ps (1602 sinks)
     u_row0                                311.8-329.7 ps (3789 sinks)
     u_row1                                307.1-325.1 ps (3789 sinks)
     u_row2                                310.9-328.8 ps (3789 sinks)
     u_row3                                306.2-324.1 ps (3789 sinks)
   insertion delay, latest                       329.7 ps at u_row0/u_collector.psum_data[62]$_DFF_P_/CLK
   insertion delay, earliest                     306.2 ps at u_row3/u_expansion.row_factor[6][23]$_DFFE_PP_/CLK
   skew over all sinks                            23.5 ps
   flat_clock: PASS
   corner                                         fast
   sinks of clk                                  16758
     ulc                                   196.3-210.1 ps (1602 sinks)
     u_row0                                196.1-209.1 ps (3789 sinks)
     u_row1                                199.0-212.0 ps (3789 sinks)
     u_row2                                195.3-208.3 ps (3789 sinks)
     u_row3                                198.2-211.2 ps (3789 sinks)
   insertion delay, latest                       212.0 ps at u_row1/u_collector.psum_data[62]$_DFF_P_/CLK
   insertion delay, earliest                     195.3 ps at u_row2/g_lane[1].u_lane.acc_q[9]$_DFF_P_/CLK
   skew over all sinks                            16.7 ps
   flat_clock: PASS

3. Clock trunk below M5
=======================

The rule report of S07 found 4 shapes (0.63 um) of the top's dl_clk trunk
net clknet_1_0__f_dl_clk below M5. The same net in the first balanced
build had one M4 shape of 0.501 um at y = 77.916 um, from x = 164.172 to
164.673 um. The leaf buffers under that trunk stood side by side in one row
(clkbuf_leaf_4_dl_clk and clkbuf_leaf_5_dl_clk 0.7 um apart), and the router
joined their inputs under one M5 drop at x = 164.172 um and ran M4 between
them, beyond the 0.5 um of pin access. The route stage now pads every
clock buffer fed by a trunk by 8 sites on each side, for every clock,
before its last legalization, so each input gets a drop of its own. The
rule report of S09 counts no trunk wire below M5 at either level.

4. Rule report
==============

The rule report of S09 (make rule-report-ulc):

.. code-block:: text

   input build/ulc/final.def (routed), top

   Rule                                 Count   Wire (um)   Examined
   clock trunk wire below M5                0       0.000   38 non-leaf clock nets of 136, 2016.732 um of wire
   unpadded listed cells                    0               3953 listed cells, 7906 padding sites (0 sides at a row end)
   wire in the reserved M7 tracks           0       0.000   1312 tracks, 220337.280 um

   Non-leaf clock wire by layer (wire within pin access is not counted)
   Layer      Wire (um)  Counted (um)
   M2             2.010         0.000
   M3             0.822         0.000
   M4             3.264         0.000
   M5           303.596
   M6           931.936
   M7           775.104
   total       2016.732         0.000

   note: 246 listed masters in the Liberty
   note: M7 tracks from x = 0.016 um, pitch 0.064 um, 5248 tracks, 1312 of them reserved
   rule_report: PASS

The partition's (make rule-report-ulc_row) counts 50 non-leaf clock nets
with 2153.8 um of wire, 9,119 listed cells and 18,238 padding sites, and no
reserved tracks, with 0 of each rule.

5. Floorplan targets on the final layouts
=========================================

make signoff now runs the floorplan checks on both final layouts
(check-floorplan-final-ulc_row and check-floorplan-final-ulc). Both passed.

.. code-block:: text

   ulc_row: note: utilization at the floorplan 53.92 % (target 54 +- 2)
   ulc_row: note: weight buffers: 3 west, 2 east
   ulc_row: note: 428 signal pins, 428 on the right edge
   ulc_row: note: 3784 scan flip-flops, chains of 946, 946, 946, 946
   ulc_row: note: layers in use: M1, M2, M3, M4, M5, M6
   ulc_row: note: utilization after routing 57.85 % (fillers and decaps left out, no target)
   ulc_row: note: routed signal wire (um): M2 29680.7, M3 42546.6, M4 39725.1, M5 20557.2, M6 21186.3
   ulc_row: check_floorplan: PASS (0 misses)
   ulc: note: die 335.880 x 167.940 um, aspect 2.0000
   ulc: note: centre strip 19.676 um between u_factor_store.g_bank[1].u_ram.u_narrow and u_factor_store.g_bank[2].u_ram.u_narrow
   ulc: note: centre strip 19.676 um between u_factor_store.g_bank[1].u_ram.u_wide and u_factor_store.g_bank[2].u_ram.u_wide
   ulc: note: 12 macros, widest plain channel 11.874 um
   ulc: note: 755 pins, 0 off their edge or layer
   ulc: note: supply layers: M1, M2, M3, M4, M5, M6, M8, M9
   ulc: note: 1312 reserved M7 tracks from x 0.016 um at 0.256 um, 1312 blocked, 0 crossed
   ulc: note: 1918 scan flip-flops, chains 16:795, 17:795, 18:258, 19:70
   ulc: note: routed signal wire (um): M2 32458.1, M3 57772.9, M4 50287.9, M5 58229.0, M6 86983.5, M7 37579.7
   ulc: check_floorplan: PASS (0 misses)

6. Worst paths
==============

The worst paths below are from make worst-paths in the run of S08 and S09.
The sign-off command's reports carry five paths a group, so for the two
levels the ten lines are the five worst of each group. Flat timing carries
ten a group.

.. code-block:: text

   Worst paths, up to 10 a section, slack in ps

   ulc_row, func, setup at SS (build/signoff/ulc_row/timing/func/SS/setup.rpt)
     paths in the report by group: clk 5
     note: the report carries fewer than 10 paths of group clk, so only the first 5 lines are sure to be the worst overall
     Slack (ps)  Group  Startpoint                               Endpoint
          +27.9  clk    u_expansion.operand_b[0][0]$_DFFE_PP_    u_expansion.g_product[0].real_qi[22]$_DFF_P_
          +28.4  clk    g_lane[4].u_lane.part_iq_low[0]$_DFF_P_  g_lane[4].u_lane.product_q[28]$_DFF_P_
          +29.4  clk    g_lane[1].u_lane.part_qq_low[0]$_DFF_P_  g_lane[1].u_lane.product_i[24]$_DFF_P_
          +31.7  clk    g_lane[1].u_lane.part_qq_low[0]$_DFF_P_  g_lane[1].u_lane.product_i[28]$_DFF_P_
          +33.1  clk    g_lane[2].u_lane.acc_i[0]$_DFF_P_        g_lane[2].u_lane.acc_i[31]$_DFF_P_

   ulc_row, func, hold at FF (build/signoff/ulc_row/timing/func/FF/hold.rpt)
     paths in the report by group: clk 5
     note: the report carries fewer than 10 paths of group clk, so only the first 5 lines are sure to be the worst overall
     Slack (ps)  Group  Startpoint     Endpoint
          +13.3  clk    fbc_data[166]  u_expansion.fbc_data_reg[166]$_DFF_P_
          +13.7  clk    fbc_data[105]  u_expansion.fbc_data_reg[105]$_DFF_P_
          +14.1  clk    fbc_data[5]    u_expansion.fbc_data_reg[5]$_DFF_P_
          +14.3  clk    fbc_data[8]    u_expansion.fbc_data_reg[8]$_DFF_P_
          +14.3  clk    fbc_data[15]   u_expansion.fbc_data_reg[15]$_DFF_P_

   ulc_row, shift, worst paths (build/signoff/ulc_row/timing/shift/SS/setup.rpt, build/signoff/ulc_row/timing/shift/FF/hold.rpt)
     Check        Slack (ps)  Group  Startpoint                            Endpoint
     setup at SS     +4745.8  clk    u_expansion.fbc_data_reg[76]$_DFF_P_  scan_out[2]
     hold at FF        +13.3  clk    fbc_data[166]                         u_expansion.fbc_data_reg[166]$_DFF_P_

   ulc, func, setup at SS (build/signoff/ulc/timing/func/SS/setup.rpt)
     paths in the report by group: clk 5, dl_clk 5, path delay 5, reg_clk 5
     note: the report carries fewer than 10 paths of group clk, dl_clk, path delay, reg_clk, so only the first 5 lines are sure to be the worst overall
     Slack (ps)  Group   Startpoint                               Endpoint
          +42.0  clk     samp_sos                                 u_sequencer.prefetch_slot$_SDFFE_PP0P_
          +46.4  clk     samp_sos                                 u_sequencer.exp_slot$_DFFE_PP_
          +67.5  clk     u_gain.u_multiply_q.row_q[1][1]$_DFF_P_  u_gain.u_multiply_q.total[48]$_DFF_P_
          +70.0  clk     u_gain.u_multiply_q.row_q[1][1]$_DFF_P_  u_gain.u_multiply_q.total[40]$_DFF_P_
          +71.4  clk     u_row0                                   u_psum_adder.sum_i[33]$_DFF_P_
         +162.0  dl_clk  u_downlink.out_data[3]$_DFFE_PP_         dl_out_data[3]
         +169.1  dl_clk  u_downlink.out_data[78]$_DFFE_PP_        dl_out_data[78]
         +179.5  dl_clk  u_downlink.out_data[109]$_DFFE_PP_       dl_out_data[109]
         +181.8  dl_clk  u_downlink.out_data[63]$_DFFE_PP_        dl_out_data[63]
         +181.8  dl_clk  u_downlink.out_data[5]$_DFFE_PP_         dl_out_data[5]

   ulc, func, hold at FF (build/signoff/ulc/timing/func/FF/hold.rpt)
     paths in the report by group: clk 5, dl_clk 5, reg_clk 5
     note: the report carries fewer than 10 paths of group clk, dl_clk, reg_clk, so only the first 5 lines are sure to be the worst overall
     Slack (ps)  Group    Startpoint                                Endpoint
           +8.3  clk      samp_data[22]                             u_sample_input.smp_data[22]$_DFF_P_
          +11.7  clk      samp_data[66]                             u_sample_input.smp_data[66]$_DFF_P_
          +12.2  clk      samp_data[35]                             u_sample_input.smp_data[35]$_DFF_P_
          +12.9  clk      u_factor_store.write_addr_q[8]$_DFFE_PP_  u_factor_store.read_ce_q[2]$_SDFF_PP0_
          +14.1  clk      u_gain.u_multiply_i.row_q[2][10]$_DFF_P_  u_gain.u_multiply_i.row_q[2][9]$_DFF_P_
          +19.0  reg_clk  u_reg_port.reg_rdata[28]$_DFFE_PP_        u_reg_port.reg_rdata[30]$_DFFE_PP_
          +19.2  reg_clk  reg_addr[4]                               u_reg_port.addr_q[4]$_DFFE_PP_
          +19.3  reg_clk  reg_wdata[15]                             u_reg_port.wdata_q[15]$_DFFE_PP_
          +19.4  reg_clk  reg_wdata[8]                              u_reg_port.wdata_q[8]$_DFFE_PP_
          +19.4  reg_clk  u_reg_port.reg_rdata[0]$_DFFE_PP_         u_reg_port.reg_rdata[4]$_DFFE_PP_

   ulc, shift, worst paths (build/signoff/ulc/timing/shift/SS/setup.rpt, build/signoff/ulc/timing/shift/FF/hold.rpt)
     Check        Slack (ps)  Group       Startpoint                      Endpoint
     setup at SS      +275.0  path delay  u_reg_port.addr_q[6]$_DFFE_PP_  u_reg_port.access_rdata_q[9]$_DFFE_PP_
     hold at FF         +8.3  clk         samp_data[22]                   u_sample_input.smp_data[22]$_DFF_P_

   flat, func, setup at SS (build/checks/ulc/flat_final/timing_func_slow_paths.rpt)
     paths in the report by group: asynchronous 10, clk 10, dl_clk 10, path delay 10, reg_clk 10
     Slack (ps)  Group  Startpoint                                      Endpoint
          +19.9  clk    u_row1/u_expansion.operand_b[0][0]$_DFFE_PP_    u_row1/u_expansion.g_product[0].real_qi[22]$_DFF_P_
          +19.9  clk    u_row2/u_expansion.operand_b[0][0]$_DFFE_PP_    u_row2/u_expansion.g_product[0].real_qi[22]$_DFF_P_
          +19.9  clk    u_row0/u_expansion.operand_b[0][0]$_DFFE_PP_    u_row0/u_expansion.g_product[0].real_qi[22]$_DFF_P_
          +19.9  clk    u_row3/u_expansion.operand_b[0][0]$_DFFE_PP_    u_row3/u_expansion.g_product[0].real_qi[22]$_DFF_P_
          +22.1  clk    u_row2/g_lane[4].u_lane.part_iq_low[0]$_DFF_P_  u_row2/g_lane[4].u_lane.product_q[28]$_DFF_P_
          +22.1  clk    u_row0/g_lane[4].u_lane.part_iq_low[0]$_DFF_P_  u_row0/g_lane[4].u_lane.product_q[28]$_DFF_P_
          +22.1  clk    u_row3/g_lane[4].u_lane.part_iq_low[0]$_DFF_P_  u_row3/g_lane[4].u_lane.product_q[28]$_DFF_P_
          +22.1  clk    u_row1/g_lane[4].u_lane.part_iq_low[0]$_DFF_P_  u_row1/g_lane[4].u_lane.product_q[28]$_DFF_P_
          +24.3  clk    u_row0/g_lane[2].u_lane.acc_i[11]$_DFF_P_       u_row0/u_collector.psum_data[22]$_DFF_P_
          +24.3  clk    u_row2/g_lane[2].u_lane.acc_i[11]$_DFF_P_       u_row2/u_collector.psum_data[22]$_DFF_P_

   flat, func, hold at FF (build/checks/ulc/flat_final/timing_func_fast_paths.rpt)
     paths in the report by group: clk 10, dl_clk 10, reg_clk 10
     Slack (ps)  Group  Startpoint                                Endpoint
           +7.8  clk    samp_data[22]                             u_sample_input.smp_data[22]$_DFF_P_
          +10.9  clk    samp_data[35]                             u_sample_input.smp_data[35]$_DFF_P_
          +11.2  clk    samp_data[66]                             u_sample_input.smp_data[66]$_DFF_P_
          +12.8  clk    samp_data[103]                            u_sample_input.smp_data[103]$_DFF_P_
          +13.1  clk    u_factor_store.write_addr_q[8]$_DFFE_PP_  u_factor_store.read_ce_q[2]$_SDFF_PP0_
          +13.3  clk    u_gain.u_multiply_i.row_q[2][10]$_DFF_P_  u_gain.u_multiply_i.row_q[2][9]$_DFF_P_
          +13.8  clk    fac_addr[5]                               u_factor_store.write_addr_q[5]$_DFFE_PP_
          +14.0  clk    samp_data[30]                             u_sample_input.smp_data[30]$_DFF_P_
          +14.2  clk    samp_data[69]                             u_sample_input.smp_data[69]$_DFF_P_
          +14.3  clk    u_gain.gain_q_q[3]$_DFF_P_                u_factor_store.fbc_data[131]$_DFFE_PP_

   flat, shift, worst paths (build/checks/ulc/flat_final/timing_shift_slow_paths.rpt, build/checks/ulc/flat_final/timing_shift_fast_paths.rpt)
     Check        Slack (ps)  Group       Startpoint                      Endpoint
     setup at SS      +264.9  path delay  u_reg_port.addr_q[6]$_DFFE_PP_  u_reg_port.access_rdata_q[9]$_DFFE_PP_
     hold at FF         +7.8  clk         samp_data[22]                   u_sample_input.smp_data[22]$_DFF_P_

The partition's worst setup path is inside the expansion unit's complex
multiplier (+27.9 ps, +19.9 ps flat, where the partition's clock arrives
with the rest of the flat tree). The top's worst is the samp_sos input:
its 400 ps port budget and about 455 ps through the sequencer's start
decode leave 42.0 ps. In S07 the top read +70.9 ps; which path was worst
there is not on record, and the variants of section 6a put the change in
the placement and repair of that path, not in the clock. Hold is
thinnest at the samp_data port registers (+8.3 ps in the top's run,
+7.8 ps flat), whose data comes straight from the pin with the minimum
input delay of 0.

6a. Two variants tried after the release
========================================

To find why the top's setup fell from +70.9 ps (S07) to +42.0 ps, the top
was rebuilt twice from the release's partition, each with one setting
changed in flow/ulc/config_route.tcl and not committed, and timed with
`signoff run signoff/ulc.toml --only slack`:

=====  ===================================  ============  ==========  ==========  ==========  =========
Run    Change from commit 355593d           Setup, SS     Hold, FF    Flat hold   Flat skew   Instances
=====  ===================================  ============  ==========  ==========  ==========  =========
S09    none (release)                       +42.0 ps      +8.3 ps     +7.8 ps     23.5 ps     22,364
E01    trunk buffers not padded             +41.8 ps      +10.7 ps    not run     not run     not noted
E02    no balance cells, lead in the hold   +70.2 ps      +22.8 ps    +11.7 ps    49.8 ps     23,809
       margin (24.4 ps at CTS)
=====  ===================================  ============  ==========  ==========  ==========  =========

The padding is not the cause (E01). Without the balance cells (E02) the
flow's own rule adds the partitions' lead of 9.4 ps to the hold margin, and
hold repair then closes flat hold with 1,445 more cells (112 um2) and the
partitions' registers 20 to 30 ps ahead of the top's (skew 49.8 ps at SS).
E02's worst setup path is a gain multiplier (+70.2 ps); its samp_sos path
into u_sequencer.prefetch_slot reads +77.7 ps, with 409 ps of logic against
443 ps in S09, where the clock arrivals at both ends differ by under 6 ps from
S09's. The 35 ps lie in the placement and repair of the sequencer's start
decode, which differ from build to build, and not in the clock. The release
keeps the balanced tree of the specification (section 6.3), with the
smaller skew and fewer cells. Flat hold and skew of E02 are from the flat
check inside its flow after the ECO round.

7. Before and after
===================

=====================================  ==========================  ==========================
Figure                                 S06, S07 (1f7c6d2)          S08, S09 (d731e9d)
=====================================  ==========================  ==========================
ulc_row setup at SS / hold at FF       +27.9 / +13.3 ps            +27.9 / +13.3 ps
ulc setup at SS / hold at FF           +70.9 / +10.7 ps            +42.0 / +8.3 ps
flat setup at SS / hold at FF          +19.9 / -1.7 ps (miss)      +19.9 / +7.8 ps
flat clk insertion, SS / FF            329 / 214 ps                329.7 / 212.0 ps
flat clk skew, SS / FF                 48.9 / 29.5 ps              23.5 / 16.7 ps
top registers / partitions, SS         312-329 / 280-308 ps        306.8-323.6 / 306.2-329.7 ps
clock trunk wire below M5, ulc         0.63 um (miss)              0 um
IR drop ulc, VDD / VSS                 0.71 / 0.66%                0.71 / 0.52%
power, test=workload at TT             209.8 mW                    209.9 mW
placed instances, routed               126,929                     127,016
own checks                             2 misses                    all passed
=====================================  ==========================  ==========================

8. Not done or not checked
==========================

* Mutant survivors: top 96 and partition 19, 99, 105 and 108 (run record
  "the mutant survivors"). After the release, 99 and 105 were proved
  equivalent from a legal start; the proofs of 19 and 108 time out, and 96
  has neither a test nor a proof.
* The sign-off command's reports carry five paths a group, not ten.
* Timing and power through the SRAMs rest on their typical-only models.
