# ============================================================================
# eco.mk : releases 1.1 to 1.3, as ECOs on routed layouts
# ============================================================================

# The 1.0 sources and scripts stay as they are.  Each ECO layout is a name
# with a build folder of its own, started from a routed database by a
# scripted stage, and finished by its level's own finish and views rules.
#
#   ulc_symsat     1.1 top: symmetric saturation, on the 1.0 top
#   ulc_row_spare  1.2 partition: spare cells, on the 1.0 partition
#   ulc_spare      1.2 top: spare cells, on the 1.1 top, with the 1.2 partition
#   ulc_fullrange  1.3 top: OPTIONS.FULL_RANGE in metal, on the 1.2 top
ECO_LAYOUTS = ulc_symsat ulc_row_spare ulc_spare ulc_fullrange

# $(call eco_layout,name,level): settings that follow the level's
define eco_layout
$(1)_BASE       = $(2)
$(1)_BUILD      = build/$(1)$$(VARIANT)
$(1)_RTL        = $$($(2)_RTL)
$(1)_SDC        = $$($(2)_SDC)
$(1)_SDCS       = $$($(2)_SDCS)
$(1)_BOXES      = $$($(2)_BOXES)
$(1)_MACRO_LIBS = $$($(2)_MACRO_LIBS)
$(1)_MACRO_LEFS = $$($(2)_MACRO_LEFS)
$(1)_BOX_BUILDS = $$($(2)_BOX_BUILDS)
endef
$(eval $(call eco_layout,ulc_symsat,ulc))
$(eval $(call eco_layout,ulc_row_spare,ulc_row))
$(eval $(call eco_layout,ulc_spare,ulc))
$(eval $(call eco_layout,ulc_fullrange,ulc))

# Scripts that every ECO stage sources besides its own
ECO_SHARED_SCRIPTS = $(foreach level,$(LEVELS),$(filter-out $(foreach stage,$(STAGES),flow/$(level)/$(stage).tcl),$(wildcard flow/$(level)/*.tcl)))

# ----------------------------------------------------------------------------
# Patched copies of the sources
# ----------------------------------------------------------------------------
# A release's RTL, model and bench are a copy of rtl/, model/, tb/ and
# tests/cases/ under its build folder, with its patches applied in order.
# A patch that no longer applies exactly stops the build.
ECO_COPIED = $(sort $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*'))

# $(call patched_source,name,source folder,patches,target)
define patched_source
$(dir $(2))source.stamp: FORCE
	$$(call stamp,$(ECO_COPIED) $(3),$(1) source)

$(2)/applied: $(dir $(2))source.stamp
	@echo "eco source: $(2), patches $(3)"
	@rm -rf $(2) && mkdir -p $(2)
	@cp --parents $(ECO_COPIED) $(2)/
	@for patch in $(3); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(2) < $$$$patch \
	        || { echo "eco source: $$$$patch does not apply"; exit 1; }; done
	@touch $$@

.PHONY: $(4)
$(4): $(2)/applied
endef

# Release 1.1: symmetric saturation
SYMSAT_SRC       = $(ulc_symsat_BUILD)/src
SYMSAT_PATCHES   = $(sort $(wildcard eco/symsat-*.patch))
SYMSAT_RTL       = $(addprefix $(SYMSAT_SRC)/,$(RTL))
$(eval $(call patched_source,symsat,$(SYMSAT_SRC),$(SYMSAT_PATCHES),symsat-source))

# Release 1.3: OPTIONS.FULL_RANGE, after the 1.1 patches
FULLRANGE_SRC     = $(ulc_fullrange_BUILD)/src
FULLRANGE_PATCHES = $(SYMSAT_PATCHES) $(sort $(wildcard eco/fullrange-*.patch))
FULLRANGE_RTL     = $(addprefix $(FULLRANGE_SRC)/,$(RTL))
$(eval $(call patched_source,fullrange,$(FULLRANGE_SRC),$(FULLRANGE_PATCHES),fullrange-source))

# The synthesized patched RTL is the reference of the equivalence check, not
# the layout's netlist.
ulc_symsat_RTL = $(SYMSAT_RTL)
$(eval $(call synth_rules,ulc_symsat))
$(ulc_symsat_BUILD)/synth.stamp: $(SYMSAT_SRC)/applied $(ulc_PARTITION_VIEWS)

# ----------------------------------------------------------------------------
# Release 1.2: the partition's views under the top
# ----------------------------------------------------------------------------
ulc_spare_PARTITION       = $(ulc_row_spare_BUILD)/views/ulc_row
ulc_spare_PARTITION_VIEWS = $(foreach suffix,.lef _slow.lib _typical.lib _fast.lib,$(ulc_spare_PARTITION)$(suffix))
ulc_spare_MACRO_LIBS      = $(subst $(ulc_PARTITION),$(ulc_spare_PARTITION),$(ulc_MACRO_LIBS))
ulc_spare_MACRO_LEFS      = $(subst $(ulc_PARTITION),$(ulc_spare_PARTITION),$(ulc_MACRO_LEFS))
ulc_spare_BOX_BUILDS      = $(ulc_row_spare_BUILD)
ulc_spare_RTL             = $(SYMSAT_RTL)

$(ulc_spare_PARTITION).lef: $(ulc_row_spare_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Release 1.3: the 1.2 partition's views under the top
# ----------------------------------------------------------------------------
ulc_fullrange_MACRO_LIBS  = $(ulc_spare_MACRO_LIBS)
ulc_fullrange_MACRO_LEFS  = $(ulc_spare_MACRO_LEFS)
ulc_fullrange_BOX_BUILDS  = $(ulc_spare_BOX_BUILDS)
ulc_fullrange_RTL         = $(FULLRANGE_RTL)

# The synthesized 1.3 RTL is the reference of the equivalence check.
$(eval $(call synth_rules,ulc_fullrange))
$(ulc_fullrange_BUILD)/synth.stamp: $(FULLRANGE_SRC)/applied $(ulc_spare_PARTITION_VIEWS)

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------
# Start database, the stage's script and its settings, by name
ulc_symsat_START       = $(ulc_BUILD)/final.odb
ulc_symsat_SCRIPT      = eco/symsat.tcl
ulc_symsat_SETTINGS    =

ulc_row_spare_START    = $(ulc_row_BUILD)/final.odb
ulc_row_spare_SCRIPT   = eco/spares.tcl
ulc_row_spare_SETTINGS = SPARE_LEVEL=ulc_row

ulc_spare_START        = $(ulc_symsat_BUILD)/final.odb
ulc_spare_SCRIPT       = eco/spares.tcl
ulc_spare_SETTINGS     = SPARE_LEVEL=ulc

ulc_fullrange_START    = $(ulc_spare_BUILD)/final.odb
ulc_fullrange_SCRIPT   = eco/fullrange.tcl
ulc_fullrange_INPUTS   = eco/fullrange_spares.txt
ulc_fullrange_SETTINGS = FULLRANGE_SPARES=eco/fullrange_spares.txt

# $(call eco_stage_rules,name)
define eco_stage_rules
$($(1)_BUILD)/eco.stamp: $($(1)_START) FORCE
	$$(call stamp,$($(1)_START) $($(1)_SCRIPT) $($(1)_INPUTS) $(ECO_SHARED_SCRIPTS) $($(1)_SDCS) $(PNR_HOOKS),$(1) eco $($(1)_SETTINGS) $(LANES) $(DONT_USE) $(PNR))

$($(1)_BUILD)/eco.odb: $($(1)_BUILD)/eco.stamp
	@echo "eco: $(1), log $($(1)_BUILD)/eco.log"
	@$(FLOW_ENV) $($(1)_SETTINGS) FLOW_INPUT=$($(1)_START) \
	$(call PNR_RUN,$($(1)_BUILD)/eco.log,$($(1)_SCRIPT)) > /dev/null \
	    || { tail -20 $($(1)_BUILD)/eco.log; exit 1; }
	@cat $($(1)_BUILD)/eco.rpt

# The floorplan check of the final layout compares it with the level's
# floorplan.
$($(1)_BUILD)/floorplan.def: $($($(1)_BASE)_BUILD)/floorplan.def
	@mkdir -p $$(@D) && cp $$< $$@

.PHONY: eco-$(1)
eco-$(1): $($(1)_BUILD)/eco.odb
finish-$(1): $($(1)_BUILD)/floorplan.def
endef
$(foreach name,$(ECO_LAYOUTS),$(eval $(call eco_stage_rules,$(name))))
$(foreach name,$(ECO_LAYOUTS),$(eval $(call finish_rules,$(name))))

# The 1.2 and 1.3 tops time their partitions by the 1.2 partition's views.
$(ulc_spare_BUILD)/eco.stamp: $(ulc_spare_PARTITION_VIEWS)
$(ulc_fullrange_BUILD)/eco.stamp: $(ulc_spare_PARTITION_VIEWS)
finish-ulc_symsat: $(ulc_symsat_BUILD)/synth.v
finish-ulc_fullrange: $(ulc_fullrange_BUILD)/synth.v

# The 1.3 candidate timed on the 1.2 top before the stage, its changed nets'
# wires estimated from a global route
.PHONY: fullrange-probe
fullrange-probe: $(ulc_fullrange_START) $(ulc_spare_PARTITION_VIEWS)
	@mkdir -p $(ulc_fullrange_BUILD)/probe
	@$(call FLOW_ENV,ulc_fullrange) FLOW_OUT=$(ulc_fullrange_BUILD)/probe $(ulc_fullrange_SETTINGS) FULLRANGE_PROBE=1 \
	FLOW_INPUT=$(ulc_fullrange_START) $(call PNR_RUN,$(ulc_fullrange_BUILD)/probe/probe.log,$(ulc_fullrange_SCRIPT)) > /dev/null \
	    || { tail -20 $(ulc_fullrange_BUILD)/probe/probe.log; exit 1; }
	@cat $(ulc_fullrange_BUILD)/probe/probe.rpt

# The same paths in the open timer on a top's sign-off run (its layout,
# libraries, extraction and effective constraints): SIGNOFF_PATHS_RUN names
# the run folder, such as build/signoff/ulc_spare for the start of the probe
# or build/signoff/ulc_fullrange after the ECO.
OPEN_TIMER        = openroad -exit -no_init -no_splash -threads $(THREADS)
SIGNOFF_PATHS_RUN ?= build/signoff/ulc_fullrange

.PHONY: fullrange-signoff-paths
fullrange-signoff-paths:
	@mkdir -p $(ulc_fullrange_BUILD)/signoff_paths
	@for corner in SS FF; do \
	    log=$(ulc_fullrange_BUILD)/signoff_paths/$(notdir $(SIGNOFF_PATHS_RUN))_$$corner.log; \
	    PROBE_RUN=$(SIGNOFF_PATHS_RUN) PROBE_CORNER=$$corner $(OPEN_TIMER) eco/fullrange_signoff_paths.tcl > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	    grep "^probe" $$log || { echo "fullrange-signoff-paths: no path in $$log"; exit 1; }; done

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------
# Every spare cell of a routed 1.2 layout with its cluster, place and nearest
# unit.  Every register must have a cluster within the limit of the
# Specification, section 12.2, and the spares must make up 1 to 2 % of the
# level's cells.
SPARE_REACH_ulc_row = 16
SPARE_REACH_ulc     = 28

SPARE_MAP = $(PYTHON) scripts/spare_map.py $(foreach lef,$(CELL_LEFS) $($(1)_MACRO_LEFS),--lef $(lef))

.PHONY: spare-map-ulc_row spare-map-ulc spare-map-fullrange spare-map-bad
spare-map-ulc_row spare-map-ulc: spare-map-%:
	$(call SPARE_MAP,$*_spare) --level $* --def $($*_spare_BUILD)/final.def --max-distance $(SPARE_REACH_$*) \
	    --min-share 1 --max-share 2 --report $($*_spare_BUILD)/spare_map.rpt

# The 1.3 top: exactly the spares of its list are off their tie nets, each
# driving its listed net.
spare-map-fullrange:
	$(call SPARE_MAP,ulc_fullrange) --level ulc --def $(ulc_fullrange_BUILD)/final.def --max-distance $(SPARE_REACH_ulc) \
	    --min-share 1 --max-share 2 --used $(ulc_fullrange_INPUTS) --report $(ulc_fullrange_BUILD)/spare_map.rpt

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
# DRC on the spare clusters
# ----------------------------------------------------------------------------
# The sign-off command's DRC reads sampled windows, so every cluster is also
# cut from the ECO's GDS and from the start's at the same place and run
# through the installed deck.  A new marker of a rule that the start clips
# keep clean is a miss, unless the spare's master shows it by itself or it
# is waived with its reason in eco/spare_clips_waivers.txt.
SPARE_CLIPS = $(PYTHON_EXE) scripts/spare_clips.py --deck $(PLATFORM_DIR)/drc/asap7.lydrc --workers 4

.PHONY: spare-clips-ulc_row spare-clips-ulc spare-clips-bad fullrange-clips
spare-clips-ulc_row spare-clips-ulc: spare-clips-%:
	$(SPARE_CLIPS) --level $* --def $($*_spare_BUILD)/final.def --eco-gds $($*_spare_BUILD)/final.gds \
	    --start-gds $($*_spare_START:.odb=.gds) --work $($*_spare_BUILD)/spare_clips \
	    --waivers eco/spare_clips_waivers.txt --report $($*_spare_BUILD)/spare_clips.rpt

# The 1.3 top's rerouted nets, each on windows along its wires, against the
# 1.2 top
fullrange-clips:
	$(SPARE_CLIPS) --level ulc_fullrange --nets $(ulc_fullrange_BUILD)/eco_nets.rpt --tech $(LAYER_TECH) \
	    --def $(ulc_fullrange_BUILD)/final.def --eco-gds $(ulc_fullrange_BUILD)/final.gds \
	    --start-gds $(ulc_fullrange_START:.odb=.gds) --work $(ulc_fullrange_BUILD)/fullrange_clips \
	    --waivers eco/spare_clips_waivers.txt --report $(ulc_fullrange_BUILD)/fullrange_clips.rpt

# A new M2 spacing fault, a DEF without spares, a missing GDS, a DRC run that
# fails, one that writes no report and an unreadable waiver file
SPARE_CLIPS_CASE = $(BUILD_CHECKS)/spare_clips_bad
SPARE_CLIPS_BAD  = $(SPARE_CLIPS) --level spare_clips_bad --work $(SPARE_CLIPS_CASE)/clips \
                   --start-gds $(SPARE_CLIPS_CASE)/spare_clips_bad_start.gds
SPARE_CLIPS_ECO  = --def tests/cases/spare_clips_bad.def --eco-gds $(SPARE_CLIPS_CASE)/spare_clips_bad_eco.gds

# Net mode: a new M2 spacing fault beside a listed net, listed nets without
# wires, unreadable routing and list lines, a GDS without the nets' wires,
# a missing DEF and GDS, failed DRC runs, and the same layout on both sides
SPARE_CLIPS_NETS = $(SPARE_CLIPS) --level spare_clips_nets_bad --tech $(LAYER_TECH) --work $(SPARE_CLIPS_CASE)/nets \
                   --def tests/cases/spare_clips_nets_bad.def --nets tests/cases/spare_clips_nets.txt \
                   --start-gds $(SPARE_CLIPS_CASE)/spare_clips_nets_start.gds \
                   --eco-gds $(SPARE_CLIPS_CASE)/spare_clips_nets_eco.gds

spare-clips-bad:
	@$(PYTHON_EXE) tests/cases/spare_clips_bad.py $(SPARE_CLIPS_CASE)
	@$(call expect_failure,spare clips new marker,$(SPARE_CLIPS_BAD) $(SPARE_CLIPS_ECO),new M2.S.1 marker in cluster 00)
	@$(call expect_failure,spare clips without spares,$(SPARE_CLIPS_BAD) $(SPARE_CLIPS_ECO) --def tests/cases/spare_none.def,no spare cell)
	@$(call expect_failure,spare clips missing GDS,$(SPARE_CLIPS_BAD) $(SPARE_CLIPS_ECO) --eco-gds tests/cases/missing.gds,no file)
	@$(call expect_failure,spare clips failed DRC run,$(SPARE_CLIPS_BAD) $(SPARE_CLIPS_ECO) --klayout false,DRC run failed)
	@$(call expect_failure,spare clips DRC run without report,$(SPARE_CLIPS_BAD) $(SPARE_CLIPS_ECO) --klayout true,wrote no report)
	@$(call expect_failure,spare clips unreadable waivers,$(SPARE_CLIPS_BAD) $(SPARE_CLIPS_ECO) --waivers tests/cases/spare_none.def,cannot read the waiver)
	@$(call expect_failure,spare clips nets new marker,$(SPARE_CLIPS_NETS),new M2.S.1 marker on net net_a at 14.985 1.018 15.055 1.028)
	@$(call expect_failure,spare clips nets without wires,$(SPARE_CLIPS_NETS) --nets tests/cases/spare_clips_nets_unrouted.txt,net net_c has no routed wire)
	@$(call expect_miss,spare clips nets without wires,net net_missing is listed but not in)
	@$(call expect_failure,spare clips nets unreadable,$(SPARE_CLIPS_NETS) --nets tests/cases/spare_clips_nets_unparsed.txt,cannot read the routing of net net_e)
	@$(call expect_miss,spare clips nets unreadable,diagonal wire in the routing of net net_d)
	@$(call expect_miss,spare clips nets unreadable,spare_clips_nets_unparsed.txt:7: cannot read net line)
	@$(call expect_failure,spare clips nets GDS without the wires,$(SPARE_CLIPS_NETS) --eco-gds $(SPARE_CLIPS_CASE)/spare_clips_nets_start.gds,has no M2 shape under net spare_c00_tie_low)
	@$(call expect_failure,spare clips nets missing DEF,$(SPARE_CLIPS_NETS) --def tests/cases/missing.def,no file)
	@$(call expect_failure,spare clips nets missing GDS,$(SPARE_CLIPS_NETS) --start-gds tests/cases/missing.gds,no file)
	@$(call expect_failure,spare clips nets failed DRC run,$(SPARE_CLIPS_NETS) --klayout false,DRC run failed)
	@$(call expect_failure,spare clips nets DRC run without report,$(SPARE_CLIPS_NETS) --klayout true,wrote no report)
	@$(SPARE_CLIPS_NETS) --start-gds $(SPARE_CLIPS_CASE)/spare_clips_nets_eco.gds > $(BUILD_CHECKS)/spare_clips_nets.log 2>&1 \
	    || { tail -20 $(BUILD_CHECKS)/spare_clips_nets.log; echo "spare clips nets: the good case failed"; exit 1; }
	@echo "spare clips nets: the good case passed"

# ----------------------------------------------------------------------------
# Own checks on an ECO's layouts
# ----------------------------------------------------------------------------
# The own checks of the layouts, with the ECO's layouts in place of the
# levels', its sign-off runs for the worst paths, the release's RTL for the
# four-state simulation, and a check folder of their own.  Every check runs,
# and any failure fails the target.
LAYOUT_CHECKS = check-slvt-ulc scan-shift-ulc xcheck xcheck-netlist check-floorplan-final-ulc \
                rule-report-ulc flat-clock flat-timing worst-paths

SYMSAT_OWN_CHECKS = $(LAYOUT_CHECKS)
SYMSAT_CHECK_VARS = CHECKED_ulc=ulc_symsat BUILD_CHECKS=build/checks_symsat$(VARIANT) \
                    SIGNOFF_RUN_ulc=build/signoff/ulc_symsat RTL="$(SYMSAT_RTL)"

FULLRANGE_OWN_CHECKS = $(LAYOUT_CHECKS) spare-map-fullrange eco-layers-fullrange fullrange-clips
FULLRANGE_CHECK_VARS = CHECKED_ulc=ulc_fullrange CHECKED_ulc_row=ulc_row_spare BUILD_CHECKS=build/checks_fullrange$(VARIANT) \
                       SIGNOFF_RUN_ulc=build/signoff/ulc_fullrange SIGNOFF_RUN_ulc_row=build/signoff/ulc_row_spare \
                       RTL="$(FULLRANGE_RTL)" XCHECK_TB=$(FULLRANGE_SRC)/tb/ulc_xcheck_tb.sv FLAT_SINKS=spare_c07_dff \
                       FLAT_REGISTERS='^u_gain.lay_data.(0|16). ^spare_c07_dff'

SPARE_OWN_CHECKS  = check-slvt-ulc_row scan-shift-ulc_row check-floorplan-final-ulc_row rule-report-ulc_row \
                    $(LAYOUT_CHECKS) spare-map-ulc_row spare-map-ulc spare-clips-ulc_row spare-clips-ulc
SPARE_CHECK_VARS  = CHECKED_ulc=ulc_spare CHECKED_ulc_row=ulc_row_spare BUILD_CHECKS=build/checks_spare$(VARIANT) \
                    SIGNOFF_RUN_ulc=build/signoff/ulc_spare SIGNOFF_RUN_ulc_row=build/signoff/ulc_row_spare \
                    RTL="$(ulc_spare_RTL)"

# $(call release_checks,label,checks,variables)
release_checks = failed=""; for check in $(2); do \
                     echo "== $$check ($(1))"; \
                     $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check $(3) || failed="$$failed $$check"; done; \
                 if [ -n "$$failed" ]; then echo "own-checks-$(1): failed:$$failed"; exit 1; fi; \
                 echo "own-checks-$(1): all passed"

.PHONY: own-checks-symsat own-checks-spare own-checks-fullrange bench-monitors-fullrange
own-checks-symsat: $(SYMSAT_SRC)/applied
	@$(call release_checks,symsat,$(SYMSAT_OWN_CHECKS),$(SYMSAT_CHECK_VARS))

own-checks-spare: $(SYMSAT_SRC)/applied
	@$(call release_checks,spare,$(SPARE_OWN_CHECKS),$(SPARE_CHECK_VARS))

own-checks-fullrange: $(FULLRANGE_SRC)/applied
	@$(call release_checks,fullrange,$(FULLRANGE_OWN_CHECKS),$(FULLRANGE_CHECK_VARS))

# The 1.3 bench with the interface monitors bound
ulc_fullrange_DESIGN = designs/ulc_fullrange.json
bench-monitors-fullrange: $(FULLRANGE_SRC)/applied
	@mkdir -p $(MONITOR_DIR); failed=0; $(call monitored_run,ulc_fullrange,bench) exit $$failed

# FULL_RANGE left out of the rst_n clear must show an unknown OPTIONS read.
# The bad register file is the 1.3 one that loads on a write alone, made
# afresh, and the case fails if the clear is no longer there to take out.
XCHECK_FULLRANGE_BAD_FILE = $(BUILD_CHECKS)/xcheck_fullrange_bad_reg_file.sv
XCHECK_FULLRANGE_BAD_RTL  = $(subst $(FULLRANGE_SRC)/rtl/ulc_reg_file.sv,$(XCHECK_FULLRANGE_BAD_FILE),$(let RTL,$(FULLRANGE_RTL),$(XCHECK_RTL)))

.PHONY: xcheck-fullrange-bad
xcheck-fullrange-bad: $(FULLRANGE_SRC)/applied
	@mkdir -p $(BUILD_CHECKS)
	@sed 's/(options_write || !rst_n) ? access_wdata\[0\] \&\& rst_n : full_range;/options_write ? access_wdata[0] : full_range;/' \
	    $(FULLRANGE_SRC)/rtl/ulc_reg_file.sv > $(XCHECK_FULLRANGE_BAD_FILE)
	@if cmp -s $(FULLRANGE_SRC)/rtl/ulc_reg_file.sv $(XCHECK_FULLRANGE_BAD_FILE); then \
	    echo "xcheck-fullrange-bad: no FULL_RANGE clear to take out"; exit 1; fi
	@$(call expect_failure,xcheck unreset FULL_RANGE,$(SIM) $(XCHECK_FULLRANGE_BAD_RTL) \
	    $(FULLRANGE_SRC)/tb/ulc_xcheck_tb.sv --top ulc_xcheck_tb,OPTIONS UNKNOWN at)
	@$(call expect_miss,xcheck unreset FULL_RANGE,after rst_n alone: reg_rdata 00000001)

# ----------------------------------------------------------------------------
# Metal only
# ----------------------------------------------------------------------------
# The 1.3 top against the 1.2 top, DEF against DEF: every cell, pin and
# supply net as it was, only the nets that the stage lists as routed anew
# changed, and the metal and via layers that their old and new wires use,
# each of them a mask that the ECO changes.
ECO_LAYERS = python3 scripts/eco_layers.py

.PHONY: eco-layers-fullrange eco-layers-bad
eco-layers-fullrange:
	$(ECO_LAYERS) --start $(ulc_spare_BUILD)/final.def --eco $(ulc_fullrange_BUILD)/final.def \
	    --nets $(ulc_fullrange_BUILD)/eco_nets.rpt --report $(ulc_fullrange_BUILD)/eco_layers.rpt

# A moved cell, a changed net that is not listed, a listed net that did not
# change, a listed net left unrouted, and missing or unreadable inputs
ECO_LAYERS_BAD = $(ECO_LAYERS) --start tests/cases/eco_layers_start.def --nets tests/cases/eco_layers_nets.txt

eco-layers-bad:
	@$(call expect_failure,eco layers faults,$(ECO_LAYERS_BAD) --eco tests/cases/eco_layers_bad.def,component u_a differs)
	@$(call expect_miss,eco layers faults,net n_in changed and is not listed as routed anew)
	@$(call expect_miss,eco layers faults,listed net n_missing has not changed)
	@$(call expect_miss,eco layers faults,net spare_c00_tie_low has no routing in the ECO)
	@$(call expect_failure,eco layers unreadable DEF,$(ECO_LAYERS_BAD) --eco tests/cases/spare_unparsed.def,cannot compare)
	@$(call expect_failure,eco layers missing DEF,$(ECO_LAYERS_BAD) --eco tests/cases/missing.def,no file)

