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

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------
# Where a run's static drop lies: make drop-map-ulc_l4 LANES=4.  Reads the
# instance voltages that the sign-off command's drop analysis leaves in the
# run's ir/ folder, and the level's final DEF for the blocks' outlines.  The
# analysis runs at the kit's nominal 0.7 V.  DROP_WINDOW gives a window
# (x0 y0 x1 y1 in um) whose worst drop on each rail row is listed.
DROP_MAP    = $(PYTHON) scripts/drop_map.py
DROP_VOLTS  = 0.7
DROP_LEFS   = $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef $(ulc_PARTITION).lef
DROP_WINDOW ?=
DROP_CASES  = $(POWER_DIR)/drop_bad

drop-map-%:
	@mkdir -p $(POWER_DIR)
	$(DROP_MAP) --ir build/signoff/$*/ir --def $$(sed -n 's/^def *= *"\(.*\)"/\1/p' signoff/$*.toml) \
	    $(addprefix --lef ,$(DROP_LEFS)) --volts $(DROP_VOLTS) $(if $(DROP_WINDOW),--window $(DROP_WINDOW)) \
	    --png $(POWER_DIR)/$*_drop.png --report $(POWER_DIR)/$*_drop.txt

# Bad cases: small tables that pass, then a line that cannot be read, a
# wrong header, a missing table and an empty one, which must each fail.
.PHONY: drop-map-bad
drop-map-bad: BUILD_CHECKS = $(DROP_CASES)
drop-map-bad:
	@rm -rf $(DROP_CASES) && mkdir -p $(DROP_CASES)/good
	@printf 'VERSION 5.8 ;\nDESIGN stand_in ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 4000 2000 ) ;\nEND DESIGN\n' \
	    > $(DROP_CASES)/stand_in.def
	@for net in VDD VSS; do \
	    printf 'Instance,Terminal,Layer,X location,Y location,Voltage\n' > $(DROP_CASES)/good/$$net.voltage.csv; \
	    for x in 0.5 1.5 2.5 3.5; do \
	        if [ $$net = VDD ]; then v=0.699; else v=0.001; fi; \
	        printf 'u_%s,%s,M1,%s,1.0000,%s\n' $$x $$net $$x $$v >> $(DROP_CASES)/good/$$net.voltage.csv; done; done
	@$(call drop_case,good) > $(DROP_CASES)/good.log 2>&1 \
	    || { cat $(DROP_CASES)/good.log; echo "drop map good case: refused"; exit 1; }
	@grep -qF "VSS: worst drop 1.000 mV" $(DROP_CASES)/good.log || { cat $(DROP_CASES)/good.log; echo "drop map good case: wrong worst drop"; exit 1; }
	@echo "drop map good case: passed"
	@cp -r $(DROP_CASES)/good $(DROP_CASES)/unreadable && sed -i '3s/1.0000/one/' $(DROP_CASES)/unreadable/VSS.voltage.csv
	@$(call expect_failure,drop map unreadable line,$(call drop_case,unreadable),VSS.voltage.csv:3: unreadable line)
	@cp -r $(DROP_CASES)/good $(DROP_CASES)/header && sed -i '1s/Voltage/Volts/' $(DROP_CASES)/header/VDD.voltage.csv
	@$(call expect_failure,drop map wrong header,$(call drop_case,header),VDD.voltage.csv: header is)
	@cp -r $(DROP_CASES)/good $(DROP_CASES)/missing && rm $(DROP_CASES)/missing/VSS.voltage.csv
	@$(call expect_failure,drop map missing table,$(call drop_case,missing),VSS.voltage.csv: No such file)
	@cp -r $(DROP_CASES)/good $(DROP_CASES)/empty && sed -i '2,$$d' $(DROP_CASES)/empty/VDD.voltage.csv
	@$(call expect_failure,drop map empty table,$(call drop_case,empty),VDD.voltage.csv: no supply pin)

# $(call drop_case,folder) on the bad cases' tables
drop_case = $(DROP_MAP) --ir $(DROP_CASES)/$(1) --def $(DROP_CASES)/stand_in.def --volts 0.7 \
            --png $(DROP_CASES)/$(1).png --report $(DROP_CASES)/$(1).txt
