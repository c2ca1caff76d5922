# ============================================================================
# power.mk : power tables of sign-off runs
# ============================================================================

PYTHON      ?= python3
POWER_DIR    = build/signoff_power
POWER_TABLE  = $(PYTHON) scripts/power_table.py
POWER_CASES  = tests/cases/power_bad

# Table of one run: make power-table-ulc_row_spare.  The configuration is
# read from POWER_TREE, which may hold an older release's signoff/ when its
# configuration has left the working tree.
POWER_TREE  ?= .

power-table-%:
	@mkdir -p $(POWER_DIR)
	$(POWER_TABLE) --config $(POWER_TREE)/signoff/$*.toml --config-root $(POWER_TREE) \
	    --instances build/signoff/$*/power/instances.tsv --report build/signoff/$*/report.json \
	    --output $(POWER_DIR)/$*.rpt --tsv $(POWER_DIR)/$*.tsv

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# The base case must pass, and each case that differs from it in one input
# must fail with its message.
.PHONY: power-table-bad
power-table-bad: BUILD_CHECKS = $(POWER_DIR)/checks
power-table-bad:
	@mkdir -p $(POWER_DIR)/checks
	@$(call power_case,base.tsv,base.json) > $(POWER_DIR)/checks/base.log \
	    || { cat $(POWER_DIR)/checks/base.log; echo "power base case: refused"; exit 1; }
	@$(call expect_failure,power truncated row,$(call power_case,truncated.tsv,base.json),line 8: cannot parse line)
	@$(call expect_failure,power missing column,$(call power_case,column.tsv,base.json),no column 'leakage_w')
	@$(call expect_failure,power unknown cell,$(call power_case,cell.tsv,base.json),unknown cell kind DFFRX1)
	@$(call expect_failure,power mismatch,$(call power_case,base.tsv,mismatch.json),differs from power_mw 7.131 mW)
	@$(call expect_failure,power no figure,$(call power_case,base.tsv,nopower.json),has no power figure)
	@$(call expect_failure,power missing file,$(call power_case,missing.tsv,base.json),no file $(POWER_CASES)_missing.tsv)

# $(call power_case,instances,report) on the fixtures of the bad cases
power_case = $(POWER_TABLE) --config $(POWER_CASES)_config.toml \
             --instances $(POWER_CASES)_$(1) --report $(POWER_CASES)_$(2)
