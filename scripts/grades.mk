# ============================================================================
# grades.mk : constraints and descriptions of the 1.1 GHz grade
# ============================================================================

# Each grade has its own func-mode constraints and design description, which
# differ from the 1.0 GHz files only in clk's period.  They are written by
# scripts/grade.py and committed; make grades writes them again after a change
# to a base file, and grades-check fails while a committed copy is stale.
GRADE_PERIOD_NS = 0.909
GRADE_BAD       = build/grades/bad

# name of the copy, base, kind
GRADE_FILES = constraints/ulc_row_func_1100.sdc:constraints/ulc_row_func.sdc:sdc \
              constraints/ulc_func_1100.sdc:constraints/ulc_func.sdc:sdc \
              designs/ulc_row_1100.json:designs/ulc_row.json:design \
              designs/ulc_1100.json:design.json:design

GRADE_SDC_MAP = --sdc constraints/ulc_func.sdc=constraints/ulc_func_1100.sdc \
                --sdc constraints/ulc_row_func.sdc=constraints/ulc_row_func_1100.sdc

# $(call grade_write,copy:base:kind,output folder or empty)
grade_write = python3 scripts/grade.py $(word 3,$(subst :, ,$(1))) $(word 2,$(subst :, ,$(1))) \
              --period-ns $(GRADE_PERIOD_NS) $(GRADE_SDC_MAP) --out $(2)$(word 1,$(subst :, ,$(1)))

.PHONY: grades grades-check grades-bad
grades:
	@$(foreach file,$(GRADE_FILES),$(call grade_write,$(file),) &&) echo "grades: written"

grades-check:
	@rm -rf build/grades/check
	@failed=0; $(foreach file,$(GRADE_FILES),$(call grade_write,$(file),build/grades/check/) || failed=1; \
	    cmp -s build/grades/check/$(word 1,$(subst :, ,$(file))) $(word 1,$(subst :, ,$(file))) \
	    || { echo "grades-check: $(word 1,$(subst :, ,$(file))) is not as written from its base"; failed=1; };) \
	if [ $$failed -ne 0 ]; then echo "grades-check: run make grades"; exit 1; fi
	@echo "grades-check: every grade file as written from its base"

# A base with two clocks named clk, one with none, a description without a
# clk entry, and a stale copy must each be refused.
grades-bad:
	@rm -rf $(GRADE_BAD) && mkdir -p $(GRADE_BAD)/constraints $(GRADE_BAD)/designs
	@sed -n '1,12p' constraints/ulc_row_func.sdc | sed 's/ulc_row_func.sdc/two.sdc/' > $(GRADE_BAD)/two.sdc
	@grep '^create_clock' constraints/ulc_row_func.sdc >> $(GRADE_BAD)/two.sdc
	@sed '/^create_clock/d; s/ulc_row_func.sdc/none.sdc/' constraints/ulc_row_func.sdc > $(GRADE_BAD)/none.sdc
	@python3 -c "import json; d = json.load(open('designs/ulc_row.json')); d['clocks'] = []; print(json.dumps(d))" \
	    > $(GRADE_BAD)/noclock.json
	@for case in two.sdc:sdc:"2 create_clock lines" none.sdc:sdc:"0 create_clock lines" noclock.json:design:"no single clk entry"; do \
	    IFS=: read -r name kind miss <<< "$$case"; \
	    if python3 scripts/grade.py $$kind $(GRADE_BAD)/$$name --period-ns $(GRADE_PERIOD_NS) --out $(GRADE_BAD)/out_$$name \
	        > $(GRADE_BAD)/$$name.log 2>&1; then echo "grades-bad: $$name passed"; exit 1; fi; \
	    grep -qF "$$miss" $(GRADE_BAD)/$$name.log || { cat $(GRADE_BAD)/$$name.log; echo "grades-bad: $$name without '$$miss'"; exit 1; }; \
	done
	@cp -r constraints designs design.json scripts $(GRADE_BAD)/
	@sed -i "s/-setup 30 /-setup 31 /" $(GRADE_BAD)/constraints/ulc_row_func_1100.sdc
	@if $(MAKE) --no-print-directory -C $(GRADE_BAD) -f $(CURDIR)/scripts/grades.mk grades-check > $(GRADE_BAD)/stale.log 2>&1; then \
	    echo "grades-bad: a stale copy passed"; exit 1; fi
	@grep -qF "ulc_row_func_1100.sdc is not as written" $(GRADE_BAD)/stale.log || { cat $(GRADE_BAD)/stale.log; exit 1; }
	@echo "grades-bad: refused, with every expected miss"
