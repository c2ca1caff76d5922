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
