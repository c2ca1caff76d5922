# ============================================================================
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# ============================================================================

# Synthesis
SYNTH_TOOL     = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH          = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route (takes OpenROAD's Tcl); $(call PNR_RUN,log,script)
PNR_TOOL       = laypnr
PNR            = $(PNR_TOOL) -exit -no_init -no_splash
PNR_RUN        = $(PNR) -threads $(THREADS) -log $(1) $(2)

# Simulation
SIM_TOOL       = poppy
SIM            = $(SIM_TOOL) sim

# Equivalence
EQUIV_TOOL     = eqcheck
EQUIV          = $(EQUIV_TOOL) --config

# Versions, for the run records
TOOL_VERSIONS  = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Hooks of the layout tool's own commands, sourced by the flow's stages
PNR_HOOKS      = tools/hooks/net_layers.tcl tools/hooks/joint_inputs.tcl tools/hooks/fanout.tcl

# Messages of the constraints, read by the check for constraints that match
# nothing (scripts/check_constraints_log.py).  A stage's log must show the
# constraints applied, and holds no message of an object not found, of a
# command that does nothing, or of an exception dropped because an instance
# that it named was destroyed after the constraints were read.  Synthesis:
# its FLOW-040 note names the clock period taken from the constraints, and
# every SDC message is a miss.  Place and route: the timer names each
# constraint file that it read, and reports a miss as a timer warning or
# error.
SYNTH_SDC_APPLIED = \[FLOW-040\].*the\sclock\sof\s[0-9]+\sps
SYNTH_SDC_MISSES  = '^(Warning|Error|Note):\s\[SDC-[0-9]+\]'
PNR_SDC_APPLIED   = ^read\s\S+\.sdc(\s|$$)
PNR_SDC_MISSES    = '\[(WARNING|ERROR)\sSTA-[0-9]+\].*(not\sfound|does\snothing|no\sclock|empty|names\snothing|no\slibrary\scell|dropped|is\sgone)' \
                    '^Error:.*\.sdc'
