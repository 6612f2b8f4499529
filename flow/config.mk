# Flow settings of wgc

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Memories: 512 words deep for the line of 4,096 pixels, 1,024 for 8,192
# A bucket row holds one word for each 32 pixels of the line, and the band four rows.
LINE_WIDTH := $(or $(WGC_LINE_PIXELS),$(LINE_PIXELS),4096)
MEMORY_DEPTH := $(if $(filter 4096,$(LINE_WIDTH)),512,$(if $(filter 8192,$(LINE_WIDTH)),1024))
ifeq ($(MEMORY_DEPTH),)
$(error flow/config.mk: no memories for a line of $(LINE_WIDTH) pixels)
endif
MEMORIES = RM_IHPSG13_1P_$(MEMORY_DEPTH)x64_c2_bm_bist RM_IHPSG13_1P_$(MEMORY_DEPTH)x16_c2_bm_bist

# Design
export DESIGN_NAME = wgc
export PLATFORM = ihp-sg13g2
NETLIST ?= $(PROJECT_ROOT)/build/wgc/synth/wgc.v
export SYNTH_NETLIST_FILES ?= $(NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/wgc_func.sdc
export GRADE_DIR ?= $(PROJECT_ROOT)/build/grade

# Leave scan_en free in the flow, so that shift paths are timed and repaired too
export WGC_SCAN_EN_FREE = 1

# Libraries: both memories at every corner, from the kit
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lef/$(memory).lef)
export ADDITIONAL_GDS = $(foreach memory,$(MEMORIES),$(SRAM_DIR)/gds/$(memory).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# Floorplan: the L, tracks and pins
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)floorplan.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)pins.tcl

# Macro placement and power grid
# The macro script draws its own halos and channel keep-outs, so the flow adds none.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)tapcell.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)pdn_pins.tcl

# Scan: flip-flops swapped before the grid, chains stitched by location after global placement,
# once the capture flip-flops stand at their memory pins
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_insert.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)global_place_post.tcl

# Placement
# Cells packed at 0.75 keep the query and lane logic close to the channel mouths; at 0.60 its wires
# spread wider and crowded the gap between the NW stack and the occupancy memory.
export PLACE_DENSITY = 0.75
# The placer swells cells until routes reach 90% of the capacity, not all of it, because
# the repairs, hold buffers and clock tree that follow add wires of their own.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)mouths.tcl
export GPL_TIMING_DRIVEN = 0

# Setup repair at placement, where a level asks for it with WGC_PLACE_REPAIR=1
ifeq ($(WGC_PLACE_REPAIR),1)
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)place_repair.tcl
endif

# Repair hold with a margin, because the flow's corners and extraction read up to 65 ps more
# hold slack at the fast corner than sign-off did on the scan inputs
export HOLD_SLACK_MARGIN = 0.12

# Clock tree: trunk rule and memory branch around the tree, and the SDC sourced again once it is built
export WGC_MODE_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
# The tree leaves out sg13g2_buf_1, because its 146 inner buffers each drove up to eight
# leaf buffers at 0.34 to 0.351 ns of slew at slow on extracted wires, at the 0.35 ns clock limit.
export CTS_BUF_LIST = $(or $(WGC_CTS_BUF_LIST),sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16)

# Routing: signals on Metal2 to Metal5, the grid above
# Metal1 keeps the rails and the cell pins, which are reached from Metal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)route_final.tcl

# Spare access: keep a Metal2 track over every free spare pin clear of other nets during detailed
# routing, where a level asks for it with WGC_SPARE_ACCESS=1
# Without the setting the route runs exactly as the released levels were routed.
ifeq ($(WGC_SPARE_ACCESS),1)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)route_spare_keepouts.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)route_spare_release.tcl
endif

# Finishing: decap cells where they fit, fill cells elsewhere
# They are placed after detailed routing. On the release 1.0 layout, decap placed so left no marker in
# the kit's Metal1, Via1, Cont, GatPoly, Activ, pSD, NWell and PWell-block rules.
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
