# Tool commands
# Every command that names a tool of the flow stands here, so that the rest of the build names steps only.

SYNTH_CMD = gatesyn --run-record $(SYNTH_DIR)/record.json tools/synth.tcl
PNR_EXE = laypnr
SIM_CMD = poppy sim
EQUIV_CMD = eqcheck

# Gate-level simulation takes the cells without their timing
SIM_GATE_FLAGS = -nospecify
SIM_TOP = --top
SIM_SEED = --seed

# Flow hooks that use the layout tool's own commands
FLOW_TOOL_HOOKS = WGC_TOOL_PRE_GLOBAL_ROUTE=$(CURDIR)/tools/clock_trunk_layers.tcl WGC_TOOL_PRE_CTS=$(CURDIR)/tools/clock_tree_skew.tcl
FLOW_TOOL_SCRIPTS = tools/clock_trunk_layers.tcl tools/clock_tree_skew.tcl

# Synthesis of a metal-only patch onto the spares' cell types
SPARE_SYNTH_CMD = gatesyn tools/synth_spares.tcl
