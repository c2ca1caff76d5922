# ============================================================================
# formal.mk : proofs that mutant survivors change no output
# ============================================================================

FORMAL_BUILD     ?= build/formal
FORMAL_PROOFS_5   = collector_reset lane_issue
FORMAL_PROOFS_L4  = lane_issue_l4 lane_reset_l4 pipe_gate_l4 write_gate_l4
FORMAL_PROOFS     = $(FORMAL_PROOFS_5) $(FORMAL_PROOFS_L4)
PYTHON           ?= python3
SBY              ?= sby

# ----------------------------------------------------------------------------
# One proof case in its own folder: $(call formal_case,proof,case)
# ----------------------------------------------------------------------------
# The mutant is made from the current RTL at every run, and the run fails if
# the line to change is gone. sby gives PASS only for a finished proof, so a
# time-out or an unknown result fails the target.
formal_dir  = $(FORMAL_BUILD)/$(1)/$(2)
formal_case = rm -rf $(call formal_dir,$(1),$(2)) && mkdir -p $(call formal_dir,$(1),$(2)) && \
              $(PYTHON) formal/mutate.py $(1) $(2) $(call formal_dir,$(1),$(2))/mutant.sv && \
              sed 's\#@ROOT@\#$(CURDIR)\#g' formal/$(1).sby > $(call formal_dir,$(1),$(2))/$(1).sby && \
              (cd $(call formal_dir,$(1),$(2)) && $(SBY) -f $(1).sby $(2) > sby.log 2>&1)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: formal formal-bad formal-l4 formal-l4-bad
.PHONY: $(addprefix formal-,$(FORMAL_PROOFS)) $(addsuffix -bad,$(addprefix formal-,$(FORMAL_PROOFS)))

formal: $(addprefix formal-,$(FORMAL_PROOFS))

formal-bad: $(addsuffix -bad,$(addprefix formal-,$(FORMAL_PROOFS)))

# The proofs of L4 alone, whose harnesses build the RTL at ULC_LANES=4
formal-l4: $(addprefix formal-,$(FORMAL_PROOFS_L4))

formal-l4-bad: $(addsuffix -bad,$(addprefix formal-,$(FORMAL_PROOFS_L4)))

$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	@$(call formal_case,$*,proof) || { tail -20 $(call formal_dir,$*,proof)/sby.log; echo "formal-$*: not proved"; exit 1; }
	@grep -F "DONE (PASS" $(call formal_dir,$*,proof)/sby.log
	@echo "formal-$*: proved"

# The bad case changes the same logic so that it shows, and must end in a
# counterexample, not in an error or a time-out.
$(addsuffix -bad,$(addprefix formal-,$(FORMAL_PROOFS))): formal-%-bad:
	@if $(call formal_case,$*,bad); then echo "formal-$*-bad: the bad case was proved"; exit 1; fi
	@grep -F "DONE (FAIL" $(call formal_dir,$*,bad)/sby.log \
	    || { tail -20 $(call formal_dir,$*,bad)/sby.log; echo "formal-$*-bad: failed without a counterexample"; exit 1; }
	@echo "formal-$*-bad: refused as expected"
