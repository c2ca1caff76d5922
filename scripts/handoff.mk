# ============================================================================
# handoff.mk : hand-off views of both levels, with a manifest
# ============================================================================

# Each product's views are a library of their own, in a folder of their own
# (build/handoff, build/handoff_l4), and are never merged with the other's:
# both hold cells named ulc and ulc_row of different sizes.
HANDOFF_DIR        = build/handoff$(VARIANT)
HANDOFF_LEVELS     = ulc_row ulc

# Release 3.0 is the five-lane product, both levels laid out at the 1.1 GHz
# grade, with the constraints of both grades.  Release 4.0 adds L4, a
# 1.0 GHz part only, whose library has no func_1100 constraints.
HANDOFF_PRODUCT_5      = five-lane
HANDOFF_PRODUCT_4      = L4
HANDOFF_RELEASE_5      = 3.0
HANDOFF_RELEASE_4      = 4.0
HANDOFF_MODES_5        = func func_1100 shift
HANDOFF_MODES_4        = func shift
HANDOFF_GRADES_5       = 1.0 1.1
HANDOFF_GRADES_4       = 1.0
HANDOFF_PRODUCT        = $(HANDOFF_PRODUCT_$(LANES))
HANDOFF_RELEASE        = $(HANDOFF_RELEASE_$(LANES))
HANDOFF_MODES          = $(HANDOFF_MODES_$(LANES))
HANDOFF_GRADES         = $(HANDOFF_GRADES_$(LANES))

HANDOFF_NAME_ulc_row   = ulc_row
HANDOFF_NAME_ulc       = ulc
HANDOFF_BUILD_ulc_row  = $($(HANDOFF_NAME_ulc_row)_BUILD)
HANDOFF_BUILD_ulc      = $($(HANDOFF_NAME_ulc)_BUILD)
HANDOFF_SOURCE_ulc_row = release $(HANDOFF_RELEASE) layout
HANDOFF_SOURCE_ulc     = release $(HANDOFF_RELEASE) layout
CHECK_HANDOFF_SDC   = python3 scripts/check_handoff_sdc.py
CHECK_HANDOFF_VIEWS = $(PYTHON_EXE) scripts/check_handoff_views.py --tech $(LAYER_TECH)

# Clocks that every mode's constraints create, and the test ports' values
ulc_row_HANDOFF_CLOCKS = clk
ulc_HANDOFF_CLOCKS     = clk dl_clk reg_clk
HANDOFF_CASE_func      = 0
HANDOFF_CASE_func_1100 = 0
HANDOFF_CASE_shift     = 1

# Only the top reserves M7 tracks
ulc_HANDOFF_TRACKS     = ulc_reserved_tracks.txt

# Scan chains, traced through the hand-off netlists of the level and below
ulc_row_HANDOFF_CHAINS   = 4
ulc_HANDOFF_CHAINS       = 20
ulc_row_HANDOFF_NETLISTS = ulc_row
ulc_HANDOFF_NETLISTS     = ulc ulc_row

# ----------------------------------------------------------------------------
# Files of a level
# ----------------------------------------------------------------------------
# Copied from the finish stage and its views
handoff_copies   = $(1).gds $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).spef $(1).v
handoff_sources  = $(HANDOFF_BUILD_$(1))/final.gds $(HANDOFF_BUILD_$(1))/views/$(1).lef \
                   $(foreach corner,slow typical fast,$(HANDOFF_BUILD_$(1))/views/$(1)_$(corner).lib) \
                   $(HANDOFF_BUILD_$(1))/views/$(1).spef $(HANDOFF_BUILD_$(1))/views/$(1).v

# Written by the layout tool from the final database
handoff_written  = $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $($(1)_HANDOFF_TRACKS)

handoff_files    = $(addprefix $(1)/,$(call handoff_copies,$(1)) $(call handoff_written,$(1)) $(1)_scan_chains.txt \
                   $(1)_rule_report.rpt)

# The partition's timing views feed the top's session at both corners
handoff_libs     = $($(HANDOFF_NAME_$(1))_MACRO_LIBS) $(subst _slow.lib,_fast.lib,$(filter %_slow.lib,$($(HANDOFF_NAME_$(1))_MACRO_LIBS)))

# The chain tracer reads the partition as a netlist, not as a timing view
handoff_netlists  = $(foreach level,$($(1)_HANDOFF_NETLISTS),$(HANDOFF_DIR)/$(level)/$(level).v)
handoff_scan_libs = $(SLOW_LIBS) $(filter-out %_slow.lib,$($(1)_MACRO_LIBS)) \
                    $(if $(filter ulc_row,$($(1)_HANDOFF_NETLISTS)),$(ulc_row_MACRO_LIBS))

# ----------------------------------------------------------------------------
# Rules of a level
# ----------------------------------------------------------------------------
# Each mode's constraints are written from the final database with the clock
# tree built, checked to stand alone, and read back alone in a second
# session, whose slacks must equal those of the first.
# $(call handoff_rules,level)
define handoff_rules
$(HANDOFF_DIR)/$(1)/logs/copies.stamp: $(call handoff_sources,$(1)) FORCE
	$$(call stamp,$(call handoff_sources,$(1)),$(1) copies)

$(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_copies,$(1))) &: $(HANDOFF_DIR)/$(1)/logs/copies.stamp
	@echo "hand-off views: $(1), copied into $(HANDOFF_DIR)/$(1)"
	@$(foreach pair,$(join $(addsuffix :,$(call handoff_sources,$(1))),$(call handoff_copies,$(1))), \
	    cp -f $(firstword $(subst :, ,$(pair))) $(HANDOFF_DIR)/$(1)/$(lastword $(subst :, ,$(pair))) &&) true

$(HANDOFF_DIR)/$(1)/logs/session.stamp: $(HANDOFF_BUILD_$(1))/final.odb $(HANDOFF_BUILD_$(1))/views/$(1).spef \
        $(HANDOFF_BUILD_$(1))/views/$(1).lef $(call handoff_libs,$(1)) FORCE
	$$(call stamp,$(HANDOFF_BUILD_$(1))/final.odb $(HANDOFF_BUILD_$(1))/views/$(1).spef $(HANDOFF_BUILD_$(1))/views/$(1).lef \
	    $(call handoff_libs,$(1)) $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) \
	    $(SIGNOFF_SDC_DIR)/sdc.tcl scripts/handoff.tcl scripts/check_handoff_sdc.py $($(HANDOFF_NAME_$(1))_PRODUCT) \
	    $(wildcard flow/$(1)/config.tcl flow/$(1)/config_route.tcl flow/$(1)/abstract.tcl), \
	    $(1) $(HANDOFF_MODES) $($(1)_HANDOFF_CLOCKS) $(PNR))

$(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_written,$(1))) &: $(HANDOFF_DIR)/$(1)/logs/session.stamp
	@echo "hand-off constraints: $(1), logs $(HANDOFF_DIR)/$(1)/logs"
	@for setting in $(foreach mode,$(HANDOFF_MODES),$(mode):$(HANDOFF_CASE_$(mode))); do \
	    mode=$$$${setting%:*}; value=$$$${setting#*:}; \
	    for step in write verify; do \
	        $(call FLOW_ENV,$(HANDOFF_NAME_$(1))) FLOW_INPUT=$(HANDOFF_BUILD_$(1))/final.odb HANDOFF_SPEF=$(HANDOFF_BUILD_$(1))/views/$(1).spef \
	        HANDOFF_LEF=$(HANDOFF_BUILD_$(1))/views/$(1).lef HANDOFF_SDC=constraints/$(1)_$$$$mode.sdc \
	        HANDOFF_MODE=$$$$mode HANDOFF_STEP=$$$$step HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	        HANDOFF_REPORT=$(HANDOFF_DIR)/$(1)/logs/$$$${mode}_$$$$step.rpt \
	        $(call PNR_RUN,$(HANDOFF_DIR)/$(1)/logs/$$$${mode}_$$$$step.log,scripts/handoff.tcl) > /dev/null \
	            || { tail -20 $(HANDOFF_DIR)/$(1)/logs/$$$${mode}_$$$$step.log; exit 1; }; \
	        if [ $$$$step = write ]; then \
	            $(CHECK_HANDOFF_SDC) $(foreach clock,$($(1)_HANDOFF_CLOCKS),--clock $(clock)) \
	                --case scan_en=$$$$value --case scan_mode=$$$$value \
	                $(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc || exit 1; fi; \
	    done; \
	    for kind in "" _endpoints; do \
	        cmp -s $(HANDOFF_DIR)/$(1)/logs/$$$${mode}_write$$$$kind.rpt $(HANDOFF_DIR)/$(1)/logs/$$$${mode}_verify$$$$kind.rpt \
	            || { echo "handoff: $(1) $$$$mode, the written constraints time differently ($$$${mode}_verify$$$$kind.rpt)"; \
	                 exit 1; }; done; \
	    cat $(HANDOFF_DIR)/$(1)/logs/$$$${mode}_verify.rpt; \
	done
	@cat $(HANDOFF_DIR)/$(1)/logs/netlist.rpt

$(HANDOFF_DIR)/$(1)/$(1)_scan_chains.txt: $(call handoff_netlists,$(1)) scripts/scan_shift.py
	@echo "hand-off scan chains: $(1), log $(HANDOFF_DIR)/$(1)/logs/scan_chains.log"
	@python3 scripts/scan_shift.py --top $(1) --chains $($(1)_HANDOFF_CHAINS) \
	    $(foreach clock,$($(1)_HANDOFF_CLOCKS),--clock $(clock)) $(foreach lib,$(call handoff_scan_libs,$(1)),--lib $(lib)) \
	    $(foreach netlist,$(call handoff_netlists,$(1)),--netlist $(netlist)) --out $(HANDOFF_DIR)/$(1)/logs/scan \
	    > $(HANDOFF_DIR)/$(1)/logs/scan_chains.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/logs/scan_chains.log; exit 1; }
	@{ echo "$(1): scan chains traced through the hand-off netlists"; echo; \
	   grep "^chain " $(HANDOFF_DIR)/$(1)/logs/scan_chains.log | sort -V; } > $$@
	@tail -1 $(HANDOFF_DIR)/$(1)/logs/scan_chains.log

# The manufacturability rule report of the final layout
$(HANDOFF_DIR)/$(1)/$(1)_rule_report.rpt: $(HANDOFF_BUILD_$(1))/final.def scripts/rule_report.py
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs && $(MAKE) --no-print-directory rule-report-$(1) > $(HANDOFF_DIR)/$(1)/logs/rule_report.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/rule_report.log; exit 1; }
	@cp -f $(call check_dir,$(1))/rule_report.rpt $$@
	@tail -1 $$@

# Outline, signal pins and cell area of every copied view against the
# level's own final layout, whose cell area counts the cells of its timing
# libraries, the partition's own view included at the top
$(HANDOFF_DIR)/$(1)/logs/views.rpt: $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_copies,$(1))) \
        $(HANDOFF_BUILD_$(1))/final.def $(filter %.lib,$($(HANDOFF_NAME_$(1))_MACRO_LIBS)) scripts/check_handoff_views.py
	@echo "hand-off views against the layout: $(1), report $$@"
	@$(CHECK_HANDOFF_VIEWS) --level $(1) --def $(HANDOFF_BUILD_$(1))/final.def \
	    $(foreach lib,$(SLOW_LIBS) $($(HANDOFF_NAME_$(1))_MACRO_LIBS),--lib $(lib)) --report $$@ \
	    $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_copies,$(1))) > $(HANDOFF_DIR)/$(1)/logs/views.log 2>&1 \
	    || { grep -E "^(miss|check_handoff_views)" $(HANDOFF_DIR)/$(1)/logs/views.log; exit 1; }
	@tail -1 $$@

.PHONY: handoff-$(1)
handoff-$(1): $(addprefix $(HANDOFF_DIR)/,$(call handoff_files,$(1))) $(HANDOFF_DIR)/$(1)/logs/views.rpt
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Rewritten when a view or the commit changes
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/logs/views.rpt)

$(HANDOFF_DIR)/logs/manifest.stamp: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_VIEWS) FORCE
	$(call stamp,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_VIEWS),$(shell git rev-parse HEAD) \
	    $(shell git status --porcelain --untracked-files=no | sha256sum))

# The manifest names the product, its LANES and ID value, taken from the
# register file, and its grades, which must be those of the func constraints.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_DIR)/logs/manifest.stamp scripts/handoff_manifest.py rtl/ulc_reg_file.sv
	python3 scripts/handoff_manifest.py --root $(HANDOFF_DIR) --out $@ --release $(HANDOFF_RELEASE) \
	    --product $(HANDOFF_PRODUCT) --lanes $(LANES) --id-source rtl/ulc_reg_file.sv \
	    $(foreach grade,$(HANDOFF_GRADES),--grade $(grade)) \
	    $(foreach level,$(HANDOFF_LEVELS),--source "$(level): $(HANDOFF_SOURCE_$(level)) ($(HANDOFF_BUILD_$(level)))") \
	    $(foreach level,$(HANDOFF_LEVELS),--views $(level)=$(HANDOFF_DIR)/$(level)/logs/views.rpt) \
	    $(HANDOFF_FILES)

.PHONY: handoff
handoff: check-handoff-sdc-bad check-handoff-views-bad check-handoff-grades-bad $(HANDOFF_DIR)/manifest.txt

# ----------------------------------------------------------------------------
# Bad case of the constraint check
# ----------------------------------------------------------------------------
HANDOFF_BAD_MISSES = "source reads another file" "include reads another file" "inside brackets" \
                     "variable substitution" "case analysis of scan_en"

.PHONY: check-handoff-sdc-bad
check-handoff-sdc-bad:
	@mkdir -p $(HANDOFF_DIR)/logs
	@if $(CHECK_HANDOFF_SDC) --clock clk --case scan_en=0 tests/cases/handoff_sdc_bad.sdc \
	    > $(HANDOFF_DIR)/logs/check_sdc_bad.log 2>&1; then \
	    echo "check-handoff-sdc-bad: the bad case passed"; exit 1; fi
	@for miss in $(HANDOFF_BAD_MISSES); do \
	    grep -qF -- "$$miss" $(HANDOFF_DIR)/logs/check_sdc_bad.log || \
	    { echo "check-handoff-sdc-bad: no miss for '$$miss'"; exit 1; }; done
	@echo "check-handoff-sdc-bad: refused, with every expected miss"

# ----------------------------------------------------------------------------
# Bad cases of the view check
# ----------------------------------------------------------------------------
# A small layout with views of another outline, pin list and area, and a
# missing view, at either product.  L4's library with the five-lane
# partition's abstract and slow timing view in it must be refused as well,
# since both products hand off a cell named ulc_row.
HANDOFF_VIEWS_BAD = tests/cases/handoff_views_bad
HANDOFF_FOREIGN_4 = build/ulc_row/views
HANDOFF_FOREIGN   = $(HANDOFF_FOREIGN_$(LANES))
HANDOFF_MIXED     = $(HANDOFF_DIR)/bad/ulc_row

expect_view_misses = for miss in $(2); do grep -qF -- "$$miss" $(HANDOFF_DIR)/logs/check_views_bad.log || \
                         { echo "check-handoff-views-bad: $(1) without '$$miss'"; exit 1; }; done

.PHONY: check-handoff-views-bad
check-handoff-views-bad:
	@mkdir -p $(HANDOFF_DIR)/logs
	@if $(CHECK_HANDOFF_VIEWS) --level handoff_bad --def $(HANDOFF_VIEWS_BAD).def $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    $(addprefix $(HANDOFF_VIEWS_BAD),.lef .lib .v .spef) > $(HANDOFF_DIR)/logs/check_views_bad.log 2>&1; then \
	    echo "check-handoff-views-bad: the small case passed"; exit 1; fi
	@$(call expect_view_misses,the small case,"handoff_views_bad.lef: outline 12.000 x 5.000 um" \
	    "handoff_views_bad.lef: 5 signal pins" "handoff_views_bad.lib: cell area 0.500 um2" \
	    "handoff_views_bad.v: pin dout[2] is no pin of the layout" "handoff_views_bad.spef: 3 signal pins")
	@if $(CHECK_HANDOFF_VIEWS) --level handoff_bad --def $(HANDOFF_VIEWS_BAD).def $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    $(HANDOFF_VIEWS_BAD)_missing.lef > $(HANDOFF_DIR)/logs/check_views_bad.log 2>&1; then \
	    echo "check-handoff-views-bad: a missing view passed"; exit 1; fi
	@$(call expect_view_misses,a missing view,"no file $(HANDOFF_VIEWS_BAD)_missing.lef")
ifneq ($(HANDOFF_FOREIGN),)
	@rm -rf $(HANDOFF_MIXED) && mkdir -p $(HANDOFF_MIXED)
	@for view in $(call handoff_copies,ulc_row); do \
	    test -f $(ulc_row_BUILD)/views/$$view || { echo "check-handoff-views-bad: no file $(ulc_row_BUILD)/views/$$view"; exit 1; }; \
	    ln -s $(CURDIR)/$(ulc_row_BUILD)/views/$$view $(HANDOFF_MIXED)/$$view; done
	@for view in ulc_row.lef ulc_row_slow.lib; do ln -sf $(CURDIR)/$(HANDOFF_FOREIGN)/$$view $(HANDOFF_MIXED)/$$view; done
	@if $(CHECK_HANDOFF_VIEWS) --level ulc_row --def $(ulc_row_BUILD)/final.def \
	    $(foreach lib,$(SLOW_LIBS) $(ulc_row_MACRO_LIBS),--lib $(lib)) \
	    $(addprefix $(HANDOFF_MIXED)/,$(call handoff_copies,ulc_row)) > $(HANDOFF_DIR)/logs/check_views_bad.log 2>&1; then \
	    echo "check-handoff-views-bad: the library with a five-lane view passed"; exit 1; fi
	@$(call expect_view_misses,the library with a five-lane view,"ulc_row.lef: outline" "ulc_row_slow.lib: cell area")
	@! grep -qE "^miss: .*ulc_row(\.gds|\.v|\.spef|_typical\.lib|_fast\.lib):" $(HANDOFF_DIR)/logs/check_views_bad.log \
	    || { echo "check-handoff-views-bad: a view of the product's own was refused"; exit 1; }
endif
	@echo "check-handoff-views-bad: refused, with every expected miss"

# An L4 library holding 1.1 GHz constraints, and a five-lane library without
# them, must each be refused by the manifest.
HANDOFF_GRADES_BAD = tests/cases/handoff_grades
handoff_grades_run = python3 scripts/handoff_manifest.py --root $(HANDOFF_GRADES_BAD) --out $(HANDOFF_DIR)/logs/grades_bad.txt \
                     --release bad --product $(1) --lanes $(2) --id-source rtl/ulc_reg_file.sv $(3) \
                     > $(HANDOFF_DIR)/logs/check_grades_bad.log 2>&1

.PHONY: check-handoff-grades-bad
check-handoff-grades-bad:
	@mkdir -p $(HANDOFF_DIR)/logs
	@if $(call handoff_grades_run,L4,4,--grade 1.0 ulc_row/ulc_row_func.sdc ulc_row/ulc_row_func_1100.sdc); then \
	    echo "check-handoff-grades-bad: an L4 library at 1.1 GHz passed"; exit 1; fi
	@grep -qF "ulc_row/ulc_row_func_1100.sdc sets clk to 1.10 GHz, not a grade of the L4 product" \
	    $(HANDOFF_DIR)/logs/check_grades_bad.log || { cat $(HANDOFF_DIR)/logs/check_grades_bad.log; exit 1; }
	@if $(call handoff_grades_run,five-lane,5,--grade 1.0 --grade 1.1 ulc_row/ulc_row_func.sdc); then \
	    echo "check-handoff-grades-bad: a five-lane library without 1.1 GHz passed"; exit 1; fi
	@grep -qF "no func constraints at the 1.1 GHz grade" \
	    $(HANDOFF_DIR)/logs/check_grades_bad.log || { cat $(HANDOFF_DIR)/logs/check_grades_bad.log; exit 1; }
	@echo "check-handoff-grades-bad: refused, with every expected miss"
