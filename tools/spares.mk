# Synthesis of a metal-only ECO's change onto the spare kinds, included by
# eco/eco.mk in that mode: $(1) is the log file
spare_synthesize = gatesyn tools/spare_synth.tcl > $(1) 2>&1

SPARE_TOOLS_INPUTS := tools/spares.mk tools/spare_synth.tcl
