# ============================================================================
# releases.mk : rebuild of releases 1.0 to 4.0 against their sums
# ============================================================================

# Each release tree builds its layouts in a build folder of its own, under
# build/releases.  A layout is named by its release and name, since 1.0 and
# 2.0 both have a ulc_row and a ulc.
RELEASES_DIR     = build/releases
RELEASES_LIST    = releases.sha256
RELEASES_REPORT  = $(RELEASES_DIR)/sums.rpt
RELEASES_SUMS    = python3 scripts/release_sums.py

# Release 1.3 tree: the layouts of releases 1.0 to 1.3 in one chain
RELEASES_1.3_COMMIT  = 91106c9beac340bb6eeef334ffe0325e39fd723b
RELEASES_1.3_TREE    = $(RELEASES_DIR)/tree
RELEASES_1.3_BUILD   = $(RELEASES_DIR)/build
RELEASES_1.3_LAYOUTS = 1.0/ulc_row 1.0/ulc 1.1/ulc_symsat 1.2/ulc_row_spare 1.2/ulc_spare 1.3/ulc_fullrange

# Release 2.0 tree
RELEASES_2.0_COMMIT  = 31532d67dcb18442e2cb65dc3fac408038ffc55d
RELEASES_2.0_TREE    = $(RELEASES_DIR)/tree-2.0
RELEASES_2.0_BUILD   = $(RELEASES_DIR)/build-2.0
RELEASES_2.0_LAYOUTS = 2.0/ulc_row 2.0/ulc

# Release 4.0 tree: the tops that release 4.1 replaced, the five-lane one of
# releases 3.0 and 4.0 and L4's of release 4.0.  Its partitions are still
# released, and make signoff compares them.  The tree builds each product
# by its LANES.
RELEASES_4.0_COMMIT  = a230338920f7c9567dde22e4ee8bfbee32f13c66
RELEASES_4.0_TREE    = $(RELEASES_DIR)/tree-4.0
RELEASES_4.0_BUILD   = $(RELEASES_DIR)/build-4.0
RELEASES_4.0_LAYOUTS = 3.0/ulc 4.0/ulc_l4
RELEASES_4.0_LANES   = 5 4
RELEASES_4.0_TARGETS = finish-ulc

RELEASES_TREES       = 1.3 2.0 4.0

# Placement and routing split their work by thread, so a layout repeats
# exactly only at the thread count of its release, which was 6 for each.
# A tree builds its layouts' finish targets at LANES 5 unless it names its
# own lane counts and targets.
RELEASES_THREADS = 6
RELEASES_LANES   = 5
releases_lanes   = $(or $(RELEASES_$(1)_LANES),$(RELEASES_LANES))
releases_targets = $(or $(RELEASES_$(1)_TARGETS),$(addprefix finish-,$(notdir $(RELEASES_$(1)_LAYOUTS))))

# ----------------------------------------------------------------------------
# Rebuild
# ----------------------------------------------------------------------------
# Every tree and build folder is made afresh, so that every stage runs.  A
# failed chain still gets its comparison, and fails after it.  LANES is
# passed as well, since a LANES from the caller's command line would build
# the variants into other folders.
RELEASES_CHAINS = $(addprefix old-releases-tree-,$(RELEASES_TREES))
RELEASES_BUILDS = $(foreach tree,$(RELEASES_TREES),--build $(RELEASES_$(tree)_BUILD) $(RELEASES_$(tree)_LAYOUTS))

.PHONY: old-releases $(RELEASES_CHAINS)
$(RELEASES_CHAINS): old-releases-tree-%:
	@echo "old releases: tree of $(RELEASES_$*_COMMIT) in $(RELEASES_$*_TREE)"
	@rm -rf $(RELEASES_$*_TREE) $(RELEASES_$*_BUILD) $(RELEASES_DIR)/chain-$*.failed
	@mkdir -p $(RELEASES_$*_TREE) $(RELEASES_$*_BUILD)
	@git archive --format=tar $(RELEASES_$*_COMMIT) | tar -xf - -C $(RELEASES_$*_TREE)
	@ln -s ../$(notdir $(RELEASES_$*_BUILD)) $(RELEASES_$*_TREE)/build
	@echo "old releases: $(RELEASES_$*_LAYOUTS), THREADS $(RELEASES_THREADS)"
	@start=$$SECONDS; \
	for lanes in $(call releases_lanes,$*); do \
	    $(MAKE) --no-print-directory -C $(RELEASES_$*_TREE) $(call releases_targets,$*) \
	        THREADS=$(RELEASES_THREADS) LANES=$$lanes || touch $(RELEASES_DIR)/chain-$*.failed; done; \
	echo "old releases: tree $* took $$((SECONDS - start)) s"

old-releases: $(RELEASES_CHAINS)
	@status=0; \
	for tree in $(RELEASES_TREES); do \
	    if [ -e $(RELEASES_DIR)/chain-$$tree.failed ]; then echo "old releases: the chain of tree $$tree failed"; status=1; fi; \
	done; \
	$(RELEASES_SUMS) --list $(RELEASES_LIST) $(RELEASES_BUILDS) --report $(RELEASES_REPORT) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# The comparison alone, on small generated DEFs that differ by release:
# first against their own sums, which must pass, then against the wrong list
# with one DEF removed, an empty list, a missing one and a folder in place of
# one, which must each fail.
RELEASES_CASE        = $(RELEASES_DIR)/bad
RELEASES_BAD_LIST    = tests/cases/releases_bad.sha256
RELEASES_CASE_BUILDS = $(foreach tree,$(RELEASES_TREES),--build $(RELEASES_CASE)/build-$(tree) $(RELEASES_$(tree)_LAYOUTS))
RELEASES_BAD_MISSES  = "ulc 1.0: rebuilt sum differs from the released one" \
                       "ulc 2.0: rebuilt sum differs from the released one" \
                       "ulc_symsat 1.1: no final DEF at" \
                       "ulc_row_spare 1.2 is listed 2 times" \
                       "releases_bad.sha256:24: cannot read line" \
                       "releases_bad.sha256:27: ulc_extra 1.3 is no released layout" \
                       "releases_bad.sha256:30: ulc_symsat 2.0 is no released layout" \
                       "ulc_spare 1.2 is not listed" \
                       "ulc_fullrange 1.3 is not listed"

# $(call RELEASES_STAND_INS,tree release): writes the tree's stand-in DEFs and
# prints their list lines
RELEASES_STAND_INS = \
    for layout in $(RELEASES_$(1)_LAYOUTS); do \
        release=$${layout%/*}; name=$${layout\#*/}; folder=$(RELEASES_CASE)/build-$(1)/$$name; \
        mkdir -p $$folder; \
        printf 'VERSION 5.8 ;\n\# release %s\nDESIGN %s ;\nEND DESIGN\n' $$release $$name > $$folder/final.def; \
        sum=$$(sha256sum < $$folder/final.def); echo "$${sum%% *}  $$name  $$release"; \
    done;

# $(call RELEASES_EXPECT_FAILURE,label,list,message)
RELEASES_EXPECT_FAILURE = \
    if $(RELEASES_SUMS) --list $(2) $(RELEASES_CASE_BUILDS) --report $(RELEASES_CASE)/$(1).rpt \
        > $(RELEASES_CASE)/$(1).log 2>&1; then \
        echo "old-releases-bad: the $(1) case passed"; exit 1; fi; \
    grep -qF -- "$(3)" $(RELEASES_CASE)/$(1).log \
        || { tail -20 $(RELEASES_CASE)/$(1).log; echo "old-releases-bad: the $(1) case failed without '$(3)'"; exit 1; }; \
    echo "old-releases-bad: the $(1) case refused as expected"

.PHONY: old-releases-bad
old-releases-bad:
	@rm -rf $(RELEASES_CASE)
	@mkdir -p $(RELEASES_CASE)
	@{ $(foreach tree,$(RELEASES_TREES),$(call RELEASES_STAND_INS,$(tree))) } > $(RELEASES_CASE)/good.sha256
	@$(RELEASES_SUMS) --list $(RELEASES_CASE)/good.sha256 $(RELEASES_CASE_BUILDS) --report $(RELEASES_CASE)/good.rpt \
	    > $(RELEASES_CASE)/good.log 2>&1 \
	    || { cat $(RELEASES_CASE)/good.log; echo "old-releases-bad: the good case failed"; exit 1; }
	@echo "old-releases-bad: the good case passed"

	@rm -f $(RELEASES_CASE)/build-1.3/ulc_symsat/final.def
	@$(call RELEASES_EXPECT_FAILURE,wrong,$(RELEASES_BAD_LIST),old releases: DIFFERS from)
	@for release in 1.0 2.0; do \
	    grep -qE "^ulc_row +$$release +[0-9a-f]{64} +[0-9a-f]{64} +same$$" $(RELEASES_CASE)/wrong.rpt \
	        || { echo "old-releases-bad: the right ulc_row $$release line is not 'same'"; exit 1; }; done
	@for miss in $(RELEASES_BAD_MISSES); do \
	    grep -qF -- "$$miss" $(RELEASES_CASE)/wrong.log \
	        || { echo "old-releases-bad: no miss for '$$miss'"; exit 1; }; done
	@: > $(RELEASES_CASE)/empty.sha256
	@$(call RELEASES_EXPECT_FAILURE,empty,$(RELEASES_CASE)/empty.sha256,ulc_row 1.0 is not listed)
	@$(call RELEASES_EXPECT_FAILURE,missing,tests/cases/missing.sha256,no expected list)
	@mkdir -p $(RELEASES_CASE)/folder.sha256
	@$(call RELEASES_EXPECT_FAILURE,folder,$(RELEASES_CASE)/folder.sha256,cannot read)
	@# A GDS, named RELEASE/NAME.gds: its own sum passes, a changed byte fails
	@mkdir -p $(RELEASES_CASE)/gds/ulc
	@printf 'stand-in GDS\n' > $(RELEASES_CASE)/gds/ulc/final.gds
	@sum=$$(sha256sum < $(RELEASES_CASE)/gds/ulc/final.gds); echo "$${sum%% *}  ulc.gds  4.0" > $(RELEASES_CASE)/gds.sha256
	@$(RELEASES_SUMS) --list $(RELEASES_CASE)/gds.sha256 --build $(RELEASES_CASE)/gds 4.0/ulc.gds \
	    --report $(RELEASES_CASE)/gds.rpt > $(RELEASES_CASE)/gds.log 2>&1 \
	    || { cat $(RELEASES_CASE)/gds.log; echo "old-releases-bad: the good GDS case failed"; exit 1; }
	@printf 'stand-in GDS, one byte more\n' > $(RELEASES_CASE)/gds/ulc/final.gds
	@if $(RELEASES_SUMS) --list $(RELEASES_CASE)/gds.sha256 --build $(RELEASES_CASE)/gds 4.0/ulc.gds \
	    --report $(RELEASES_CASE)/gds_bad.rpt > $(RELEASES_CASE)/gds_bad.log 2>&1; then \
	    echo "old-releases-bad: the changed GDS passed"; exit 1; fi
	@grep -qF "ulc.gds 4.0: rebuilt sum differs from the released one" $(RELEASES_CASE)/gds_bad.log \
	    || { cat $(RELEASES_CASE)/gds_bad.log; echo "old-releases-bad: the changed GDS failed without its miss"; exit 1; }
	@echo "old-releases-bad: refused, with every expected miss"
