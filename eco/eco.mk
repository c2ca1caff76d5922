# ============================================================================
# eco.mk : release 1.1 ECO of the top, on the routed 1.0 database
# ============================================================================

# The 1.0 sources and scripts stay as they are.  The ECO's RTL, model and
# bench are a patched copy under the ECO's build folder, and its layout is a
# scripted stage on the routed 1.0 top.
ulc_symsat_BUILD = build/ulc_symsat$(VARIANT)
SYMSAT_SRC       = $(ulc_symsat_BUILD)/src
SYMSAT_PATCHES   = $(sort $(wildcard eco/symsat-*.patch))
SYMSAT_COPIED    = $(sort $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*'))
SYMSAT_RTL       = $(addprefix $(SYMSAT_SRC)/,$(RTL))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
$(ulc_symsat_BUILD)/source.stamp: FORCE
	$(call stamp,$(SYMSAT_COPIED) $(SYMSAT_PATCHES),symsat source)

# A patch that no longer applies exactly stops the build.
$(SYMSAT_SRC)/applied: $(ulc_symsat_BUILD)/source.stamp
	@echo "eco source: $(SYMSAT_SRC), patches $(SYMSAT_PATCHES)"
	@rm -rf $(SYMSAT_SRC) && mkdir -p $(SYMSAT_SRC)
	@cp --parents $(SYMSAT_COPIED) $(SYMSAT_SRC)/
	@for patch in $(SYMSAT_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(SYMSAT_SRC) < $$patch \
	        || { echo "eco source: $$patch does not apply"; exit 1; }; done
	@touch $@

.PHONY: symsat-source
symsat-source: $(SYMSAT_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The reference of the equivalence check, not the layout's netlist
$(ulc_symsat_BUILD)/synth.stamp: $(SYMSAT_SRC)/applied $(ulc_PARTITION_VIEWS) FORCE
	$(call stamp,$(SYMSAT_RTL) $(SYNTH_SCRIPT) $(ulc_SDC) $(SLOW_LIBS) $(ulc_MACRO_LIBS),ulc $(LANES) $(DONT_USE) $(ulc_BOXES) $(SYNTH))

$(ulc_symsat_BUILD)/synth.v: $(ulc_symsat_BUILD)/synth.stamp
	@echo "synthesis: ulc with the ECO's RTL, log $(ulc_symsat_BUILD)/synth.log"
	@SYNTH_TOP=ulc SYNTH_OUT=$(ulc_symsat_BUILD) THREADS=$(THREADS) \
	SYNTH_RTL="$(SYMSAT_RTL)" SYNTH_DEFINES="ULC_LANES=$(LANES)" SYNTH_BLACKBOXES="$(ulc_BOXES)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(ulc_MACRO_LIBS)" SYNTH_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(ulc_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH) > $(ulc_symsat_BUILD)/synth.log 2>&1 || { tail -20 $(ulc_symsat_BUILD)/synth.log; exit 1; }
	@grep -h "cells\|registers\|area" $(ulc_symsat_BUILD)/results.rpt | grep -v "^#"

.PHONY: synth-ulc_symsat
synth-ulc_symsat: $(ulc_symsat_BUILD)/synth.v

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The stage reads the 1.0 top's final database as make rebuilds it.  The
# finish and views are the 1.0 top's own scripts.
SYMSAT_FLOW_ENV  = $(call FLOW_ENV,ulc) FLOW_OUT=$(ulc_symsat_BUILD)
SYMSAT_SCRIPTS   = eco/symsat.tcl $(filter-out $(foreach stage,$(STAGES),flow/ulc/$(stage).tcl),$(wildcard flow/ulc/*.tcl)) \
                   flow/ulc_row/session.tcl flow/ulc_row/padding.tcl

$(ulc_symsat_BUILD)/eco.stamp: $(ulc_BUILD)/final.odb FORCE
	$(call stamp,$(ulc_BUILD)/final.odb $(SYMSAT_SCRIPTS) $(ulc_SDCS) $(PNR_HOOKS),symsat eco $(LANES) $(DONT_USE) $(PNR))

$(ulc_symsat_BUILD)/eco.odb: $(ulc_symsat_BUILD)/eco.stamp
	@echo "eco: ulc symmetric saturation, log $(ulc_symsat_BUILD)/eco.log"
	@$(SYMSAT_FLOW_ENV) FLOW_INPUT=$(ulc_BUILD)/final.odb \
	$(call PNR_RUN,$(ulc_symsat_BUILD)/eco.log,eco/symsat.tcl) > /dev/null \
	    || { tail -20 $(ulc_symsat_BUILD)/eco.log; exit 1; }
	@cat $(ulc_symsat_BUILD)/eco.rpt

$(ulc_symsat_BUILD)/finish.stamp: $(ulc_symsat_BUILD)/eco.odb FORCE
	$(call stamp,$(ulc_symsat_BUILD)/eco.odb flow/ulc/finish.tcl $(SYMSAT_SCRIPTS) $(ulc_SDCS) $(PNR_HOOKS),symsat finish $(LANES) $(PNR))

$(ulc_symsat_BUILD)/final.odb: $(ulc_symsat_BUILD)/finish.stamp
	@echo "finish: ulc with the ECO, log $(ulc_symsat_BUILD)/finish.log"
	@$(SYMSAT_FLOW_ENV) FLOW_INPUT=$(ulc_symsat_BUILD)/eco.odb \
	$(call PNR_RUN,$(ulc_symsat_BUILD)/finish.log,flow/ulc/finish.tcl) > /dev/null \
	    || { tail -20 $(ulc_symsat_BUILD)/finish.log; exit 1; }
	@cat $(ulc_symsat_BUILD)/finish.rpt

$(ulc_symsat_BUILD)/views/ulc_slow.lib $(ulc_symsat_BUILD)/views/ulc_typical.lib $(ulc_symsat_BUILD)/views/ulc_fast.lib &: $(ulc_symsat_BUILD)/final.odb flow/ulc/views.tcl
	@echo "timing views: ulc with the ECO, logs $(ulc_symsat_BUILD)/views_*.log"
	@for corner in slow typical fast; do \
	    $(SYMSAT_FLOW_ENV) FLOW_INPUT=$(ulc_symsat_BUILD)/final.odb FLOW_CORNER=$$corner \
	    $(call PNR_RUN,$(ulc_symsat_BUILD)/views_$$corner.log,flow/ulc/views.tcl) > /dev/null \
	        || { tail -20 $(ulc_symsat_BUILD)/views_$$corner.log; exit 1; }; \
	    cat $(ulc_symsat_BUILD)/views_$$corner.rpt; done

$(ulc_symsat_BUILD)/final.gds: $(ulc_symsat_BUILD)/final.odb scripts/merge_gds.py $(ulc_row_BUILD)/final.gds
	@echo "gds: ulc with the ECO, log $(ulc_symsat_BUILD)/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(ulc_symsat_BUILD)/final.def --tech $(LAYER_TECH) \
	    $(foreach lef,$(CELL_LEFS) $(ulc_MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS) $(ulc_row_BUILD)/final.gds,--gds $(gds)) \
	    $(foreach macro,$(filter-out $(ulc_BOXES),$(basename $(notdir $(ulc_MACRO_LEFS)))) \
	        $(basename $(notdir $(ulc_row_MACRO_LEFS))),--empty $(macro)) \
	    --out $@ > $(ulc_symsat_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(ulc_symsat_BUILD)/gds.log; exit 1; }
	@tail -1 $(ulc_symsat_BUILD)/gds.log
	@ln -sf ../final.gds $(ulc_symsat_BUILD)/views/ulc.gds

# The floorplan check of the final layout compares it with the 1.0 floorplan.
$(ulc_symsat_BUILD)/floorplan.def: $(ulc_BUILD)/floorplan.def
	@mkdir -p $(@D) && cp $< $@

.PHONY: eco-ulc_symsat finish-ulc_symsat
eco-ulc_symsat: $(ulc_symsat_BUILD)/eco.odb
finish-ulc_symsat: $(ulc_symsat_BUILD)/final.odb $(ulc_symsat_BUILD)/views/ulc_slow.lib \
                   $(ulc_symsat_BUILD)/final.gds $(ulc_symsat_BUILD)/floorplan.def $(ulc_symsat_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Own checks on the ECO's layout
# ----------------------------------------------------------------------------
# The top's own checks, with the ECO's build folder in place of the top's,
# its sign-off run for the worst paths, the patched RTL for the four-state
# simulation, and a check folder of their own.  Every check runs, and any
# failure fails the target.
SYMSAT_OWN_CHECKS = check-slvt-ulc scan-shift-ulc xcheck xcheck-netlist check-floorplan-final-ulc \
                    rule-report-ulc flat-clock flat-timing worst-paths
SYMSAT_CHECK_VARS = ulc_BUILD=$(ulc_symsat_BUILD) BUILD_CHECKS=build/checks_symsat$(VARIANT) \
                    SIGNOFF_RUN_ulc=build/signoff/ulc_symsat RTL="$(SYMSAT_RTL)"

.PHONY: own-checks-symsat
own-checks-symsat: $(SYMSAT_SRC)/applied
	@failed=""; for check in $(SYMSAT_OWN_CHECKS); do \
	    echo "== $$check (ECO)"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check $(SYMSAT_CHECK_VARS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks-symsat: failed:$$failed"; exit 1; fi; \
	echo "own-checks-symsat: all passed"
