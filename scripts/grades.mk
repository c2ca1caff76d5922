# ============================================================================
# grades.mk : constraints and descriptions of the 1.1 GHz grade and of L4
# ============================================================================

# Each grade has its own func-mode constraints and design description, which
# differ from the 1.0 GHz files only in clk's period.  The four-lane product
# L4 has its own descriptions, which differ from the 1.0 GHz ones only in the
# define ULC_LANES=4, for the design and the bench.  They are written by
# scripts/grade.py and committed; make grades writes them again after a change
# to a base file, and grades-check fails while a committed copy is stale.
GRADE_PERIOD_NS = 0.909
GRADE_BAD       = build/grades/bad

# name of the copy, base, kind, period in ns, lanes (- for the base's)
GRADE_FILES = constraints/ulc_row_func_1100.sdc:constraints/ulc_row_func.sdc:sdc:$(GRADE_PERIOD_NS):- \
              constraints/ulc_func_1100.sdc:constraints/ulc_func.sdc:sdc:$(GRADE_PERIOD_NS):- \
              designs/ulc_row_1100.json:designs/ulc_row.json:design:$(GRADE_PERIOD_NS):- \
              designs/ulc_1100.json:design.json:design:$(GRADE_PERIOD_NS):- \
              designs/ulc_row_l4.json:designs/ulc_row.json:design:1.0:4 \
              designs/ulc_l4.json:design.json:design:1.0:4

GRADE_SDC_MAP = --sdc constraints/ulc_func.sdc=constraints/ulc_func_1100.sdc \
                --sdc constraints/ulc_row_func.sdc=constraints/ulc_row_func_1100.sdc

# $(call grade_write,copy:base:kind:period:lanes,output folder or empty)
grade_write = python3 scripts/grade.py $(word 3,$(subst :, ,$(1))) $(word 2,$(subst :, ,$(1))) \
              --period-ns $(word 4,$(subst :, ,$(1))) \
              $(if $(filter -,$(word 5,$(subst :, ,$(1)))),$(GRADE_SDC_MAP),--lanes $(word 5,$(subst :, ,$(1)))) \
              --out $(2)$(word 1,$(subst :, ,$(1)))

# L4's top-level pins: release 1.3's list on L4's die (316.44 x 158.22 um),
# north and south pins by two M5 strap pitches, west and east pins by the
# downlink channel's move, on the M4 and M6 track pitches
L4_PINS       = constraints/ulc_l4_pins.txt
L4_PINS_SHIFT = --shift-x -9.6 --shift-y -4.8
l4_pins_write = python3 scripts/pin_list.py --list constraints/ulc_pins.txt --die 335.88 167.94 \
                --new-die 316.44 158.22 $(1) --out $(2) > /dev/null

.PHONY: grades grades-check grades-bad
grades:
	@$(foreach file,$(GRADE_FILES),$(call grade_write,$(file),) &&) echo "grades: written"
	@$(call l4_pins_write,$(L4_PINS_SHIFT),$(L4_PINS)) && echo "grades: $(L4_PINS) written"

grades-check:
	@rm -rf build/grades/check
	@failed=0; $(foreach file,$(GRADE_FILES),$(call grade_write,$(file),build/grades/check/) || failed=1; \
	    cmp -s build/grades/check/$(word 1,$(subst :, ,$(file))) $(word 1,$(subst :, ,$(file))) \
	    || { echo "grades-check: $(word 1,$(subst :, ,$(file))) is not as written from its base"; failed=1; };) \
	mkdir -p build/grades/check/constraints; \
	$(call l4_pins_write,$(L4_PINS_SHIFT),build/grades/check/$(L4_PINS)) || failed=1; \
	cmp -s build/grades/check/$(L4_PINS) $(L4_PINS) || { echo "grades-check: $(L4_PINS) is not as written"; failed=1; }; \
	if [ $$failed -ne 0 ]; then echo "grades-check: run make grades"; exit 1; fi
	@echo "grades-check: every grade and L4 file as written from its base"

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
	@if $(call l4_pins_write,--shift-x -9.62 --shift-y -4.8,$(GRADE_BAD)/pins_off_track.txt) 2> $(GRADE_BAD)/pins.log; then \
	    echo "grades-bad: pins shifted off the tracks passed"; exit 1; fi
	@grep -qF "is no whole number of 0.048 um track pitches" $(GRADE_BAD)/pins.log || { cat $(GRADE_BAD)/pins.log; exit 1; }
	@echo "grades-bad: refused, with every expected miss"
