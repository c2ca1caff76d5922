# ============================================================================
# Makefile : synthesis and layout of the combiner, by level and stage
# ============================================================================

include tools/tools.mk

THREADS ?= 6
LANES   ?= 5

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# One tool run at a time, since the machine is shared
.NOTPARALLEL:

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef

# Threshold flavours; the slow corner is the one that synthesis and placement see
FLAVOURS      = RVT LVT SLVT
SLOW_LIBS     = $(foreach flavour,$(FLAVOURS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)))
# The fast corner takes the releases of the slow one, not the later SIMPLE RVT
# file, whose arcs differ.
FAST_LIBS     = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS  = $(subst _SS_,_TT_,$(SLOW_LIBS))
RCX_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules
CELL_LEFS     = $(LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach flavour,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TRACKS        = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
WIRE_RC       = $(PLATFORM_DIR)/setRC.tcl

# Small cells with poor pin access, scan flops (placed by the scan swap),
# flops without a scan twin, negative-edge flops and latches
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

SIGNOFF_SDC_DIR = /opt/signoff

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# LANES chooses the product: 5 is the five-lane product (release 3.0 on), 4 is
# L4, the four-lane product on its own outline, built into folders of its own
# (build/ulc_row_l4, build/ulc_l4).  Each level's sizes and places of a
# product stand in flow/LEVEL/product/lanesN.tcl.  The five-lane product is
# placed and repaired at the 1.1 GHz grade's period (its 1.0 GHz grade's
# constraints differ only in the period); L4 is a 1.0 GHz part only.
ifeq ($(filter 4 5,$(LANES)),)
$(error LANES is $(LANES): the products have 5 or 4 lanes)
endif
VARIANT       = $(if $(filter 5,$(LANES)),,_l$(LANES))
FLOW_GRADE    = $(if $(filter 5,$(LANES)),_1100,)
RTL           = rtl/ulc_pkg.sv $(filter-out rtl/ulc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ulc_row_BASE       = ulc_row
ulc_row_BUILD      = build/ulc_row$(VARIANT)
ulc_row_RTL        = $(RTL)
ulc_row_MACRO_LIBS = $(LIB_DIR)/fakeregfile_32x46.lib
ulc_row_MACRO_LEFS = $(LEF_DIR)/fakeregfile_32x46.lef
ulc_row_BOXES      =
ulc_row_BOX_BUILDS =
ulc_row_SDC        = constraints/ulc_row_func$(FLOW_GRADE).sdc
ulc_row_SDCS       = constraints/ulc_row_func$(FLOW_GRADE).sdc constraints/ulc_row_shift.sdc
ulc_row_PRODUCT    = flow/ulc_row/product/lanes$(LANES).tcl

ulc_BASE           = ulc
ulc_BUILD          = build/ulc$(VARIANT)
ulc_RTL            = $(RTL)
# The partition enters the top as a macro, by the hand-off views of its
# routed database
ulc_PARTITION      = $(ulc_row_BUILD)/views/ulc_row
ulc_MACRO_LIBS     = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib $(ulc_PARTITION)_slow.lib
ulc_MACRO_LEFS     = $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef $(ulc_PARTITION).lef
ulc_BOXES          = ulc_row
ulc_BOX_BUILDS     = $(ulc_row_BUILD)
ulc_SDC            = constraints/ulc_func$(FLOW_GRADE).sdc
ulc_SDCS           = constraints/ulc_func$(FLOW_GRADE).sdc constraints/ulc_shift.sdc
ulc_PRODUCT        = flow/ulc/product/lanes$(LANES).tcl
ulc_INPUTS         = constraints/ulc$(VARIANT)_pins.txt

LEVELS        = ulc_row ulc

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the hashes of its input files and its settings.  It is
# rewritten only when that content changes, so a stage reruns on a change of
# content and never on a date alone.
# $(call stamp,files,settings)
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(strip $(2))' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Rules of a layout name
define synth_rules
$($(1)_BUILD)/synth.stamp: FORCE
	$$(call stamp,$($(1)_RTL) $(SYNTH_SCRIPT) $($(1)_SDC) $(SLOW_LIBS) $($(1)_MACRO_LIBS),$($(1)_BASE) $(LANES) $(DONT_USE) $($(1)_BOXES) $(SYNTH))

$($(1)_BUILD)/synth.v: $($(1)_BUILD)/synth.stamp
	@echo "synthesis: $(1), LANES $(LANES), log $($(1)_BUILD)/synth.log"
	@SYNTH_TOP=$($(1)_BASE) SYNTH_OUT=$($(1)_BUILD) THREADS=$(THREADS) \
	SYNTH_RTL="$($(1)_RTL)" SYNTH_DEFINES="ULC_LANES=$(LANES)" SYNTH_BLACKBOXES="$($(1)_BOXES)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" SYNTH_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$($(1)_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH) > $($(1)_BUILD)/synth.log 2>&1 || { tail -20 $($(1)_BUILD)/synth.log; exit 1; }
	@grep -h "cells\|registers\|area" $($(1)_BUILD)/results.rpt | grep -v "^#"
	@cat $($(1)_BUILD)/flavours.rpt

.PHONY: synth-$(1)
synth-$(1): $($(1)_BUILD)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the previous stage's database and writes its own, as the
# router's .odb and as DEF, with a report and a log.
FLOW_ENV = FLOW_TOP=$($(1)_BASE) FLOW_OUT=$($(1)_BUILD) FLOW_SDC=$($(1)_SDC) \
           FLOW_LEFS="$(CELL_LEFS) $($(1)_MACRO_LEFS)" FLOW_LIBS="$(SLOW_LIBS) $($(1)_MACRO_LIBS)" \
           FLOW_FAST_LIBS="$(FAST_LIBS) $(subst _slow.lib,_fast.lib,$($(1)_MACRO_LIBS))" \
           FLOW_TYPICAL_LIBS="$(TYPICAL_LIBS) $(subst _slow.lib,_typical.lib,$($(1)_MACRO_LIBS))" FLOW_RCX=$(RCX_RULES) \
           FLOW_TRACKS=$(TRACKS) FLOW_RC=$(WIRE_RC) FLOW_DONT_USE="$(DONT_USE)" FLOW_LANES=$(LANES) \
           $(if $(PNR_HOOKS),FLOW_HOOKS="$(PNR_HOOKS)")

# A stage's stamp takes its own script and the shared ones, not the scripts
# of the other stages.  The top sources the partition's shared scripts too.
STAGES         = floorplan place cts route eco finish views
SHARED_SCRIPTS = $(filter-out $(foreach stage,$(STAGES),flow/$(1)/$(stage).tcl),$(wildcard flow/$(1)/*.tcl))
STAGE_SCRIPTS  = flow/$(1)/$(2).tcl $(call SHARED_SCRIPTS,$(1)) $($(1)_PRODUCT) \
                 $(if $(filter-out ulc_row,$(1)),$(call SHARED_SCRIPTS,ulc_row) $(ulc_row_PRODUCT))

# $(call layout_rules,level,stage,previous database)
define layout_rules
$($(1)_BUILD)/$(2).stamp: $(3) FORCE
	$$(call stamp,$(3) $(call STAGE_SCRIPTS,$(1),$(2)) $($(1)_SDCS) $($(1)_INPUTS) $(PNR_HOOKS),$(1) $(2) $(LANES) $(DONT_USE) $(PNR))

$($(1)_BUILD)/$(2).odb: $($(1)_BUILD)/$(2).stamp
	@echo "$(2): $(1), LANES $(LANES), log $($(1)_BUILD)/$(2).log"
	@$(FLOW_ENV) FLOW_NETLIST=$($(1)_BUILD)/synth.v FLOW_INPUT=$(3) \
	$(call PNR_RUN,$($(1)_BUILD)/$(2).log,flow/$(1)/$(2).tcl) > /dev/null \
	    || { tail -20 $($(1)_BUILD)/$(2).log; exit 1; }
	@cat $($(1)_BUILD)/$(2).rpt

.PHONY: $(2)-$(1)
$(2)-$(1): $($(1)_BUILD)/$(2).odb
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),floorplan,$($(level)_BUILD)/synth.v)))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),place,$($(level)_BUILD)/floorplan.odb)))

# Clock tree, routing and the ECO round, for the levels that have scripts
ROUTED_LEVELS = $(foreach level,$(LEVELS),$(if $(wildcard flow/$(level)/finish.tcl),$(level)))
$(foreach level,$(ROUTED_LEVELS),$(eval $(call layout_rules,$(level),cts,$($(level)_BUILD)/place.odb)))
$(foreach level,$(ROUTED_LEVELS),$(eval $(call layout_rules,$(level),route,$($(level)_BUILD)/cts.odb)))
$(foreach level,$(ROUTED_LEVELS),$(eval $(call layout_rules,$(level),eco,$($(level)_BUILD)/route.odb)))

# ----------------------------------------------------------------------------
# Timing across the hierarchy inside the top's flow
# ----------------------------------------------------------------------------
# After the tree and after the ECO round, the top's netlist with the stage's
# parasitics (estimated, then extracted) and the partition's final views are
# timed flat in func, and the clock tree's sinks are listed by block, each
# corner in a session of its own (estimated parasitics come one file a
# corner).  A miss stops the flow ahead of routing, or of the finish.
FLOW_FLAT_THREADS = 3
flow_flat = FLAT_TOP=ulc FLAT_BLOCK=ulc_row FLAT_NETLISTS="$(ulc_BUILD)/$(1)_flat/ulc.v $(ulc_PARTITION).v" \
            FLAT_TOP_SPEF=$(firstword $(wildcard $(ulc_BUILD)/$(1)_flat/ulc_$(2).spef) $(ulc_BUILD)/$(1)_flat/ulc.spef) FLAT_BLOCK_SPEF=$(ulc_PARTITION).spef \
            FLAT_LIBS="$(call flat_libs,$(2))" FLAT_CORNER=$(2) FLAT_SDC=$(ulc_SDC) FLAT_CLOCK=clk \
            FLAT_REPORT=$(ulc_BUILD)/$(1)_flat/$(3)_$(2).rpt $(if $(PNR_HOOKS),FLAT_HOOKS="$(PNR_HOOKS)") \
            $(let THREADS,$(FLOW_FLAT_THREADS),$(call PNR_RUN,$(ulc_BUILD)/$(1)_flat/$(3)_$(2).log,scripts/flat_$(3).tcl)) > /dev/null

$(ulc_BUILD)/%_flat.rpt: $(ulc_BUILD)/%.odb $(ulc_PARTITION_VIEWS) scripts/flat_session.tcl scripts/flat_timing.tcl scripts/flat_clock.tcl $(PNR_HOOKS)
	@echo "flat timing: ulc after $*, reports $(ulc_BUILD)/$*_flat/"
	@rm -f $@; pids=""; \
	$(foreach script,timing clock,$(foreach corner,slow fast,( $(call flow_flat,$*,$(corner),$(script)) ) & pids="$$pids $$!";)) \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for part in timing_slow timing_fast clock_slow clock_fast; do \
	    cat $(ulc_BUILD)/$*_flat/$$part.rpt 2>/dev/null || { tail -5 $(ulc_BUILD)/$*_flat/$$part.log; failed=1; }; \
	done > $@.new; cat $@.new; \
	if [ $$failed -ne 0 ]; then echo "flat timing after $*: missed"; exit 1; fi; mv $@.new $@

$(ulc_BUILD)/route.stamp:  $(ulc_BUILD)/cts_flat.rpt
$(ulc_BUILD)/finish.stamp: $(ulc_BUILD)/eco_flat.rpt

# ----------------------------------------------------------------------------
# Finish and hand-off views
# ----------------------------------------------------------------------------
# The finish stage writes the final database and DEF, and the netlist, SPEF,
# constraints and abstract into views/.  Each corner's timing view is written
# in a session of its own, since a session with both corners gives the fast
# view the slow clock-to-output.  The level's macros have no layout and stay
# empty cells in the GDS.
KIT_GDS       = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYER_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE   ?= python3

# $(call finish_rules,name): a level's layout
define finish_rules
$($(1)_BUILD)/finish.stamp: $($(1)_BUILD)/eco.odb FORCE
	$$(call stamp,$($(1)_BUILD)/eco.odb $(call STAGE_SCRIPTS,$($(1)_BASE),finish) $($(1)_SDCS) $(PNR_HOOKS),$(1) finish $(LANES) $(PNR))

$($(1)_BUILD)/final.odb: $($(1)_BUILD)/finish.stamp
	@echo "finish: $(1), LANES $(LANES), log $($(1)_BUILD)/finish.log"
	@$(FLOW_ENV) FLOW_INPUT=$($(1)_BUILD)/eco.odb \
	$(call PNR_RUN,$($(1)_BUILD)/finish.log,flow/$($(1)_BASE)/finish.tcl) > /dev/null \
	    || { tail -20 $($(1)_BUILD)/finish.log; exit 1; }
	@cat $($(1)_BUILD)/finish.rpt

$(foreach corner,slow typical fast,$($(1)_BUILD)/views/$($(1)_BASE)_$(corner).lib) &: $($(1)_BUILD)/final.odb flow/$($(1)_BASE)/views.tcl $(PNR_HOOKS)
	@echo "timing views: $(1), logs $($(1)_BUILD)/views_*.log"
	@for corner in slow typical fast; do \
	    $(FLOW_ENV) FLOW_INPUT=$($(1)_BUILD)/final.odb FLOW_CORNER=$$$$corner \
	    $(call PNR_RUN,$($(1)_BUILD)/views_$$$$corner.log,flow/$($(1)_BASE)/views.tcl) > /dev/null \
	        || { tail -20 $($(1)_BUILD)/views_$$$$corner.log; exit 1; }; \
	    cat $($(1)_BUILD)/views_$$$$corner.rpt; done

# A level's hardened blocks come in with their own GDS, their macros empty.
$($(1)_BUILD)/final.gds: $($(1)_BUILD)/final.odb scripts/merge_gds.py $(foreach build,$($(1)_BOX_BUILDS),$(build)/final.gds)
	@echo "gds: $(1), log $($(1)_BUILD)/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $($(1)_BUILD)/final.def --tech $(LAYER_TECH) \
	    $(foreach lef,$(CELL_LEFS) $($(1)_MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS) $(foreach build,$($(1)_BOX_BUILDS),$(build)/final.gds),--gds $(gds)) \
	    $(foreach macro,$(filter-out $($(1)_BOXES),$(basename $(notdir $($(1)_MACRO_LEFS)))) \
	        $(foreach box,$($(1)_BOXES),$(basename $(notdir $($(box)_MACRO_LEFS)))),--empty $(macro)) \
	    --out $$@ > $($(1)_BUILD)/gds.log 2>&1 \
	    || { tail -20 $($(1)_BUILD)/gds.log; exit 1; }
	@tail -1 $($(1)_BUILD)/gds.log
	@ln -sf ../final.gds $($(1)_BUILD)/views/$($(1)_BASE).gds

.PHONY: finish-$(1) views-$(1)
views-$(1): $($(1)_BUILD)/views/$($(1)_BASE)_slow.lib $($(1)_BUILD)/views/$($(1)_BASE)_fast.lib $($(1)_BUILD)/final.gds
finish-$(1): $($(1)_BUILD)/final.odb views-$(1)
endef
$(foreach level,$(ROUTED_LEVELS),$(eval $(call finish_rules,$(level))))

# Stages still to come
UNROUTED_LEVELS = $(filter-out $(ROUTED_LEVELS),$(LEVELS))
.PHONY: $(foreach level,$(UNROUTED_LEVELS),cts-$(level) route-$(level) eco-$(level) finish-$(level))
$(foreach level,$(UNROUTED_LEVELS),cts-$(level) route-$(level) eco-$(level) finish-$(level)):
	@echo "$@: not yet" >&2; exit 1

# ----------------------------------------------------------------------------
# Worst setup slack by register group
# ----------------------------------------------------------------------------
# make unit-paths-LEVEL UNIT_STAGE=place: the stage's database at the slow
# corner, the endpoints grouped with lane and bit indices taken out.
UNIT_STAGE ?= place
.PHONY: $(foreach level,$(LEVELS),unit-paths-$(level))
$(foreach level,$(LEVELS),unit-paths-$(level)): unit-paths-%:
	@$(call FLOW_ENV,$*) FLOW_INPUT=$($*_BUILD)/$(UNIT_STAGE).odb UNIT_STAGE=$(UNIT_STAGE) \
	    UNIT_REPORT=$($*_BUILD)/$(UNIT_STAGE)_units.rpt \
	    $(call PNR_RUN,$($*_BUILD)/$(UNIT_STAGE)_units.log,scripts/unit_paths.tcl) > /dev/null \
	    || { tail -20 $($*_BUILD)/$(UNIT_STAGE)_units.log; exit 1; }
	@head -40 $($*_BUILD)/$(UNIT_STAGE)_units.rpt

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/ulc_row/config.tcl --config $(ulc_row_PRODUCT) \
                  $(foreach lef,$(CELL_LEFS) $(ulc_row_MACRO_LEFS),--lef $(lef))

# One miss of each kind that the bad case holds
BAD_CASE_MISSES = "miss: utilization" "keep-out" "away from its lane" "not on the right edge" \
                  "on no chain" "above M6"

.PHONY: check-floorplan-ulc_row check-floorplan-bad
check-floorplan-ulc_row: $(ulc_row_BUILD)/place.odb
	$(CHECK_FLOORPLAN) --floorplan $(ulc_row_BUILD)/floorplan.def --placed $(ulc_row_BUILD)/place.def \
	    --report $(ulc_row_BUILD)/check_floorplan.rpt

# The check must refuse the bad case, and for each of its faults.
check-floorplan-bad:
	@mkdir -p $(ulc_row_BUILD)
	@if $(CHECK_FLOORPLAN) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	    > $(ulc_row_BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the bad case passed"; exit 1; fi
	@for miss in $(BAD_CASE_MISSES); do \
	    grep -q -- "$$miss" $(ulc_row_BUILD)/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: no miss for '$$miss'"; exit 1; }; done
	@echo "check-floorplan-bad: refused, with every expected miss"

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The logs of a level's stages must show its constraints applied, with no
# object that they name missing and no command that does nothing.  The logs
# are read as they stand; CONSTRAINT_STAGES chooses the stages, and a stage
# without its log fails.
CHECK_CONSTRAINTS  = python3 scripts/check_constraints_log.py
CONSTRAINT_STAGES ?= synth floorplan place
SYNTH_SDC_CHECK    = $(CHECK_CONSTRAINTS) --applied '$(SYNTH_SDC_APPLIED)' $(addprefix --miss ,$(SYNTH_SDC_MISSES))
PNR_SDC_CHECK      = $(CHECK_CONSTRAINTS) --applied '$(PNR_SDC_APPLIED)' $(addprefix --miss ,$(PNR_SDC_MISSES))

define constraints_rules
.PHONY: check-constraints-$(1)
check-constraints-$(1):
	$(if $(filter synth,$(CONSTRAINT_STAGES)),$$(SYNTH_SDC_CHECK) $($(1)_BUILD)/synth.log)
	$(if $(filter-out synth,$(CONSTRAINT_STAGES)),$$(PNR_SDC_CHECK) $(foreach stage,$(filter-out synth,$(CONSTRAINT_STAGES)),$($(1)_BUILD)/$(stage).log))
endef
$(foreach level,$(LEVELS),$(eval $(call constraints_rules,$(level))))

# The bad case: a two-register design under constraints whose every command
# after the clock names a missing object.  Synthesis and the timer read
# them, and the check must refuse both logs, naming each missing object.
# It must also refuse a log that is not there, a stage's log that shows no
# constraints read (the synthesis log read as a layout stage's), and the
# tools' excerpt of a floorplan log in which the timer dropped four
# exceptions whose flip-flops were rebuilt after the constraints were read.
CONSTRAINTS_BAD        = build/checks/constraints_bad
CONSTRAINTS_DROPPED    = tools/logs/constraints_dropped.log
CONSTRAINTS_BAD_MISSES = "clk_core" "*/fakeregfile_32x64" "scan_mode" "smp_*" "clk_out" "no_net" \
                         "no_register*" "no_cell/A" "no_stage" "reg_clk"

# $(call constraints_refused,log,check): the check must refuse the bad
# case's log and name every missing object in it
constraints_refused = if $(2) $(CONSTRAINTS_BAD)/$(1).log > $(CONSTRAINTS_BAD)/$(1).rpt 2>&1; then \
                          cat $(CONSTRAINTS_BAD)/$(1).rpt; echo "check-constraints-bad: the $(1) log passed"; exit 1; fi; \
                      for miss in $(CONSTRAINTS_BAD_MISSES); do \
                          grep -qF -- "$$miss" $(CONSTRAINTS_BAD)/$(1).rpt || \
                          { cat $(CONSTRAINTS_BAD)/$(1).rpt; echo "check-constraints-bad: the $(1) log has no miss for $$miss"; exit 1; }; done

.PHONY: check-constraints-bad
check-constraints-bad:
	@rm -rf $(CONSTRAINTS_BAD) && mkdir -p $(CONSTRAINTS_BAD)
	@SYNTH_TOP=constraints_bad SYNTH_OUT=$(CONSTRAINTS_BAD) THREADS=1 SYNTH_RTL=tests/cases/constraints_bad.sv \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=tests/cases/constraints_bad.sdc SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH) > $(CONSTRAINTS_BAD)/synth.log 2>&1 || { tail -20 $(CONSTRAINTS_BAD)/synth.log; exit 1; }
	@BAD_LIBS="$(SLOW_LIBS)" BAD_NETLIST=$(CONSTRAINTS_BAD)/synth.v BAD_TOP=constraints_bad \
	BAD_SDC=tests/cases/constraints_bad.sdc \
	$(let THREADS,1,$(call PNR_RUN,$(CONSTRAINTS_BAD)/timer.log,scripts/constraints_bad.tcl)) > /dev/null 2>&1 \
	    || { tail -20 $(CONSTRAINTS_BAD)/timer.log; exit 1; }
	@$(call constraints_refused,synth,$(SYNTH_SDC_CHECK))
	@$(call constraints_refused,timer,$(PNR_SDC_CHECK))
	@if $(PNR_SDC_CHECK) $(CONSTRAINTS_BAD)/no_such.log > $(CONSTRAINTS_BAD)/absent.rpt 2>&1; then \
	    echo "check-constraints-bad: a missing log passed"; exit 1; fi
	@grep -qF "cannot be read" $(CONSTRAINTS_BAD)/absent.rpt || { cat $(CONSTRAINTS_BAD)/absent.rpt; exit 1; }
	@if $(PNR_SDC_CHECK) $(CONSTRAINTS_BAD)/synth.log > $(CONSTRAINTS_BAD)/unread.rpt 2>&1; then \
	    echo "check-constraints-bad: a log without constraints read passed"; exit 1; fi
	@grep -qF "no line shows the constraints applied" $(CONSTRAINTS_BAD)/unread.rpt || { cat $(CONSTRAINTS_BAD)/unread.rpt; exit 1; }
	@if $(PNR_SDC_CHECK) $(CONSTRAINTS_DROPPED) > $(CONSTRAINTS_BAD)/dropped.rpt 2>&1; then \
	    echo "check-constraints-bad: a log with dropped exceptions passed"; exit 1; fi
	@test "$$(grep -c '^miss: .*is dropped' $(CONSTRAINTS_BAD)/dropped.rpt)" = 4 || { cat $(CONSTRAINTS_BAD)/dropped.rpt; exit 1; }
	@echo "check-constraints-bad: refused both logs with a miss for each missing object, a missing log, one without constraints read and one with 4 dropped exceptions"

# ----------------------------------------------------------------------------
# Levels and cleaning
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place versions
synth:     $(foreach level,$(LEVELS),synth-$(level))
floorplan: floorplan-ulc_row
place:     place-ulc_row

versions:
	@$(TOOL_VERSIONS)

# Layout pictures of the run records, drawn from each level's GDS: M1 to M4
# faint, the level's registers coloured by unit from its DEF, every macro
# outlined and the signal pins marked at the edge
PICTURE_DIR            = runs
PICTURE_FAINT          = 19,20,30,40
PICTURE_SHOW_ulc_row   =
PICTURE_SHOW_ulc       = 70
PICTURE_WIDTH_ulc_row  = 700
PICTURE_WIDTH_ulc      = 900
PICTURE_LEFS_ulc_row   = $(ulc_row_MACRO_LEFS)
PICTURE_LEFS_ulc       = $(ulc_MACRO_LEFS) $(ulc_row_MACRO_LEFS)

# Pictures of each level's latest release, with the spare clusters marked
# (partitions: five lanes 3.0, L4 4.0; tops: 4.1); those of the earlier
# releases stay in the run records.
PICTURE_RELEASE_ulc_row = $(if $(filter 5,$(LANES)),3.0,4.0)
PICTURE_RELEASE_ulc     = 4.1
picture_file            = $(PICTURE_DIR)/$(1)$(VARIANT)-$(PICTURE_RELEASE_$(1)).png

.PHONY: pictures
pictures: $(foreach level,ulc_row ulc,$(call picture_file,$(level)))

define picture_rule
$(call picture_file,$(1)): $($(1)_BUILD)/final.gds scripts/layout_picture.py
	$$(PYTHON_EXE) scripts/layout_picture.py --gds $$< --def $($(1)_BUILD)/final.def \
	    --layers $$(PLATFORM_DIR)/KLayout/asap7.lyp $$(foreach lef,$$(PICTURE_LEFS_$(1)),--lef $$(lef)) \
	    --show "$$(PICTURE_SHOW_$(1))" --faint $$(PICTURE_FAINT) --width $$(PICTURE_WIDTH_$(1)) --spares --out $$@
endef
$(foreach level,ulc_row ulc,$(eval $(call picture_rule,$(level))))

.PHONY: clean-ulc_row clean-ulc
clean-ulc_row clean-ulc: clean-%:
	rm -rf $($*_BUILD)

# ----------------------------------------------------------------------------
# Top level: partition views and floorplan check
# ----------------------------------------------------------------------------
# The top is built on the routed partition's hand-off views: its abstract,
# written with the final database, and one timing view a corner.
ulc_PARTITION_VIEWS = $(ulc_PARTITION).lef $(ulc_PARTITION)_slow.lib $(ulc_PARTITION)_typical.lib $(ulc_PARTITION)_fast.lib

$(ulc_PARTITION).lef: $(ulc_row_BUILD)/final.odb

$(ulc_BUILD)/synth.stamp: $(ulc_PARTITION_VIEWS)

.PHONY: partition-views-ulc
partition-views-ulc: $(ulc_PARTITION_VIEWS) $(ulc_row_BUILD)/final.gds

CHECK_TOP_FLOORPLAN = python3 scripts/check_floorplan.py --level top --config flow/ulc/config.tcl --config $(ulc_PRODUCT) \
                      $(foreach lef,$(CELL_LEFS) $(ulc_MACRO_LEFS),--lef $(lef))

# One miss of each kind that the top's bad case holds
TOP_BAD_CASE_MISSES = "die aspect" "away from the spine" "away from the spine's centre" "is over 12 um" \
                      "not the bottom edge" "above M7" "no full-height blockage" "on a reserved track" \
                      "does not reach" "breaks after"

.PHONY: check-floorplan-ulc check-floorplan-ulc-bad
check-floorplan-ulc: $(ulc_BUILD)/place.odb
	$(CHECK_TOP_FLOORPLAN) --floorplan $(ulc_BUILD)/floorplan.def --placed $(ulc_BUILD)/place.def \
	    --report $(ulc_BUILD)/check_floorplan.rpt

check-floorplan-ulc-bad: $(ulc_PARTITION).lef
	@mkdir -p $(ulc_BUILD)
	@if $(CHECK_TOP_FLOORPLAN) --floorplan tests/cases/floorplan_top_bad.def --placed tests/cases/floorplan_top_bad.def \
	    > $(ulc_BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-ulc-bad: the bad case passed"; exit 1; fi
	@for miss in $(TOP_BAD_CASE_MISSES); do \
	    grep -q -- "$$miss" $(ulc_BUILD)/check_floorplan_bad.log || \
	    { echo "check-floorplan-ulc-bad: no miss for '$$miss'"; exit 1; }; done
	@echo "check-floorplan-ulc-bad: refused, with every expected miss"

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------
include signoff/own_checks.mk


# Hand-off views of both levels
include scripts/handoff.mk

# Power of the sign-off runs by unit and group
include scripts/power.mk

# Constraints and descriptions of the 1.1 GHz grade
include scripts/grades.mk

# Proofs that mutant survivors change no output, run by make formal
include formal/formal.mk

# Releases 1.0 to 1.3, rebuilt from their own commit (outside CI)
include releases.mk

# ----------------------------------------------------------------------------
# Sign-off of both products
# ----------------------------------------------------------------------------
# Both products' layouts from synthesis to GDS, once: the five-lane product
# (LANES 5) and L4 (LANES 4).  Every released layout must equal its sum in
# released.sha256: the partitions of releases 3.0 and 4.0 and the tops of
# release 4.1, DEF and GDS of each level.  Then the sign-off
# command on every configuration, the partitions side by side before the
# tops, whose levels check reads their product's partition run, and every
# own check of each product.  Every part runs, and any failure fails the
# target.  SIGNOFF_FLAGS passes options to the sign-off command, such as
# --record or --release.  Runs that record their figures go one after
# another, since each rewrites runs/signoff.csv.
SIGNOFF_FLAGS    ?=
SIGNOFF_PRODUCTS  = 5 4
SIGNOFF_RELEASED  = released.sha256
SIGNOFF_PARTS     = ulc_row ulc_row_1100 ulc_row_l4
SIGNOFF_TOPS      = ulc ulc_1100 ulc_l4
SIGNOFF_STEPS     = $(if $(findstring --record,$(SIGNOFF_FLAGS)),$(SIGNOFF_PARTS) $(SIGNOFF_TOPS),"$(SIGNOFF_PARTS)" "$(SIGNOFF_TOPS)")
SIGNOFF_JOBS     ?= $(if $(findstring --record,$(SIGNOFF_FLAGS)),14,5)
SIGNOFF_LAYOUTS   = ulc_row ulc
SIGNOFF_SUMS      = 3.0/ulc_row 4.1/ulc 4.0/ulc_row.gds 4.1/ulc.gds \
                    4.0/ulc_row_l4 4.1/ulc_l4 4.0/ulc_row_l4.gds 4.1/ulc_l4.gds
.PHONY: signoff
signoff:
	@failed=""; start=$$SECONDS; \
	for lanes in $(SIGNOFF_PRODUCTS); do \
	    $(MAKE) --no-print-directory $(addprefix finish-,$(SIGNOFF_LAYOUTS)) THREADS=$(THREADS) LANES=$$lanes \
	        || failed="$$failed layout-$$lanes"; done; \
	python3 scripts/release_sums.py --list $(SIGNOFF_RELEASED) --build build $(SIGNOFF_SUMS) \
	    --report build/released.rpt || failed="$$failed released-layouts"; \
	echo "signoff: layouts took $$((SECONDS - start)) s"; \
	for step in $(SIGNOFF_STEPS); do \
	    for config in $$step; do \
	        signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$$config.log 2>&1 & done; \
	    wait; \
	    for config in $$step; do \
	        cat build/signoff_$$config.log; \
	        tail -n 1 build/signoff_$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; done; \
	done; \
	echo "signoff: layouts and sign-off runs took $$((SECONDS - start)) s"; \
	for lanes in $(SIGNOFF_PRODUCTS); do \
	    $(MAKE) --no-print-directory own-checks LANES=$$lanes || failed="$$failed own-checks-$$lanes"; done; \
	echo "signoff: took $$((SECONDS - start)) s"; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: every level of both products passed"
