# ============================================================================
# Makefile : synthesis and layout of the combiner, by level and stage
# ============================================================================

include tools/tools.mk

THREADS ?= 8
LANES   ?= 4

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
# A LANES other than 4 builds into a folder of its own under the level.
VARIANT       = $(if $(filter 4,$(LANES)),,/lanes$(LANES))
RTL           = rtl/ulc_pkg.sv $(filter-out rtl/ulc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ulc_row_BUILD      = build/ulc_row$(VARIANT)
ulc_row_MACRO_LIBS = $(LIB_DIR)/fakeregfile_32x46.lib
ulc_row_MACRO_LEFS = $(LEF_DIR)/fakeregfile_32x46.lef
ulc_row_BOXES      =
ulc_row_SDC        = constraints/ulc_row_func.sdc
ulc_row_SDCS       = constraints/ulc_row_func.sdc constraints/ulc_row_shift.sdc

ulc_BUILD          = build/ulc$(VARIANT)
ulc_MACRO_LIBS     = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
ulc_MACRO_LEFS     = $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef
ulc_BOXES          = ulc_row
ulc_SDC            = constraints/ulc_func.sdc
ulc_SDCS           = constraints/ulc_func.sdc constraints/ulc_shift.sdc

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
define synth_rules
$($(1)_BUILD)/synth.stamp: FORCE
	$$(call stamp,$(RTL) $(SYNTH_SCRIPT) $($(1)_SDC) $(SLOW_LIBS) $($(1)_MACRO_LIBS),$(1) $(LANES) $(DONT_USE) $($(1)_BOXES) $(SYNTH))

$($(1)_BUILD)/synth.v: $($(1)_BUILD)/synth.stamp
	@echo "synthesis: $(1), LANES $(LANES), log $($(1)_BUILD)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUT=$($(1)_BUILD) THREADS=$(THREADS) \
	SYNTH_RTL="$(RTL)" SYNTH_DEFINES="ULC_LANES=$(LANES)" SYNTH_BLACKBOXES="$($(1)_BOXES)" \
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
FLOW_ENV = FLOW_TOP=$(1) FLOW_OUT=$($(1)_BUILD) FLOW_SDC=$($(1)_SDC) \
           FLOW_LEFS="$(CELL_LEFS) $($(1)_MACRO_LEFS)" FLOW_LIBS="$(SLOW_LIBS) $($(1)_MACRO_LIBS)" \
           FLOW_TRACKS=$(TRACKS) FLOW_RC=$(WIRE_RC) FLOW_DONT_USE="$(DONT_USE)"

# $(call layout_rules,level,stage,previous database)
define layout_rules
$($(1)_BUILD)/$(2).stamp: $(3) FORCE
	$$(call stamp,$(3) $(wildcard flow/$(1)/*.tcl) $($(1)_SDCS),$(1) $(2) $(LANES) $(DONT_USE) $(PNR))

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

# Stages still to come
.PHONY: $(foreach level,$(LEVELS),cts-$(level) route-$(level) finish-$(level))
$(foreach level,$(LEVELS),cts-$(level) route-$(level) finish-$(level)):
	@echo "$@: not yet" >&2; exit 1

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/ulc_row/config.tcl \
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
# Levels and cleaning
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place versions
synth:     $(foreach level,$(LEVELS),synth-$(level))
floorplan: floorplan-ulc_row
place:     place-ulc_row

versions:
	@$(TOOL_VERSIONS)

.PHONY: clean-ulc_row clean-ulc
clean-ulc_row clean-ulc: clean-%:
	rm -rf $($*_BUILD)
