# ============================================================================
# own_checks.mk : the project's own checks beside the sign-off command
# ============================================================================

CHECK_THREADS ?= 2
PYTHON        ?= python3

BUILD_CHECKS  = build/checks$(VARIANT)
check_dir     = $(BUILD_CHECKS)/$(1)

# Layout that a level's checks read: the level's own, or another layout name
# with rules of its own, given by CHECKED_<level> on the command line
checked_name  = $(or $(CHECKED_$(1)),$(1))
checked_build = $($(call checked_name,$(1))_BUILD)

# Layout tool in the checks' own thread count
check_pnr     = $(let THREADS,$(CHECK_THREADS),$(call PNR_RUN,$(1),$(2)))

# Latest layout database and DEF of a level
latest_database = $(firstword $(wildcard $(addprefix $(call checked_build,$(1))/,final.odb place.odb)))
latest_layout   = $(firstword $(wildcard $(addprefix $(call checked_build,$(1))/,final.def place.def synth.v)))

# Netlist of a layout database: $(call write_netlist,database,netlist)
write_netlist = mkdir -p $(dir $(2)) && NETLIST_DATABASE=$(1) NETLIST_OUTPUT=$(2) \
                $(call check_pnr,$(2:.v=.log),scripts/write_netlist.tcl) > /dev/null \
                || { tail -20 $(2:.v=.log); exit 1; }

# A bad case must fail with the expected message:
# $(call expect_failure,label,command,message)
expect_failure = mkdir -p $(BUILD_CHECKS); \
                 if $(2) > $(BUILD_CHECKS)/expect.log 2>&1; then echo "$(1): the bad case passed"; exit 1; fi; \
                 grep -qF -- "$(3)" $(BUILD_CHECKS)/expect.log \
                     || { tail -20 $(BUILD_CHECKS)/expect.log; echo "$(1): failed without '$(3)'"; exit 1; }; \
                 echo "$(1): refused as expected"

# A further miss of the bad case last run: $(call expect_miss,label,message)
expect_miss   = grep -qF -- "$(2)" $(BUILD_CHECKS)/expect.log || { echo "$(1): no miss for '$(2)'"; exit 1; }

# A layout file that a check reads as it stands: $(call need_layout,file)
need_layout   = test -f $(1) || { echo "$@: no file $(1)"; exit 1; }

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The top's own check reads its partition as a netlist too, so the
# partition's timing view stays out of the top's libraries here.
ulc_row_CLOCKS     = clk
ulc_row_CHAINS     = 4
ulc_row_LEVEL      = partition
ulc_row_NETLISTS   = ulc_row
ulc_row_CHECK_LIBS = $(ulc_row_MACRO_LIBS)
ulc_row_MODELS     = tb/models/fakeregfile_32x46.sv

ulc_CLOCKS         = clk dl_clk reg_clk
ulc_CHAINS         = 20
ulc_LEVEL          = top
ulc_NETLISTS       = ulc ulc_row
ulc_CHECK_LIBS     = $(filter-out %/ulc_row_slow.lib,$(ulc_MACRO_LIBS)) $(ulc_row_MACRO_LIBS)
ulc_MODELS         = tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_32x46.sv

# Each level's 1.0 GHz configuration and design description in the product
# that LANES names
ulc_row_CONFIG     = ulc_row$(VARIANT)
ulc_CONFIG         = ulc$(VARIANT)
ulc_row_DESIGN_5   = designs/ulc_row.json
ulc_row_DESIGN_4   = designs/ulc_row_l4.json
ulc_DESIGN_5       = design.json
ulc_DESIGN_4       = designs/ulc_l4.json
ulc_row_DESIGN     = $(ulc_row_DESIGN_$(LANES))
ulc_DESIGN         = $(ulc_DESIGN_$(LANES))

KIT_MODELS    = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CHECK_LIBS    = $(foreach lib,$(SLOW_LIBS) $($(1)_CHECK_LIBS),--lib $(lib))

# Netlists of a level and of the partitions below it, from their latest databases
level_netlists = $(foreach level,$($(1)_NETLISTS),$(call write_netlist,$(or $(call latest_database,$(level)),$(call checked_build,$(level))/final.odb),$(call check_dir,$(1))/netlists/$(level).v);)
netlist_files  = $(foreach level,$($(1)_NETLISTS),$(call check_dir,$(1))/netlists/$(level).v)

# ----------------------------------------------------------------------------
# Equivalence of the placed partition with the RTL
# ----------------------------------------------------------------------------
# Scan is compared in func: scan_en and scan_mode held at 0, and scan_out
# left out of both sides.
EQUIV_JOB = $(PYTHON) tools/equiv.py --synth "$(SYNTH_TOOL)" --equiv "$(EQUIV)" \
            --threads $(CHECK_THREADS) --budget 3600 \
            --design $(ulc_row_DESIGN) --top ulc_row --define ULC_LANES=$(LANES) \
            $(call CHECK_LIBS,ulc_row) \
            --remove-port scan_out --hold scan_en=0 --hold scan_mode=0 --clock clk \
            --netlist $(call check_dir,ulc_row)/place.v

# Both read the placed database as it stands and never rebuild it.
.PHONY: equiv-ulc_row equiv-bad
equiv-ulc_row:
	@$(call need_layout,$(ulc_row_BUILD)/place.odb)
	@$(call write_netlist,$(ulc_row_BUILD)/place.odb,$(call check_dir,ulc_row)/place.v)
	$(EQUIV_JOB) --work $(call check_dir,ulc_row)/equiv

# Two accumulator bits with their D nets exchanged must be proved different.
equiv-bad:
	@$(call need_layout,$(ulc_row_BUILD)/place.odb)
	@$(call write_netlist,$(ulc_row_BUILD)/place.odb,$(call check_dir,ulc_row)/place.v)
	$(EQUIV_JOB) --work $(call check_dir,ulc_row)/equiv_bad --swap tests/cases/equiv_swap.txt

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
.PHONY: $(foreach level,$(LEVELS),check-slvt-$(level)) check-slvt-bad
$(foreach level,$(LEVELS),check-slvt-$(level)): check-slvt-%:
	@mkdir -p $(call check_dir,$*)
	$(PYTHON) scripts/check_slvt.py --report $(call check_dir,$*)/slvt.rpt \
	    $(or $(call latest_layout,$*),$(call checked_build,$*)/final.def)

# Over the limit, unreadable and missing inputs must each fail.
check-slvt-bad:
	@$(call expect_failure,slvt over the limit,$(PYTHON) scripts/check_slvt.py tests/cases/slvt_bad.v,SLVT share 30.00 %)
	@$(call expect_failure,slvt unreadable netlist,$(PYTHON) scripts/check_slvt.py tests/cases/slvt_unparsed.v,cannot read)
	@$(call expect_failure,slvt missing netlist,$(PYTHON) scripts/check_slvt.py tests/cases/missing.v,no file)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# Chains are traced from the netlist, then a simulation shifts a random fill,
# a walking one and more random bits through all chains at once, with
# scan_en and scan_mode at 1 and every clock running.
.PHONY: $(foreach level,$(LEVELS),scan-shift-$(level)) scan-shift-bad
$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	@$(call level_netlists,$*)
	$(PYTHON) scripts/scan_shift.py --top $* --chains $($*_CHAINS) $(foreach clock,$($*_CLOCKS),--clock $(clock)) \
	    $(foreach netlist,$(call netlist_files,$*),--netlist $(netlist)) $(call CHECK_LIBS,$*) \
	    --out $(call check_dir,$*)/scan | tee $(call check_dir,$*)/scan_chains.rpt
	@$(SIM) $(KIT_MODELS) $($*_MODELS) -f $(call check_dir,$*)/scan/netlists.f --top scan_shift_tb \
	    > $(call check_dir,$*)/scan_shift.log 2>&1 || { tail -25 $(call check_dir,$*)/scan_shift.log; exit 1; }
	@grep "SCAN SHIFT PASS" $(call check_dir,$*)/scan_shift.log

# A flop left out of shift must fail the simulation; a missing netlist the trace.
SCAN_BAD = $(PYTHON) scripts/scan_shift.py --top scan_bad --chains 2 --clock clk $(call CHECK_LIBS,ulc_row) \
           --out $(BUILD_CHECKS)/cases/scan_bad

scan-shift-bad:
	@$(SCAN_BAD) --netlist tests/cases/scan_bad.v > /dev/null
	@$(call expect_failure,scan flop out of shift,$(SIM) $(KIT_MODELS) -f $(BUILD_CHECKS)/cases/scan_bad/netlists.f --top scan_shift_tb,SCAN SHIFT FAIL)
	@$(call expect_failure,scan missing netlist,$(SCAN_BAD) --netlist tests/cases/missing.v,no file)

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
# The RTL at the build's LANES, then the top's latest netlist with its
# partitions.
XCHECK_RTL = +define+ULC_LANES=$(LANES) $(RTL) tb/models/ICGx1_ASAP7_75t_R.sv \
             tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_32x46.sv
XCHECK_TB ?= tb/ulc_xcheck_tb.sv

.PHONY: xcheck xcheck-netlist xcheck-bad
xcheck:
	@mkdir -p $(BUILD_CHECKS)
	@$(SIM) $(XCHECK_RTL) $(XCHECK_TB) --top ulc_xcheck_tb > $(BUILD_CHECKS)/xcheck.log 2>&1 \
	    || { tail -25 $(BUILD_CHECKS)/xcheck.log; exit 1; }
	@grep "XCHECK PASS" $(BUILD_CHECKS)/xcheck.log

# The kit's models name the RVT cells alone, and the flavours share their
# function, so the simulated copy takes every cell at RVT.
sim_netlists = $(foreach netlist,$(call netlist_files,$(1)),sed -E 's/\b(\w+_ASAP7_75t_)(L|SL)\b/\1R/g' $(netlist) > $(netlist:.v=_sim.v);)

xcheck-netlist:
	@$(call level_netlists,ulc)
	@$(call sim_netlists,ulc)
	@$(SIM) $(KIT_MODELS) $(ulc_MODELS) $(patsubst %.v,%_sim.v,$(call netlist_files,ulc)) $(XCHECK_TB) --top ulc_xcheck_tb \
	    > $(call check_dir,ulc)/xcheck_netlist.log 2>&1 || { tail -25 $(call check_dir,ulc)/xcheck_netlist.log; exit 1; }
	@grep "XCHECK PASS" $(call check_dir,ulc)/xcheck_netlist.log

# CTRL.ENABLE left out of the reset must show an unknown samp_ready, and
# OPTIONS.FULL_RANGE held through reset an unknown OPTIONS read.  Each bad
# register file is the current one with that reset line changed, made
# afresh, and the case fails if the line is no longer there to change.
XCHECK_BAD_FILE = $(BUILD_CHECKS)/xcheck_bad_reg_file.sv

xcheck-bad:
	@mkdir -p $(BUILD_CHECKS)
	@sed '/^ *enable *<= *1.b0;$$/d' rtl/ulc_reg_file.sv > $(XCHECK_BAD_FILE)
	@if cmp -s rtl/ulc_reg_file.sv $(XCHECK_BAD_FILE); then \
	    echo "xcheck-bad: no ENABLE reset line to take out"; exit 1; fi
	@$(call expect_failure,xcheck unreset ENABLE,$(SIM) $(subst rtl/ulc_reg_file.sv,$(XCHECK_BAD_FILE),$(XCHECK_RTL)) \
	    $(XCHECK_TB) --top ulc_xcheck_tb,samp_ready x)
	@sed 's/^\( *full_range *<=\) *1.b0;$$/\1 full_range;/' rtl/ulc_reg_file.sv > $(XCHECK_BAD_FILE)
	@if cmp -s rtl/ulc_reg_file.sv $(XCHECK_BAD_FILE); then \
	    echo "xcheck-bad: no FULL_RANGE reset line to take out"; exit 1; fi
	@$(call expect_failure,xcheck unreset FULL_RANGE,$(SIM) $(subst rtl/ulc_reg_file.sv,$(XCHECK_BAD_FILE),$(XCHECK_RTL)) \
	    $(XCHECK_TB) --top ulc_xcheck_tb,OPTIONS UNKNOWN at)

# ----------------------------------------------------------------------------
# Interface monitors of the testbench
# ----------------------------------------------------------------------------
# The broadcast and weight-write monitors around the expansion unit's RTL,
# with a write gate in front of each lane buffer. Traffic without a fault
# must pass, and each injected fault must fail with its own message. The
# write monitors come from the bench's bind file, whose ulc_row target is
# absent here and only warned of.
MONITORS_SIM = $(SIM) +define+ULC_LANES=$(LANES) rtl/ulc_pkg.sv rtl/ulc_clock_gate.sv rtl/ulc_expansion.sv \
               tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_32x46.sv tb/ulc_tb_pkg.sv \
               tb/ulc_fbc_monitor.sv tb/ulc_weight_write_monitor.sv tb/ulc_monitor_bind.sv tests/monitors_bad_tb.sv \
               --top monitors_bad_tb

.PHONY: monitors-bad
monitors-bad:
	@mkdir -p $(BUILD_CHECKS)
	@$(MONITORS_SIM) +case=good > $(BUILD_CHECKS)/monitors_good.log 2>&1 \
	    || { tail -20 $(BUILD_CHECKS)/monitors_good.log; echo "monitors: traffic without a fault failed"; exit 1; }
	@grep -q "BENCH PASS" $(BUILD_CHECKS)/monitors_good.log && echo "monitors: traffic without a fault passed"
	@$(call expect_failure,monitors fbc_valid between expansions,$(MONITORS_SIM) +case=fbc_idle,FBC_VALID)
	@$(call expect_failure,monitors last word repeated,$(MONITORS_SIM) +case=fbc_repeat,FBC_VALID)
	@$(call expect_failure,monitors words a cycle late,$(MONITORS_SIM) +case=fbc_late,FBC_MISSING)
	@$(call expect_miss,monitors words a cycle late,FBC_VALID)
	@$(call expect_failure,monitors words out of order,$(MONITORS_SIM) +case=fbc_order,FBC_ORDER)
	@$(call expect_failure,monitors eleven words,$(MONITORS_SIM) +case=fbc_count,FBC_MISSING)
	@$(call expect_miss,monitors eleven words,where word 11 of the expansion)
	@$(call expect_failure,monitors wrong half,$(MONITORS_SIM) +case=fbc_half,FBC_HALF)
	@$(call expect_failure,monitors wrong factor word,$(MONITORS_SIM) +case=fbc_data,FBC_DATA)
	@$(call expect_failure,monitors word changed while idle,$(MONITORS_SIM) +case=fbc_hold,FBC_HOLD)
	@$(call expect_failure,monitors write to a wrong address,$(MONITORS_SIM) +case=write_address,WRITE_ADDRESS)
	@$(call expect_failure,monitors wrong weight,$(MONITORS_SIM) +case=write_data,WRITE_DATA)
	@$(call expect_failure,monitors write left out,$(MONITORS_SIM) +case=write_missing,WRITE_MISSING)
	@$(call expect_failure,monitors write doubled,$(MONITORS_SIM) +case=write_double,WRITE_UNEXPECTED)
	@$(call expect_failure,monitors write after reset,$(MONITORS_SIM) +case=write_reset,WRITE_UNEXPECTED)
	@$(call expect_failure,monitors write gate left open,$(MONITORS_SIM) +case=gate_open,WRITE_CLOCK)
	@$(call expect_miss,monitors write gate left open,with wen_in 0)
	@$(call expect_failure,monitors write gate shut on a write,$(MONITORS_SIM) +case=gate_closed,WRITE_MISSING)
	@$(call expect_miss,monitors write gate shut on a write,no wclk edge at edge)
	@$(call expect_failure,monitors write gate on the inverted clock,$(MONITORS_SIM) +case=gate_inverted,WRITE_CLOCK)
	@$(call expect_miss,monitors write gate on the inverted clock,away from rclk)
	@$(call expect_failure,monitors write gate with a glitch,$(MONITORS_SIM) +case=gate_double,WRITE_CLOCK)
	@$(call expect_miss,monitors write gate with a glitch,times at edge)

# Every bench run with the monitors bound, at both levels, by the sign-off
# command's own bench and mutant runs on a copy of the design description.
# The sign-off runs themselves keep the monitors out, since its bench may
# not bind to the design's modules.
# The description must build the product's LANES for design and bench, and
# every bench run must read that LANES from the ID register, so that L4 can
# never pass on the five-lane RTL.
MONITOR_DIR      = build/monitors$(VARIANT)
MONITOR_CORES   ?= 4
MONITORED_DESIGN = python3 scripts/monitored_design.py --lanes $(LANES)
monitored_run    = $(MONITORED_DESIGN) $($(1)_DESIGN) $(MONITOR_DIR)/$(1).json > /dev/null && \
                   signoff run signoff/$($(1)_CONFIG).toml -D design_file=$(MONITOR_DIR)/$(1).json --only $(2) -j $(MONITOR_CORES) \
                       --out $(MONITOR_DIR)/$(2)_$(1) > $(MONITOR_DIR)/$(2)_$(1).log 2>&1; \
                   grep -E "^(PASS|FAIL|ERROR) " $(MONITOR_DIR)/$(2)_$(1).log; \
                   grep -q "^PASS  $(2) " $(MONITOR_DIR)/$(2)_$(1).log || { echo "$(2) with monitors: $(1) failed"; failed=1; };
bench_lanes      = runs=$$(ls $(MONITOR_DIR)/bench_$(1)/bench/run.*.log 2>/dev/null | wc -l); \
                   others=$$(grep -L "LANES $(LANES), a subcarrier" $(MONITOR_DIR)/bench_$(1)/bench/run.*.log 2>/dev/null | wc -l); \
                   if [ $$runs -eq 0 ] || [ $$others -ne 0 ]; then \
                       echo "bench with monitors: $(1), $$others of $$runs runs not at LANES $(LANES)"; failed=1; fi;

# The locked bench counts the broadcast and weight-write monitors, not the
# psum monitor, so every run must report one in each of the four partitions.
bench_psum       = for log in $(MONITOR_DIR)/bench_$(1)/bench/run.*.log; do \
                       count=$$(grep -c "NOTE  psum monitor in place" $$log); \
                       if [ "$$count" != 4 ]; then echo "bench with monitors: $(1), $$count psum monitors in $$log"; failed=1; fi; \
                   done;

.PHONY: bench-monitors monitor-mutants monitored-design-bad
bench-monitors:
	@mkdir -p $(MONITOR_DIR); failed=0; \
	    $(foreach level,$(LEVELS),$(call monitored_run,$(level),bench) $(call bench_lanes,$(level)) $(call bench_psum,$(level))) exit $$failed

monitor-mutants:
	@mkdir -p $(MONITOR_DIR); failed=0; $(foreach level,$(LEVELS),$(call monitored_run,$(level),mutants) \
	    grep "survivor" $(MONITOR_DIR)/mutants_$(level).log;) exit $$failed

# A description of the other lane count, and one that neither defines
# ULC_LANES nor lists the package that gives its default, must be refused.
MONITORED_BAD_DIR = $(BUILD_CHECKS)/cases/monitored
monitored-design-bad:
	@mkdir -p $(MONITORED_BAD_DIR)
	@$(call expect_failure,monitored description of four lanes,python3 scripts/monitored_design.py --lanes 5 \
	    $(ulc_row_DESIGN_4) $(MONITORED_BAD_DIR)/four.json,builds 4 lanes where the product has 5)
	@$(call expect_failure,monitored description of five lanes,python3 scripts/monitored_design.py --lanes 4 \
	    $(ulc_row_DESIGN_5) $(MONITORED_BAD_DIR)/five.json,builds 5 lanes where the product has 4)
	@$(call expect_failure,monitored description without a package,python3 scripts/monitored_design.py --lanes $(LANES) \
	    tests/cases/monitored_no_package.json $(MONITORED_BAD_DIR)/no_package.json,neither defines ULC_LANES nor lists)

# Hand mutants of the lane write gates, where the drawn mutants seldom fall.
# Each patches a copy of the RTL, and the monitored bench of the partition
# must fail on it with the message given. A gate left open changes no port,
# so only the write monitor can catch it.
# At four lanes every lane is written on every weight word, so all lane
# write enables equal weight_valid and the gate on another lane's enable
# changes no signal; L4 runs the other mutants.  The collector's psum gate
# left open changes psum_data between takes, which no layer output shows,
# so only the psum monitor can catch it.
GATE_MUTANT_DIR    = $(MONITOR_DIR)/gate_mutants
GATE_MUTANTS_5     = open other shut psum
GATE_MUTANTS_4     = open shut psum
GATE_MUTANTS       = $(GATE_MUTANTS_$(LANES))
gate_open_message  = WRITE_CLOCK
gate_other_message = WRITE_CLOCK
gate_shut_message  = no wclk edge at edge
gate_psum_message  = PSUM_HOLD
gate_mutant_run    = folder=$(GATE_MUTANT_DIR)/$(1); rm -rf $$folder; mkdir -p $$folder; \
                     if ! { cp -r rtl $$folder/ && \
                            patch -s -p1 -d $$folder --forward --batch < tests/cases/gate_mutant_$(1).patch && \
                            sed 's\#"rtl/\#"'$$folder'/rtl/\#' $(ulc_row_DESIGN) > $$folder/ulc_row_plain.json && \
                            $(MONITORED_DESIGN) $$folder/ulc_row_plain.json $$folder/ulc_row.json > /dev/null; }; then \
                         echo "gate mutant $(1): the patched copy cannot be made"; failed=1; \
                     else \
                         signoff run signoff/$(ulc_row_CONFIG).toml -D design_file=$$folder/ulc_row.json --only bench -j $(CHECK_THREADS) \
                             --out $$folder/bench > $$folder/bench.log 2>&1; \
                         caught=$$(grep -lF -- "$(gate_$(1)_message)" $$folder/bench/bench/run.*.log 2>/dev/null | wc -l); \
                         if grep -q "^PASS  bench " $$folder/bench.log; then echo "gate mutant $(1): the monitored bench passed"; failed=1; \
                         elif ! grep -q "^FAIL  bench " $$folder/bench.log || [ $$caught -eq 0 ]; then \
                             grep -E "^(FAIL|ERROR) " $$folder/bench.log; echo "gate mutant $(1): failed without '$(gate_$(1)_message)'"; failed=1; \
                         else echo "gate mutant $(1): caught with '$(gate_$(1)_message)' in $$caught runs"; fi; \
                     fi;

.PHONY: gate-mutants
gate-mutants:
	@mkdir -p $(GATE_MUTANT_DIR); failed=0; $(foreach mutant,$(GATE_MUTANTS),$(call gate_mutant_run,$(mutant))) exit $$failed

# ----------------------------------------------------------------------------
# Floorplan targets on the final layouts
# ----------------------------------------------------------------------------
# The placed layouts' checks, on each level's final DEF, with the routed
# utilization and the routed wire's layers besides.
floorplan_check_ulc_row = $(CHECK_FLOORPLAN)
floorplan_check_ulc     = $(CHECK_TOP_FLOORPLAN)

.PHONY: $(foreach level,$(LEVELS),check-floorplan-final-$(level)) check-floorplan-final-bad
$(foreach level,$(LEVELS),check-floorplan-final-$(level)): check-floorplan-final-%:
	@mkdir -p $(call check_dir,$*)
	$(floorplan_check_$*) --routed --floorplan $(call checked_build,$*)/floorplan.def --placed $(call checked_build,$*)/final.def \
	    --report $(call check_dir,$*)/floorplan_final.rpt

# Routing faults and an unrouted layout at each level, and a missing DEF.
# The top's case reads the partition's abstract as it stands.
check-floorplan-final-bad:
	@$(call need_layout,$(ulc_PARTITION).lef)
	@$(call expect_failure,floorplan final partition routing,$(CHECK_FLOORPLAN) --routed \
	    --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_final_bad.def,routed signal wire on M7)
	@$(call expect_miss,floorplan final partition routing,carry no routed wire)
	@$(call expect_miss,floorplan final partition routing,differs from the floorplan's)
	@$(call expect_failure,floorplan final partition unrouted,$(CHECK_FLOORPLAN) --routed \
	    --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def,holds no routed signal wire)
	@$(call expect_failure,floorplan final top routing,$(CHECK_TOP_FLOORPLAN) --routed \
	    --floorplan tests/cases/floorplan_top_final_bad.def --placed tests/cases/floorplan_top_final_bad.def,routed signal wire on M8)
	@$(call expect_miss,floorplan final top routing,carry no routed wire)
	@$(call expect_failure,floorplan final top unrouted,$(CHECK_TOP_FLOORPLAN) --routed \
	    --floorplan tests/cases/floorplan_top_bad.def --placed tests/cases/floorplan_top_bad.def,holds no routed signal wire)
	@$(call expect_failure,floorplan final missing DEF,$(CHECK_FLOORPLAN) --routed \
	    --floorplan tests/cases/floorplan_bad.def --placed tests/cases/missing.def,cannot check)

# ----------------------------------------------------------------------------
# Manufacturability rule report
# ----------------------------------------------------------------------------
RULE_REPORT = $(PYTHON) scripts/rule_report.py $(foreach lef,$(CELL_LEFS) $($(call checked_name,$(1))_MACRO_LEFS),--lef $(lef)) \
              $(call CHECK_LIBS,$(1)) $(foreach clock,$($(1)_CLOCKS),--clock $(clock)) \
              $(foreach box,$($(1)_BOXES),--block $(box)) --level $($(1)_LEVEL)

.PHONY: $(foreach level,$(LEVELS),rule-report-$(level)) rule-report-bad
$(foreach level,$(LEVELS),rule-report-$(level)): rule-report-%:
	@mkdir -p $(call check_dir,$*)
	$(call RULE_REPORT,$*) --def $(call checked_build,$*)/final.def --report $(call check_dir,$*)/rule_report.rpt

# One miss of each rule, counts with nothing to count, an unreadable DEF and
# a missing one
RULE_BAD = $(PYTHON) scripts/rule_report.py $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(call CHECK_LIBS,ulc_row) \
           --clock clk --level top

rule-report-bad:
	@$(call expect_failure,rule report faults,$(RULE_BAD) --def tests/cases/rule_bad.def,clock net clock_middle)
	@grep -qF "listed cell u_wide lacks its padding" $(BUILD_CHECKS)/expect.log
	@grep -qF "M7 shape of VDD at x 2.560" $(BUILD_CHECKS)/expect.log
	@$(call expect_failure,rule report vacuous counts,$(RULE_BAD) --def tests/cases/rule_vacuous.def,no clock net above the leaf level)
	@$(call expect_miss,rule report vacuous counts,no listed cell is placed)
	@$(call expect_miss,rule report vacuous counts,no reserved M7 track was examined)
	@$(call expect_failure,rule report unreadable DEF,$(RULE_BAD) --def tests/cases/rule_unparsed.def,unknown statement)
	@$(call expect_failure,rule report missing DEF,$(RULE_BAD) --def tests/cases/missing.def,no file)

# ----------------------------------------------------------------------------
# Flat clock tree and timing across the hierarchy
# ----------------------------------------------------------------------------
# FLAT_STAGE = final reads the levels' final netlists and extracted SPEF
# (views/LEVEL.v and .spef, else final.v and .spef); place writes netlists
# from the placed databases and estimates their parasitics, for a first look.
FLAT_STAGE   ?= final
FLAT_GATED   ?= */g_lane*.u_weights.u_regfile/wclk
FLAT_CORNERS  = slow fast
FLAT_MODES_5  = func func_1100 shift
FLAT_MODES_4  = func shift
FLAT_MODES    = $(FLAT_MODES_$(LANES))
flat_libs     = $(if $(filter fast,$(1)),$(FAST_LIBS),$(SLOW_LIBS)) $(ulc_CHECK_LIBS)
FLAT_DIR      = $(call check_dir,ulc)/flat_$(FLAT_STAGE)

ifeq ($(FLAT_STAGE),place)
FLAT_NETLISTS = $(FLAT_DIR)/ulc.v $(FLAT_DIR)/ulc_row.v
flat_spef     = $(FLAT_DIR)/$(1).spef
else
flat_final    = $(firstword $(wildcard $(addprefix $(call checked_build,$(1))/,views/$(1).$(2) final.$(2))) $(call checked_build,$(1))/views/$(1).$(2))
FLAT_NETLISTS = $(call flat_final,ulc,v) $(call flat_final,ulc_row,v)
flat_spef     = $(call flat_final,$(1),spef)
endif

FLAT_ENV = FLAT_TOP=ulc FLAT_BLOCK=ulc_row FLAT_NETLISTS="$(FLAT_NETLISTS)" \
           FLAT_TOP_SPEF=$(call flat_spef,ulc) FLAT_BLOCK_SPEF=$(call flat_spef,ulc_row)

# $(call flat_run,script,corner,mode,report)
flat_run = $(FLAT_ENV) FLAT_LIBS="$(call flat_libs,$(2))" FLAT_CORNER=$(2) FLAT_SDC=constraints/ulc_$(3).sdc \
           FLAT_CLOCK=clk FLAT_REPORT=$(4) $(if $(FLAT_SINKS),FLAT_SINKS="$(FLAT_SINKS)") \
           $(if $(PNR_HOOKS),FLAT_HOOKS="$(PNR_HOOKS)") \
           $(if $(FLAT_GATED),FLAT_GATED='$(FLAT_GATED)') \
           $(if $(FLAT_REGISTERS),FLAT_REGISTERS='$(FLAT_REGISTERS)') \
           $(call check_pnr,$(4:.rpt=.log),$(1)) > /dev/null

.PHONY: flat-inputs flat-clock flat-timing flat-bad
flat_estimate = ESTIMATE_DATABASE=$($(1)_BUILD)/place.odb ESTIMATE_SPEF=$(FLAT_DIR)/$(1).spef ESTIMATE_RC=$(WIRE_RC) \
                ESTIMATE_LIBS="$(SLOW_LIBS) $($(1)_MACRO_LIBS)" ESTIMATE_SDC=$($(1)_SDC) \
                $(call check_pnr,$(FLAT_DIR)/$(1)_spef.log,scripts/estimate_parasitics.tcl) > /dev/null \
                || { tail -20 $(FLAT_DIR)/$(1)_spef.log; exit 1; }

flat-inputs:
	@mkdir -p $(FLAT_DIR)
ifeq ($(FLAT_STAGE),place)
	@$(foreach level,ulc ulc_row,$(call write_netlist,$($(level)_BUILD)/place.odb,$(FLAT_DIR)/$(level).v); $(call flat_estimate,$(level));)
endif

# Each corner and mode in a session of its own; every session runs, and any
# miss fails.
flat_clock_run  = $(call flat_run,scripts/flat_clock.tcl,$(1),func,$(FLAT_DIR)/clock_$(1).rpt) || failed=1; \
                  cat $(FLAT_DIR)/clock_$(1).rpt 2>/dev/null || { tail -5 $(FLAT_DIR)/clock_$(1).log; failed=1; };
flat_timing_run = echo "== $(2), $(1)"; \
                  $(call flat_run,scripts/flat_timing.tcl,$(1),$(2),$(FLAT_DIR)/timing_$(2)_$(1).rpt) || failed=1; \
                  cat $(FLAT_DIR)/timing_$(2)_$(1).rpt 2>/dev/null || { tail -5 $(FLAT_DIR)/timing_$(2)_$(1).log; failed=1; };

flat-clock: flat-inputs
	@failed=0; $(foreach corner,$(FLAT_CORNERS),$(call flat_clock_run,$(corner))) exit $$failed

flat-timing: flat-inputs
	@failed=0; $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_timing_run,$(corner),$(mode)))) exit $$failed

# A top flop behind forty buffers must fail both the tree and the timing, and
# an output off the expected list the timing.
FLAT_BAD = FLAT_TOP=flat_bad_top FLAT_BLOCK=flat_bad_block \
           FLAT_NETLISTS="tests/cases/flat_bad_top.v tests/cases/flat_bad_block.v" \
           FLAT_TOP_SPEF=$(FLAT_BAD_SPEF) FLAT_BLOCK_SPEF=$(FLAT_BAD_SPEF) \
           FLAT_LIBS="$(SLOW_LIBS)" FLAT_CORNER=slow FLAT_SDC=tests/cases/flat_bad.sdc FLAT_CLOCK=clk

FLAT_BAD_SPEF = $(BUILD_CHECKS)/cases/flat_bad.spef

flat-bad:
	@mkdir -p $(dir $(FLAT_BAD_SPEF)) && $(PYTHON) tests/cases/flat_bad_spef.py $(FLAT_BAD_SPEF)
	@$(call expect_failure,flat clock late top flop,$(FLAT_BAD) FLAT_REPORT=$(BUILD_CHECKS)/flat_bad_clock.rpt \
	    $(call check_pnr,$(BUILD_CHECKS)/flat_bad_clock.log,scripts/flat_clock.tcl),)
	@grep -qF "miss: skew" $(BUILD_CHECKS)/flat_bad_clock.rpt && echo "flat clock: skew miss found"
	@$(call expect_failure,flat timing late top flop,$(FLAT_BAD) FLAT_REPORT=$(BUILD_CHECKS)/flat_bad_timing.rpt \
	    $(call check_pnr,$(BUILD_CHECKS)/flat_bad_timing.log,scripts/flat_timing.tcl),)
	@grep -qF "miss: setup slack" $(BUILD_CHECKS)/flat_bad_timing.rpt && echo "flat timing: setup miss found"
	@grep -qF "miss: unconstrained endpoint probe is not on" $(BUILD_CHECKS)/flat_bad_timing.rpt && echo "flat timing: unlisted unconstrained endpoint found"
	@! grep -qF "miss: unconstrained endpoint monitor" $(BUILD_CHECKS)/flat_bad_timing.rpt && echo "flat timing: listed unconstrained endpoint kept"
	@$(call expect_failure,flat missing SPEF,$(FLAT_BAD) FLAT_TOP_SPEF=tests/cases/missing.spef FLAT_REPORT=$(BUILD_CHECKS)/flat_bad_missing.rpt \
	    $(call check_pnr,$(BUILD_CHECKS)/flat_bad_missing.log,scripts/flat_clock.tcl),)
	@grep -qF "no file tests/cases/missing.spef" $(BUILD_CHECKS)/flat_bad_missing.log && echo "flat: missing SPEF refused"
	@$(call expect_failure,flat named register missing,$(FLAT_BAD) FLAT_REGISTERS='^no_such_register' FLAT_SINKS=no_such_sink \
	    FLAT_REPORT=$(BUILD_CHECKS)/flat_bad_named.rpt $(call check_pnr,$(BUILD_CHECKS)/flat_bad_named.log,scripts/flat_timing.tcl),)
	@grep -qF "miss: no register matches ^no_such_register" $(BUILD_CHECKS)/flat_bad_named.rpt && echo "flat timing: unmatched register refused"
	@$(call expect_failure,flat partition without boundary paths,$(FLAT_BAD) \
	    FLAT_NETLISTS="tests/cases/flat_bad_top.v tests/cases/flat_bad_unlinked_block.v" \
	    FLAT_REPORT=$(BUILD_CHECKS)/flat_bad_boundary.rpt $(call check_pnr,$(BUILD_CHECKS)/flat_bad_boundary.log,scripts/flat_timing.tcl),)
	@grep -qF "miss: no setup path into the partitions" $(BUILD_CHECKS)/flat_bad_boundary.rpt \
	    && grep -qF "miss: no hold path out of the partitions" $(BUILD_CHECKS)/flat_bad_boundary.rpt \
	    && echo "flat timing: partition without boundary paths refused"
	@$(call expect_failure,flat named sink missing,$(FLAT_BAD) FLAT_SINKS=no_such_sink \
	    FLAT_REPORT=$(BUILD_CHECKS)/flat_bad_sink.rpt $(call check_pnr,$(BUILD_CHECKS)/flat_bad_sink.log,scripts/flat_clock.tcl),)
	@grep -qF "miss: named sink no_such_sink is no sink" $(BUILD_CHECKS)/flat_bad_sink.rpt && echo "flat clock: unmatched sink refused"
	@$(call expect_failure,flat gated pin missing,$(FLAT_BAD) FLAT_GATED='*/no_such_gated/wclk' \
	    FLAT_REPORT=$(BUILD_CHECKS)/flat_bad_gated.rpt $(call check_pnr,$(BUILD_CHECKS)/flat_bad_gated.log,scripts/flat_clock.tcl),)
	@grep -qF "miss: no gated pin matches */no_such_gated/wclk" $(BUILD_CHECKS)/flat_bad_gated.rpt && echo "flat clock: unmatched gated pin refused"

# ----------------------------------------------------------------------------
# Worst paths on record
# ----------------------------------------------------------------------------
# Read from the sign-off command's last run of each level and from the flat
# timing of the final netlists.
.PHONY: worst-paths worst-paths-bad
SIGNOFF_RUNS_5 = ulc_row ulc_row_1100 ulc ulc_1100
SIGNOFF_RUNS_4 = ulc_row_l4 ulc_l4
SIGNOFF_RUNS   = $(SIGNOFF_RUNS_$(LANES))
$(foreach config,$(SIGNOFF_RUNS),$(eval SIGNOFF_RUN_$(config) ?= build/signoff/$(config)))

worst-paths:
	@mkdir -p $(BUILD_CHECKS)
	$(PYTHON) scripts/worst_paths.py $(foreach config,$(SIGNOFF_RUNS),--signoff $(config)=$(SIGNOFF_RUN_$(config))/timing) \
	    --flat $(call check_dir,ulc)/flat_final --report $(BUILD_CHECKS)/worst_paths.rpt

# An unreadable slack, a report without hold paths and a missing report
worst-paths-bad:
	@$(call expect_failure,worst paths unreadable slack,$(PYTHON) scripts/worst_paths.py \
	    --flat tests/cases/worst_paths_unparsed,cannot read the slack line)
	@$(call expect_failure,worst paths without hold,$(PYTHON) scripts/worst_paths.py \
	    --flat tests/cases/worst_paths_no_hold,no min paths)
	@$(call expect_failure,worst paths missing report,$(PYTHON) scripts/worst_paths.py \
	    --signoff ulc_row=tests/cases/missing,no file)

# ----------------------------------------------------------------------------
# Write clock gates of the weight buffers
# ----------------------------------------------------------------------------
# The open timer on the partition's last sign-off run, at SS and at FF: each
# gated wclk pin against its lane's flip-flops, the gate's enable paths and
# the write pins' setup and hold.
# One gated buffer a lane
OPEN_TIMER   = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
GATE_BUFFERS = $(LANES)
gate_paths   = GATE_RUN=$(1) GATE_CORNER=$(2) GATE_BUFFERS=$(GATE_BUFFERS) $(OPEN_TIMER) scripts/gate_paths.tcl > $(3) 2>&1 \
               || { tail -5 $(3); exit 1; }; grep -q "^gate paths: " $(3) || { tail -5 $(3); exit 1; }

.PHONY: gate-paths gate-paths-bad
# Each grade's partition run, since the enable paths take its period
GATE_CONFIGS_5 = ulc_row ulc_row_1100
GATE_CONFIGS_4 = ulc_row_l4
GATE_CONFIGS   = $(GATE_CONFIGS_$(LANES))
gate-paths:
	@mkdir -p $(call check_dir,ulc_row)
	@$(foreach config,$(GATE_CONFIGS),for corner in SS FF; do \
	    $(call gate_paths,$(SIGNOFF_RUN_$(config)),$$corner,$(call check_dir,ulc_row)/gate_paths_$(config)_$$corner.log); done;)
	@{ $(foreach config,$(GATE_CONFIGS),grep -h "^gate" $(call check_dir,ulc_row)/gate_paths_$(config)_SS.log \
	    $(call check_dir,ulc_row)/gate_paths_$(config)_FF.log | sed 's/^/$(config) /';) } \
	    | tee $(call check_dir,ulc_row)/gate_paths.rpt

# A run folder without its files, and no count given
gate-paths-bad:
	@$(call expect_failure,gate paths missing run,GATE_RUN=tests/cases/missing GATE_CORNER=SS GATE_BUFFERS=$(GATE_BUFFERS) \
	    $(OPEN_TIMER) scripts/gate_paths.tcl,gate paths: no file tests/cases/missing/timing/func/SS/sta.tcl)
	@$(call expect_failure,gate paths no count,GATE_RUN=tests/cases/missing GATE_CORNER=SS \
	    $(OPEN_TIMER) scripts/gate_paths.tcl,gate paths: GATE_BUFFERS gives no count)

# The five-lane product's partition run taken for four lanes.  It reads a
# sign-off run, so it runs with the own checks after sign-off, not with the
# bad cases that CI runs.
GATE_FIVE_LANE_RUN ?= build/signoff/ulc_row

.PHONY: gate-paths-product-bad
gate-paths-product-bad:
	@$(call expect_failure,gate paths five lanes taken for four,GATE_RUN=$(GATE_FIVE_LANE_RUN) GATE_CORNER=SS GATE_BUFFERS=4 \
	    $(OPEN_TIMER) scripts/gate_paths.tcl,gate paths: 5 gated weight buffers against 4 lanes)

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------
# Every spare cell of a routed layout with its cluster, place and nearest
# unit.  Every register must have a cluster within the limit of the
# Specification, section 12.2, and the spares must make up 1 to 2 % of the
# level's cells.
SPARE_REACH_ulc_row = 16
SPARE_REACH_ulc     = 28

SPARE_MAP = $(PYTHON) scripts/spare_map.py $(foreach lef,$(CELL_LEFS) $($(1)_MACRO_LEFS),--lef $(lef))

.PHONY: spare-map-ulc_row spare-map-ulc spare-map-bad
spare-map-ulc_row spare-map-ulc: spare-map-%:
	@mkdir -p $(call check_dir,$*)
	$(call SPARE_MAP,$(call checked_name,$*)) --level $* --def $(call checked_build,$*)/final.def \
	    --max-distance $(SPARE_REACH_$*) --min-share 1 --max-share 2 --report $(call check_dir,$*)/spare_map.rpt

# Each fault of the bad case, a DEF without spares, an unreadable one and a
# missing one
SPARE_BAD = $(call SPARE_MAP,ulc_row) --max-distance 60 --max-share 10

# The small ECO cases hold more spares than design cells
SPARE_USED = $(call SPARE_MAP,ulc_row) --max-distance 60 --min-share 100 --max-share 300

spare-map-bad:
	@$(call expect_failure,spare map faults,$(SPARE_BAD) --def tests/cases/spare_bad.def,cluster 02 lacks xor2)
	@$(call expect_miss,spare map faults,um from the nearest cluster centre (cluster 02), over 60 um)
	@$(call expect_miss,spare map faults,spare input spare_c02_nand2 B is on net _n5_)
	@$(call expect_miss,spare map faults,spare input spare_c02_buf A is unconnected)
	@$(call expect_miss,spare map faults,spare output spare_c02_inv Y shares net _n7_)
	@$(call expect_miss,spare map faults,spare ratio 210.00 % is over 10 %)
	@$(call expect_failure,spare map without spares,$(SPARE_BAD) --def tests/cases/spare_none.def,no spare cell)
	@$(call expect_failure,spare map unreadable DEF,$(SPARE_BAD) --def tests/cases/spare_unparsed.def,cannot read COMPONENTS line)
	@$(call expect_failure,spare map missing DEF,$(SPARE_BAD) --def tests/cases/missing.def,no file)
	@$(call expect_failure,spare map used spares,$(SPARE_BAD) --def tests/cases/spare_used_bad.def --used tests/cases/spare_used_bad.txt,spare_c02_xor2 is not listed as used)
	@$(call expect_miss,spare map used spares,used spare input spare_c02_nor2 B is still on tie net spare_c02_tie_low)
	@$(call expect_miss,spare map used spares,used spare output spare_c01_inv Y drives net eco_gain_option)
	@$(call expect_miss,spare map used spares,listed _100_ is no spare cell)
	@$(call expect_miss,spare map used spares,listed spare_c03_inv is no spare cell and no component of the DEF)
	@$(call expect_miss,spare map used spares,listed spare_c01_tie is the tie cell of cluster 01)
	@$(call expect_miss,spare map used spares,used spare input spare_c01_oai21 B is unconnected)
	@$(call expect_miss,spare map used spares,net eco_options_d of used spare spare_c01_oai21 has a second driver)
	@$(call expect_miss,spare map used spares,used spare output spare_c02_inv Y drives no net)
	@$(call expect_miss,spare map used spares,used spare output spare_c01_buf Y drives net eco_spare_buf)
	@$(call expect_miss,spare map used spares,spare ratio 222.22 % is over 10 %)
	@$(call expect_miss,spare map used spares,um from the nearest cluster centre (cluster 02))
	@$(call expect_failure,spare map unreadable used list,$(SPARE_BAD) --def tests/cases/spare_used.def --used tests/cases/spare_used_unparsed.txt,cannot map)
	@$(call expect_miss,spare map unreadable used list,spare_used_unparsed.txt:7: cannot read used-spare line)
	@$(call expect_miss,spare map unreadable used list,spare_used_unparsed.txt:8: cannot read used-spare line)
	@$(call expect_miss,spare map unreadable used list,spare_used_unparsed.txt:9: spare_c01_dff is listed twice)
	@$(call expect_failure,spare map missing used list,$(SPARE_BAD) --def tests/cases/spare_used.def --used tests/cases/missing.txt,no used-spare list)
	@mkdir -p $(BUILD_CHECKS)
	@$(SPARE_USED) --def tests/cases/spare_used.def --used tests/cases/spare_used.txt > $(BUILD_CHECKS)/spare_used.log 2>&1 \
	    && grep -qE '^spare_c02_nor2 .* eco_i_d15_gated ' $(BUILD_CHECKS)/spare_used.log \
	    && grep -qE '^inv +2 +2 +0$$' $(BUILD_CHECKS)/spare_used.log \
	    && grep -qE '^total +20 +5 +15$$' $(BUILD_CHECKS)/spare_used.log \
	    || { tail -20 $(BUILD_CHECKS)/spare_used.log; echo "spare map used spares: the good case failed"; exit 1; }
	@echo "spare map used spares: the good case passed"

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------
# Every check runs, even after a failure, and the run fails if any failed.
# The floorplan checks of the placed layouts rebuild the placement when it is
# out of date, so they are not run from here; those of the final layouts
# read what is built.
OWN_CHECKS_BAD = equiv-bad check-slvt-bad scan-shift-bad xcheck-bad monitors-bad monitored-design-bad \
                 check-floorplan-final-bad rule-report-bad flat-bad worst-paths-bad spare-map-bad gate-paths-bad \
                 power-table-bad drop-map-bad
OWN_CHECKS     = bench-monitors equiv-ulc_row $(foreach level,$(LEVELS),check-slvt-$(level)) \
                 $(foreach level,$(LEVELS),scan-shift-$(level)) xcheck xcheck-netlist \
                 $(foreach level,$(LEVELS),check-floorplan-final-$(level)) \
                 $(foreach level,$(LEVELS),rule-report-$(level)) $(foreach level,$(LEVELS),spare-map-$(level)) \
                 flat-clock flat-timing worst-paths gate-paths gate-paths-product-bad \
                 $(foreach config,$(SIGNOFF_RUNS),power-table-$(config)) \
                 $(foreach config,$(SIGNOFF_RUNS),drop-map-$(config)) gate-mutants

.PHONY: own-checks own-checks-bad
own-checks-bad:
	@failed=""; for check in $(OWN_CHECKS_BAD); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: failed:$$failed"; exit 1; fi; \
	echo "own-checks-bad: every check refused its bad case"

own-checks:
	@failed=""; for check in own-checks-bad $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"
