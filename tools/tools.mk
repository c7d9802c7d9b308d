# synthesis reads its settings from the environment that the Makefile exports for each level
SYNTHESIZE = gatesyn tools/synth.tcl

# the place and route tool runs the flow's OpenROAD scripts
LAYOUT = LAYOUT_SETTINGS=tools/layout_settings.tcl laypnr -no_init -no_splash -threads $(NUM_CORES) -exit

# gate-level simulation of the final netlists
export GATE_SIMULATOR := tools/gate_simulation.sh

TOOL_FILES := tools/tools.mk tools/synth.tcl
LAYOUT_TOOL_FILES := tools/layout_settings.tcl

tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
include tools/equiv.mk
