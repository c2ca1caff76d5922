# ============================================================================
# releases.mk : rebuild of releases 1.0 to 1.3 against their sums
# ============================================================================

# The tree of release 1.3 builds all six released layouts in one chain, in a
# build folder of its own.  Outputs stay under build/releases.
RELEASES_COMMIT  = 91106c9beac340bb6eeef334ffe0325e39fd723b
RELEASES_DIR     = build/releases
RELEASES_TREE    = $(RELEASES_DIR)/tree
RELEASES_BUILD   = $(RELEASES_DIR)/build
RELEASES_LIST    = releases.sha256
RELEASES_REPORT  = $(RELEASES_DIR)/sums.rpt
RELEASES_LAYOUTS = ulc_row ulc ulc_symsat ulc_row_spare ulc_spare ulc_fullrange

# Placement and routing split their work by thread, so a layout repeats
# exactly only at the thread count of its release, which was 6.
RELEASES_THREADS = 6
RELEASES_LANES   = 5

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# $(call RELEASES_COMPARE,expected list,build folder,report)
# Each list line is "sum  layout  release".  A line that cannot be read, a
# layout listed twice or not at all, a missing DEF and a sum that differs
# each fail.
RELEASES_ROW = printf '%-14s %-8s %-64s %-64s %s\n'

RELEASES_COMPARE = ( \
    set -f; list=$(1); build=$(2); report=$(3); status=0; \
    mkdir -p $$(dirname $$report); rm -f $$report $$report.valid $$report.notes; \
    if [ ! -f "$$list" ]; then echo "old releases: no expected list $$list"; exit 1; fi; \
    : > $$report.valid; : > $$report.notes; \
    line_number=0; \
    while IFS= read -r line || [ -n "$$line" ]; do \
        line_number=$$((line_number + 1)); \
        case $$line in ''|'\#'*) continue;; esac; \
        set -- $$line; readable=1; \
        [ $$\# -eq 3 ] && [ $${\#1} -eq 64 ] || readable=0; \
        case $$1 in *[!0-9a-f]*) readable=0;; esac; \
        case $$3 in [0-9]*.[0-9]*) ;; *) readable=0;; esac; \
        case $$3 in *[!0-9.]*) readable=0;; esac; \
        if [ $$readable -eq 0 ]; then \
            echo "$$list:$$line_number: cannot read line '$$line'"; status=1; \
        elif ! echo " $(RELEASES_LAYOUTS) " | grep -qF " $$2 "; then \
            echo "$$list:$$line_number: $$2 is no released layout"; status=1; \
        else echo "$$1 $$2 $$3" >> $$report.valid; fi; \
    done < $$list >> $$report.notes; \
    $(RELEASES_ROW) layout release expected rebuilt result > $$report; \
    for name in $(RELEASES_LAYOUTS); do \
        count=0; expected=unlisted; release=-; \
        while read -r sum layout listed_release; do \
            if [ "$$layout" = "$$name" ]; then count=$$((count + 1)); expected=$$sum; release=$$listed_release; fi; \
        done < $$report.valid; \
        def=$$build/$$name/final.def; \
        if [ -f $$def ]; then rebuilt=$$(sha256sum < $$def); rebuilt=$${rebuilt%% *}; \
        else rebuilt=missing; echo "$$name: no final DEF at $$def" >> $$report.notes; fi; \
        if [ $$count -eq 0 ]; then echo "$$name is not listed in $$list" >> $$report.notes; \
        elif [ $$count -gt 1 ]; then echo "$$name is listed $$count times in $$list" >> $$report.notes; \
        elif [ $$rebuilt != missing ] && [ "$$rebuilt" != "$$expected" ]; then \
            echo "$$name: rebuilt sum differs from release $$release" >> $$report.notes; fi; \
        if [ $$count -eq 1 ] && [ "$$rebuilt" = "$$expected" ]; then result=same; else result=DIFFERS; status=1; fi; \
        $(RELEASES_ROW) $$name $$release $$expected $$rebuilt $$result >> $$report; \
    done; \
    if [ -s $$report.notes ]; then echo >> $$report; cat $$report.notes >> $$report; fi; \
    rm -f $$report.valid $$report.notes; \
    if [ $$status -eq 0 ]; then echo "old releases: every final DEF has its released sum" >> $$report; \
    else echo "old releases: DIFFERS from $$list" >> $$report; fi; \
    cat $$report; exit $$status )

# ----------------------------------------------------------------------------
# Rebuild
# ----------------------------------------------------------------------------
# The release tree and its build folder are made afresh, so that every stage
# runs.  A failed chain still gets its comparison, and fails after it.
# LANES is passed as well, since a LANES from the caller's command line would
# build the variants into other folders.
.PHONY: old-releases
old-releases:
	@echo "old releases: tree of $(RELEASES_COMMIT) in $(RELEASES_TREE)"
	@rm -rf $(RELEASES_TREE) $(RELEASES_BUILD) $(RELEASES_DIR)/tree.tar $(RELEASES_DIR)/chain.failed $(RELEASES_REPORT)
	@mkdir -p $(RELEASES_TREE) $(RELEASES_BUILD)
	@git archive --format=tar -o $(RELEASES_DIR)/tree.tar $(RELEASES_COMMIT)
	@tar -xf $(RELEASES_DIR)/tree.tar -C $(RELEASES_TREE)
	@rm -f $(RELEASES_DIR)/tree.tar
	@ln -s ../build $(RELEASES_TREE)/build
	@echo "old releases: $(RELEASES_LAYOUTS), THREADS $(RELEASES_THREADS)"
	@$(MAKE) --no-print-directory -C $(RELEASES_TREE) $(addprefix finish-,$(RELEASES_LAYOUTS)) \
	    THREADS=$(RELEASES_THREADS) LANES=$(RELEASES_LANES) || touch $(RELEASES_DIR)/chain.failed
	@status=0; \
	if [ -e $(RELEASES_DIR)/chain.failed ]; then echo "old releases: the chain failed"; status=1; fi; \
	$(call RELEASES_COMPARE,$(RELEASES_LIST),$(RELEASES_BUILD),$(RELEASES_REPORT)) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# The comparison alone, on small generated DEFs: first against their own
# sums, which must pass, then against the wrong list with one DEF removed,
# an empty list and a missing one, which must each fail.
RELEASES_CASE     = $(RELEASES_DIR)/bad
RELEASES_BAD_LIST = tests/cases/releases_bad.sha256
RELEASES_BAD_MISSES = "ulc: rebuilt sum differs from release 1.0" \
                      "ulc_symsat: no final DEF at" \
                      "ulc_row_spare is listed 2 times" \
                      "releases_bad.sha256:20: cannot read line" \
                      "releases_bad.sha256:23: ulc_extra is no released layout" \
                      "ulc_spare is not listed" \
                      "ulc_fullrange is not listed"

# $(call RELEASES_EXPECT_FAILURE,label,list,message)
RELEASES_EXPECT_FAILURE = \
    if $(call RELEASES_COMPARE,$(2),$(RELEASES_CASE)/build,$(RELEASES_CASE)/$(1).rpt) > $(RELEASES_CASE)/$(1).log 2>&1; then \
        echo "old-releases-bad: the $(1) case passed"; exit 1; fi; \
    grep -qF -- "$(3)" $(RELEASES_CASE)/$(1).log \
        || { tail -20 $(RELEASES_CASE)/$(1).log; echo "old-releases-bad: the $(1) case failed without '$(3)'"; exit 1; }; \
    echo "old-releases-bad: the $(1) case refused as expected"

.PHONY: old-releases-bad
old-releases-bad:
	@rm -rf $(RELEASES_CASE)
	@for name in $(RELEASES_LAYOUTS); do \
	    mkdir -p $(RELEASES_CASE)/build/$$name; \
	    printf 'VERSION 5.8 ;\nDESIGN %s ;\nEND DESIGN\n' $$name > $(RELEASES_CASE)/build/$$name/final.def; done

	@for name in $(RELEASES_LAYOUTS); do \
	    sum=$$(sha256sum < $(RELEASES_CASE)/build/$$name/final.def); echo "$${sum%% *}  $$name  1.0"; \
	done > $(RELEASES_CASE)/good.sha256
	@$(call RELEASES_COMPARE,$(RELEASES_CASE)/good.sha256,$(RELEASES_CASE)/build,$(RELEASES_CASE)/good.rpt) \
	    > $(RELEASES_CASE)/good.log 2>&1 \
	    || { cat $(RELEASES_CASE)/good.log; echo "old-releases-bad: the good case failed"; exit 1; }
	@echo "old-releases-bad: the good case passed"

	@rm -f $(RELEASES_CASE)/build/ulc_symsat/final.def
	@$(call RELEASES_EXPECT_FAILURE,wrong,$(RELEASES_BAD_LIST),old releases: DIFFERS from)
	@grep -qE '^ulc_row +1\.0 +[0-9a-f]{64} +[0-9a-f]{64} +same$$' $(RELEASES_CASE)/wrong.rpt \
	    || { echo "old-releases-bad: the right ulc_row line is not 'same'"; exit 1; }
	@for miss in $(RELEASES_BAD_MISSES); do \
	    grep -qF -- "$$miss" $(RELEASES_CASE)/wrong.log \
	        || { echo "old-releases-bad: no miss for '$$miss'"; exit 1; }; done
	@: > $(RELEASES_CASE)/empty.sha256
	@$(call RELEASES_EXPECT_FAILURE,empty,$(RELEASES_CASE)/empty.sha256,ulc_row is not listed)
	@$(call RELEASES_EXPECT_FAILURE,missing,tests/cases/missing.sha256,no expected list)
	@echo "old-releases-bad: refused, with every expected miss"
