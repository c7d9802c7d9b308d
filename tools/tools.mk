# synthesis reads its settings from the environment that the Makefile exports for each level
SYNTHESIZE = gatesyn tools/synth.tcl

# the place and route tool runs the flow's OpenROAD scripts
LAYOUT = laypnr -no_init -no_splash -threads $(NUM_CORES) -exit

TOOL_FILES := tools/tools.mk tools/synth.tcl

tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
include tools/equiv.mk
