# Command lines of the team's tools, included by the Makefile

SYNTHESIS_VERSION := gatesyn 0.19.0
LAYOUT_VERSION := laypnr 0.25.0

# Synthesis: $(1) is the log file
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1

# A layout stage: $(1) is the stage script, $(2) the log file
run_layout = laypnr -threads $(PLACE_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Inputs that change what the tools do
TOOLS_INPUTS := tools/tools.mk tools/synth.tcl
