# Ilsan-WGC build

include tools/tools.mk

SHELL := /bin/bash
THREADS ?= 8
LANES ?= 2
SEED ?= 1
# Python with the layout viewer's module, for the GDS comparison
PYTHON_EXE ?= python3

# Speed grade: wgc at 115 MHz, the released grade, or wgc125 at 125 MHz, from the same RTL and scripts
# Each grade builds in a folder of its own; the grade's timing bounds from the kit are shared.
# wgc_lp is the low-power drop-in of wgc: its RTL, floorplan and scripts, with the settings below.
LEVEL ?= wgc
GRADES := wgc wgc125 wgc_lp
CHANGES := wgc_eco1 wgc_eco2
DERIVATIVES := wgc8k
LEVELS := wgc wgc125 $(CHANGES) wgc_lp $(DERIVATIVES)
CORE_PERIOD_wgc := 8.695
CORE_PERIOD_wgc125 := 8.0
CORE_PERIOD_wgc_lp := 8.695
# Setup margin of the repair at global route, in ns. With none, the repair stops at zero and the slack
# left over is what placement and buffering give: the release 2.0 layouts read 1.40 and 1.03 ns there,
# and a base with more spares 1.20 and 0.82 ns, its worst path through a chain of nine fanout buffers.
GROUTE_SETUP_MARGIN_wgc := 1.45
GROUTE_SETUP_MARGIN_wgc125 := 1.1
GROUTE_SETUP_MARGIN_wgc_lp := 0.35
# Cells are kept off a strip 80 um wide west of the occupancy memory in the two grades, whose final global
# routes overflowed beside it without; wgc_lp and wgc8k route clean without the strip and keep their layouts.
CORNER_KEEPOUT_wgc := 80
CORNER_KEEPOUT_wgc125 := 80
# Cells are kept off a corridor 20 um wide west of the SE stack's mouths in wgc125, whose final global
# route overflowed at a mouth without; the other levels route clean without it and keep their layouts.
MOUTH_CORRIDOR_wgc125 := 20

# Low-power settings of wgc_lp; the other levels leave them empty, and their scripts then run as before
# Synthesis gates the clocks of enabled registers, which it does only where the reset ports are timed.
# Power recovery after the repair at global route gives the slack above the setup margin to smaller cells.
# The die keeps the height, and so the outline, of wgc, whatever area the gated netlist takes.
# The clock tree leaves out sg13g2_buf_16, and detailed routing keeps a track open over each free spare pin.
SYNTH_GATING_RESETS_wgc_lp := 1
DIE_HEIGHT_wgc_lp := 1746.36
RECOVER_POWER_wgc_lp := 100
CTS_BUF_LIST_wgc_lp := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
SPARE_ACCESS_wgc_lp := 1

# Derivative wgc8k for an 8,192-pixel line: the sources of wgc_eco2 built at that line width, with the
# patches in derivative/wgc8k for its CONFIG layout and VERSION, as a full layout of its own
# It takes the level settings of wgc_lp but the die height, so that its outline follows its own netlist.
CORE_PERIOD_wgc8k := 8.695
LINE_PIXELS_wgc8k := 8192
PATCH_DIRS_wgc8k := eco/wgc_eco1 eco/wgc_eco2 derivative/wgc8k
GROUTE_SETUP_MARGIN_wgc8k := 0.35
SYNTH_GATING_RESETS_wgc8k := 1
RECOVER_POWER_wgc8k := 100
CTS_BUF_LIST_wgc8k := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
SPARE_ACCESS_wgc8k := 1
# The scan chains gather each clock gate's flip-flops, because in wgc_lp 4,185 of 7,443 scan links joined
# two clock branches and 428 of its hold-buffered endpoints were scan inputs between gated branches.
SCAN_BY_BRANCH_wgc8k := 1
# Setup is repaired at placement too, because synthesis leaves the buffering of the neighbor address
# select to layout, and the first placement read -0.68 ns there before any repair.
PLACE_REPAIR_wgc8k := 1
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL); it must be one of $(LEVELS))
endif

# Functional change wgc_eco1: the RTL, model, cases and bench of wgc with the patches in eco/wgc_eco1,
# made on the routed database of wgc
CORE_PERIOD_wgc_eco1 := 8.695
CHANGE_BASE_wgc_eco1 := wgc
CHANGE_CHAIN_wgc_eco1 := wgc_eco1

# Metal-only change wgc_eco2: wgc_eco1 with the CONFIG register, the patches in eco/wgc_eco1 and then
# eco/wgc_eco2, made from spare cells on the routed database of wgc_eco1
CORE_PERIOD_wgc_eco2 := 8.695
CHANGE_BASE_wgc_eco2 := wgc_eco1
CHANGE_CHAIN_wgc_eco2 := wgc_eco1 wgc_eco2
METAL_ONLY_wgc_eco2 := 1

CHANGE_BASE := $(CHANGE_BASE_$(LEVEL))
METAL_ONLY := $(METAL_ONLY_$(LEVEL))

# Line width in pixels, 4,096 unless the level sets it
# The RTL, bench, model and case generator read it as WGC_LINE_PIXELS, which stays unset at the default.
LINE_PIXELS := $(or $(LINE_PIXELS_$(LEVEL)),4096)
ifneq ($(LINE_PIXELS),4096)
export WGC_LINE_PIXELS := $(LINE_PIXELS)
endif
SIM_DEFINES := $(if $(WGC_LINE_PIXELS),+define+WGC_LINE_PIXELS=$(WGC_LINE_PIXELS))
MEMORY_DEPTH := $(if $(filter 8192,$(LINE_PIXELS)),1024,512)
MEMORIES := RM_IHPSG13_1P_$(MEMORY_DEPTH)x64_c2_bm_bist RM_IHPSG13_1P_$(MEMORY_DEPTH)x16_c2_bm_bist
ifneq ($(LINE_PIXELS),4096)
export WGC_MEMORIES := $(MEMORIES)
endif

# Finished layout of a level: the routed ECO of a grade, or a change's own stage
final_dir = build/$(1)/flow/results/ihp-sg13g2/wgc/$(if $(CHANGE_BASE_$(1)),$(if $(METAL_ONLY_$(1)),metal,change),eco)

export WGC_CORE_PERIOD := $(CORE_PERIOD_$(LEVEL))
export WGC_GROUTE_SETUP_MARGIN := $(GROUTE_SETUP_MARGIN_$(LEVEL))
export WGC_RECOVER_POWER := $(RECOVER_POWER_$(LEVEL))
export WGC_CTS_BUF_LIST := $(CTS_BUF_LIST_$(LEVEL))
export WGC_SYNTH_GATING_RESETS := $(SYNTH_GATING_RESETS_$(LEVEL))
export WGC_SPARE_ACCESS := $(SPARE_ACCESS_$(LEVEL))
export WGC_DIE_HEIGHT := $(DIE_HEIGHT_$(LEVEL))
export WGC_SCAN_BY_BRANCH := $(SCAN_BY_BRANCH_$(LEVEL))
export WGC_PLACE_REPAIR := $(PLACE_REPAIR_$(LEVEL))
export WGC_CORNER_KEEPOUT := $(CORNER_KEEPOUT_$(LEVEL))
export WGC_MOUTH_CORRIDOR := $(MOUTH_CORRIDOR_$(LEVEL))
LEVEL_SETTINGS := $(strip $(WGC_DIE_HEIGHT) $(WGC_SYNTH_GATING_RESETS) $(WGC_RECOVER_POWER) $(WGC_CTS_BUF_LIST) $(WGC_SPARE_ACCESS) $(WGC_LINE_PIXELS) $(if $(WGC_SCAN_BY_BRANCH),scan-by-branch) $(if $(WGC_PLACE_REPAIR),place-repair) $(if $(WGC_CORNER_KEEPOUT),corner-$(WGC_CORNER_KEEPOUT)) $(if $(WGC_MOUTH_CORRIDOR),corridor-$(WGC_MOUTH_CORRIDOR)))
BUILD := build/$(LEVEL)
LIMITS := signoff/$(LEVEL).limits.toml
# A change or derivative builds from a patched copy of the tree
PATCH_DIRS := $(or $(PATCH_DIRS_$(LEVEL)),$(foreach level,$(CHANGE_CHAIN_$(LEVEL)),eco/$(level)))
SOURCE := $(if $(PATCH_DIRS),$(BUILD)/source/,)
DESIGN := $(if $(SOURCE),$(SOURCE)design.json,$(if $(filter wgc wgc_lp,$(LEVEL)),design.json,design_$(LEVEL).json))

RTL_NAMES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL := $(addprefix $(SOURCE),$(RTL_NAMES))
hash = $(shell cat $(1) 2>/dev/null | sha1sum | cut -c1-12)
empty :=
space := $(empty) $(empty)

.PHONY: all cases model-test lint grade grade-run synth synth-run place place-run cts cts-run route route-run groute groute-run eco eco-run check-scan scan-sim check-floorplan equiv-place early check-cases xcheck xcheck-netlist power-sources clock-report signoff-level own-checks check-routing ci-flow ci-derivative check-levels layout-picture views views-run final extraction-tables decap-report read-paths ci signoff clean

all: synth

# Reference model and generated cases
# The cases at 8,192 pixels come from wgc8k's patched copy of the model, since its function is wgc_eco2's.
.PHONY: cases-derivative model-test-derivative

cases:
	python3 model/gen_cases.py
	$(MAKE) --no-print-directory LEVEL=wgc8k cases-derivative

cases-derivative: change-source
	WGC_CASE_DIR=$(CASES) python3 $(SOURCE)model/gen_cases.py

model-test:
	python3 model/test_model.py
	WGC_LINE_PIXELS=8192 python3 model/test_model.py
	$(MAKE) --no-print-directory LEVEL=wgc8k model-test-derivative

model-test-derivative: change-source
	python3 $(SOURCE)model/test_model.py

# Lint of the RTL
lint: $(if $(SOURCE),change-source)
	verilator --lint-only -Wall -Wno-fatal $(if $(WGC_LINE_PIXELS),-DWGC_LINE_PIXELS=$(WGC_LINE_PIXELS)) --top-module wgc $(RTL)

# Patched copy of a functional change or a derivative: the tree with the level's patches applied in order,
# and its design description, whose paths lead into the copy
# A derivative's description also carries the line width, and its bench reads the cases of that width.
CHANGE_PATCHES := $(foreach dir,$(PATCH_DIRS),$(foreach part,rtl model cases tb design,$(wildcard $(dir)/$(part).patch)))
CHANGE_TREE := rtl tb model tests design.json
CASES := tests/cases$(if $(WGC_LINE_PIXELS),/line$(WGC_LINE_PIXELS))

.PHONY: change-source check-drop-in check-spare-access compare-release
change-source:
	@test -n "$(SOURCE)" || { echo "change-source: $(LEVEL) builds from the tree itself, not from a patched copy"; exit 1; }
	rm -rf $(SOURCE) && mkdir -p $(SOURCE)
	cp -r $(CHANGE_TREE) $(SOURCE)
	set -e; for patch in $(CHANGE_PATCHES); do \
	    echo "change-source: applying $$patch"; \
	    patch --no-backup-if-mismatch -s -p1 -d $(SOURCE) < $$patch; \
	done
	python3 scripts/change_design.py $(SOURCE)design.json $(SOURCE) $(SOURCE)design.json \
	    $(if $(WGC_LINE_PIXELS),--define WGC_LINE_PIXELS=$(WGC_LINE_PIXELS) --cases $(CASES) $(addprefix --macro ,$(MEMORIES)))

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Stages are redone when the content of their inputs changes, or a result is missing
# The key of each result stands beside it
# usage: $(call stage,NAME,KEY,RESULT,RECIPE TARGET)
stage = if [ "$$(cat $(3).key 2>/dev/null)" = "$(2)" ] && [ -s $(3) ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(3).key && $(MAKE) --no-print-directory $(4) && echo "$(2)" > $(3).key; \
	fi

# Grade from the installed kit
GRADE_DIR := build/grade$(if $(WGC_LINE_PIXELS),_line$(WGC_LINE_PIXELS))

grade:
	@mkdir -p $(BUILD) $(GRADE_DIR)
	@$(call stage,grade,$(call hash,grade/make_grade.tcl),$(GRADE_DIR)/grade.sdc,grade-run)

grade-run:
	tclsh grade/make_grade.tcl $(GRADE_DIR)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_INPUTS := $(RTL) tools/synth.tcl tools/tools.mk design.json constraints/wgc_func.sdc grade/make_grade.tcl

# SYNTH_FROM=FOLDER takes a trial netlist and its reports from another build in place of synthesis.
SYNTH_FROM ?=

synth: grade $(if $(SOURCE),change-source)
	@$(call stage,synth,$(call hash,$(SYNTH_INPUTS) $(if $(SYNTH_FROM),$(SYNTH_FROM)/wgc.v))-$(LANES)-$(WGC_CORE_PERIOD)$(if $(WGC_SYNTH_GATING_RESETS),-gating-resets)$(if $(WGC_LINE_PIXELS),-line-$(WGC_LINE_PIXELS)),$(SYNTH_DIR)/wgc.v,synth-run)

synth-run:
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
ifeq ($(SYNTH_FROM),)
	GRADE_DIR=$(GRADE_DIR) $(SYNTH_CMD) $(SYNTH_DIR) constraints/wgc_func.sdc $(LANES) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
else
	cp -r $(SYNTH_FROM)/. $(SYNTH_DIR)/ && rm -f $(SYNTH_DIR)/wgc.v.key
	echo "synth: took the trial netlist $(SYNTH_FROM)/wgc.v" | tee -a $(SYNTH_DIR)/synth.log
endif
	test -s $(SYNTH_DIR)/wgc.v

# Layout flow
FLOW_DIR := $(BUILD)/flow
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/wgc/base
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/wgc/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	NETLIST=$(CURDIR)/$(SYNTH_DIR)/wgc.v GRADE_DIR=$(CURDIR)/$(GRADE_DIR) $(FLOW_TOOL_HOOKS)
LATE_SCRIPTS := $(wildcard flow/cts*.tcl flow/route*.tcl flow/groute*.tcl flow/eco*.tcl)
CTS_SCRIPTS := $(wildcard flow/cts*.tcl)
ROUTE_SCRIPTS := $(wildcard flow/route*.tcl flow/groute*.tcl)
PLACE_INPUTS := $(SYNTH_DIR)/wgc.v $(filter-out $(LATE_SCRIPTS),$(wildcard flow/*)) constraints/wgc_func.sdc $(GRADE_DIR)/grade.sdc
PLACE_KEY = $(call hash,$(PLACE_INPUTS))-$(WGC_CORE_PERIOD)$(if $(LEVEL_SETTINGS),-$(LEVEL_SETTINGS))

# Run a stage of the flow with its log in full, show its errors, warnings and times, and fail with the
# flow's own exit status and its first error line
# usage: $(call run_flow,LOG,TARGETS AND SETTINGS)
run_flow = mkdir -p $(dir $(1)) && $(FLOW) $(2) > $(1) 2>&1; status=$$?; \
	grep -E "^\[(ERROR|WARNING)|Elapsed|Error" $(1); \
	if [ $$status -ne 0 ]; then \
	    echo "flow: the $(basename $(notdir $(1))) stage failed with status $$status in $(1): $$(grep -m1 -E '^\[ERROR|Error' $(1))"; \
	    exit $$status; \
	fi

ifeq ($(CHANGE_BASE),)
place: synth
	@$(call stage,place,$(PLACE_KEY),$(RESULTS)/3_place.def,place-run)

place-run:
	$(FLOW) clean_floorplan clean_place
	@$(call run_flow,$(FLOW_DIR)/place.log,place)
	test -s $(RESULTS)/3_place.odb
	ODB=$(RESULTS)/3_place.odb DEF=$(RESULTS)/3_place.def NETLIST_OUT=$(RESULTS)/3_place.v $(PNR_EXE) -exit scripts/write_def.tcl
	DEF=$(RESULTS)/3_place.def PNG=$(FLOW_DIR)/place.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/save_picture.tcl

# Clock tree, routing and the finished layout
CTS_KEY = $(call hash,$(PLACE_INPUTS) $(CTS_SCRIPTS) $(FLOW_TOOL_SCRIPTS))$(if $(LEVEL_SETTINGS),-$(LEVEL_SETTINGS))
ROUTE_KEY = $(call hash,$(PLACE_INPUTS) $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) $(FLOW_TOOL_SCRIPTS))-$(WGC_GROUTE_SETUP_MARGIN)$(if $(LEVEL_SETTINGS),-$(LEVEL_SETTINGS))

cts: place
	@$(call stage,cts,$(CTS_KEY),$(RESULTS)/4_cts.odb,cts-run)

cts-run:
	$(FLOW) clean_cts
	@$(call run_flow,$(FLOW_DIR)/cts.log,cts)
	test -s $(RESULTS)/4_cts.odb

route: cts
	@$(call stage,route,$(ROUTE_KEY),$(RESULTS)/6_final.def,route-run)

route-run:
	$(FLOW) clean_route clean_finish
	rm -f $(REPORTS)/congestion*.rpt
	@$(call run_flow,$(FLOW_DIR)/route.log,finish)
	test -s $(RESULTS)/6_final.odb
	! grep "^groute_report: FAIL" $(FLOW_DIR)/route.log
	ODB=$(RESULTS)/6_final.odb DEF=$(RESULTS)/6_final.def NETLIST_OUT=$(RESULTS)/6_final.v $(PNR_EXE) -exit scripts/write_def.tcl

# Global route alone, to judge a layout before detailed routing: its overflow, congestion and timing by class
groute: cts
	@$(call stage,groute,$(ROUTE_KEY),$(REPORTS)/groute_timing.txt,groute-run)

groute-run:
	rm -f $(RESULTS)/5_1_grt.odb $(REPORTS)/congestion*.rpt $(REPORTS)/groute_timing.txt
	@$(call run_flow,$(FLOW_DIR)/groute.log,grt)
	test -s $(RESULTS)/5_1_grt.odb && test -s $(REPORTS)/groute_timing.txt
	grep "^groute_report:" $(FLOW_DIR)/groute.log
	! grep -q "^groute_report: FAIL" $(FLOW_DIR)/groute.log

# Routed ECO: timing and electrical repair on the routed database, then the finished layout
# The hand-off layout and every later step take the ECO's output.
ECO_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/wgc/eco
FINAL := $(ECO_RESULTS)
PLACED_DEF := $(RESULTS)/3_place.def
PLACED_TARGET := place
# Touch-up after the ECO (flow/eco_touchup.tcl), where a level asks for it: the smallest delay cell in
# place of the port buffer of each listed output whose hold without reconvergence credit lies under the
# ECO's hold margin, and clock trunks that the router left under their rule's width routed again. On
# wgc8k's layout of commit d5780a6 the slow shift-mode Liberty view read these three outputs' hold at
# -0.001, +0.007 and +0.039 ns, and one trunk had a wrong-way jog at 0.2 um.
ECO_TOUCHUP_wgc8k := 1
ECO_DELAY_PORTS_wgc8k := s_axi_rvalid s_axi_bresp[1] s_axi_bresp[0]
ECO_TOUCHUP ?= $(ECO_TOUCHUP_$(LEVEL))
ECO_DELAY_PORTS ?= $(ECO_DELAY_PORTS_$(LEVEL))
ROUTING_CHECK := --routed $(RESULTS)/5_1_grt.odb --routed $(FINAL)/6_1_fill.odb \
	$(REPORTS)/congestion_final.rpt $(FLOW_DIR)/reports/ihp-sg13g2/wgc/eco/congestion_eco.rpt \
	$(if $(ECO_TOUCHUP),$(FLOW_DIR)/reports/ihp-sg13g2/wgc/eco/congestion_touchup.rpt)
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
# Input ports of wgc are held to the main flow's hold margin of 0.12 ns, since the hand-off views, which
# time them from another reference register, read less hold slack there than the ECO does.
ECO_PORT_HOLD_MARGIN ?= $(ECO_PORT_HOLD_MARGIN_$(LEVEL))
ECO_PORT_HOLD_MARGIN_wgc := 0.12
# Clock pins are held 20 ps under the grade's 0.35 ns clock slew limit, for sign-off's own extraction.
ECO_CLOCK_SLEW ?= 0.33
# Data pins are held 15% under the specification's 0.8 ns slew limit: on a long wire into a capture
# channel the flow's extraction read 0.793 ns where sign-off read 0.891 ns.
ECO_SLEW_LIMIT ?= 0.8
ECO_SLEW_MARGIN ?= 15
ECO_KEY = $(ROUTE_KEY)-$(call hash,flow/eco.tcl flow/eco_common.tcl flow/eco_hold.tcl)-$(ECO_SETUP_MARGIN)-$(ECO_HOLD_MARGIN)-$(ECO_CLOCK_SLEW)-$(ECO_SLEW_LIMIT)-$(ECO_SLEW_MARGIN)$(if $(ECO_PORT_HOLD_MARGIN),-ports-$(ECO_PORT_HOLD_MARGIN))$(if $(ECO_TOUCHUP),-touchup-$(call hash,flow/eco_touchup.tcl)-$(subst $(space),+,$(ECO_DELAY_PORTS)))

eco: route
	@$(call stage,eco,$(ECO_KEY),$(FINAL)/6_final.def,eco-run)

eco-run:
	rm -rf $(ECO_RESULTS) $(FLOW_DIR)/logs/ihp-sg13g2/wgc/eco $(FLOW_DIR)/reports/ihp-sg13g2/wgc/eco $(FLOW_DIR)/objects/ihp-sg13g2/wgc/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_eco_in.sdc
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_route.sdc $(RESULTS)/scan_chains.txt $(RESULTS)/spares.txt $(ECO_RESULTS)/
	@$(call run_flow,$(FLOW_DIR)/eco.log,run FLOW_VARIANT=eco WGC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    WGC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) WGC_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	    WGC_ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) WGC_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) WGC_ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	grep -E "^eco:|^(worst|tns)" $(FLOW_DIR)/eco.log
	grep -q "^eco: done" $(FLOW_DIR)/eco.log && test -s $(ECO_RESULTS)/6_1_fill.odb
ifneq ($(ECO_TOUCHUP),)
	$(MAKE) --no-print-directory eco-touchup-run
endif
	@$(call run_flow,$(FLOW_DIR)/eco_finish.log,do-6_final.sdc do-6_report do-gds FLOW_VARIANT=eco)
	test -s $(ECO_RESULTS)/6_final.odb && test -s $(ECO_RESULTS)/6_final.gds
	ODB=$(ECO_RESULTS)/6_final.odb DEF=$(ECO_RESULTS)/6_final.def NETLIST_OUT=$(ECO_RESULTS)/6_final.v $(PNR_EXE) -exit scripts/write_def.tcl
	DEF=$(ECO_RESULTS)/6_final.def PNG=$(FLOW_DIR)/final.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/save_picture.tcl

# The touch-up alone, on the ECO's routed database
.PHONY: eco-touchup-run
eco-touchup-run:
	@$(call run_flow,$(FLOW_DIR)/eco_touchup.log,run FLOW_VARIANT=eco WGC_TOUCHUP_DELAY_PORTS='$(ECO_DELAY_PORTS)' \
	    WGC_TOUCHUP_PORT_MARGIN=$(ECO_HOLD_MARGIN) RUN_SCRIPT=$(CURDIR)/flow/eco_touchup.tcl RUN_LOG_NAME_STEM=5_5_touchup)
	grep -E "^touchup:|^(worst|tns)" $(FLOW_DIR)/eco_touchup.log
	grep -q "^touchup: done" $(FLOW_DIR)/eco_touchup.log

else ifeq ($(METAL_ONLY),)
# Functional change: the changed RTL's fan-in patched into the base grade's routed database
# Only the new cells are placed, every cell of the database stays where it is, and the patched nets are
# routed incrementally.
BASE_FINAL := $(call final_dir,$(CHANGE_BASE))
FINAL := $(FLOW_DIR)/results/ihp-sg13g2/wgc/change
RESULTS := $(FINAL)
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/wgc/change
LIBERTY_SLOW := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach memory,$(MEMORIES),$(KIT_LIBS)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
# The change's own cells are repaired to 0.6 ns of setup slack in the flow's routed timing, so that
# the hand-off views, timed on the kit's standard-cell Liberty, meet the period too. On the layouts
# of 8de0c90 the flow read 0.218 ns more slack on the change's counter path than sign-off did
# (+0.501 against +0.283 ns), and the kit's Liberty (revision 0.1.4) read 0.306 ns less than the
# platform's (revision 0.1.3) that sign-off and the flow use (-0.023 ns); 0.05 + 0.218 + 0.306 is
# 0.574 ns. Only the new cells can be sized or buffered, since every base cell is held.
ECO_SETUP_MARGIN ?= 0.6
ECO_HOLD_MARGIN ?= 0.05
# Slew and capacitance margin of the new nets' repair, in percent
CHANGE_SLEW_MARGIN ?= 15
CHANGE_SLEW_LIMIT ?= 0.8
CHANGE_KEY = $(call hash,$(BASE_FINAL)/6_final.def.key $(SYNTH_DIR)/wgc.v flow/eco_change.tcl flow/eco_common.tcl flow/eco_hold.tcl flow/route_markers.tcl scripts/change_patch.py)-$(ECO_SETUP_MARGIN)-$(ECO_HOLD_MARGIN)-$(CHANGE_SLEW_MARGIN)-$(CHANGE_SLEW_LIMIT)
ECO_KEY = $(CHANGE_KEY)
PLACED_DEF := $(FINAL)/6_final.def
PLACED_TARGET := eco
ROUTING_CHECK := --routed $(FINAL)/6_1_fill.odb --log $(FLOW_DIR)/change.log \
	$(foreach round,1 2 3,$(REPORTS)/congestion_change_$(round).rpt)

eco: synth
	$(MAKE) --no-print-directory LEVEL=$(CHANGE_BASE) eco
	@$(call stage,change,$(CHANGE_KEY),$(FINAL)/6_final.def,change-run)

change-run:
	rm -rf $(FINAL) $(FLOW_DIR)/logs/ihp-sg13g2/wgc/change $(REPORTS) $(FLOW_DIR)/objects/ihp-sg13g2/wgc/change
	mkdir -p $(FINAL)
	python3 scripts/change_patch.py $(BASE_FINAL)/6_final.v $(SYNTH_DIR)/wgc.v $(FINAL)/patch.json $(LIBERTY_SLOW) \
	    | tee $(FLOW_DIR)/patch.log; test $${PIPESTATUS[0]} -eq 0
	cp $(BASE_FINAL)/6_final.odb $(FINAL)/5_change_in.odb
	cp $(BASE_FINAL)/6_final.sdc $(FINAL)/5_change_in.sdc
	cp $(BASE_FINAL)/6_final.sdc $(FINAL)/6_1_fill.sdc
	cp $(BASE_FINAL)/5_route.sdc $(BASE_FINAL)/scan_chains.txt $(BASE_FINAL)/spares.txt $(FINAL)/
	@$(call run_flow,$(FLOW_DIR)/change.log,run FLOW_VARIANT=change WGC_CHANGE_PATCH=$(CURDIR)/$(FINAL)/patch.tcl \
	    WGC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) WGC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) WGC_CHANGE_SLEW_MARGIN=$(CHANGE_SLEW_MARGIN) \
	    WGC_CHANGE_SLEW_LIMIT=$(CHANGE_SLEW_LIMIT) RUN_SCRIPT=$(CURDIR)/flow/eco_change.tcl RUN_LOG_NAME_STEM=5_5_change)
	grep -E "^change: (patch|before|patched|after|[0-9]+ )" $(FLOW_DIR)/change.log
	grep -q "^change: done" $(FLOW_DIR)/change.log && test -s $(FINAL)/6_1_fill.odb
	@$(call run_flow,$(FLOW_DIR)/change_finish.log,do-6_final.sdc do-6_report do-gds FLOW_VARIANT=change)
	test -s $(FINAL)/6_final.odb && test -s $(FINAL)/6_final.gds
	ODB=$(FINAL)/6_final.odb DEF=$(FINAL)/6_final.def NETLIST_OUT=$(FINAL)/6_final.v $(PNR_EXE) -exit scripts/write_def.tcl
	DEF=$(FINAL)/6_final.def PNG=$(FLOW_DIR)/final.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/save_picture.tcl

else
# Metal-only change: the changed RTL's difference mapped onto spare cells of the base change's routed
# database, which are rewired in metal, with every other net held
BASE_FINAL := $(call final_dir,$(CHANGE_BASE))
FINAL := $(call final_dir,$(LEVEL))
RESULTS := $(FINAL)
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/wgc/metal
LIBERTY_SLOW := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach memory,$(MEMORIES),$(KIT_LIBS)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
# The spares' gate types, as the specification plans them
SPARE_TYPES := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 \
	sg13g2_tielo sg13g2_tiehi
# The changed nets are routed on Metal2 and Metal3 only, below the held clock trunks and grid.
METAL_TOP_LAYER ?= Metal3
METAL_KEY = $(call hash,$(BASE_FINAL)/6_final.def.key $(SYNTH_DIR)/wgc.v flow/eco_metal.tcl scripts/shut_spares.tcl flow/eco_common.tcl flow/route_markers.tcl \
	flow/eco_hold.tcl scripts/spare_patch.py scripts/change_patch.py tools/synth_spares.tcl)-$(METAL_TOP_LAYER)
ECO_KEY = $(METAL_KEY)
PLACED_DEF := $(FINAL)/6_final.def
PLACED_TARGET := eco
ROUTING_CHECK := --routed $(FINAL)/6_1_fill.odb $(REPORTS)/congestion_metal.rpt

eco: synth
	$(MAKE) --no-print-directory LEVEL=$(CHANGE_BASE) eco
	@$(call stage,metal,$(METAL_KEY),$(FINAL)/6_final.def,metal-run)

metal-run:
	rm -rf $(FINAL) $(FLOW_DIR)/logs/ihp-sg13g2/wgc/metal $(REPORTS) $(FLOW_DIR)/objects/ihp-sg13g2/wgc/metal
	mkdir -p $(FINAL)
	set -o pipefail; python3 scripts/spare_patch.py derive $(BASE_FINAL)/6_final.v $(SYNTH_DIR)/wgc.v $(FINAL) $(LIBERTY_SLOW) \
	    | tee $(FLOW_DIR)/patch.log
	$(SPARE_SYNTH_CMD) $(FINAL)/patch_logic.v $(FINAL)/patch_mapped.v $(SPARE_TYPES) > $(FLOW_DIR)/patch_synth.log 2>&1 \
	    || { tail $(FLOW_DIR)/patch_synth.log; exit 1; }
	ODB=$(BASE_FINAL)/6_final.odb OUT=$(FINAL)/spares_shut.txt $(PNR_EXE) -exit scripts/shut_spares.tcl > $(FLOW_DIR)/shut_spares.log 2>&1 \
	    || { tail $(FLOW_DIR)/shut_spares.log; exit 1; }
	grep "^shut_spares: .* spares shut in" $(FLOW_DIR)/shut_spares.log
	set -o pipefail; python3 scripts/spare_patch.py assign $(BASE_FINAL)/6_final.v $(BASE_FINAL)/6_final.def $(FINAL) $(LIBERTY_SLOW) \
	    | tee -a $(FLOW_DIR)/patch.log
	cp $(BASE_FINAL)/6_final.odb $(FINAL)/5_metal_in.odb
	cp $(BASE_FINAL)/6_final.sdc $(FINAL)/5_metal_in.sdc
	cp $(BASE_FINAL)/6_final.sdc $(FINAL)/6_1_fill.sdc
	cp $(BASE_FINAL)/5_route.sdc $(BASE_FINAL)/scan_chains.txt $(BASE_FINAL)/spares.txt $(FINAL)/
	@$(call run_flow,$(FLOW_DIR)/metal.log,run FLOW_VARIANT=metal WGC_METAL_PATCH=$(CURDIR)/$(FINAL)/patch.tcl \
	    WGC_METAL_TOP_LAYER=$(METAL_TOP_LAYER) RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=5_6_metal)
	grep -E "^metal: " $(FLOW_DIR)/metal.log | grep -v "^metal: route "
	grep -q "^metal: done" $(FLOW_DIR)/metal.log && test -s $(FINAL)/6_1_fill.odb
	@$(call run_flow,$(FLOW_DIR)/metal_finish.log,do-6_final.sdc do-6_report do-gds FLOW_VARIANT=metal)
	test -s $(FINAL)/6_final.odb && test -s $(FINAL)/6_final.gds
	ODB=$(FINAL)/6_final.odb DEF=$(FINAL)/6_final.def NETLIST_OUT=$(FINAL)/6_final.v $(PNR_EXE) -exit scripts/write_def.tcl
	DEF=$(FINAL)/6_final.def PNG=$(FLOW_DIR)/final.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/save_picture.tcl

endif

# The README's layout picture, drawn from the finished layout
PICTURE := $(if $(filter wgc,$(LEVEL)),runs/layout.png,runs/layout_$(LEVEL).png)

# The viewer leaves out cells that it draws too small, so a larger die is drawn wider and scaled down.
PICTURE_DRAW_WIDTH_wgc8k := 1200

layout-picture: eco
	DEF=$(FINAL)/6_final.def PNG=$(BUILD)/layout_full.png WIDTH=$(or $(PICTURE_DRAW_WIDTH_$(LEVEL)),720) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/save_picture.tcl
	convert $(BUILD)/layout_full.png -resize 720x -colors 16 PNG8:$(PICTURE)

# Scan chains: structure on the placed design, and shift through every chain of the routed netlist,
# which reads the chain view back in its order
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SIM_DIR := $(BUILD)/scan_sim

check-scan: $(PLACED_TARGET)
	DEF=$(PLACED_DEF) CHAINS=$(RESULTS)/scan_chains.txt $(PNR_EXE) -no_init -exit scripts/check_scan.tcl

scan-sim: views
	mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/chain_probe.py $(VIEWS)/wgc_scan_chains.txt $(VIEWS)/wgc.v $(SCAN_SIM_DIR)/scan_chain_probe.svh
	printf '%s\n' $(SIM_GATE_FLAGS) +incdir+$(SCAN_SIM_DIR) \
	    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(foreach memory,$(MEMORIES),$(KIT)/sg13g2_sram/verilog/$(memory).v) \
	    $(VIEWS)/wgc.v $(SOURCE)tb/scan_shift_tb.sv > $(SCAN_SIM_DIR)/files.f
	$(SIM_CMD) -f $(SCAN_SIM_DIR)/files.f $(SIM_TOP) scan_shift_tb $(SIM_SEED) $(SEED) +CHAINS=$(VIEWS)/wgc_scan_chains.txt | tee $(SCAN_SIM_DIR)/sim.log; \
	    test $${PIPESTATUS[0]} -eq 0 || { echo "scan-sim: FAIL the simulator exited with an error"; exit 1; }
	grep -q "BENCH PASS" $(SCAN_SIM_DIR)/sim.log

# Checks of the placed design against the floorplan and scan targets, its spare cells included
# A metal-only change's spares are checked with the list of those that its patch uses.
SPARES_USED := $(if $(METAL_ONLY),USED=$(FINAL)/spares_used.txt)

check-floorplan: $(PLACED_TARGET)
	DEF=$(PLACED_DEF) $(PNR_EXE) -no_init -exit scripts/check_floorplan.tcl
	DEF=$(PLACED_DEF) $(PNR_EXE) -no_init -exit scripts/check_placed.tcl
	DEF=$(PLACED_DEF) SPARES=$(RESULTS)/spares.txt $(SPARES_USED) $(PNR_EXE) -no_init -exit scripts/check_spares.tcl

# The spare cells of the finished layout against their list at placement
.PHONY: check-spares

check-spares: eco
	DEF=$(FINAL)/6_final.def SPARES=$(FINAL)/spares.txt $(SPARES_USED) $(PNR_EXE) -no_init -exit scripts/check_spares.tcl

# Equivalence of the placed netlist with the RTL
equiv-place: place
	$(if $(SOURCE),DESIGN=$(DESIGN)) tools/equiv.sh $(RESULTS)/3_place.v $(BUILD)/equiv_place $(LANES) $(SYNTH_DIR)/stages

# Early sign-off of the placed design
early: place
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.def --out $(BUILD)/ci/early

# Generated cases equal their generator's output
check-cases:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory cases > $(BUILD)/gen_cases.log
	git diff --exit-code --stat tests/cases
	@test -z "$$(git status --porcelain --untracked-files=all tests/cases)" \
	    || { echo "check-cases: FAIL files in tests/cases that the generators do not write:"; git status --porcelain tests/cases; exit 1; }

# Hand-off views, each timing view in a session of its own
VIEWS := $(BUILD)/views
VIEW_INPUTS := scripts/write_views.tcl scripts/read_mode.tcl scripts/write_sdc_views.tcl scripts/extract_spef.tcl scripts/scale_spef.py \
	scripts/abstract_notch.py scripts/pin_order.py constraints/wgc_func.sdc constraints/wgc_shift.sdc
TIMING_VIEWS := func:slow func:typ func:fast shift:slow shift:fast

# Wire capacitance of each corner, as sign-off scales the platform's nominal table
WIRE_SCALE_slow := 1.12
WIRE_SCALE_fast := 0.88

views: eco
	@$(call stage,views,$(ECO_KEY)-$(call hash,$(VIEW_INPUTS)),$(VIEWS)/wgc.lef,views-run)

views-run:
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	DEF=$(FINAL)/6_final.def SPEF=$(VIEWS)/wgc_typ.spef openroad -exit scripts/extract_spef.tcl > $(VIEWS)/extract.log 2>&1 \
	    || { tail $(VIEWS)/extract.log; exit 1; }
	grep "^extract_spef:" $(VIEWS)/extract.log
	python3 scripts/scale_spef.py $(VIEWS)/wgc_typ.spef $(VIEWS)/wgc_slow.spef $(WIRE_SCALE_slow)
	python3 scripts/scale_spef.py $(VIEWS)/wgc_typ.spef $(VIEWS)/wgc_fast.spef $(WIRE_SCALE_fast)
	for view in $(TIMING_VIEWS); do \
	    mode=$${view%:*}; corner=$${view#*:}; \
	    ODB=$(FINAL)/6_final.odb MODE=$$mode CORNER=$$corner VIEWS=$(VIEWS) GRADE_DIR=$(GRADE_DIR) THREADS=$(THREADS) \
	        $(PNR_EXE) -exit scripts/write_views.tcl > $(VIEWS)/$${mode}_$$corner.log 2>&1 || { tail $(VIEWS)/$${mode}_$$corner.log; exit 1; }; \
	    grep "^write_views:" $(VIEWS)/$${mode}_$$corner.log; \
	done
	for mode in func shift; do for corner in slow typ fast; do \
	    MODE=$$mode CORNER=$$corner VIEWS=$(VIEWS) GRADE_DIR=$(GRADE_DIR) THREADS=$(THREADS) \
	        $(PNR_EXE) -exit scripts/write_sdc_views.tcl > $(VIEWS)/sdc_$${mode}_$$corner.log 2>&1 \
	        || { tail $(VIEWS)/sdc_$${mode}_$$corner.log; exit 1; }; \
	    grep "^write_sdc_views:" $(VIEWS)/sdc_$${mode}_$$corner.log; \
	done; done
	python3 scripts/abstract_notch.py $(VIEWS)/wgc_raw.lef $(FINAL)/6_final.def $(VIEWS)/wgc.lef
	python3 scripts/pin_order.py $(FINAL)/6_final.def $(VIEWS)/wgc_pins.txt
	cp $(FINAL)/6_final.gds $(VIEWS)/wgc.gds
	cp $(FINAL)/scan_chains.txt $(VIEWS)/wgc_scan_chains.txt
	cp $(GRADE_DIR)/grade_comparison.rst $(VIEWS)/
	ls -l $(VIEWS)

# Read-back of the views, each by the tool that uses it
# Every part runs, and the target fails if one of them did.
VIEWS_CHECK := $(BUILD)/views_check

.PHONY: check-views equiv-final

check-views: views
	rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	@status=0; \
	LEF=$(VIEWS)/wgc.lef DEF=$(FINAL)/6_final.def $(PNR_EXE) -exit scripts/check_abstract.tcl > $(VIEWS_CHECK)/abstract.log 2>&1 || status=1; \
	grep "^check_abstract:" $(VIEWS_CHECK)/abstract.log || status=1; \
	python3 scripts/check_pin_order.py $(VIEWS)/wgc.lef $(VIEWS)/wgc_pins.txt > $(VIEWS_CHECK)/pin_order.log 2>&1 || status=1; \
	grep "^check_pin_order:" $(VIEWS_CHECK)/pin_order.log || status=1; \
	python3 scripts/check_gds.py $(VIEWS)/wgc.gds $(FINAL)/6_final.def 2>&1 | tee $(VIEWS_CHECK)/gds.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/check_spef.py --nominal $(VIEWS)/wgc_typ.spef \
	    --corner slow $(VIEWS)/wgc_slow.spef $(WIRE_SCALE_slow) --corner fast $(VIEWS)/wgc_fast.spef $(WIRE_SCALE_fast) \
	    --net clk_core --net 'pt_data[0]' --net rpt_valid --net 's_axi_rdata[0]' 2>&1 | tee $(VIEWS_CHECK)/spef.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for mode in func shift; do \
	    python3 scripts/port_budgets.py $(LIMITS) $$mode > $(VIEWS_CHECK)/budgets_$$mode.txt || status=1; \
	done; \
	for view in $(TIMING_VIEWS); do \
	    mode=$${view%:*}; corner=$${view#*:}; name=$${mode}_$$corner; \
	    ODB=$(FINAL)/6_final.odb SPEF=$(VIEWS)/wgc_$$corner.spef MODE=$$mode CORNER=$$corner GRADE_DIR=$(GRADE_DIR) \
	        BUDGETS=$(VIEWS_CHECK)/budgets_$$mode.txt OUT=$(VIEWS_CHECK)/block_$$name.txt \
	        $(PNR_EXE) -exit scripts/block_ports.tcl > $(VIEWS_CHECK)/block_$$name.log 2>&1 || status=1; \
	    grep "^block_ports:" $(VIEWS_CHECK)/block_$$name.log; \
	    LIB=$(VIEWS)/wgc_$$name.lib BLOCK=$(VIEWS_CHECK)/block_$$name.txt BUDGETS=$(VIEWS_CHECK)/budgets_$$mode.txt \
	        WORK=$(VIEWS_CHECK)/$$name CORNER=$$corner GRADE_DIR=$(GRADE_DIR) \
	        $(PNR_EXE) -exit scripts/check_liberty.tcl > $(VIEWS_CHECK)/liberty_$$name.log 2>&1 || status=1; \
	    grep "^check_liberty:" $(VIEWS_CHECK)/liberty_$$name.log | sed "s/^check_liberty:/check_liberty ($$mode, $$corner):/" || status=1; \
	done; \
	PNR_EXE=$(PNR_EXE) GRADE_DIR=$(GRADE_DIR) THREADS=$(THREADS) scripts/check_sdc_views.sh $(VIEWS) $(VIEWS_CHECK)/sdc \
	    > $(VIEWS_CHECK)/sdc.log 2>&1 || status=1; \
	grep -E "^check_sdc_views: (FAIL|PASS|[a-z]+_(slow|typ|fast) )" $(VIEWS_CHECK)/sdc.log || status=1; \
	test $$status -eq 0 && echo "check-views: PASS" || { echo "check-views: FAIL"; exit 1; }

# Equivalence of the hand-off netlists with the RTL: the routed one and the one for simulation
EQUIV_FINAL := $(BUILD)/equiv_final

# The routed netlists are proved equal to the placed one, and the placed one to the RTL.
# A direct proof of the routed netlist against the RTL ended undecided after 20 minutes,
# in the fitter's cone registers, because repair after placement remapped some of their logic.
equiv-final: views
	@status=0; \
	$(if $(SOURCE),DESIGN=$(DESIGN)) tools/equiv.sh $(RESULTS)/3_place.v $(EQUIV_FINAL)/placed $(LANES) $(SYNTH_DIR)/stages || status=1; \
	tools/equiv_netlists.sh $(RESULTS)/3_place.v $(VIEWS)/wgc.v $(EQUIV_FINAL)/routed || status=1; \
	tools/equiv_netlists.sh $(RESULTS)/3_place.v $(VIEWS)/wgc_sim.v $(EQUIV_FINAL)/simulation || status=1; \
	exit $$status

# The finished layout with its views, read back
final: views check-views $(if $(filter wgc_lp,$(LEVEL)),check-drop-in) $(if $(CHANGE_BASE),equiv-change check-change-views check-change-config start-check check-wires masks,equiv-final) \
	$(if $(METAL_ONLY),check-cells)

# Equivalence of a change's routed netlist with its base's, but for what the change alters: the counters
# and the VERSION read in wgc_eco1, the CONFIG and VERSION reads in wgc_eco2
# CHANGE_MASK='--leave version' (or '--leave config') keeps that read in, a bad input on which the proof must fail.
CHANGE_EQUIV := $(BUILD)/equiv_change
CHANGE_MASK ?=

.PHONY: equiv-change check-change-views check-change-config change-picture

# The change's counter-clear assertions, bound into the register block, over every bench run of the
# patched copy; the bench itself reaches nothing inside the block
START_CHECK_DIR := $(BUILD)/start_check

.PHONY: start-check

start-check: change-source
	rm -rf $(START_CHECK_DIR) && mkdir -p $(START_CHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) $(RTL) $(CELL_MODELS) $(MEMORY_MODELS) $(SOURCE)tb/wgc_tb.sv \
	    $(SOURCE)tb/wgc_start_check.sv > $(START_CHECK_DIR)/files.f
	python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN)"))["bench"]["plusargs"]]' \
	    > $(START_CHECK_DIR)/runs.txt
	@status=0; count=0; \
	while read -r run; do \
	    count=$$((count + 1)); log=$(START_CHECK_DIR)/run_$$count.log; \
	    $(SIM_CMD) -f $(START_CHECK_DIR)/files.f $(SIM_TOP) wgc_tb $(SIM_SEED) $(SEED) $$run +period_ns=$(WGC_CORE_PERIOD) \
	        > $$log 2>&1 || status=1; \
	    grep -q "^BENCH PASS" $$log || status=1; \
	    echo "start-check: $${run%% +cases=*}: $$(grep -E '^(BENCH|start check:)' $$log | tr '\n' ' ')$$(grep -c 'ERROR' $$log) errors"; \
	done < $(START_CHECK_DIR)/runs.txt; \
	test $$count -gt 0 || { echo "start-check: FAIL no bench runs"; exit 1; }; \
	test $$status -eq 0 && echo "start-check: PASS $$count runs" || { echo "start-check: FAIL"; exit 1; }

# A change's sign-off configuration excepts the cells that its patch removes, and bounds the cells added
check-change-config: eco
	python3 scripts/check_change_config.py signoff/$(LEVEL).toml $(FINAL)/patch.json

equiv-change: eco
	mkdir -p $(CHANGE_EQUIV)
	python3 scripts/mask_change.py $(LEVEL) $(BASE_FINAL)/6_final.v $(CHANGE_EQUIV)/base_masked.v $(CHANGE_MASK)
	python3 scripts/mask_change.py $(LEVEL) $(FINAL)/6_final.v $(CHANGE_EQUIV)/change_masked.v $(CHANGE_MASK)
	tools/equiv_netlists.sh $(CHANGE_EQUIV)/base_masked.v $(CHANGE_EQUIV)/change_masked.v $(CHANGE_EQUIV)/proof

# A change's abstract and pin order equal those of wgc, so that the chip's floorplan stays as it is
# The finished layout against that of an earlier build of the same level, e.g. a release's build folder
# (REFERENCE=/path/to/build), DEF byte for byte and GDS record by record with the dates blanked
compare-release:
	@test -n "$(REFERENCE)" || { echo "compare-release: FAIL name the earlier build folder with REFERENCE="; exit 1; }
	python3 scripts/compare_layouts.py $(REFERENCE)/$(patsubst build/%,%,$(FINAL))/6_final.def $(FINAL)/6_final.def \
	    $(REFERENCE)/$(patsubst build/%,%,$(FINAL))/6_final.gds $(FINAL)/6_final.gds

# The change patches' removed and added lines against an earlier commit's (PATCHES_FROM=REVISION), for a
# rebase that may move only their hunks and context
PATCHES_FROM ?= 15135b9
.PHONY: compare-patches

compare-patches:
	python3 scripts/compare_patches.py $(PATCHES_FROM) $(sort $(wildcard eco/*/*.patch))

# Free spares whose pins other nets' wires shut in, none allowed where the level keeps their access open
check-spare-access: eco
	ODB=$(FINAL)/6_final.odb OUT=$(BUILD)/spares_shut.txt $(PNR_EXE) -exit scripts/shut_spares.tcl > $(BUILD)/spares_shut.log 2>&1 \
	    || { tail $(BUILD)/spares_shut.log; exit 1; }
	grep "^shut_spares: .* spares shut in" $(BUILD)/spares_shut.log
	grep -q "^shut_spares: .*, 0 spares shut in" $(BUILD)/spares_shut.log \
	    || { echo "check-spare-access: FAIL free spares are shut in ($(BUILD)/spares_shut.txt)"; exit 1; }

# The low-power level is a drop-in of wgc: the same pin order, and an abstract that differs in antenna figures alone
check-drop-in: views
	$(MAKE) --no-print-directory LEVEL=wgc views
	cmp build/wgc/views/wgc_pins.txt $(VIEWS)/wgc_pins.txt && echo "check-drop-in: the pin order equals that of wgc"
	python3 scripts/compare_abstract.py build/wgc/views/wgc.lef $(VIEWS)/wgc.lef $(BUILD)/drop_in.txt

check-change-views: views
	$(MAKE) --no-print-directory LEVEL=wgc views
	cmp build/wgc/views/wgc.lef $(VIEWS)/wgc.lef && echo "check-change-views: the abstract equals that of wgc"
	cmp build/wgc/views/wgc_pins.txt $(VIEWS)/wgc_pins.txt && echo "check-change-views: the pin order equals that of wgc"

# Wires that a change must leave as they are: every clock net, and for a metal-only change every shape
# on Metal4 and above
# WIRES_START names another layout to compare with, such as the base grade's for the bad input.
WIRES_START ?= $(BASE_FINAL)/6_final.def
METAL_HELD_LAYERS := Metal4,Via4,Metal5,TopVia1,TopMetal1
HELD_LAYERS := $(if $(METAL_ONLY),--layers $(METAL_HELD_LAYERS))

.PHONY: check-wires masks check-cells

# A metal-only change's cells, fill included, against its base's: none added, removed, moved or resized
check-cells: eco
	python3 scripts/compare_cells.py $(BASE_FINAL)/6_final.def $(FINAL)/6_final.def

# The mask layers on which a change's GDS differs from its base's, for the integration notes
masks: eco
	$(PYTHON_EXE) scripts/gds_masks.py $(BASE_FINAL)/6_final.gds $(FINAL)/6_final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    | tee $(BUILD)/masks.txt; test $${PIPESTATUS[0]} -eq 0

check-wires: eco
	python3 scripts/compare_wires.py $(WIRES_START) $(FINAL)/6_final.def --clock $(HELD_LAYERS) | tee $(BUILD)/compare_wires.log; \
	test $${PIPESTATUS[0]} -eq 0

# Picture of the region that a change added cells to, or whose spares it used
change-picture: eco
	$(if $(METAL_ONLY),cp $(FINAL)/spares_used.txt $(BUILD)/added_cells.txt,sed -n 's/^change: added \([^ ]*\) .*/\1/p' $(FLOW_DIR)/change.log > $(BUILD)/added_cells.txt)
	DEF=$(FINAL)/6_final.def CELLS=$(BUILD)/added_cells.txt PNG=$(BUILD)/change_full.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/change_picture.tcl
	convert $(BUILD)/change_full.png -colors 32 PNG8:runs/$(LEVEL)_region.png

# Hold buffers of the finished layout, traced to their endpoints and the clock branches of both ends
.PHONY: hold-trace

hold-trace: eco
	python3 scripts/hold_trace.py $(FINAL)/6_final.v $(BUILD)/hold_trace.tsv | tee $(BUILD)/hold_trace.txt; \
	test $${PIPESTATUS[0]} -eq 0

# Routed wire of the memory read paths, from each output pin to its capture flip-flops
read-paths: eco
	DEF=$(FINAL)/6_final.def $(PNR_EXE) -no_init -exit scripts/read_path_wires.tcl 2>&1 | tee $(BUILD)/read_path_wires.log; \
	test $${PIPESTATUS[0]} -eq 0 && grep -q "^read_path_wires: u_" $(BUILD)/read_path_wires.log

# Decap capacitance of the finished layout, from the kit's models
decap-report: eco
	python3 scripts/decap_capacitance.py $(FINAL)/6_final.def | tee $(BUILD)/decap.log; test $${PIPESTATUS[0]} -eq 0

# Extraction tables against the metal stack: hand figures and a test layout extracted with each table
EXTRACTION := $(BUILD)/extraction
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
EXTRACTION_TABLES := platform=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	max=$(RCX_RULES)/ihp-sg13g2.max.magic.rules nom=$(RCX_RULES)/ihp-sg13g2.nom.magic.rules \
	min=$(RCX_RULES)/ihp-sg13g2.min.magic.rules
SIGNOFF_TABLE ?= platform

extraction-tables:
	rm -rf $(EXTRACTION) && mkdir -p $(EXTRACTION)
	python3 scripts/wire_test_layout.py $(EXTRACTION)/wire_test.def
	for entry in $(EXTRACTION_TABLES); do \
	    table=$${entry%%=*}; rules=$${entry#*=}; \
	    for extractor in openrcx router; do \
	        [ $$extractor = openrcx ] && tool=openroad || tool=$(PNR_EXE); \
	        log=$(EXTRACTION)/$${extractor}_$$table.log; \
	        DEF=$(EXTRACTION)/wire_test.def RULES=$$rules SPEF=$(EXTRACTION)/$${extractor}_$$table.spef \
	            $$tool -threads $(THREADS) -exit scripts/extract_wires.tcl > $$log 2>&1 || { tail $$log; exit 1; }; \
	        echo "$$extractor: $$(grep '^extract_wires:' $$log)"; \
	    done; \
	done
	set -o pipefail; python3 scripts/wire_capacitance.py \
	    --itf $(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf --spef-dir $(EXTRACTION) \
	    $(addprefix --table ,$(EXTRACTION_TABLES)) --signoff-table $(SIGNOFF_TABLE) | tee $(EXTRACTION)/comparison.txt

# Four-state check: no control output unknown after reset, on the RTL and on the routed netlist
XCHECK_DIR := $(BUILD)/xcheck
MEMORY_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach memory,$(MEMORIES),$(KIT)/sg13g2_sram/verilog/$(memory).v)
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

xcheck: $(if $(SOURCE),change-source)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) $(RTL) $(CELL_MODELS) $(MEMORY_MODELS) $(SOURCE)tb/wgc_xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	$(SIM_CMD) -f $(XCHECK_DIR)/rtl.f $(SIM_TOP) wgc_xcheck_tb $(SIM_SEED) $(SEED) | tee $(XCHECK_DIR)/rtl.log; \
	    test $${PIPESTATUS[0]} -eq 0 || { echo "xcheck: FAIL the simulator exited with an error"; exit 1; }
	grep -q "BENCH PASS" $(XCHECK_DIR)/rtl.log

xcheck-netlist: eco
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) $(SIM_GATE_FLAGS) $(CELL_MODELS) $(MEMORY_MODELS) $(FINAL)/6_final.v $(SOURCE)tb/wgc_xcheck_tb.sv \
	    > $(XCHECK_DIR)/netlist.f
	$(SIM_CMD) -f $(XCHECK_DIR)/netlist.f $(SIM_TOP) wgc_xcheck_tb $(SIM_SEED) $(SEED) | tee $(XCHECK_DIR)/netlist.log; \
	    test $${PIPESTATUS[0]} -eq 0 || { echo "xcheck-netlist: FAIL the simulator exited with an error"; exit 1; }
	grep -q "BENCH PASS" $(XCHECK_DIR)/netlist.log

# The bench's blank test on the RTL: strips after blank stretches longer and shorter than the band's expiry
# The core idles for 445 strips' scan time, about 15 million cycles at 4,096 pixels and twice that at 8,192,
# so the test is left out of sign-off's bench runs.
BLANK_CHECK_DIR := $(BUILD)/blank_check

.PHONY: blank-check

blank-check: $(if $(SOURCE),change-source)
	rm -rf $(BLANK_CHECK_DIR) && mkdir -p $(BLANK_CHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) $(RTL) $(CELL_MODELS) $(MEMORY_MODELS) $(SOURCE)tb/wgc_tb.sv \
	    > $(BLANK_CHECK_DIR)/files.f
	@# A failed assertion does not stop the simulator, which then exits with an error after BENCH PASS.
	$(SIM_CMD) -f $(BLANK_CHECK_DIR)/files.f $(SIM_TOP) wgc_tb $(SIM_SEED) $(SEED) +test=blank +period_ns=$(WGC_CORE_PERIOD) \
	    $(if $(SOURCE),+cases=$(SOURCE)$(CASES)/) 2>&1 | tee $(BLANK_CHECK_DIR)/sim.log; \
	    echo "$${PIPESTATUS[0]}" > $(BLANK_CHECK_DIR)/sim.status
	test "$$(cat $(BLANK_CHECK_DIR)/sim.status)" = 0 \
	    || { echo "blank-check: FAIL the simulator exited with status $$(cat $(BLANK_CHECK_DIR)/sim.status)"; exit 1; }
	test "$$(tail -n 1 $(BLANK_CHECK_DIR)/sim.log)" = "BENCH PASS" \
	    && echo "blank-check: PASS" || { echo "blank-check: FAIL ($(BLANK_CHECK_DIR)/sim.log)"; exit 1; }

# Feed points of the IR-drop check, from the routed grid, against the committed list that the levels on the
# outline of wgc share, or the derivative's own
POWER_SOURCES := signoff/$(if $(filter $(DERIVATIVES),$(LEVEL)),$(LEVEL),wgc)_sources.toml

power-sources: eco
	python3 scripts/power_sources.py $(FINAL)/6_final.def $(BUILD)/power_sources.toml
	diff -q $(BUILD)/power_sources.toml $(POWER_SOURCES) || \
	    { echo "power-sources: the feed points of $(LEVEL) differ from $(POWER_SOURCES) ($(BUILD)/power_sources.toml)"; exit 1; }

# Clock figures and the trunk report at both corners, on the views' extracted parasitics
CLOCK_REPORT_DIR := $(BUILD)

clock-report: views
	mkdir -p $(CLOCK_REPORT_DIR)
	for corner in slow fast; do \
	    DEF=$(FINAL)/6_final.def SPEF=$(VIEWS)/wgc_$$corner.spef SDC=constraints/wgc_func.sdc CORNER=$$corner \
	        GRADE_DIR=$(GRADE_DIR) THREADS=$(THREADS) \
	        $(PNR_EXE) -no_init -exit scripts/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT_DIR)/clock_report_$$corner.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Power by group and by unit at the typical corner, against sign-off's total
# It times the finished layout with the views' typical SPEF, which the project's extraction writes with the
# platform's nominal rules, and the pin activity of the level's sign-off run. Neither report rebuilds
# anything: a missing input fails the target and names the step that makes it.
ACTIVITY ?= $(BUILD)/signoff_full/activity/activity.tcl
SIGNOFF_REPORT := $(BUILD)/signoff_full/report.json
POWER_DIR := $(BUILD)/power_report
TYPICAL_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# usage: $(call need_file,TARGET,FILE,STEP THAT MAKES IT)
need_file = test -s $(2) || { echo "$(1): FAIL no file $(2) ($(3))"; exit 1; }

.PHONY: power-report area-report

power-report:
	@rm -rf $(POWER_DIR) $(BUILD)/power_report.txt $(BUILD)/power_report.tsv
	@$(call need_file,power-report,$(FINAL)/6_final.def,make eco)
	@$(call need_file,power-report,$(VIEWS)/wgc_typ.spef,make views)
	@$(call need_file,power-report,$(GRADE_DIR)/grade.sdc,make grade)
	@$(call need_file,power-report,$(ACTIVITY),make signoff-level writes it; ACTIVITY=FILE names another)
	@case "$$(cat $(VIEWS)/wgc.lef.key 2>/dev/null)" in "$$(cat $(FINAL)/6_final.def.key)"-*) ;; \
	    *) echo "power-report: FAIL $(VIEWS)/wgc_typ.spef was not extracted from $(FINAL)/6_final.def (make views)"; exit 1;; esac
	@mkdir -p $(POWER_DIR)
	@echo "power-report: $(LEVEL) with parasitics $(VIEWS)/wgc_typ.spef and activity $(ACTIVITY)"
	@DEF=$(FINAL)/6_final.def SPEF=$(VIEWS)/wgc_typ.spef SDC=constraints/wgc_func.sdc ACTIVITY=$(ACTIVITY) OUT=$(POWER_DIR) \
	    GRADE_DIR=$(GRADE_DIR) THREADS=$(THREADS) \
	    $(PNR_EXE) -no_init -exit scripts/power_report.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	grep "^power_report:" $(POWER_DIR)/power.log; \
	test $$status -eq 0 || { echo "power-report: FAIL the layout tool ended with status $$status ($(POWER_DIR)/power.log)"; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_DIR) $(TYPICAL_LIBERTY) $(SIGNOFF_REPORT) $(BUILD)/power_report.txt $(BUILD)/power_report.tsv

# Area of the finished netlist against the synthesized one, by kind of change, against sign-off's cell area
area-report:
	@rm -f $(BUILD)/area_report.txt
	@$(call need_file,area-report,$(SYNTH_DIR)/wgc.v,make synth)
	@$(call need_file,area-report,$(FINAL)/6_final.v,make eco)
	python3 scripts/area_report.py $(SYNTH_DIR)/wgc.v $(FINAL)/6_final.v $(TYPICAL_LIBERTY) \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SIGNOFF_REPORT) $(BUILD)/area_report.txt

# One port's worst setup and hold path in the routed block, clock paths expanded, with the reconvergence
# credit that the block's own timing gives and a timing view cannot (PORT=NAME, MODE=func, CORNER=slow)
PORT_MODE ?= func
PORT_CORNER ?= slow

.PHONY: port-path
port-path:
	@test -n "$(PORT)" || { echo "port-path: FAIL give PORT=NAME"; exit 1; }
	@$(call need_file,port-path,$(FINAL)/6_final.odb,make eco)
	@$(call need_file,port-path,$(VIEWS)/wgc_$(PORT_CORNER).spef,make views)
	@ODB=$(FINAL)/6_final.odb SPEF=$(VIEWS)/wgc_$(PORT_CORNER).spef MODE=$(PORT_MODE) CORNER=$(PORT_CORNER) \
	    PORT='$(PORT)' GRADE_DIR=$(GRADE_DIR) $(PNR_EXE) -no_init -threads $(THREADS) -exit scripts/port_path.tcl \
	    > $(BUILD)/port_path.txt 2>&1; status=$$?; \
	grep "^port_path:" $(BUILD)/port_path.txt; \
	test $$status -eq 0 && ! grep -q "^port_path: FAIL" $(BUILD)/port_path.txt

# The hand-off views' worst slack at slow and fast with each revision of the standard-cell Liberty
# The kit's files are the ones that synthesis and the own checks read; the layout flow's platform holds an
# older revision, which the layout steps and sign-off read. It compares, and judges nothing.
LIBRARY_REVISIONS := kit:slow=$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	platform:slow=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	kit:fast=$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	platform:fast=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

.PHONY: library-revisions
library-revisions:
	@rm -f $(BUILD)/library_revisions.txt
	@for file in wgc.v wgc_slow.spef wgc_fast.spef wgc_func_slow.sdc wgc_func_fast.sdc; do \
	    $(call need_file,library-revisions,$(VIEWS)/$$file,make views); done
	@for entry in $(LIBRARY_REVISIONS); do \
	    source=$${entry%%:*}; corner=$${entry#*:}; corner=$${corner%%=*}; log=$(BUILD)/library_revisions_$${source}_$$corner.log; \
	    LIB=$${entry#*=} VIEWS=$(VIEWS) CORNER=$$corner $(PNR_EXE) -no_init -threads $(THREADS) -exit scripts/library_revisions.tcl \
	        > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	    line=$$(grep "^library_revisions: $$corner revision" $$log) || { echo "library-revisions: FAIL no figures in $$log"; exit 1; }; \
	    echo "$$source $$line" | tee -a $(BUILD)/library_revisions.txt; \
	done

# Whole sign-off of both grades and of the changes, one after the other, each with its own checks
# Each change follows the level whose routed database it starts from. It fails unless every verdict is
# SIGNOFF PASS and every own check passes.
signoff:
	@status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	done; \
	test $$status -eq 0 && echo "signoff: $(LEVELS): SIGNOFF PASS and every own check passed"; \
	exit $$status

# Whole sign-off of one grade's routed design, then the project's own checks
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

# It fails unless the verdict is SIGNOFF PASS and every own check passes, and runs the own checks either way.
signoff-level: eco
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff_full 2>&1 | tee $(BUILD)/signoff_full.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff_full.log || { echo "signoff: the verdict is not SIGNOFF PASS"; status=1; }; \
	python3 scripts/clock_slack.py $(BUILD)/signoff_full clk_core clk_reg | tee $(BUILD)/clock_slack.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) --no-print-directory own-checks || { echo "signoff: an own check failed"; status=1; }; \
	test $$status -eq 0 && echo "signoff: $(LEVEL): SIGNOFF PASS and every own check passed"; \
	exit $$status

own-checks: eco
	$(MAKE) --no-print-directory -k check-floorplan check-spares check-scan check-routing scan-sim xcheck xcheck-netlist clock-report decap-report \
	    read-paths power-sources grade final $(if $(filter wgc_lp,$(LEVEL)),check-spare-access power-report area-report) \
	    $(if $(filter $(DERIVATIVES),$(LEVEL)),check-crossings check-spare-access hold-trace power-report area-report)

# Nets across every channel mouth, the street between side-by-side pairs and a closed channel end,
# against their tracks, on the final global route of the base layout
.PHONY: check-crossings

check-crossings: eco
	ODB=$(FLOW_DIR)/results/ihp-sg13g2/wgc/base/5_1_grt.odb OUT=$(BUILD)/crossings.txt \
	    $(PNR_EXE) -exit scripts/check_crossings.tcl > $(BUILD)/crossings.log 2>&1; status=$$?; \
	grep "^check_crossings:" $(BUILD)/crossings.log; exit $$status

# Global routing ends without overflow, in the flow and in the ECO
# The router writes a congestion report only when it ends with overflow.
check-routing: eco
	python3 scripts/check_overflow.py $(ROUTING_CHECK)

# The test command of continuous integration
# The flows of the grades and of wgc_lp through the routed ECO run side by side, at four threads each, since the spare
# check of the floorplan checks takes the finished layout too.
CI_THREADS ?= 4

ci:
	@echo "ci: model and generated files"
	$(MAKE) --no-print-directory model-test check-cases check-levels
	@echo "ci: four-state check"
	$(MAKE) --no-print-directory xcheck
	@echo "ci: lock, design, bench, coverage and mutants of wgc"
	signoff run signoff/wgc.toml --only lock,design,bench,coverage,mutants --out build/wgc/ci/signoff
	@echo "ci: side by side: lock, design and bench of wgc125; the flow of each grade and of wgc_lp through placement, floorplan"
	@echo "ci: and scan checks, equivalence and early sign-off; the patched copies of wgc_eco1 and wgc_eco2 with their"
	@echo "ci: lock, design, bench and early sign-off of their synthesized netlists; the patched copy of wgc8k with its"
	@echo "ci: lock, design and bench, and its flow through placement with the same checks; the blank test of wgc and of wgc8k"
	$(MAKE) --no-print-directory grade
	@status=0; pids=""; mkdir -p build/wgc/ci build/wgc125/ci $(foreach level,$(CHANGES) $(DERIVATIVES),build/$(level)/ci); \
	signoff run signoff/wgc125.toml --only lock,design,bench --out build/wgc125/ci/signoff > build/wgc125/ci/signoff.log 2>&1 & \
	pids="$$!"; \
	$(MAKE) --no-print-directory blank-check > build/wgc/ci/blank.log 2>&1 & \
	pids="$$pids $$!"; \
	for level in $(CHANGES); do \
	    $(MAKE) --no-print-directory LEVEL=$$level THREADS=$(CI_THREADS) ci-change > build/$$level/ci/change.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for level in $(GRADES); do \
	    mkdir -p build/$$level/ci; \
	    $(MAKE) --no-print-directory LEVEL=$$level THREADS=$(CI_THREADS) ci-flow > build/$$level/ci/flow.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for level in $(DERIVATIVES); do \
	    $(MAKE) --no-print-directory LEVEL=$$level THREADS=$(CI_THREADS) ci-derivative > build/$$level/ci/flow.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	echo "ci: wgc125 sign-off log build/wgc125/ci/signoff.log:"; \
	cat build/wgc125/ci/signoff.log; \
	echo "ci: wgc blank test log build/wgc/ci/blank.log:"; \
	grep -E "^(blank-check: |BENCH )" build/wgc/ci/blank.log; \
	for level in $(CHANGES); do \
	    echo "ci: $$level log build/$$level/ci/change.log:"; \
	    grep -E "^(change-source: |change_design: |ci-change: |SIGNOFF |[A-Z]+ +[a-z]+ )" build/$$level/ci/change.log; \
	done; \
	for level in $(GRADES) $(DERIVATIVES); do \
	    echo "ci: $$level flow log build/$$level/ci/flow.log:"; \
	    grep -E "^(check_[a-z_]+: |equiv: |equiv_netlists: |ci-flow: |blank-check: |SIGNOFF |flow: )" build/$$level/ci/flow.log \
	        | grep -vE "^check_[a-z_]+: [0-9]+ [a-z]"; \
	done; \
	test $$status -eq 0 || { echo "ci: a part failed"; exit 1; }
	@echo "ci: done"

# The functional change's part of continuous integration: the patched copy's lock, design and bench,
# and the early checks of its synthesized netlist
ci-change:
	$(MAKE) --no-print-directory change-source
	signoff run signoff/$(LEVEL).toml --only lock,design,bench --out $(BUILD)/ci/signoff
	$(MAKE) --no-print-directory synth
	signoff run signoff/$(LEVEL).toml --early $(SYNTH_DIR)/wgc.v --out $(BUILD)/ci/early
	@echo "ci-change: $(LEVEL) passed"

# A derivative's part of continuous integration: the patched copy's lock, design and bench, its blank test, then its flow
ci-derivative:
	$(MAKE) --no-print-directory change-source
	signoff run signoff/$(LEVEL).toml --only lock,design,bench --out $(BUILD)/ci/signoff
	$(MAKE) --no-print-directory blank-check
	$(MAKE) --no-print-directory ci-flow

# One grade's part of continuous integration
ci-flow:
	$(MAKE) --no-print-directory place check-floorplan check-scan
	$(MAKE) --no-print-directory equiv-place
	$(MAKE) --no-print-directory early
	@echo "ci-flow: $(LEVEL) passed"

# Generated design descriptions of the grades equal their generator's output
check-levels:
	python3 scripts/level_design.py --check design.json $(CORE_PERIOD_wgc125) design_wgc125.json

clean:
	rm -rf $(BUILD)/*
